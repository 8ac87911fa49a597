import pytest

from model.regs import BY_NAME, RegisterFile

# a COEF_DATA read fetches f_0 of pair A, which is 256 after reset
RESET_VALUES = {
    0x00: 0x5031, 0x01: 0x0000, 0x02: 0x0000, 0x03: 0x0001, 0x04: 0x0000,
    0x05: 0x0200, 0x06: 0x0040, 0x07: 0x0040, 0x08: 0x0000, 0x09: 0x0024,
    0x0A: 0x0400, 0x0B: 0x4008, 0x0C: 0x0410, 0x0D: 0x444C, 0x0E: 0x0000,
    0x0F: 0x0800, 0x10: 0x0000, 0x11: 0x0100, 0x12: 0x0000, 0x13: 0x0000,
    0x14: 0x0000, 0x15: 0x0000, 0x16: 0x0000, 0x17: 0x0000, 0x19: 0x0800,
}


WRITE_ALL_ONES = {
    "CTRL": 0x003D, "STEP": 0x7FFF, "ADAPT": 0x01FF, "SLICER": 0x0FFF,
    "FECHO_A": 0x00FF, "FECHO_B": 0x00FF, "CORR": 0x0007, "TIMING": 0x007F,
    "LOCK": 0xFFFF, "ENERGY": 0xFFFF, "BURST": 0x0FFF, "TIMERS": 0xFFFF,
    "COEF_SEL": 0x017F, "MEM_SEL": 0x03FF, "SKIP": 0x0FFF,
}


def test_reset_values_and_reserved_reads():
    registers = RegisterFile()
    for address in range(128):
        assert registers.read(address) == RESET_VALUES.get(address, 0)


def test_writable_bits():
    registers = RegisterFile()
    for name, readable in WRITE_ALL_ONES.items():
        registers.write(BY_NAME[name].address, 0xFFFF & ~0x0001
                        if name == "CTRL" else 0xFFFF)
        expected = readable & ~0x0001 if name == "CTRL" else readable
        assert registers.read(BY_NAME[name].address) == expected, name


def test_read_only_and_reserved_ignore_writes():
    registers = RegisterFile()
    for address in (0x00, 0x0E, 0x0F, 0x14, 0x15, 0x16, 0x17, 0x18, 0x7F):
        registers.write(address, 0xFFFF)
    for address in range(128):
        assert registers.read(address) == RESET_VALUES.get(address, 0)


def test_status_write_one_clears_refused_only():
    registers = RegisterFile()
    registers.set_status(state=6, link=1, refused=1, busy_b=1)
    assert registers.read(0x02) == 0x1416
    registers.write(0x02, 0xFBFF)
    assert registers.read(0x02) == 0x1416
    registers.write(0x02, 0x0400)
    assert registers.read(0x02) == 0x1016


def test_start_training_reads_zero():
    registers = RegisterFile()
    registers.write(0x01, 0x0022)
    assert registers.read(0x01) == 0x0020
    assert registers.start_requests == 1


def test_indirect_coefficient_access():
    registers = RegisterFile()
    registers.write(0x10, 0x0100 | 2)
    registers.write(0x11, 0xF123)
    assert registers.pairs[1].read_coefficient(2) == 0x123
    registers.pairs[1].write_coefficient(2, 0x0F00)
    assert registers.read(0x11) == 0xFF00
    registers.write(0x10, 0x0000)
    assert registers.read(0x11) == 0x0100
    registers.write(0x10, 0x007F)
    assert registers.read(0x11) == 0x0000


def test_refused_during_datapath_reset():
    registers = RegisterFile()
    registers.write(0x01, 0x0001)
    for access in ("read coefficient", "write coefficient", "read word",
                   "save"):
        if access == "read coefficient":
            assert registers.read(0x11) == 0
        elif access == "write coefficient":
            registers.write(0x11, 0x1234)
        elif access == "read word":
            registers.write(0x13, 0x0200)
            assert registers.read(0x14) == 0
        else:
            registers.write(0x12, 0x0000)
        assert registers.read(0x02) == 0x0400, access
        registers.write(0x02, 0x0400)

    registers.write(0x01, 0x0000)
    assert registers.read(0x11) == 0x0100
    registers.write(0x11, 0x1234)
    assert registers.read(0x11) == 0x0234
    assert registers.read(0x02) == 0


