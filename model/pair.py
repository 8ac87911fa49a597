from dataclasses import dataclass

from model.arith import (round_half_up, round_to_zero, saturate, to_signed,
                         to_unsigned)

# SIZES
FFE_TAPS = 8
DFE_TAPS = 8
NEXT_TAPS = 16
FECHO_TAPS = 16
FECHO_MIN_DELAY = 16
RAM_WORDS = 256
SNAPSHOT_STRIDE = 64
SNAPSHOT_WORDS = 48

# COEFFICIENT INDEX MAP
INDEX_FFE = 0
INDEX_DFE = 8
INDEX_NEXT = 16
INDEX_FECHO = 32
INDEX_ECHO = 48
INDEX_LIMIT = 128

# ADAPT ENABLE BITS
ADAPT_FFE = 1 << 0
ADAPT_DFE = 1 << 1
ADAPT_ECHO = 1 << 2
ADAPT_FECHO = 1 << 3
ADAPT_NEXT = 1 << 4

FFE_UNITY = 256
CURSOR_TAPS = (3, 4)                    # cursor taps of a pair with pre-cursor taps
HELD_TAPS = (5, 6, 7)                   # FFE taps such a pair holds at 0 while it adapts
MEASURE_ROUNDS = 64                     # rounds of the height measurement


@dataclass
class PairSettings:
    mu_ffe: int = 3
    mu_dfe: int = 3
    mu_echo: int = 2
    mu_fecho: int = 2
    mu_next: int = 2
    adapt: int = 0
    fecho_delay: int = 64
    slicer_scale: int = 512
    dec_zero: bool = False
    dec_idle: bool = False
    corr_shift: int = 0
    hist_capture: bool = False
    precursor: bool = False

    def check(self):
        for name in ("mu_ffe", "mu_dfe", "mu_echo", "mu_fecho", "mu_next",
                     "corr_shift"):
            _check_range(name, getattr(self, name), 0, 7)
        _check_range("adapt", self.adapt, 0, 31)
        _check_range("fecho_delay", self.fecho_delay, 0, 255)
        _check_range("slicer_scale", self.slicer_scale, 0, 4095)


@dataclass
class SymbolResult:
    decision: int
    error: int
    error12: int
    mse: int
    y: int


def _check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} {value} outside {low} to {high}")


def early_cap(early):
    return early - (early >> 2)


def far_echo_delay(setting):
    return max(setting, FECHO_MIN_DELAY)


def slice_symbol(y, level):
    # Thresholds are tested in the order listed, so with L below 2 the
    # empty zero band hands y = 0 to the upper level.
    inner = level >> 1
    outer = level + (level >> 1)
    if y >= outer:
        return 2
    if y >= inner:
        return 1
    if y > -inner:
        return 0
    if y > -outer:
        return -1
    return -2


def pack_history_word(sample, own, other, error12, decision):
    return (to_unsigned(sample, 8)
            | to_unsigned(own, 3) << 8
            | to_unsigned(other, 3) << 11
            | to_unsigned(error12, 12) << 14
            | to_unsigned(decision, 3) << 26)


def unpack_history_word(word):
    return {
        "sample": to_signed(word, 8),
        "own": to_signed(word >> 8, 3),
        "other": to_signed(word >> 11, 3),
        "error12": to_signed(word >> 14, 12),
        "decision": to_signed(word >> 26, 3),
    }


def coefficient_width(index):
    return 12 if index < INDEX_DFE else 16


