from dataclasses import dataclass

from model.arith import to_unsigned
from model.pair import PairModel, PairSettings
from model.timing import HistoryFreeze

ADDRESS_BITS = 7
DATA_MASK = 0xFFFF


@dataclass(frozen=True)
class Register:
    address: int
    name: str
    access: str
    reset: int
    mask: int   # bits that exist and read back


REGISTERS = (
    Register(0x00, "ID", "RO", 0x5031, 0xFFFF),
    Register(0x01, "CTRL", "RW", 0x0000, 0x003D),
    Register(0x02, "STATUS", "RO/W1C", 0x0000, 0x7FFF),
    Register(0x03, "STEP", "RW", 0x0001, 0x7FFF),
    Register(0x04, "ADAPT", "RW", 0x0000, 0x01FF),
    Register(0x05, "SLICER", "RW", 0x0200, 0x0FFF),
    Register(0x06, "FECHO_A", "RW", 0x0040, 0x00FF),
    Register(0x07, "FECHO_B", "RW", 0x0040, 0x00FF),
    Register(0x08, "CORR", "RW", 0x0000, 0x0007),
    Register(0x09, "TIMING", "RW", 0x0024, 0x007F),
    Register(0x0A, "LOCK", "RW", 0x0400, 0xFFFF),
    Register(0x0B, "ENERGY", "RW", 0x4008, 0xFFFF),
    Register(0x0C, "BURST", "RW", 0x0410, 0x0FFF),
    Register(0x0D, "TIMERS", "RW", 0x444C, 0xFFFF),
    Register(0x0E, "DESKEW", "RO", 0x0000, 0x000F),
    Register(0x0F, "STEER", "RO", 0x0800, 0x0FFF),
    Register(0x10, "COEF_SEL", "RW", 0x0000, 0x017F),
    Register(0x11, "COEF_DATA", "RW", 0x0000, 0xFFFF),
    Register(0x12, "SNAP_CTRL", "RW", 0x0000, 0x0001),
    Register(0x13, "MEM_SEL", "RW", 0x0000, 0x03FF),
    Register(0x14, "MEM_LO", "RO", 0x0000, 0xFFFF),
    Register(0x15, "MEM_HI", "RO", 0x0000, 0xFFFF),
    Register(0x16, "MSE_A", "RO", 0x0000, 0xFFFF),
    Register(0x17, "MSE_B", "RO", 0x0000, 0xFFFF),
    Register(0x19, "SKIP", "RW/W1C", 0x0800, 0x0FFF),
)

BY_NAME = {register.name: register for register in REGISTERS}
BY_ADDRESS = {register.address: register for register in REGISTERS}

# CTRL BITS
CTRL_DATAPATH_RESET = 1 << 0
CTRL_START = 1 << 1
CTRL_RETRAIN = 1 << 2
CTRL_ROLE_OVERRIDE = 1 << 3
CTRL_ROLE_MASTER = 1 << 4
CTRL_MANUAL = 1 << 5

# STATUS FIELDS
STATUS_FIELDS = {
    "state": (0, 4),
    "link": (4, 1),
    "timing_lock": (5, 1),
    "energy": (6, 1),
    "master": (7, 1),
    "scrambler_lock": (8, 1),
    "deskew_done": (9, 1),
    "refused": (10, 1),
    "busy_a": (11, 1),
    "busy_b": (12, 1),
    "loop_pair": (14, 1),
}
STATUS_REFUSED = 1 << 10
STATUS_SKIPPED = 1 << 13

# SKIP FIELDS
SKIP_THRESHOLD_MASK = 0x0FFF
SKIP_FROZEN_LOW = 12

SEQUENCER_STATES = ("idle", "solo", "acquire", "equalizer", "echo", "next",
                    "link", "manual", "wake")

SNAP_SAVE = 0
SNAP_RESTORE = 1


def decode_step(value):
    return {
        "mu_ffe": value & 7,
        "mu_dfe": (value >> 3) & 7,
        "mu_echo": (value >> 6) & 7,
        "mu_fecho": (value >> 9) & 7,
        "mu_next": (value >> 12) & 7,
    }