def test_snapshot_and_memory_words():
    registers = RegisterFile()
    pair = registers.pairs[0]
    pair.write_coefficient(1, 0x0ABC)
    registers.write(0x12, 0x0004)
    registers.write(0x13, 0x0040)
    assert registers.read(0x14) == 0x0100
    assert registers.read(0x15) == 0xFABC
    assert registers.read(0x12) == 0

    pair.write_coefficient(1, 0)
    registers.write(0x12, 0x0005)
    assert pair.read_coefficient(1) == 0x0ABC - 0x1000

    registers.write(0x13, 0x0200 | 255)
    assert registers.read(0x14) == 0


def test_skip_frozen_bits_clear_per_pair():
    registers = RegisterFile()
    registers.write(0x19, 0x0100)
    for freeze in registers.freeze:
        freeze.update(True, True)
    assert registers.read(0x19) == 0x3100
    registers.write(0x19, 0x1080)
    assert registers.read(0x19) == 0x2080
    registers.write(0x19, 0x2080)
    assert registers.read(0x19) == 0x0080


@pytest.mark.parametrize("control", [0x0002, 0x0001])
def test_start_and_datapath_reset_resume_capture(control):
    registers = RegisterFile()
    for freeze in registers.freeze:
        freeze.update(True, True)
    registers.write(0x01, control)
    assert registers.read(0x19) == 0x0800


# SKIP FLAG
def test_drop_sets_status_bit_13():
    registers = RegisterFile()
    registers.set_status(state=7, link=1)
    assert registers.read(0x02) == 0x0017
    registers.phase_error_dropped()
    assert registers.read(0x02) == 0x2017
    assert registers.read(0x02) == 0x2017


@pytest.mark.parametrize("data", [0x0000, 0x0400, 0xDFFF])
def test_flag_kept_without_bit_13(data):
    registers = RegisterFile()
    registers.phase_error_dropped()
    registers.write(0x02, data)
    assert registers.read(0x02) & 0x2000


def test_write_one_clears_flag_and_leaves_refused():
    registers = RegisterFile()
    registers.set_status(refused=1)
    registers.phase_error_dropped()
    registers.write(0x02, 0x2000)
    assert registers.read(0x02) == 0x0400
    registers.phase_error_dropped()
    registers.write(0x02, 0x2400)
    assert registers.read(0x02) == 0


def test_drop_wins_over_clearing_write():
    registers = RegisterFile()
    registers.phase_error_dropped()
    registers.write(0x02, 0x2000, dropped=True)
    assert registers.read(0x02) == 0x2000
    registers.write(0x02, 0x2000)
    assert registers.read(0x02) == 0
    registers.write(0x02, 0x0000, dropped=True)
    assert registers.read(0x02) == 0x2000


def test_datapath_reset_clears_and_holds_flag():
    registers = RegisterFile()
    registers.write(0x19, 0x0080)
    registers.phase_error_dropped()
    registers.write(0x01, 0x0021)
    assert registers.read(0x02) & 0x2000 == 0
    registers.phase_error_dropped()
    registers.write(0x01, 0x0021, dropped=True)
    assert registers.read(0x02) & 0x2000 == 0
    registers.write(0x01, 0x0020)
    assert registers.read(0x02) & 0x2000 == 0
    assert registers.read(0x19) == 0x0080


def test_pin_reset_clears_flag():
    registers = RegisterFile()
    registers.phase_error_dropped()
    registers.reset()
    assert registers.read(0x02) == 0


@pytest.mark.parametrize("control", [0x0002, 0x0004, 0x0020])
def test_flag_kept_through_training_writes(control):
    registers = RegisterFile()
    registers.phase_error_dropped()
    registers.write(0x01, control)
    registers.write(0x19, 0x3800)
    assert registers.read(0x02) == 0x2000


def test_status_shows_followed_pair():
    registers = RegisterFile()
    registers.set_status(state=2, loop_pair=1)
    assert registers.read(0x02) == 0x4002
    registers.write(0x02, 0x4000)
    assert registers.read(0x02) == 0x4002
