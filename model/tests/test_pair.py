import random
from dataclasses import replace

import pytest

from model.pair import (ADAPT_DFE, ADAPT_ECHO, ADAPT_FFE,
                        ADAPT_NEXT, INDEX_DFE, INDEX_ECHO, INDEX_FECHO,
                        INDEX_NEXT, PairModel, PairSettings, slice_symbol,
                        unpack_history_word)

PAM5 = (-2, -1, 0, 1, 2)


def quiet(pair, symbols, settings=None):
    settings = settings or PairSettings()
    return [pair.step(0, 0, 0, settings) for _ in range(symbols)]


# RESET AND INDEX MAP
def test_reset_values():
    pair = PairModel(32)
    pair.coefficients[5] = 17
    pair.reset()
    assert pair.coefficient_count == 80
    assert pair.read_coefficient(0) == 256
    assert all(pair.read_coefficient(i) == 0 for i in range(1, 128))
    assert pair.mse == 0


def test_coefficient_index_rules():
    pair = PairModel(32)

    # FFE takes bits 11:0 and reads back sign-extended
    pair.write_coefficient(3, 0x1801)
    assert pair.read_coefficient(3) == -2047
    pair.write_coefficient(3, 0x07FF)
    assert pair.read_coefficient(3) == 2047

    # the last echo tap is writable, the index after it is not
    pair.write_coefficient(INDEX_ECHO + 31, 0x8000)
    assert pair.read_coefficient(INDEX_ECHO + 31) == -32768
    pair.write_coefficient(INDEX_ECHO + 32, 0x1234)
    assert pair.read_coefficient(INDEX_ECHO + 32) == 0
    assert pair.read_coefficient(127) == 0


# SLICER, ERROR AND MSE
@pytest.mark.parametrize("y, decision", [
    (768, 2), (767, 1), (256, 1), (255, 0), (0, 0), (-255, 0),
    (-256, -1), (-767, -1), (-768, -2), (-32768, -2), (32767, 2),
])
def test_slicer_thresholds(y, decision):
    assert slice_symbol(y, 512) == decision


def test_slicer_small_spacing_takes_upper_level():
    assert slice_symbol(0, 0) == 2
    assert slice_symbol(0, 1) == 1
    assert slice_symbol(-1, 1) == -2


def test_sum_and_error_saturate():
    pair = PairModel(32)
    for k in range(32):
        pair.write_coefficient(INDEX_ECHO + k, 0x8000)
    settings = PairSettings(slicer_scale=4095)
    outputs = [pair.step(0, 2, 0, settings).y for _ in range(32)]
    assert outputs[6:8] == [28672, 32767]
    result = pair.step(0, 2, 0, settings)
    assert result.y == 32767
    assert result.decision == 2
    assert result.error == 32767 - 2 * 4095
    assert result.error12 == 2047

    result = pair.step(0, 0, 0, PairSettings(slicer_scale=4095, dec_zero=True))
    assert result.decision == 0


def test_ffe_gain_and_floor_shift():
    pair = PairModel(32)
    assert pair.step(-1, 0, 0, PairSettings()).y == -16
    pair.reset()
    pair.write_coefficient(0, 1)
    assert pair.step(-1, 0, 0, PairSettings()).y == -1
    assert pair.step(1, 0, 0, PairSettings()).y == 0


def test_cancellers_share_the_shift():
    # 16 units of any canceller or DFE tap make one unit of y
    pair = PairModel(32)
    pair.write_coefficient(INDEX_ECHO, 16)
    assert pair.step(0, 1, 0, PairSettings()).y == -1

    # the remainders of F and of each canceller add before the floor
    pair.reset()
    pair.write_coefficient(0, 8)
    pair.write_coefficient(INDEX_ECHO, -4)
    pair.write_coefficient(INDEX_NEXT, 4)
    assert pair.step(1, 1, -1, PairSettings()).y == 1
    assert pair.step(-1, 0, 0, PairSettings()).y == -1

    pair.write_coefficient(0, 256)
    pair.write_coefficient(INDEX_DFE, 24)
    assert pair.step(32, 0, 0, PairSettings()).decision == 1
    assert pair.step(0, 0, 0, PairSettings()).y == -2


@pytest.mark.parametrize("x, decision, error", [
    (0, 1, -512), (-1, -1, 496), (100, 1, 1088), (-100, -1, -1088),
    (127, 1, 1520), (-128, -1, -1536),
])
def test_sign_decisions(x, decision, error):
    pair = PairModel(32)
    result = pair.step(x, 0, 0, PairSettings(dec_idle=True))
    assert (result.decision, result.error) == (decision, error)

    # forced zero wins over the sign
    pair.reset()
    result = pair.step(x, 0, 0, PairSettings(dec_idle=True, dec_zero=True))
    assert (result.decision, result.error) == (0, 16 * x)