class PairModel:
    def __init__(self, echo_taps=32):
        if not 1 <= echo_taps <= 2 * SNAPSHOT_WORDS - INDEX_ECHO:
            raise ValueError(f"echo_taps {echo_taps} does not fit a snapshot")
        self.echo_taps = echo_taps
        self.coefficient_count = INDEX_ECHO + echo_taps

        # SRAM contents survive the datapath reset
        self.history_ram = [0] * RAM_WORDS
        self.delay_ram = [0] * RAM_WORDS
        self.snapshot_ram = [0] * RAM_WORDS
        self.reset()

    def reset(self):
        self.coefficients = [0] * self.coefficient_count
        self.coefficients[INDEX_FFE] = FFE_UNITY
        self.pending = None
        self.restart = False
        self.restart_all = False
        self.hold_all = False
        self.hold_precursor = False
        self.align_round = False
        self.written = set()

        # height measurement and measured start
        self.measure = False
        self.measuring = False
        self.measure_count = 0
        self.magnitude_sum = 0
        self.order_sum = 0
        self.start_pending = False
        self.start_round = False
        self.quarters = 4
        self.window_ready = False
        self.window_valid = False
        self.later_kept = 0

        # the partition input register of cfg_precursor resets to 0
        self.align = True
        self.precursor = False
        self.samples = [0] * FFE_TAPS
        self.own_symbols = [0] * self.echo_taps
        self.other_symbols = [0] * NEXT_TAPS
        self.delayed_symbols = [0] * FECHO_TAPS
        self.decisions = [0] * DFE_TAPS
        self.mse = 0
        self.history_pointer = 0
        self.delay_pointer = 0

        # delay-line words not written since this reset read as symbol 0
        self.delay_written = [False] * RAM_WORDS

    # SYMBOL STEP
    def step(self, sample, own, other, settings):
        _check_range("sample", sample, -128, 127)
        _check_range("own", own, -2, 2)
        _check_range("other", other, -2, 2)
        settings.check()

        self.samples = [sample] + self.samples[:-1]
        self.own_symbols = [own] + self.own_symbols[:-1]
        self.other_symbols = [other] + self.other_symbols[:-1]

        # far-echo delay line
        delay = far_echo_delay(settings.fecho_delay)
        self.delay_ram[self.delay_pointer] = own
        self.delay_written[self.delay_pointer] = True
        address = (self.delay_pointer - delay) % RAM_WORDS
        delayed = self.delay_ram[address] if self.delay_written[address] else 0
        self.delay_pointer = (self.delay_pointer + 1) % RAM_WORDS
        self.delayed_symbols = [delayed] + self.delayed_symbols[:-1]

        # equalized sum
        ffe = self._dot(INDEX_FFE, self.samples)
        echo = self._dot(INDEX_ECHO, self.own_symbols)
        far_echo = self._dot(INDEX_FECHO, self.delayed_symbols)
        crosstalk = self._dot(INDEX_NEXT, self.other_symbols)
        feedback = self._dot(INDEX_DFE, self.decisions)
        y = saturate((ffe - echo - far_echo - crosstalk - feedback) >> 4, 16)

        # slicer and error
        level = settings.slicer_scale
        if settings.dec_zero:
            decision = 0
        elif settings.dec_idle:
            decision = -1 if y < 0 else 1
        else:
            decision = slice_symbol(y, level)
        error = saturate(y - decision * level, 16)
        error12 = saturate(error, 12)
        square = min((error12 * error12) >> 6, 65535)
        self.mse = self.mse - (self.mse >> 5) + (square >> 5)

        # history ring
        if settings.hist_capture:
            kept = self.samples[3] if settings.precursor else sample
            self.history_ram[self.history_pointer] = pack_history_word(
                kept, own, other, error12, decision)
            self.history_pointer = (self.history_pointer + 1) % RAM_WORDS

        # delayed LMS
        aligning = self._apply_pending(settings)
        start_pending = self._measure(aligning, settings)
        self.pending = self._updates(error, settings)
        self._check_main_tap(settings)
        self.start_pending = start_pending

        self.decisions = [decision] + self.decisions[:-1]
        return SymbolResult(decision, error, error12, self.mse, y)

    def _dot(self, base, values):
        coefficients = self.coefficients
        return sum(coefficients[base + k] * value
                   for k, value in enumerate(values))

    def _updates(self, error, settings):
        adapt = settings.adapt
        if self.measuring:
            adapt &= ~(ADAPT_FFE | ADAPT_DFE)
        if adapt == 0:
            return None
        sign = -1 if error < 0 else 1
        deltas = [0] * self.coefficient_count

        if adapt & ADAPT_FFE:
            # A pair with pre-cursor taps rounds the sample's magnitude to nearest, half up,
            # while it trains.
            shift = 7 - settings.mu_ffe
            for k, sample in enumerate(self.samples):
                if settings.precursor and settings.dec_idle and shift:
                    magnitude = round_half_up(abs(sample), shift)
                    step = -magnitude if sample < 0 else magnitude
                else:
                    step = round_to_zero(sample, shift)
                deltas[INDEX_FFE + k] = -sign * step

        lanes = (
            (ADAPT_DFE, INDEX_DFE, self.decisions, settings.mu_dfe),
            (ADAPT_ECHO, INDEX_ECHO, self.own_symbols, settings.mu_echo),
            (ADAPT_FECHO, INDEX_FECHO, self.delayed_symbols, settings.mu_fecho),
            (ADAPT_NEXT, INDEX_NEXT, self.other_symbols, settings.mu_next),
        )
        for bit, base, inputs, exponent in lanes:
            if adapt & bit:
                step = sign * (1 << exponent)
                for k, value in enumerate(inputs):
                    deltas[base + k] = step * value
        return deltas

    # The round that would apply the FFE update writes the reset taps instead, when the taps
    # after the previous round have the cursor below L / 4 or another tap as large as the
    # cursor in magnitude. With pre-cursor taps the cursor is the sum of taps 3 and 4 against
    # the floor and the larger of the two against the other taps.
    def _main_tap_moved(self, level, precursor):
        taps = self.coefficients[INDEX_FFE:INDEX_FFE + FFE_TAPS]
        if precursor:
            cursor = CURSOR_TAPS
            main = max(taps[k] for k in cursor)
            below = sum(taps[k] for k in cursor) < level >> 2
        else:
            cursor = (0,)
            main = taps[0]
            below = main < level >> 2
        return below or any(abs(value) >= main
                            for k, value in enumerate(taps) if k not in cursor)

    # A datapath reset or a new pre-cursor setting raises align, and the next round takes it
    # and clears it. That round alone writes the reset taps while the FFE does not adapt, if
    # it finds them moved.
    def _check_main_tap(self, settings):
        updating = bool(settings.adapt & ADAPT_FFE) and not self.measuring
        self.restart = self._main_tap_moved(settings.slicer_scale,
                                            settings.precursor) or self.start_pending
        self.align_round = self.align or self.start_pending
        self.align = False
        self.start_round = self.start_pending
        self.restart_all = self.restart and (updating or self.align_round)
        # taken with the adapt bits, as the floor is
        self.hold_all = updating
        self.hold_precursor = settings.precursor

    # HEIGHT MEASUREMENT
    # From the aligning round of a pair with pre-cursor taps, windows of 64 rounds sum |x[n-1]|
    # and sgn(x[n-1]) x[n] - x[n-1] sgn(x[n]), with sgn(0) = 1. The first round that adapts the
    # FFE with a whole window behind it ends the measurement, and the round after writes the
    # start of that window. Rounds that adapt before a window is whole hold the FFE and the DFE.
    # Returns whether the start is pending.
    def _measure(self, aligning, settings):
        measure_now = self.measure or (aligning and settings.precursor and not self.start_round)
        adapting = bool(settings.adapt & ADAPT_FFE)
        ready = self.window_ready
        valid = self.window_valid
        self.measuring = False
        self.window_ready = False
        if ready:
            self.quarters, self.later_kept = self._window_start()
            self.window_valid = True
        if not (measure_now and settings.precursor):
            self.measure = False
            self.window_valid = False
            return False
        if self.measure and adapting and valid:
            self.measure = False
            return True
        fresh = not self.measure or self.measure_count == 0
        previous, current = self.samples[1], self.samples[0]
        term = ((-current if previous < 0 else current)
                - (-previous if current < 0 else previous))
        if fresh:
            self.magnitude_sum, self.order_sum, count = abs(previous), term, 1
        else:
            self.magnitude_sum += abs(previous)
            self.order_sum += term
            count = self.measure_count + 1
        self.window_ready = not fresh and count == MEASURE_ROUNDS
        self.measure_count = count % MEASURE_ROUNDS
        self.measuring = adapting
        if not self.measure:
            self.window_valid = False
        self.measure = True
        return False

    # The early and later samples of the own pulse, in half counts: below 0 the order sum
    # estimates the early one and the mean magnitude the later one, otherwise the reverse, and
    # then the later one counts at most three quarters of the early one. Returns the start
    # gain in quarters and the later sample kept for b_1.
    def _window_start(self):
        height = self.magnitude_sum >> 5
        order = self.order_sum >> 5
        if self.order_sum < 0:
            early, later = -order, height
        else:
            early, later = height, min(max(order, 0), early_cap(height))
        quarters = 4 + sum(early <= limit for limit in (56, 46, 39, 34))
        return quarters, later

    def _start_preset(self):
        return min(32 * self.quarters * self.later_kept, 32767)

    def _drop_pending(self):
        self.pending = None
        self.restart = False
        self.restart_all = False
        self.hold_all = False
        self.hold_precursor = False
        self.align_round = False
        self.start_round = False
        self.written = set()

    # The partition takes the settings of the next symbol while the round of the pending
    # update runs, so the reset taps and the b_1 preset follow that setting and its L. A new
    # setting raises align for the round after.
    def _apply_pending(self, settings):
        changed = settings.precursor != self.precursor
        self.precursor = settings.precursor
        coefficients = self.coefficients
        if self.pending is not None:
            for index, delta in enumerate(self.pending):
                if delta:
                    coefficients[index] = saturate(
                        coefficients[index] + delta, coefficient_width(index))

        # reset taps
        if self.restart_all:
            unity = CURSOR_TAPS[0] if settings.precursor else 0
            value = 64 * self.quarters if settings.precursor else FFE_UNITY
            for k in range(FFE_TAPS):
                if INDEX_FFE + k not in self.written:
                    coefficients[INDEX_FFE + k] = value if k == unity else 0

        # held taps
        if self.hold_all and self.hold_precursor:
            for k in HELD_TAPS:
                if INDEX_FFE + k not in self.written:
                    coefficients[INDEX_FFE + k] = 0

        # b_1 preset
        # It shares the DFE's write data with the port, so a port write to b_1 or b_2 in
        # the round drops it.
        aligning = self.restart and self.align_round
        if aligning and settings.precursor and not self.written & {
                INDEX_DFE, INDEX_DFE + 1}:
            if self.start_round:
                coefficients[INDEX_DFE] = self._start_preset()
            else:
                coefficients[INDEX_DFE] = saturate(12 * settings.slicer_scale, 16)

        start_round = self.start_round
        self.align = self.align or changed
        self._drop_pending()
        return aligning and not start_round

    # COEFFICIENT PORT
    def read_coefficient(self, index):
        _check_range("index", index, 0, INDEX_LIMIT - 1)
        if index >= self.coefficient_count:
            return 0
        return self.coefficients[index]

    def write_coefficient(self, index, data):
        _check_range("index", index, 0, INDEX_LIMIT - 1)
        if index >= self.coefficient_count:
            return

        # the update pending for this coefficient is lost
        self.coefficients[index] = to_signed(data, coefficient_width(index))
        if self.pending is not None:
            self.pending[index] = 0
        self.written.add(index)

    # SNAPSHOTS
    def _half_word(self, index):
        if index >= self.coefficient_count:
            return 0
        return to_unsigned(self.coefficients[index], 16)

    def save(self, slot):
        _check_range("slot", slot, 0, 3)
        for word in range(SNAPSHOT_WORDS):
            low = self._half_word(2 * word)
            high = self._half_word(2 * word + 1)
            self.snapshot_ram[SNAPSHOT_STRIDE * slot + word] = high << 16 | low
        self._drop_pending()

    def restore(self, slot):
        _check_range("slot", slot, 0, 3)
        for index in range(self.coefficient_count):
            word = self.snapshot_ram[SNAPSHOT_STRIDE * slot + index // 2]
            half = word >> (16 * (index % 2))
            self.coefficients[index] = to_signed(half,
                                                 coefficient_width(index))
        self._drop_pending()

    def read_snapshot_word(self, address):
        _check_range("address", address, 0, RAM_WORDS - 1)
        return self.snapshot_ram[address]

    # HISTORY AND ECHO SEEDING
    def read_history_word(self, address):
        _check_range("address", address, 0, RAM_WORDS - 1)
        return self.history_ram[(self.history_pointer + address) % RAM_WORDS]

    def correlate(self, shift):
        _check_range("shift", shift, 0, 7)
        words = [unpack_history_word(self.read_history_word(address))
                 for address in range(RAM_WORDS)]
        samples = [word["sample"] for word in words]
        symbols = [word["own"] for word in words]

        coefficients = self.coefficients
        for i in range(RAM_WORDS):
            for k in range(min(i + 1, self.echo_taps)):
                product = samples[i] * symbols[i - k]
                index = INDEX_ECHO + k
                coefficients[index] = saturate(
                    coefficients[index] + round_half_up(product, shift), 16)
        self._drop_pending()
