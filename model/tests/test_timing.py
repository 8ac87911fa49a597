import pytest

from model.pair import PairModel, PairSettings, unpack_history_word
from model.timing import (SKIP_OFF, HistoryFreeze, LockDetector, LoopFilter,
                          PulseDensityModulator, TimingRecovery, TimingSettings,
                          over_threshold, phase_error)


# PDM
def test_pdm_half_density_at_mid_scale():
    pdm = PulseDensityModulator()
    pulses = [pdm.step(2048) for _ in range(4096)]
    assert pulses[:4] == [0, 1, 0, 1]
    assert sum(pulses) == 2048


@pytest.mark.parametrize("control", [0, 1, 1000, 3000, 4095])
def test_pdm_density_follows_control(control):
    pdm = PulseDensityModulator()
    assert sum(pdm.step(control) for _ in range(4096)) == control
    assert pdm.accumulator == 0


# LOOP FILTER
def test_phase_detector():
    assert phase_error(100, 2, 512) == 200 - 16 * 4
    assert phase_error(-7, -1, 512) == 7 - 16
    assert phase_error(300, 0, 512) == 0
    assert phase_error(0, 1, 1024) == -32
    assert phase_error(0, -2, 31) == 0


def run(loop, phases, settings):
    return [loop.step(phase, settings) for phase in phases]


def running_sum(phases):
    total = 0
    for phase in phases:
        total = total - (total >> 4) + phase
    return total


def test_loop_filter_updates_every_symbol():
    settings = TimingSettings(4, 4, active=True)
    loop = LoopFilter()
    assert loop.step(10, settings) == 2048 + (10 >> 3 << 4) + ((10 << 4) >> 10)
    assert loop.integrator == 160
    assert loop.step(10, settings) == 2048 + (20 >> 3 << 4) + ((20 << 4) >> 10)
    assert loop.phase_sum == 20
    controls = run(loop, [-3] * 4, settings)
    assert controls == [2048 + 32, 2048 + 16, 2048 + 16, 2048]
    assert loop.phase_sum == running_sum([10, 10, -3, -3, -3, -3])


@pytest.mark.parametrize("position", range(16))
def test_each_phase_error_moves_the_output_in_its_own_symbol(position):
    settings = TimingSettings(7, 4, active=True)
    loop = LoopFilter()
    controls = run(loop, [0] * position + [-128] + [0] * (15 - position), settings)
    assert controls[:position] == [2048] * position
    assert controls[position] == 0


def test_running_sum_settles_near_sixteen_times_the_error():
    settings = TimingSettings(4, 4, active=True)
    loop = LoopFilter()
    run(loop, [10], settings)
    assert loop.phase_sum == 10
    run(loop, [0], settings)
    assert loop.phase_sum == 10
    run(loop, [10] * 400, settings)
    assert loop.phase_sum == 160
    run(loop, [-10] * 400, settings)
    assert loop.phase_sum == -145
    run(loop, [0] * 400, settings)
    assert loop.phase_sum == 0


def test_loop_filter_terms():
    settings = TimingSettings(4, 4, active=True)
    loop = LoopFilter()
    run(loop, [0] * 15 + [100], settings)
    assert loop.proportional == (100 >> 3) << 4
    assert loop.integrator == 1600
    assert loop.output == 2048 + 192 + 1
    loop.reset()
    run(loop, [0] * 15 + [-1], settings)
    assert loop.proportional == -16
    assert loop.output == 2048 - 16 - 1
    settings = TimingSettings(0, 7, active=True)
    loop.reset()
    controls = run(loop, [1] * 16, settings)
    assert loop.phase_sum == 16
    assert controls[-1] == 2048 + 2 + 2


def test_loop_filter_shifts_apart():
    loop = LoopFilter()
    settings = TimingSettings(0, 3, active=True)
    assert loop.step(64, settings) == 2048 + 8 + 512 // 1024
    assert loop.integrator == 512
    settings = TimingSettings(5, 0, active=True)
    assert loop.step(8, settings) == 2048 + (68 >> 3 << 5) + 520 // 1024