def test_sign_decisions_feed_dfe_and_history():
    pair = PairModel(32)
    pair.write_coefficient(INDEX_DFE, 160)
    settings = PairSettings(dec_idle=True, hist_capture=True)
    decisions = [pair.step(0, 0, 0, settings).decision for _ in range(4)]
    # y = 0 decides +1, and the feedback of 10 then flips every decision
    assert decisions == [1, -1, 1, -1]
    assert unpack_history_word(pair.read_history_word(255))["decision"] == -1
    assert unpack_history_word(pair.read_history_word(254))["decision"] == 1


def test_mse_recursion():
    pair = PairModel(32)
    settings = PairSettings(dec_zero=True)
    values = [pair.step(-16, 0, 0, settings).mse for _ in range(3)]
    assert values == [32, 63, 94]

    pair.reset()
    pair.write_coefficient(0, 2047)
    result = pair.step(-128, 0, 0, settings)
    assert result.error12 == -2048
    assert result.mse == 2047


# ADAPTATION ORDER
def test_update_reaches_symbol_after_next():
    pair = PairModel(32)
    settings = PairSettings(adapt=ADAPT_ECHO, mu_echo=0)
    seen = []
    for _ in range(4):
        seen.append(pair.read_coefficient(INDEX_ECHO))
        pair.step(0, 1, 0, settings)
    # y = 0 gives d = 0, e = 0 and g = +1 from every symbol
    assert seen == [0, 0, 1, 2]


def test_adapt_bit_is_taken_at_error_time():
    pair = PairModel(32)
    on = PairSettings(adapt=ADAPT_ECHO, mu_echo=0)
    off = PairSettings(adapt=0, mu_echo=0)
    pair.step(0, 1, 0, on)
    pair.step(0, 1, 0, off)
    pair.step(0, 1, 0, off)
    pair.step(0, 1, 0, off)
    assert pair.read_coefficient(INDEX_ECHO) == 1


def test_write_drops_pending_update():
    pair = PairModel(32)
    settings = PairSettings(adapt=ADAPT_ECHO, mu_echo=0)
    pair.step(0, 1, 0, settings)
    pair.step(0, 1, 0, settings)
    pair.write_coefficient(INDEX_ECHO, 100)
    pair.step(0, 0, 0, PairSettings())
    pair.step(0, 0, 0, PairSettings())
    assert pair.read_coefficient(INDEX_ECHO) == 100
    assert pair.read_coefficient(INDEX_ECHO + 1) == 1


def test_update_steps_and_signs():
    pair = PairModel(32)
    idle = PairSettings(fecho_delay=16)
    samples = {15: -40, 16: 64, 17: -5}
    own = {0: 1, 1: -2}
    other = {16: -1, 17: 2}
    for n in range(17):
        result = pair.step(samples.get(n, 0), own.get(n, 0), other.get(n, 0),
                           idle)
    assert result.decision == 2

    # e = 16 * -5 < 0 gives g = -1 from symbol 17
    settings = PairSettings(adapt=31, mu_ffe=7, mu_dfe=2, mu_echo=1,
                            mu_fecho=3, mu_next=4, fecho_delay=16,
                            dec_zero=True)
    assert pair.step(-5, 0, 2, settings).error == -80
    quiet(pair, 2, idle)

    expected = [0] * 80
    expected[0:3] = [256 - 5, 64, -40]
    expected[8:10] = [-8, 4]
    expected[64:66] = [4, -2]
    expected[32:34] = [16, -8]
    expected[16:18] = [-32, 16]
    assert [pair.read_coefficient(i) for i in range(80)] == expected


def test_ffe_step_rounds_toward_zero():
    pair = PairModel(32)
    settings = PairSettings(adapt=ADAPT_FFE, mu_ffe=0, dec_zero=True)
    pair.step(-128, 0, 0, settings)
    pair.step(127, 0, 0, settings)
    quiet(pair, 2)
    # e < 0 and then e > 0, so f_0 moves by rtz(-128, 7) alone and f_1 by -rtz(-128, 7)
    assert pair.read_coefficient(0) == 255
    assert pair.read_coefficient(1) == 1

    pair.reset()
    settings = PairSettings(adapt=ADAPT_FFE, mu_ffe=7, dec_zero=True)
    pair.step(-5, 0, 0, settings)
    quiet(pair, 2)
    assert pair.read_coefficient(0) == 251


# MAIN TAP CHECK
def ffe_taps(pair):
    return [pair.read_coefficient(k) for k in range(8)]


