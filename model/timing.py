from dataclasses import dataclass

from model.arith import saturate

MID_SCALE = 2048
PDM_BITS = 12
PDM_MODULUS = 1 << PDM_BITS
INTEGRATOR_BITS = 24
INTEGRATOR_SHIFT = 10
TARGET_SHIFT = 5
SUM_SHIFT = 4        # running sum, time constant of 16 symbols
PROPORTIONAL_SHIFT = 3
LOCK_SYMBOLS = 256
SKIP_OFF = 0x800    # no saturated 12-bit error is above it


@dataclass
class TimingSettings:
    proportional_shift: int = 4
    integral_shift: int = 4
    pair_b: bool = False
    active: bool = False
    slicer_scale: int = 512
    skip_threshold: int = SKIP_OFF

    # pair_swapped is the sequencer's swap after a failed slave training
    @classmethod
    def from_register(cls, value, active=False, slicer_scale=512,
                      skip_threshold=SKIP_OFF, pair_swapped=False):
        return cls(value & 7, (value >> 3) & 7,
                   bool(value >> 6 & 1) != pair_swapped, active,
                   slicer_scale, skip_threshold)


@dataclass
class TimingResult:
    phase: int
    control: int
    steer: int
    skipped: bool = False
    dropped: bool = False       # sets STATUS bit 13


def phase_error(previous_error, decision, slicer_scale):
    target = slicer_scale >> TARGET_SHIFT
    return previous_error * decision - target * decision * decision


def over_threshold(error12, threshold):
    return abs(error12) > threshold


class LoopFilter:
    def __init__(self):
        self.reset()

    def reset(self):
        self.integrator = 0
        self.proportional = 0
        self.phase_sum = 0
        self.output = MID_SCALE

    def step(self, phase, settings):
        if not settings.active:
            self.reset()
            return MID_SCALE

        self.phase_sum = self.phase_sum - (self.phase_sum >> SUM_SHIFT) + phase
        railed = ((self.output == PDM_MODULUS - 1 and phase > 0)
                  or (self.output == 0 and phase < 0))
        self.proportional = ((self.phase_sum >> PROPORTIONAL_SHIFT)
                             << settings.proportional_shift)
        if not railed:
            self.integrator = saturate(
                self.integrator + (phase << settings.integral_shift),
                INTEGRATOR_BITS)

        total = self.proportional + (self.integrator >> INTEGRATOR_SHIFT)
        self.output = max(0, min(PDM_MODULUS - 1, MID_SCALE + total))
        return self.output


class PulseDensityModulator:
    def __init__(self):
        self.reset()

    def reset(self):
        self.accumulator = 0
        self.steer = 0

    def step(self, control):
        total = self.accumulator + control
        self.accumulator = total % PDM_MODULUS
        self.steer = total >> PDM_BITS
        return self.steer


class LockDetector:
    def __init__(self):
        self.reset()

    def reset(self):
        self.locked = False
        self.lost = False
        self.run = 0

    def step(self, mse_a, mse_b, level):
        # lost is set for the one symbol in which the detector drops the lock
        self.lost = False
        below = max(mse_a, mse_b) < level
        if below == self.locked:
            self.run = 0
            return self.locked
        self.run += 1
        if self.run >= LOCK_SYMBOLS:
            self.lost = self.locked and not below
            self.locked = below
            self.run = 0
        return self.locked


class HistoryFreeze:
    """Capture gate of one pair's history."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.frozen = False

    def capture(self, requested):
        return requested and not self.frozen

    # after the symbol's capture, so the symbol in which lock is lost is still written
    def update(self, requested, lock_lost, restart=False, resume=False):
        if restart or resume:
            self.frozen = False
        elif lock_lost and requested:
            self.frozen = True


class TimingRecovery:
    def __init__(self):
        self.pdm = PulseDensityModulator()
        self.loop_filter = LoopFilter()
        self.lock = LockDetector()
        self.reset_datapath()

    def reset_pin(self):
        self.pdm.reset()
        self.reset_datapath()

    def reset_datapath(self):
        # the PDM and steer register keep running through this reset
        self.loop_filter.reset()
        self.lock.reset()
        self.previous_error = 0
        self.previous_over = False
        self.control = MID_SCALE

    # locked is the lock as it stands after this symbol's lock update (STATUS bit 5 in the
    # cycle of the compare); by default the model's own detector
    def step(self, pair_a, pair_b, settings, valid=True, locked=None):
        error, decision = pair_b if settings.pair_b else pair_a
        phase = phase_error(self.previous_error, decision,
                            settings.slicer_scale)
        over = over_threshold(error, settings.skip_threshold)
        # the rule drops only while the timing is locked; the compare and its kept result
        # run whatever the lock
        locked = self.lock.locked if locked is None else locked
        skipped = locked and (over or self.previous_over)

        # the error register and the kept compare result move on with a valid decision only
        if valid:
            self.previous_error = error
            self.previous_over = over
        else:
            phase = 0
            skipped = False

        # a skipped symbol adds 0 to the running sum and the integrator
        self.control = self.loop_filter.step(0 if skipped else phase, settings)
        steer = self.pdm.step(self.control)
        dropped = settings.active and skipped
        return TimingResult(phase, self.control, steer, skipped, dropped)