def test_integrator_holds_at_rails():
    settings = TimingSettings(7, 4, active=True)
    loop = LoopFilter()
    run(loop, [200], settings)
    assert loop.output == 4095
    held = loop.integrator
    assert held == 200 << 4
    run(loop, [200] * 16, settings)
    assert loop.integrator == held
    run(loop, [-1], settings)
    assert loop.integrator == held - 16
    run(loop, [-200] * 32, settings)
    assert loop.output == 0
    held = loop.integrator
    run(loop, [-200] * 16, settings)
    assert loop.integrator == held


def test_loop_filter_saturates_and_clamps():
    # A running sum far below zero holds the output off the upper rail while the errors turn
    # positive, which is the only way for the integrator to reach its limit.
    settings = TimingSettings(7, 7, active=True)
    loop = LoopFilter()
    loop.integrator = (1 << 23) - 1000
    loop.phase_sum = -70000
    loop.step(4600, settings)
    assert loop.integrator == (1 << 23) - 1
    assert loop.output == 0
    loop.reset()
    loop.integrator = -(1 << 23) + 1000
    loop.phase_sum = 70000
    loop.step(-4600, settings)
    assert loop.integrator == -(1 << 23)
    assert loop.output == 4095


def test_inactive_loop_holds_mid_scale_and_clears():
    loop = LoopFilter()
    run(loop, [50] * 20, TimingSettings(4, 4, active=True))
    assert loop.integrator != 0
    assert loop.step(50, TimingSettings(4, 4, active=False)) == 2048
    assert (loop.integrator, loop.proportional, loop.phase_sum) == (0, 0, 0)
    assert loop.step(50, TimingSettings(4, 4, active=True)) == 2048 + (50 >> 3 << 4) + (800 >> 10)


def test_selected_pair_drives_detector():
    timing = TimingRecovery()
    select_b = TimingSettings(0, 0, pair_b=True, active=True)
    timing.step((1000, 2), (100, 1), select_b)
    result = timing.step((-1000, -2), (-50, 2), select_b)
    assert result.phase == 100 * 2 - 16 * 4


def test_datapath_reset_leaves_pdm():
    timing = TimingRecovery()
    settings = TimingSettings(active=False)
    timing.step((0, 0), (0, 0), settings)
    accumulator = timing.pdm.accumulator
    timing.reset_datapath()
    assert timing.pdm.accumulator == accumulator == 2048
    timing.reset_pin()
    assert timing.pdm.accumulator == 0


# LOCK DETECTOR
def test_lock_after_256_symbols_in_a_row():
    lock = LockDetector()
    assert not any(lock.step(0x3FF, 0, 0x400) for _ in range(255))
    assert not lock.step(0x400, 0, 0x400)
    assert not any(lock.step(0, 0x3FF, 0x400) for _ in range(255))
    assert lock.step(0, 0x3FF, 0x400)

    assert all(lock.step(0x400, 0, 0x400) for _ in range(255))
    assert lock.step(0, 0, 0x400)
    assert all(lock.step(0, 0x400, 0x400) for _ in range(255))
    assert not lock.step(0, 0x400, 0x400)


# SKIPPED SYMBOLS
def locked_timing():
    timing = TimingRecovery()
    timing.lock.locked = True
    return timing


def test_threshold_compares_magnitude():
    assert over_threshold(-2048, 2047)
    assert not over_threshold(-2048, 2048)
    assert not over_threshold(2047, SKIP_OFF)
    assert over_threshold(257, 256) and over_threshold(-257, 256)
    assert not over_threshold(256, 256) and not over_threshold(-256, 256)
    assert over_threshold(1, 0) and not over_threshold(0, 0)


def test_reset_threshold_skips_nothing():
    timing = TimingRecovery()
    settings = TimingSettings(4, 4, active=True)
    errors = [-2048, 2047, -2048, 0, 2047]
    results = [timing.step((error, 2), (0, 0), settings) for error in errors]
    assert not any(result.skipped for result in results)
    assert timing.loop_filter.phase_sum == running_sum(result.phase for result in results)