def test_moved_main_tap_restarts_ffe():
    pair = PairModel(32)
    for index, value in ((0, 59), (4, -45), (5, 274)):
        pair.write_coefficient(index, value)
    settings = PairSettings(adapt=ADAPT_FFE, mu_ffe=5)
    pair.step(20, 0, 0, settings)
    assert ffe_taps(pair) == [59, 0, 0, 0, -45, 274, 0, 0]
    quiet(pair, 1)
    assert ffe_taps(pair) == [256, 0, 0, 0, 0, 0, 0, 0]


def test_main_tap_floor_and_ties():
    # tap 0 at exactly L / 4 stays, one below restarts
    for main, restarted in ((128, False), (127, True)):
        pair = PairModel(32)
        pair.write_coefficient(0, main)
        pair.step(0, 0, 0, PairSettings(adapt=ADAPT_FFE, slicer_scale=512))
        quiet(pair, 1)
        assert (ffe_taps(pair)[0] == 256) == restarted

    # a later tap equal to tap 0 in magnitude restarts, one below does not
    for later, restarted in ((-300, True), (299, False)):
        pair = PairModel(32)
        pair.write_coefficient(0, 300)
        pair.write_coefficient(7, later)
        pair.step(0, 0, 0, PairSettings(adapt=ADAPT_FFE))
        quiet(pair, 1)
        assert (ffe_taps(pair)[7] == 0) == restarted


def test_main_tap_check_needs_ffe_adapt():
    pair = PairModel(32)

    # the round after the reset finds the reset taps in place
    quiet(pair, 1)
    pair.write_coefficient(0, 10)
    pair.write_coefficient(3, 200)
    pair.step(0, 0, 0, PairSettings(adapt=ADAPT_DFE))
    quiet(pair, 2)
    assert ffe_taps(pair) == [10, 0, 0, 200, 0, 0, 0, 0]


def test_port_write_wins_over_restart():
    pair = PairModel(32)
    pair.write_coefficient(0, 10)
    pair.step(0, 0, 0, PairSettings(adapt=ADAPT_FFE))
    pair.write_coefficient(2, 40)
    quiet(pair, 1)
    assert ffe_taps(pair) == [256, 0, 40, 0, 0, 0, 0, 0]


def test_coefficients_saturate():
    pair = PairModel(32)
    pair.write_coefficient(INDEX_ECHO, 32700)
    pair.write_coefficient(INDEX_ECHO + 1, -32700)
    pair.step(0, 2, 0, PairSettings())
    settings = PairSettings(adapt=ADAPT_ECHO, mu_echo=7)
    assert pair.step(1, 2, 0, settings).error == 16
    quiet(pair, 2)
    assert pair.read_coefficient(INDEX_ECHO) == 32767
    assert pair.read_coefficient(INDEX_ECHO + 1) == -32700 + 256

    pair.reset()
    pair.write_coefficient(0, 2047)
    pair.write_coefficient(1, -2040)
    pair.step(127, 0, 0, PairSettings())
    settings = PairSettings(adapt=ADAPT_FFE, mu_ffe=7)
    assert pair.step(127, 0, 0, settings).error == 55
    quiet(pair, 2)
    assert pair.read_coefficient(0) == 2047 - 127
    assert pair.read_coefficient(1) == -2048


# PRE-CURSOR TAPS
PRECURSOR = PairSettings(precursor=True)


def aligned_pair():
    # the round of the first symbol with the setting writes the reset taps
    pair = PairModel(32)
    quiet(pair, 2, PRECURSOR)
    return pair


def start_from(pattern):
    # The aligning round starts a window of 64 pairs of samples: the last value of the pattern
    # and then the pattern 16 times. The next round takes the window's start, the first round
    # that adapts the FFE ends the measurement, and the round after that writes the start.
    pattern = list(pattern)
    pair = PairModel(32)
    idle = PairSettings(precursor=True, dec_zero=True)
    for sample in pattern[-1:] + pattern * 16 + pattern[:1]:
        pair.step(sample, 0, 0, idle)
    pair.step(pattern[1 % len(pattern)], 0, 0, replace(idle, adapt=ADAPT_FFE))
    quiet(pair, 2, idle)
    return pair


def measured_pair(sample=32):
    # a flat 32 counts starts tap 3 at unity and b_1 at 0; the samples then leave the history
    pair = start_from((sample,) * 4)
    quiet(pair, 8, PRECURSOR)
    return pair


@pytest.mark.parametrize("cursor, restarted", [((64, 64), False), ((64, 63), True),
                                               ((127, 1), False), ((-1, 128), True)])
def test_precursor_floor_on_cursor_sum(cursor, restarted):
    pair = measured_pair()
    pair.write_coefficient(3, cursor[0])
    pair.write_coefficient(4, cursor[1])
    pair.step(0, 0, 0, PairSettings(adapt=ADAPT_FFE, precursor=True))
    quiet(pair, 1, PRECURSOR)
    kept = [0, 0, 0, *cursor, 0, 0, 0]
    assert ffe_taps(pair) == ([0, 0, 0, 256, 0, 0, 0, 0] if restarted else kept)