class RegisterFile:
    def __init__(self, pairs=None, echo_taps=32):
        if pairs is None:
            pairs = (PairModel(echo_taps), PairModel(echo_taps))
        self.pairs = pairs
        self.freeze = (HistoryFreeze(), HistoryFreeze())
        self.reset()

    def reset(self):
        self.values = {register.address: register.reset
                       for register in REGISTERS}
        self.start_requests = 0
        self.memory_high = 0
        for freeze in self.freeze:
            freeze.reset()

    def __getitem__(self, name):
        return self.values[BY_NAME[name].address]

    @property
    def in_datapath_reset(self):
        return bool(self["CTRL"] & CTRL_DATAPATH_RESET)

    # HARDWARE SIDE
    def set_status(self, **fields):
        value = self["STATUS"]
        for name, field in fields.items():
            low, width = STATUS_FIELDS[name]
            mask = ((1 << width) - 1) << low
            value = (value & ~mask) | ((int(field) << low) & mask)
        self.values[BY_NAME["STATUS"].address] = value

    def set_hardware(self, name, value):
        register = BY_NAME[name]
        if register.access != "RO" or name in ("ID", "MEM_LO", "MEM_HI"):
            raise ValueError(f"{name} is not a hardware field")
        self.values[register.address] = value & register.mask

    # A drop at the edge of a clearing write wins, and neither reset lets the flag set.
    def phase_error_dropped(self):
        if not self.in_datapath_reset:
            self.values[BY_NAME["STATUS"].address] |= STATUS_SKIPPED

    def settings(self, pair_index):
        adapt = self["ADAPT"]
        fecho = self["FECHO_B" if pair_index else "FECHO_A"]
        return PairSettings(
            adapt=adapt & 0x1F,
            fecho_delay=fecho,
            slicer_scale=self["SLICER"],
            dec_zero=bool(adapt >> 6 & 1),
            dec_idle=bool(adapt >> 8 & 1),
            corr_shift=self["CORR"],
            hist_capture=bool(adapt >> 7 & 1),
            **decode_step(self["STEP"]))

    def _refuse(self):
        self.values[BY_NAME["STATUS"].address] |= STATUS_REFUSED

    # SPI SIDE
    def read(self, address):
        register = BY_ADDRESS.get(address & ((1 << ADDRESS_BITS) - 1))
        if register is None:
            return 0
        name = register.name

        if name == "COEF_DATA":
            if self.in_datapath_reset:
                self._refuse()
                return 0
            select = self["COEF_SEL"]
            pair = self.pairs[select >> 8 & 1]
            return to_unsigned(pair.read_coefficient(select & 0x7F), 16)

        if name == "MEM_LO":
            if self.in_datapath_reset:
                self._refuse()
                self.memory_high = 0
                return 0
            select = self["MEM_SEL"]
            pair = self.pairs[select >> 8 & 1]
            address = select & 0xFF
            if select >> 9 & 1:
                word = pair.read_history_word(address)
            else:
                word = pair.read_snapshot_word(address)
            self.memory_high = word >> 16
            return word & DATA_MASK

        if name == "MEM_HI":
            return self.memory_high

        if name == "SKIP":
            frozen = sum(int(freeze.frozen) << (SKIP_FROZEN_LOW + index)
                         for index, freeze in enumerate(self.freeze))
            return self.values[register.address] | frozen

        # snapshot operations complete at once here, so busy reads 0
        if name == "SNAP_CTRL":
            return 0

        return self.values[register.address] & register.mask

    def write(self, address, data, dropped=False):
        self._write(address, data)
        if dropped:
            self.phase_error_dropped()

    def _write(self, address, data):
        register = BY_ADDRESS.get(address & ((1 << ADDRESS_BITS) - 1))
        if register is None:
            return
        data &= DATA_MASK
        name = register.name

        if name == "STATUS":
            self.values[register.address] &= ~(data & (STATUS_REFUSED | STATUS_SKIPPED))
            return
        if register.access == "RO":
            return

        if name == "CTRL" and data & CTRL_START:
            self.start_requests += 1
            for freeze in self.freeze:
                freeze.reset()
        if name == "CTRL" and data & CTRL_DATAPATH_RESET:
            for pair in self.pairs:
                pair.reset()
            for freeze in self.freeze:
                freeze.reset()
            self.values[BY_NAME["STATUS"].address] &= ~STATUS_SKIPPED

        if name == "SKIP":
            for index, freeze in enumerate(self.freeze):
                if data >> (SKIP_FROZEN_LOW + index) & 1:
                    freeze.update(False, False, resume=True)

        if name == "COEF_DATA":
            if self.in_datapath_reset:
                self._refuse()
                return
            select = self["COEF_SEL"]
            self.pairs[select >> 8 & 1].write_coefficient(select & 0x7F, data)
            return

        if name == "SNAP_CTRL":
            if self.in_datapath_reset:
                self._refuse()
                return
            operation = data & 3
            slot = (data >> 2) & 3
            pair = self.pairs[data >> 8 & 1]
            if operation == SNAP_SAVE:
                pair.save(slot)
            elif operation == SNAP_RESTORE:
                pair.restore(slot)
            return

        self.values[register.address] = data & register.mask