def test_skip_drops_both_phase_errors_of_an_impulse():
    timing = locked_timing()
    settings = TimingSettings(4, 4, active=True, skip_threshold=256)
    errors = [10, 20, 900, 30, -40, 50]
    results = [timing.step((error, 1), (0, 0), settings) for error in errors]
    assert [result.skipped for result in results] == [False, False, True, True, False, False]
    kept = [result.phase for result in results if not result.skipped]
    assert timing.loop_filter.phase_sum == running_sum(0 if result.skipped else result.phase for result in results)
    assert kept == [0 - 16, 10 - 16, 30 - 16, -40 - 16]


def test_skipped_symbols_add_nothing():
    timing = locked_timing()
    settings = TimingSettings(4, 4, active=True, skip_threshold=100)
    results = [timing.step((500, 1), (0, 0), settings) for _ in range(16)]
    assert all(result.skipped for result in results)
    assert (timing.loop_filter.phase_sum, timing.loop_filter.integrator) == (0, 0)
    assert [result.control for result in results] == [2048] * 16


def test_skip_follows_the_selected_pair():
    timing = locked_timing()
    settings = TimingSettings(0, 0, pair_b=True, active=True, skip_threshold=256)
    assert not timing.step((2000, 1), (100, 1), settings).skipped
    assert timing.step((0, 1), (-300, 1), settings).skipped


def test_datapath_reset_clears_the_kept_flag():
    timing = locked_timing()
    settings = TimingSettings(4, 4, active=True, skip_threshold=256)
    timing.step((1000, 1), (0, 0), settings)
    timing.reset_datapath()
    assert not timing.step((0, 1), (0, 0), settings).skipped


# LOSS OF LOCK AND THE HISTORY FREEZE
def test_lock_lost_for_one_symbol_at_the_drop():
    lock = LockDetector()
    gained = []
    for _ in range(256):
        lock.step(0, 0, 0x400)
        gained.append(lock.lost)
    assert lock.locked and not any(gained)
    lost = []
    for _ in range(256):
        lock.step(0x400, 0, 0x400)
        lost.append(lock.lost)
    assert lost == [False] * 255 + [True]
    lock.step(0x400, 0, 0x400)
    assert not lock.lost


def test_freeze_only_while_capturing():
    freeze = HistoryFreeze()
    freeze.update(False, True)
    assert freeze.capture(True)
    freeze.update(True, True)
    assert freeze.frozen
    assert not freeze.capture(True)


@pytest.mark.parametrize("release", ["restart", "resume"])
def test_freeze_releases(release):
    freeze = HistoryFreeze()
    freeze.update(True, True)
    assert freeze.frozen
    freeze.update(True, False, **{release: True})
    assert freeze.capture(True)
    freeze.update(True, True, **{release: True})
    assert not freeze.frozen


def test_frozen_history_reads_the_words_before_the_loss():
    pair = PairModel(echo_taps=24)
    freeze = HistoryFreeze()
    for index in range(300):
        lost = index == 280
        settings = PairSettings(hist_capture=freeze.capture(True))
        pair.step(index % 100 - 50, index % 5 - 2, 0, settings)
        freeze.update(True, lost)
    assert unpack_history_word(pair.read_history_word(255))["sample"] == 280 % 100 - 50
    assert unpack_history_word(pair.read_history_word(0))["sample"] == 25 % 100 - 50
    first = [pair.read_history_word(address) for address in range(256)]
    assert first == [pair.read_history_word(address) for address in range(256)]


# SKIP FLAG
def test_drop_needs_the_loop_and_a_skip():
    timing = locked_timing()
    active = TimingSettings(4, 4, active=True, skip_threshold=128)
    idle = TimingSettings(4, 4, active=False, skip_threshold=128)
    assert not timing.step((-64, 1), (0, 0), active).dropped
    assert not timing.step((-192, 1), (0, 0), idle).dropped
    result = timing.step((-64, 1), (0, 0), active)
    assert result.skipped and result.dropped
    result = timing.step((-64, 1), (0, 0), active)
    assert not result.skipped and not result.dropped


def test_compare_boundary_sets_the_flag():
    settings = TimingSettings(4, 4, active=True, skip_threshold=128)
    for error, dropped in ((-192, True), (-128, False), (-64, False), (128, False), (192, True)):
        timing = locked_timing()
        assert timing.step((error, 1), (0, 0), settings).dropped == dropped, error