@pytest.mark.parametrize("index, value, restarted", [
    (0, -200, True), (0, 199, False), (2, 200, True), (5, -199, False), (7, 200, True),
])
def test_precursor_other_taps_against_larger_cursor(index, value, restarted):
    pair = measured_pair()
    pair.write_coefficient(3, 150)
    pair.write_coefficient(4, 200)
    pair.write_coefficient(index, value)
    pair.step(0, 0, 0, PairSettings(adapt=ADAPT_FFE, precursor=True))
    quiet(pair, 1, PRECURSOR)
    kept = [0, 0, 0, 150, 200, 0, 0, 0]
    kept[index] = 0 if index in (5, 6, 7) else value      # the adapting round holds taps 5 to 7
    assert ffe_taps(pair) == ([0, 0, 0, 256, 0, 0, 0, 0] if restarted else kept)


def test_precursor_holds_taps_5_to_7_while_the_ffe_adapts():
    pair = measured_pair()
    for index, value in ((5, 60), (6, -70), (7, 80)):
        pair.write_coefficient(index, value)

    # a round that adapts another filter leaves them
    quiet(pair, 3, PairSettings(adapt=ADAPT_DFE, precursor=True))
    assert ffe_taps(pair) == [0, 0, 0, 256, 0, 60, -70, 80]

    # a round that adapts the FFE writes them to 0, and a port write in that round wins
    pair.step(0, 0, 0, PairSettings(adapt=ADAPT_FFE, precursor=True))
    pair.write_coefficient(6, -70)
    pair.step(0, 0, 0, PairSettings(adapt=ADAPT_FFE, precursor=True))
    assert ffe_taps(pair) == [0, 0, 0, 256, 0, 0, -70, 0]
    quiet(pair, 1, PairSettings(adapt=ADAPT_FFE, precursor=True))
    assert ffe_taps(pair) == [0, 0, 0, 256, 0, 0, 0, 0]

    # a pair with its cursor on tap 0 adapts them
    pair = PairModel(32)
    pair.write_coefficient(6, 40)
    settings = PairSettings(adapt=ADAPT_FFE, mu_ffe=3, dec_zero=True)
    pair.step(100, 0, 0, settings)
    quiet(pair, 8, settings)
    assert ffe_taps(pair)[6] != 40


@pytest.mark.parametrize("sample, mu, precursor, idle, step", [
    (-7, 3, True, True, 0), (-8, 3, True, True, -1), (8, 3, True, True, 1), (23, 3, True, True, 1),
    (24, 3, True, True, 2), (15, 3, False, True, 0), (16, 3, False, True, 1), (-127, 1, True, True, -2),
    (-96, 1, True, True, -2), (-95, 1, True, True, -1), (-128, 7, True, True, -128), (3, 6, True, True, 2),
    (2, 6, True, True, 1), (1, 6, True, True, 1), (8, 3, True, False, 0), (24, 3, True, False, 1),
    (-127, 1, True, False, -1),
])
def test_precursor_rounds_the_ffe_step_to_nearest_in_training(sample, mu, precursor, idle, step):
    # with the error at 0 (non-negative) every tap moves by minus its step
    pair = measured_pair() if precursor else PairModel(32)
    settings = PairSettings(adapt=ADAPT_FFE, mu_ffe=mu, precursor=precursor, dec_zero=True, dec_idle=idle)
    quiet(pair, 2, replace(settings, adapt=0))
    before = ffe_taps(pair)
    pair.step(sample, 0, 0, settings)
    quiet(pair, 1, replace(settings, adapt=0))
    after = ffe_taps(pair)
    assert after[0] - before[0] == -step


# MEASURED START
def test_measurement_holds_the_ffe_and_dfe_until_a_window_is_whole():
    # the FFE adapts from the first round after the aligning round, before any whole window
    pair = PairModel(32)
    settings = PairSettings(adapt=ADAPT_FFE | ADAPT_DFE | ADAPT_ECHO, precursor=True, mu_dfe=3)
    pair.write_coefficient(INDEX_DFE + 3, 100)
    own = [random.Random(5).choice((-1, 1)) for _ in range(70)]
    for n in range(66):
        pair.step(32, own[n], 0, settings)
    assert ffe_taps(pair) == [0, 0, 0, 256, 0, 0, 0, 0]
    assert pair.read_coefficient(INDEX_DFE) == 12 * 512
    assert pair.read_coefficient(INDEX_DFE + 3) == 100
    assert any(pair.read_coefficient(INDEX_ECHO + k) for k in range(4))

    # the next round ends the measurement and adapts, and the one after writes the start
    pair.step(32, 1, 0, settings)
    pair.step(32, 1, 0, settings)
    assert ffe_taps(pair) != [0, 0, 0, 256, 0, 0, 0, 0]
    pair.step(32, 1, 0, settings)
    assert ffe_taps(pair) == [0, 0, 0, 256, 0, 0, 0, 0]
    assert pair.read_coefficient(INDEX_DFE) == 0
    pair.step(32, 1, 0, settings)
    assert ffe_taps(pair) != [0, 0, 0, 256, 0, 0, 0, 0]


@pytest.mark.parametrize("pattern, tap3, preset", [
    # a flat 20 counts: the later sample is 0
    ((20, 20, 20, 20), 384, 0),
    # an early sample of 10 under a later one of 20: sums 1,280 and -1,280
    ((30, 10, -30, -10), 384, 32 * 6 * 40),
    # the reverse order: later sample 10, capped at three quarters of the cursor
    ((10, 30, -10, -30), 384, min(32 * 6 * 40, 24 * 6 * 40)),
    # a cursor of 32 counts and a later sample of 4 on symbols ++--: the order sum gives 8
    ((28, 36, -28, -36), 256, 32 * 4 * 16),
    # small and large heights saturate the gain at 2 and 1
    ((5, 5, 5, 5), 512, 0),
    ((100, 100, 100, 100), 256, 0),
])
def test_measured_start(pattern, tap3, preset):
    pair = start_from(pattern)
    assert ffe_taps(pair) == [0, 0, 0, tap3, 0, 0, 0, 0]
    assert pair.read_coefficient(INDEX_DFE) == preset


def test_measurement_takes_the_last_whole_window():
    # a window of 5 counts and then one of 100 before the FFE adapts: the later one counts
    pair = PairModel(32)
    idle = PairSettings(precursor=True, dec_zero=True)
    for sample in [5] * 65 + [100] * 64 + [100]:
        pair.step(sample, 0, 0, idle)
    pair.step(100, 0, 0, replace(idle, adapt=ADAPT_FFE))
    quiet(pair, 2, idle)
    assert ffe_taps(pair) == [0, 0, 0, 256, 0, 0, 0, 0]


def test_rounds_that_adapt_only_the_dfe_neither_hold_nor_end_it():
    pair = PairModel(32)
    dfe_only = PairSettings(adapt=ADAPT_DFE, precursor=True)
    for sample in [20] * 70:
        pair.step(sample, 0, 0, dfe_only)
    assert pair.read_coefficient(INDEX_DFE) != 12 * 512
    assert ffe_taps(pair) == [0, 0, 0, 256, 0, 0, 0, 0]
    pair.step(20, 0, 0, replace(dfe_only, adapt=ADAPT_FFE, dec_zero=True))
    quiet(pair, 2, PRECURSOR)
    assert ffe_taps(pair) == [0, 0, 0, 384, 0, 0, 0, 0]


def test_measurement_once_per_aligning_round():
    # a pair with its cursor on tap 0 never measures, and a measured pair restarts at its start
    pair = PairModel(32)
    settings = PairSettings(adapt=ADAPT_FFE, dec_zero=True)
    for sample in [20] * 70:
        pair.step(sample, 0, 0, settings)
    assert ffe_taps(pair)[0] != 256

    pair = measured_pair(sample=20)
    assert ffe_taps(pair) == [0, 0, 0, 384, 0, 0, 0, 0]
    pair.write_coefficient(6, 500)
    quiet(pair, 2, PairSettings(adapt=ADAPT_FFE, precursor=True, dec_zero=True))
    assert ffe_taps(pair) == [0, 0, 0, 384, 0, 0, 0, 0]


def test_precursor_rule_needs_ffe_adapt_once_aligned():
    pair = aligned_pair()
    pair.write_coefficient(3, 10)
    pair.write_coefficient(6, 300)
    quiet(pair, 3, PairSettings(adapt=ADAPT_DFE, precursor=True))
    assert ffe_taps(pair) == [0, 0, 0, 10, 0, 0, 300, 0]


def test_setting_off_writes_tap_0_without_adapt():
    pair = aligned_pair()
    pair.write_coefficient(INDEX_DFE, 40)
    quiet(pair, 1)
    assert ffe_taps(pair)[3] == 256
    quiet(pair, 1)
    assert ffe_taps(pair) == [256, 0, 0, 0, 0, 0, 0, 0]
    assert pair.read_coefficient(INDEX_DFE) == 40