def test_reset_threshold_never_drops():
    timing = locked_timing()
    settings = TimingSettings(4, 4, active=True)
    for error in (-2048, 2047, -2048, 0, 2047, -1):
        assert not timing.step((error, 2), (0, 0), settings).dropped


def test_symbol_without_a_valid_decision_never_drops():
    timing = locked_timing()
    settings = TimingSettings(4, 4, active=True, skip_threshold=128)
    result = timing.step((1000, 1), (0, 0), settings, valid=False)
    assert not result.skipped and not result.dropped
    assert not timing.step((0, 1), (0, 0), settings).dropped


def test_invalid_symbol_keeps_the_compare_result():
    timing = locked_timing()
    settings = TimingSettings(4, 4, active=True, skip_threshold=128)
    timing.step((1000, 1), (0, 0), settings)
    assert not timing.step((0, 1), (0, 0), settings, valid=False).dropped
    assert timing.step((0, 1), (0, 0), settings).dropped
    assert not timing.step((0, 1), (0, 0), settings).dropped


def test_kept_result_after_a_return_to_idle_drops_nothing_before_lock():
    # the restart of a return to idle clears the lock, so the kept result of the lost link
    # cannot drop the first phase error of the next acquire
    timing = locked_timing()
    idle = TimingSettings(4, 4, active=False, skip_threshold=128)
    active = TimingSettings(4, 4, active=True, skip_threshold=128)
    assert not timing.step((1000, 1), (0, 0), idle).dropped
    timing.lock.reset()
    result = timing.step((0, 1), (0, 0), active)
    assert not result.skipped and not result.dropped
    assert timing.loop_filter.phase_sum == result.phase


def test_datapath_reset_leaves_nothing_to_drop():
    timing = locked_timing()
    settings = TimingSettings(4, 4, active=True, skip_threshold=128)
    timing.step((1000, 1), (0, 0), settings)
    timing.reset_datapath()
    assert not timing.step((0, 1), (0, 0), settings).dropped


# LOCK GATE
def test_no_drop_while_unlocked_at_any_threshold():
    timing = TimingRecovery()
    settings = TimingSettings(4, 4, active=True, skip_threshold=128)
    results = [timing.step((error, 1), (0, 0), settings) for error in (250, -260, 900, 240, -250)]
    assert not any(result.skipped or result.dropped for result in results)
    assert timing.loop_filter.phase_sum == running_sum(result.phase for result in results)


def test_compare_runs_while_unlocked_and_its_kept_result_drops_once_locked():
    timing = TimingRecovery()
    settings = TimingSettings(4, 4, active=True, skip_threshold=128)
    assert not timing.step((900, 1), (0, 0), settings).dropped
    result = timing.step((0, 1), (0, 0), settings, locked=True)
    assert result.skipped and result.dropped
    assert not timing.step((0, 1), (0, 0), settings, locked=True).dropped


def test_gate_closes_in_the_symbol_in_which_the_lock_falls():
    timing = locked_timing()
    settings = TimingSettings(4, 4, active=True, skip_threshold=128)
    assert timing.step((900, 1), (0, 0), settings).dropped
    result = timing.step((900, 1), (0, 0), settings, locked=False)
    assert not result.skipped and not result.dropped


def test_lock_follows_the_detector_by_default():
    timing = TimingRecovery()
    settings = TimingSettings(4, 4, active=True, skip_threshold=128)
    for _ in range(256):
        timing.lock.step(0, 0, 0x400)
    assert timing.lock.locked
    assert timing.step((900, 1), (0, 0), settings).dropped
    timing.reset_datapath()
    assert not timing.step((900, 1), (0, 0), settings).dropped


def test_swap_inverts_timing_pair():
    assert not TimingSettings.from_register(0x24).pair_b
    assert TimingSettings.from_register(0x24, pair_swapped=True).pair_b
    assert TimingSettings.from_register(0x64).pair_b
    assert not TimingSettings.from_register(0x64, pair_swapped=True).pair_b