def test_preset_replaces_the_b1_update_of_its_round():
    pair = PairModel(32)
    off = PairSettings(adapt=ADAPT_FFE | ADAPT_DFE, mu_dfe=0, dec_idle=True)
    on = replace(off, precursor=True)
    quiet(pair, 4, off)
    pair.step(0, 0, 0, on)
    assert ffe_taps(pair)[0] == 256
    pair.step(0, 0, 0, on)
    assert ffe_taps(pair) == [0, 0, 0, 256, 0, 0, 0, 0]
    assert pair.read_coefficient(INDEX_DFE) == 12 * 512

    # the height measurement then holds the DFE as well as the FFE
    quiet(pair, 4, on)
    assert ffe_taps(pair) == [0, 0, 0, 256, 0, 0, 0, 0]
    assert pair.read_coefficient(INDEX_DFE) == 12 * 512


@pytest.mark.parametrize("before, after", [(PairSettings(), PRECURSOR),
                                           (PRECURSOR, PairSettings())])
def test_new_setting_with_moved_taps_writes_all_eight(before, after):
    pair = PairModel(32)
    quiet(pair, 2, before)
    moved = [200, 40, -30, 100, 50, 220, 30, -20]
    for index, value in enumerate(moved):
        pair.write_coefficient(index, value)
    pair.write_coefficient(INDEX_DFE, 40)
    quiet(pair, 2, before)
    assert ffe_taps(pair) == moved

    # the round after the new setting writes every tap, not those of its last slots alone
    pair.step(0, 0, 0, after)
    assert ffe_taps(pair) == moved
    pair.step(0, 0, 0, after)
    unity = 3 if after.precursor else 0
    assert ffe_taps(pair) == [256 if k == unity else 0 for k in range(8)]
    assert pair.read_coefficient(INDEX_DFE) == (12 * 512 if after.precursor else 40)


@pytest.mark.parametrize("index, first", [(INDEX_DFE, 77), (INDEX_DFE + 1, 0), (INDEX_DFE + 2, 12 * 512)])
def test_port_write_in_the_aligning_round(index, first):
    pair = PairModel(32)
    pair.step(0, 0, 0, PRECURSOR)
    pair.write_coefficient(index, 77)
    pair.write_coefficient(3, 90)
    pair.step(0, 0, 0, PRECURSOR)
    assert pair.read_coefficient(INDEX_DFE) == first
    assert ffe_taps(pair) == [0, 0, 0, 90, 0, 0, 0, 0]


@pytest.mark.parametrize("first", [PRECURSOR, PairSettings()])
def test_port_write_after_the_aligning_round_stays(first):
    pair = PairModel(32)
    settings = replace(first, adapt=ADAPT_DFE)
    other = replace(settings, precursor=not first.precursor)
    quiet(pair, 2, other)

    # a tap written in the aligning round leaves the taps moved, and no later round checks
    pair.step(0, 0, 0, settings)
    pair.write_coefficient(6, 300)
    pair.step(0, 0, 0, settings)
    unity = 3 if first.precursor else 0
    aligned = [256 if k == unity else 0 for k in range(8)]
    assert ffe_taps(pair) == [*aligned[:6], 300, 0]
    quiet(pair, 4, settings)
    assert ffe_taps(pair) == [*aligned[:6], 300, 0]

    # later writes away from the rule stay too
    pair.write_coefficient(1, -400)
    pair.write_coefficient(unity, 20)
    quiet(pair, 4, settings)
    expected = [*aligned[:6], 300, 0]
    expected[1] = -400
    expected[unity] = 20
    assert ffe_taps(pair) == expected


def test_port_write_after_reset_round_stays():
    pair = PairModel(32)
    pair.step(0, 0, 0, PRECURSOR)
    pair.write_coefficient(5, 300)
    quiet(pair, 5, PRECURSOR)
    assert ffe_taps(pair) == [0, 0, 0, 256, 0, 300, 0, 0]


def test_floor_above_the_reset_cursor_aligns_once():
    pair = PairModel(32)
    high = PairSettings(precursor=True, slicer_scale=2048, dec_zero=True)
    quiet(pair, 2, high)
    assert ffe_taps(pair) == [0, 0, 0, 256, 0, 0, 0, 0]
    assert pair.read_coefficient(INDEX_DFE) == 12 * 2048

    # the reset taps count as moved, but only the round after the setting writes them
    pair.write_coefficient(INDEX_DFE, 5)
    pair.write_coefficient(0, 40)
    quiet(pair, 4, high)
    assert ffe_taps(pair) == [40, 0, 0, 256, 0, 0, 0, 0]
    assert pair.read_coefficient(INDEX_DFE) == 5

    # a new setting writes them once more, without the preset
    low = replace(high, precursor=False)
    quiet(pair, 2, low)
    assert ffe_taps(pair) == [256, 0, 0, 0, 0, 0, 0, 0]
    pair.write_coefficient(3, 70)
    quiet(pair, 4, low)
    assert ffe_taps(pair) == [256, 0, 0, 70, 0, 0, 0, 0]
    assert pair.read_coefficient(INDEX_DFE) == 5

    # while the FFE adapts, every round writes them
    adapting = replace(low, adapt=ADAPT_FFE)
    quiet(pair, 2, adapting)
    assert ffe_taps(pair) == [256, 0, 0, 0, 0, 0, 0, 0]
    pair.write_coefficient(3, 70)
    quiet(pair, 2, adapting)
    assert ffe_taps(pair) == [256, 0, 0, 0, 0, 0, 0, 0]


# FAR ECHO
@pytest.mark.parametrize("setting, delay", [(0, 16), (5, 16), (16, 16),
                                            (40, 40), (255, 255)])
def test_far_echo_delay(setting, delay):
    pair = PairModel(32)
    pair.write_coefficient(INDEX_FECHO, 1600)
    pair.write_coefficient(INDEX_FECHO + 3, -117)
    settings = PairSettings(fecho_delay=setting, slicer_scale=4095)
    outputs = [pair.step(0, 1 if n == 0 else 0, 0, settings).y
               for n in range(delay + 8)]
    expected = [0] * (delay + 8)
    expected[delay] = -100
    expected[delay + 3] = 7
    assert outputs == expected


@pytest.mark.parametrize("setting", [16, 255])
def test_far_echo_starts_clear_after_reset(setting):
    pair = PairModel(32)
    settings = PairSettings(fecho_delay=setting, slicer_scale=4095)
    quiet(pair, 300)
    for _ in range(300):
        pair.step(0, 2, 0, settings)

    # the delay RAM still holds +2, but no word of it is read back
    pair.reset()
    pair.write_coefficient(INDEX_FECHO, 100)
    pair.write_coefficient(INDEX_FECHO + 15, -7)
    outputs = [pair.step(0, 0, 0, settings).y for _ in range(setting + 20)]
    assert outputs == [0] * (setting + 20)


# SNAPSHOTS
def test_snapshot_layout_and_restore():
    pair = PairModel(32)
    for index in range(80):
        pair.write_coefficient(index, (index * 997 - 20000) & 0xFFFF)
    pair.write_coefficient(0, 0xF00)
    pair.write_coefficient(1, 0x123)
    saved = [pair.read_coefficient(i) for i in range(80)]
    pair.save(2)

    words = [pair.read_snapshot_word(128 + w) for w in range(64)]
    assert words[0] == 0x0123FF00
    for word in range(40):
        low = saved[2 * word] & 0xFFFF
        high = saved[2 * word + 1] & 0xFFFF
        assert words[word] == high << 16 | low
    assert words[40:48] == [0] * 8
    assert pair.read_snapshot_word(0) == 0

    # restore takes FFE taps from bits 11:0 only
    pair.snapshot_ram[128] = 0xABCD5100
    pair.reset()
    pair.restore(2)
    assert pair.read_coefficient(0) == 0x100
    assert pair.read_coefficient(1) == 0xBCD - 0x1000
    assert [pair.read_coefficient(i) for i in range(2, 80)] == saved[2:]


def test_snapshot_slots_are_separate():
    pair = PairModel(48)
    pair.write_coefficient(95, 0x4321)
    pair.save(0)
    pair.write_coefficient(95, 0x1111)
    pair.save(3)
    assert pair.read_snapshot_word(47) >> 16 == 0x4321
    assert pair.read_snapshot_word(192 + 47) >> 16 == 0x1111
    pair.restore(0)
    assert pair.read_coefficient(95) == 0x4321


# HISTORY
def test_history_word_and_address():
    pair = PairModel(32)
    settings = PairSettings(hist_capture=True)
    for n in range(300):
        pair.step((n % 200) - 100, n % 5 - 2, 2 - n % 5, settings)
    pair.step(0, 0, 0, PairSettings())

    newest = unpack_history_word(pair.read_history_word(255))
    oldest = unpack_history_word(pair.read_history_word(0))
    assert newest["sample"] == 299 % 200 - 100
    assert oldest["sample"] == 44 - 100
    assert oldest["own"] == 44 % 5 - 2
    assert oldest["other"] == 2 - 44 % 5
    assert pair.read_history_word(255) >> 29 == 0


def test_history_word_fields():
    pair = PairModel(32)
    pair.write_coefficient(0, 0x7FF)
    pair.write_coefficient(INDEX_NEXT, 0x8000)
    settings = PairSettings(hist_capture=True, slicer_scale=100)
    result = pair.step(-3, -2, -1, settings)
    word = pair.read_history_word(255)
    assert result.y == (-3 * 2047 - 32768) >> 4
    assert result.decision == -2
    assert result.error12 == -2048
    assert word == (0xFD | 6 << 8 | 7 << 11 | 0x800 << 14 | 6 << 26)


def test_history_keeps_cursor_sample_with_precursor():
    pair = PairModel(32)
    for n in range(6):
        settings = PairSettings(hist_capture=True, dec_zero=True, precursor=n >= 3)
        pair.step(10 * n + 1, 0, 0, settings)
    samples = [unpack_history_word(pair.read_history_word(250 + i))["sample"]
               for i in range(6)]
    assert samples == [1, 11, 21, 1, 11, 21]


# ECHO SEEDING
def test_correlation_rounds_each_term():
    pair = PairModel(32)
    settings = PairSettings(hist_capture=True, dec_zero=True)
    for _ in range(256):
        pair.step(1, 1, 0, settings)
    pair.correlate(1)
    assert pair.read_coefficient(INDEX_ECHO) == 256
    assert pair.read_coefficient(INDEX_ECHO + 31) == 256 - 31

    pair.reset()
    for _ in range(256):
        pair.step(-1, 1, 0, settings)
    pair.correlate(1)
    assert pair.read_coefficient(INDEX_ECHO) == 0
    pair.correlate(0)
    assert pair.read_coefficient(INDEX_ECHO + 3) == -253


def test_correlation_adds_in_order_with_saturation():
    pair = PairModel(32)
    settings = PairSettings(hist_capture=True, dec_zero=True)
    for n in range(256):
        pair.step(-128 if n < 128 else 127, 2, 0, settings)
    pair.write_coefficient(INDEX_ECHO, -1000)
    pair.correlate(0)
    # 128 terms of -256 pin the tap at -32768 before 128 terms of +254
    assert pair.read_coefficient(INDEX_ECHO) == -32768 + 128 * 254


def test_echo_seeding_recovers_echo():
    echo = [20, -10, 6, 3, 0, -2, 0, 0]
    rng = random.Random(0)
    pair = PairModel(32)
    settings = PairSettings(hist_capture=True, dec_zero=True)
    own = [0] * len(echo)
    for _ in range(300):
        own = [rng.choice((-1, 1))] + own[:-1]
        pair.step(sum(h * t for h, t in zip(echo, own)), own[0], 0, settings)
    pair.correlate(0)

    # 256 units per ADC count, and the other taps leave about 1.5 counts of noise
    for k, tap in enumerate(echo):
        assert abs(pair.read_coefficient(INDEX_ECHO + k) - 256 * tap) <= 1024


# CONVERGENCE
# Remote, own and other pair's channels in ADC counts
REMOTE = (28, 4.2, -1.4)
OWN = (8, 4, -3)
OTHER = (3, -1)


def channel_left(pair, response, lag, cancel):
    # What reaches the sum at this lag, in coefficient units
    seen = sum(pair.read_coefficient(k) * response[lag - k]
               for k in range(lag + 1) if lag - k < len(response))
    return seen - cancel


def test_lms_converges_on_channel():
    rng = random.Random(1)
    spacing = REMOTE[0]
    pair = PairModel(32)
    steps = dict(mu_ffe=1, mu_dfe=0, mu_echo=0, mu_next=0,
                 slicer_scale=16 * spacing)
    silent = PairSettings(adapt=ADAPT_ECHO | ADAPT_NEXT, dec_zero=True,
                          **steps)
    training = PairSettings(adapt=ADAPT_FFE | ADAPT_DFE | ADAPT_ECHO
                            | ADAPT_NEXT, **steps)

    far, own, other = [0] * 3, [0] * 3, [0] * 2
    wrong = 0
    for n in range(12000):
        far = [rng.choice(PAM5) if n >= 3000 else 0] + far[:-1]
        own = [rng.choice(PAM5)] + own[:-1]
        other = [rng.choice(PAM5)] + other[:-1]
        value = (sum(h * t for h, t in zip(REMOTE, far))
                 + sum(h * t for h, t in zip(OWN, own))
                 + sum(h * t for h, t in zip(OTHER, other)))
        sample = max(-128, min(127, round(value)))
        result = pair.step(sample, own[0], other[0],
                           silent if n < 3000 else training)
        if n >= 10000:
            wrong += result.decision != far[0]

    # The average stops decaying at 31 once every q >> 5 is 0.
    assert wrong == 0
    assert result.mse < 48

    for lag in range(4):
        echo = pair.read_coefficient(INDEX_ECHO + lag)
        crosstalk = pair.read_coefficient(INDEX_NEXT + lag)
        assert abs(channel_left(pair, OWN, lag, echo)) <= 128
        assert abs(channel_left(pair, OTHER, lag, crosstalk)) <= 128

    # FFE and DFE share the remote ISI, so each lag is judged as a whole
    assert abs(channel_left(pair, REMOTE, 0, 256 * spacing)) <= 128
    for lag in range(1, 4):
        feedback = pair.read_coefficient(INDEX_DFE + lag - 1)
        assert abs(channel_left(pair, REMOTE, lag, feedback)) <= 128
