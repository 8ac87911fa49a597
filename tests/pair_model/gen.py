#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.cli import OP_COEF_READ, OP_COEF_WRITE, OP_CORRELATE, OP_HISTORY_READ  # noqa: E402
from model.cli import OP_NONE, OP_RESET, OP_RESTORE, OP_SAVE, OP_SNAPSHOT_READ  # noqa: E402
from model.cli import package_echo_taps  # noqa: E402

PAM5 = (-2, -1, 0, 1, 2)
IDLE_SYMBOLS = (-1, 1)
SEED = 20251
PRECURSOR = 8                           # flag of cfg_precursor

# Busy time of each request in symbols, with margin. The testbench fails when a request is
# still running at the next one.
SPACING = {OP_COEF_READ: 4, OP_COEF_WRITE: 4, OP_SNAPSHOT_READ: 4, OP_HISTORY_READ: 4,
           OP_SAVE: 180, OP_RESTORE: 250, OP_CORRELATE: 320}

# Control digit of a line for the testbench
IDLE = 1


def step_register(ffe, dfe, echo, fecho, crosstalk):
    return ffe | dfe << 3 | echo << 6 | fecho << 9 | crosstalk << 12


class Channel:
    def __init__(self, rng, main, isi, echo, far_delay, far_echo, crosstalk):
        self.rng = rng
        self.main = main
        self.isi = isi
        self.echo = echo
        self.far_delay = far_delay
        self.far_echo = far_echo
        self.crosstalk = crosstalk


class Stimulus:
    def __init__(self, seed, echo_taps):
        self.rng = random.Random(seed)
        self.echo_taps = echo_taps
        self.lines = []
        self.control = []
        self.own = []
        self.other = []
        self.remote = []
        self.channel = None
        self.settings = dict(step=step_register(3, 3, 2, 2, 2), fecho=64, scale=512, corr=0)

    @property
    def last_echo(self):
        return 48 + self.echo_taps - 1

    def _past(self, symbols, n):
        return symbols[n] if n >= 0 else 0

    def _sample(self, noise):
        n = len(self.own) - 1
        channel = self.channel
        total = channel.main * self.remote[n]
        for j, tap in enumerate(channel.isi, 1):
            total += tap * self._past(self.remote, n - j)
        for k, tap in enumerate(channel.echo):
            total += tap * self._past(self.own, n - k)
        for k, tap in enumerate(channel.far_echo):
            total += tap * self._past(self.own, n - channel.far_delay - k)
        for k, tap in enumerate(channel.crosstalk):
            total += tap * self._past(self.other, n - k)
        if noise:
            total += self.rng.randint(-2, 2)
        return max(-128, min(127, total))

    def _line(self, x, own, other, adapt, flags, op, arg, data, idle):
        settings = self.settings
        self.lines.append(
            f"{x & 0xFF:02x} {own & 7:x} {other & 7:x} {settings['step']:04x} {adapt:02x} "
            f"{settings['fecho']:02x} {settings['scale']:03x} {settings['corr']:x} {flags:x} "
            f"{op:x} {arg:02x} {data & 0xFFFF:04x}")
        self.control.append(f"{IDLE if idle else 0:x}")

    # RUNNING SYMBOLS
    def run(self, count, adapt=0, own=True, other=True, remote=True, noise=True, dec_zero=False,
            dec_idle=False, capture=False, op=OP_NONE, arg=0, data=0, random_adapt=False,
            random_slicer=False, random_precursor=False, own_levels=PAM5, remote_levels=PAM5):
        for i in range(count):
            self.own.append(self.rng.choice(own_levels) if own else 0)
            self.other.append(self.rng.choice(PAM5) if other else 0)
            self.remote.append(self.rng.choice(remote_levels) if remote else 0)
            x = self._sample(noise)
            mask = adapt & self.rng.randrange(32) if random_adapt else adapt
            flags = int(dec_zero) | int(capture) << 1 | int(dec_idle) << 2
            if random_slicer:
                flags |= self.rng.choice((0, 1, 4, 5))
            if self.settings.get("precursor"):
                flags |= PRECURSOR
            if random_precursor:
                flags ^= self.rng.choice((0, PRECURSOR))
            first = i == 0
            self._line(x, self.own[-1], self.other[-1], mask, flags, op if first else OP_NONE,
                       arg if first else 0, data if first else 0, idle=False)

    def quiet(self, count, **options):
        self.run(count, own=False, other=False, remote=False, noise=False, **options)

    # Adaptation is held around every request, so the symbol boundary at which it lands,
    # which the interface leaves free, never shows in the outputs.
    def request(self, op, arg=0, data=0, **traffic):
        self.run(SPACING[op], op=op, arg=arg, data=data, **traffic)

    def still_request(self, op, arg=0, data=0):
        self.quiet(SPACING[op], op=op, arg=arg, data=data)

    # IDLE LINES
    def idle(self, op, arg=0, data=0):
        self.own.append(0)
        self.other.append(0)
        self.remote.append(0)
        self._line(0, 0, 0, 0, 0, op, arg, data, idle=True)

    def reset(self, idle):
        self.own.append(0)
        self.other.append(0)
        self.remote.append(0)
        self._line(0, 0, 0, 0, 0, OP_RESET, 0, 0, idle=idle)

    def load(self, values):
        for index, value in values.items():
            self.idle(OP_COEF_WRITE, index, value)

    def load_running(self, values):
        for index, value in values.items():
            self.request(OP_COEF_WRITE, index, value)

    # Canceller and DFE coefficients are in 1/256 of an ADC count, like the FFE products.
    def channel_taps(self, far_window_start):
        channel = self.channel
        values = {0: 256}
        for j, tap in enumerate(channel.isi):
            values[8 + j] = 256 * tap
        for k, tap in enumerate(channel.crosstalk):
            values[16 + k] = 256 * tap
        for k, tap in enumerate(channel.echo):
            values[48 + k] = 256 * tap
        for k, tap in enumerate(channel.far_echo):
            values[32 + channel.far_delay - far_window_start + k] = 256 * tap
        return values


def build(echo_taps, seed):
    stimulus = Stimulus(seed, echo_taps)
    rng = stimulus.rng
    last = stimulus.last_echo

    # ACCESSES FROM A STOPPED CLOCK AFTER RESET
    stimulus.settings = dict(step=step_register(2, 0, 2, 2, 0), fecho=0x0B, scale=448, corr=0)
    stimulus.channel = Channel(rng, main=28, isi=(6, -3, 1), echo=(8, 4, -2, 1, -1, 1),
                               far_delay=18, far_echo=(2, -1), crosstalk=(3, -2, 1))
    stimulus.idle(OP_COEF_READ, 0)
    stimulus.idle(OP_COEF_READ, last)
    stimulus.idle(OP_COEF_WRITE, last, 0x7FFF)
    stimulus.idle(OP_COEF_READ, last)
    for index, value in ((3, 0xF800), (5, 0x1FFF), (9, 0x8001), (20, 0x1234), (40, 0xFEDC),
                         (53, 0x0005), (last + 1, 0x1234), (127, 0x1234)):
        stimulus.idle(OP_COEF_WRITE, index, value)
    for index in (3, 5, 9, 20, 40, 53, last, last + 1, 127, 0, 1):
        stimulus.idle(OP_COEF_READ, index)
    stimulus.idle(OP_SAVE, 1)
    for address in (64, 65, 66, 68, 74, 84, 64 + last // 2, 64 + 47, 0):
        stimulus.idle(OP_SNAPSHOT_READ, address)
    stimulus.idle(OP_COEF_WRITE, 0, 0x0123)
    stimulus.idle(OP_COEF_WRITE, last, 0x0000)
    stimulus.idle(OP_COEF_WRITE, 9, 0x0042)
    stimulus.idle(OP_RESTORE, 1)
    for index in (0, 3, 9, last, 40):
        stimulus.idle(OP_COEF_READ, index)
    stimulus.idle(OP_HISTORY_READ, 255)
    for index in range(48 + echo_taps):
        stimulus.idle(OP_COEF_WRITE, index, 256 if index == 0 else 0)

    # Coefficients over SPI for every filter but the far echo, which LMS must find alone
    taps = stimulus.channel_taps(16)
    stimulus.load({index: value for index, value in taps.items() if not 32 <= index < 48})

    # FAR ECHO AT THE SHORTEST DELAY
    stimulus.run(600, adapt=0x08)
    stimulus.run(3)
    for index in range(32, 48):
        stimulus.request(OP_COEF_READ, index)

    # ECHO SEEDING
    # Capture with decisions at 0 while the partner is silent, then a correlation over the
    # own symbols of the last 256 words. The echo is taken out of the sum for the whole
    # correlation, so the outputs that the restore of the coefficients leaves free agree.
    # A first correlation at shift 3 covers the rounding of each term. The taps are then
    # cleared, and the seed comes from a second one at shift 0. Each shift is set some lines
    # ahead of its request, because the correlator reads the shift while it runs.
    for index in range(48, 48 + echo_taps):
        stimulus.request(OP_COEF_WRITE, index, 0, remote=False)
    stimulus.run(300, remote=False, dec_zero=True, capture=True, own_levels=IDLE_SYMBOLS)
    stimulus.settings["corr"] = 3
    stimulus.run(2 * echo_taps, own=False, remote=False, dec_zero=True)
    stimulus.request(OP_CORRELATE, own=False, remote=False, dec_zero=True)
    for index in (48, 49, 50, 53, last):
        stimulus.request(OP_COEF_READ, index, own=False, remote=False)
    stimulus.settings["corr"] = 0
    for index in range(48, 48 + echo_taps):
        stimulus.request(OP_COEF_WRITE, index, 0, own=False, remote=False)
    stimulus.request(OP_CORRELATE, own=False, remote=False, dec_zero=True)
    for index in (48, 49, 50, 53, last):
        stimulus.request(OP_COEF_READ, index, own=False, remote=False)
    stimulus.run(400, adapt=0x04, remote=False, dec_zero=True)

    # TRAINING ON SIGN DECISIONS
    # The partner sends idle symbols. FFE and DFE start from half gain and no feedback, where
    # a PAM5 slicer decides 0 on many symbols, and adapt on sign decisions, then with the
    # echo while the history captures. The slicer settings then change symbol by symbol,
    # forced zero and sign decisions together included.
    training = dict(dec_idle=True, remote_levels=IDLE_SYMBOLS)
    for index, value in ((0, 0x0080), (8, 0), (9, 0), (10, 0)):
        stimulus.request(OP_COEF_WRITE, index, value, **training)
    stimulus.run(600, adapt=0x03, **training)
    stimulus.run(300, adapt=0x07, capture=True, **training)
    stimulus.run(3, **training)
    for address in (0, 254, 255):
        stimulus.request(OP_HISTORY_READ, address, **training)
    for index in (0, 1, 2, 8, 9, 48):
        stimulus.request(OP_COEF_READ, index, **training)
    stimulus.run(400, adapt=0x1F, random_slicer=True)
    stimulus.run(3)

    # EVERY FILTER ADAPTING
    stimulus.run(1500, adapt=0x1F)
    stimulus.run(400, adapt=0x1F, random_adapt=True)
    stimulus.run(3)
    stimulus.settings["step"] = step_register(3, 1, 0, 1, 0)
    stimulus.run(3)
    for adapt in (0x04, 0x18, 0x1C, 0x1F):
        stimulus.run(500, adapt=adapt)
        stimulus.run(3)
        for index in (0, 1, 8, 16, 33, 34, 48, 49, last):
            stimulus.request(OP_COEF_READ, index)

    # SNAPSHOT IN TRAFFIC
    stimulus.request(OP_SAVE, 2)
    for address in range(128, 128 + 48, 5):
        stimulus.request(OP_SNAPSHOT_READ, address)
    stimulus.run(800, adapt=0x1F)
    stimulus.run(3)
    for index, value in ((0, 0x0110), (8, 0x0400), (20, 0xFC00), (35, 0x0100), (50, 0xFF00)):
        stimulus.request(OP_COEF_WRITE, index, value)
    stimulus.run(300, adapt=0x1F)
    stimulus.run(3)
    stimulus.quiet(40)
    stimulus.still_request(OP_RESTORE, 2)
    for index in (0, 8, 20, 35, 50):
        stimulus.request(OP_COEF_READ, index)
    stimulus.run(600, adapt=0x1F)

    # HISTORY WORDS
    stimulus.run(300, adapt=0x1F, capture=True)
    stimulus.run(3)
    for address in (0, 1, 100, 254, 255):
        stimulus.request(OP_HISTORY_READ, address)
    stimulus.run(200, adapt=0x1F)

    # DATAPATH RESET IN TRAFFIC, THEN ACCESSES FROM A STOPPED CLOCK
    stimulus.reset(idle=True)
    stimulus.settings = dict(step=step_register(1, 0, 0, 0, 1), fecho=0xFF, scale=384, corr=5)
    stimulus.channel = Channel(rng, main=24, isi=(5, 2, -1), echo=(7, -3, 2, 1),
                               far_delay=257, far_echo=(3, 2, -2), crosstalk=(-3, 1, 1))
    for index in (0, last, 9, 40):
        stimulus.idle(OP_COEF_READ, index)
    stimulus.idle(OP_SNAPSHOT_READ, 128)
    stimulus.idle(OP_SNAPSHOT_READ, 64)
    stimulus.idle(OP_HISTORY_READ, 255)
    stimulus.idle(OP_HISTORY_READ, 0)
    taps = stimulus.channel_taps(255)
    stimulus.load({index: value for index, value in taps.items() if index != 0})

    # FAR ECHO AT THE LONGEST DELAY
    stimulus.run(1500, adapt=0x1F)
    stimulus.run(3)
    for index in (32, 33, 34, 35, 36, 48, 8):
        stimulus.request(OP_COEF_READ, index)
    stimulus.run(300, adapt=0x0B)
    stimulus.run(3)
    stimulus.request(OP_SAVE, 3)

    # RESET WITH THE CLOCK RUNNING
    # The line stays silent until the far echo of the last symbols has passed, so that y
    # ends at exactly 0 and decides +1.
    stimulus.reset(idle=False)
    stimulus.quiet(264, dec_idle=True)
    stimulus.run(300, adapt=0x1F)
    stimulus.run(3)
    stimulus.quiet(290)
    stimulus.still_request(OP_RESTORE, 3)
    stimulus.run(400, adapt=0x1F)
    stimulus.run(3)
    for index in (0, 9, last):
        stimulus.request(OP_COEF_READ, index)

    # PRE-CURSOR TAPS
    # The round after the first symbol with the setting finds tap 0 on the cursor, writes the
    # reset taps with tap 3 at unity and presets b_1 to 12 L, with the adapt bits clear.
    stimulus.reset(idle=False)
    stimulus.settings = dict(step=step_register(3, 3, 2, 2, 2), fecho=0x20, scale=448, corr=0,
                             precursor=True)
    stimulus.channel = Channel(rng, main=26, isi=(9, -3, 1), echo=(7, 3, -2, 1),
                               far_delay=32, far_echo=(2, -1), crosstalk=(2, -1, 1))
    stimulus.run(4)
    for index in (0, 3, 4, 8, 9):
        stimulus.request(OP_COEF_READ, index)
    taps = stimulus.channel_taps(32)
    stimulus.load_running({index: value for index, value in taps.items()
                           if index >= 16 and not 32 <= index < 48})
    training = dict(dec_idle=True, remote_levels=IDLE_SYMBOLS)
    stimulus.run(600, adapt=0x03, **training)
    stimulus.run(600, adapt=0x1F, **training)
    stimulus.run(800, adapt=0x1F)
    stimulus.run(3)
    for index in (0, 1, 2, 3, 4, 5, 8, 9, 48):
        stimulus.request(OP_COEF_READ, index)

    # HISTORY WITH PRE-CURSOR TAPS
    # The sample field holds x[n-3], the sample of tap 3, and the correlation seeds from it.
    stimulus.run(300, adapt=0x1F, capture=True)
    stimulus.run(3)
    for address in (0, 1, 128, 254, 255):
        stimulus.request(OP_HISTORY_READ, address)
    silent = dict(remote=False, dec_zero=True)
    for index in range(48, 48 + echo_taps):
        stimulus.request(OP_COEF_WRITE, index, 0, **silent)
    stimulus.run(300, capture=True, own_levels=IDLE_SYMBOLS, **silent)
    stimulus.settings["corr"] = 1
    stimulus.run(2 * echo_taps, own=False, **silent)
    stimulus.request(OP_CORRELATE, own=False, **silent)
    for index in (48, 49, 50, 51, 53, last):
        stimulus.request(OP_COEF_READ, index, own=False, remote=False)
    stimulus.settings["corr"] = 0
    stimulus.run(400, adapt=0x1F)

    # SETTING CHANGED IN TRAFFIC
    # Off while every filter adapts, on again with the adapt bits clear, and off again while
    # the taps are in place for both settings.
    stimulus.settings["precursor"] = False
    stimulus.run(300, adapt=0x1F)
    stimulus.run(3)
    for index in (0, 3, 8):
        stimulus.request(OP_COEF_READ, index)
    stimulus.settings["precursor"] = True
    stimulus.run(20)
    for index in (0, 3, 8):
        stimulus.request(OP_COEF_READ, index)
    stimulus.run(600, adapt=0x1F)
    stimulus.run(3)
    for index, value in ((0, 0x0100), (3, 0x0100), (4, 0), (5, 0)):
        stimulus.request(OP_COEF_WRITE, index, value)
    stimulus.settings["precursor"] = False
    stimulus.run(20)
    for index in (0, 3, 8):
        stimulus.request(OP_COEF_READ, index)
    stimulus.settings["precursor"] = True
    stimulus.run(20)
    for index in (0, 3, 8):
        stimulus.request(OP_COEF_READ, index)

    # RESTART BY THE PRE-CURSOR RULE
    # Tap 5 as large as the larger cursor tap, then taps 3 and 4 below L / 4 together.
    stimulus.run(400, adapt=0x1F)
    stimulus.run(3)
    stimulus.request(OP_COEF_WRITE, 5, 0x0180)
    stimulus.request(OP_COEF_READ, 5)
    stimulus.run(40, adapt=0x1F)
    stimulus.run(3)
    for index in (0, 3, 5, 8):
        stimulus.request(OP_COEF_READ, index)
    for index, value in ((3, 0x0030), (4, 0x0038), (0, 0x0010)):
        stimulus.request(OP_COEF_WRITE, index, value)
    stimulus.run(40, adapt=0x1F)
    stimulus.run(3)
    for index in (0, 3, 4, 8):
        stimulus.request(OP_COEF_READ, index)

    # Ties: taps 3 and 4 at exactly L / 4 together stay, and a tap as large as the larger
    # of them in magnitude restarts.
    for taps in ((0x10, 0, 0, 0x38, 0x38, 0, 0, 0x37), (0, 0, 0, 0x90, 0x70, 0xF8F, 0, 0),
                 (0, 0, 0, 0x70, 0x90, 0xF70, 0, 0)):
        for index, value in enumerate(taps):
            stimulus.request(OP_COEF_WRITE, index, value)
        stimulus.run(1, adapt=0x1F, noise=False, own=False, other=False, remote=False)
        stimulus.run(3)
        for index in (0, 3, 4, 5, 7):
            stimulus.request(OP_COEF_READ, index)

    # SETTING CHANGED WITH THE TAPS MOVED
    # Moved taps with the adapt bits clear stay until a new setting, whose next round writes
    # all eight reset taps.
    stimulus.run(400, adapt=0x1F)
    stimulus.run(3)
    for index, value in ((3, 0x00C8), (4, 0), (5, 0x00DC)):
        stimulus.request(OP_COEF_WRITE, index, value)
    stimulus.run(10)
    stimulus.settings["precursor"] = False
    stimulus.run(10)
    for index in range(8):
        stimulus.request(OP_COEF_READ, index)
    stimulus.settings["precursor"] = True
    stimulus.run(10)
    for index in range(8):
        stimulus.request(OP_COEF_READ, index)
    stimulus.settings["precursor"] = False
    stimulus.run(400, adapt=0x1F)
    stimulus.run(3)
    for index, value in ((0, 0x00E0), (3, 0x00F0), (4, 0), (5, 0x00F0)):
        stimulus.request(OP_COEF_WRITE, index, value)
    stimulus.run(10)
    stimulus.settings["precursor"] = True
    stimulus.run(10)
    for index in (0, 3, 4, 5, 8):
        stimulus.request(OP_COEF_READ, index)

    # PORT WRITES IN THE ALIGNING ROUND
    # The request of the second line after the new setting lands in the aligning round here,
    # and the model writes it after that round, which leaves the same taps. Taps written
    # there away from the rule stay while the FFE does not adapt.
    stimulus.run(400, adapt=0x1F)
    stimulus.run(3)
    stimulus.settings["precursor"] = False
    stimulus.run(2)
    stimulus.request(OP_COEF_WRITE, 5, 0x0020)
    for index in (0, 3, 5):
        stimulus.request(OP_COEF_READ, index)
    stimulus.settings["precursor"] = True
    stimulus.run(2)
    stimulus.request(OP_COEF_WRITE, 8, 0x0456)
    for index in (0, 3, 5, 8, 9):
        stimulus.request(OP_COEF_READ, index)
    stimulus.settings["precursor"] = False
    stimulus.run(2)
    stimulus.request(OP_COEF_WRITE, 6, 0x0120)
    stimulus.run(20, adapt=0x02)
    stimulus.request(OP_COEF_WRITE, 1, 0x0F00)
    stimulus.run(20, adapt=0x02)
    stimulus.run(3)
    for index in (0, 1, 3, 6, 8):
        stimulus.request(OP_COEF_READ, index)

    # SETTING TOGGLED SYMBOL BY SYMBOL
    stimulus.run(400, adapt=0x1F, random_precursor=True)
    stimulus.run(400, adapt=0x1F, random_adapt=True, random_precursor=True)
    stimulus.run(3)
    for index in (0, 1, 2, 3, 4, 8, 9):
        stimulus.request(OP_COEF_READ, index)

    # EVERY TAP MOVED AT A NEW SETTING
    # All eight taps written away from the rule of either setting, then the setting changed
    # with the adapt bits clear, both ways.
    for taps in ((0x0030, 0x0050, 0x0FB0, 0x0060, 0x0040, 0x0070, 0x0F90, 0x0020),
                 (0x0060, 0x0F90, 0x0050, 0x0010, 0x0020, 0x0040, 0x0030, 0x0FA0)):
        stimulus.run(10, adapt=0x02)
        for index, value in enumerate(taps):
            stimulus.request(OP_COEF_WRITE, index, value)
        stimulus.run(6, adapt=0x02)
        stimulus.settings["precursor"] = not stimulus.settings["precursor"]
        stimulus.run(6, adapt=0x02)
        for index in range(8):
            stimulus.request(OP_COEF_READ, index)
        stimulus.run(300, adapt=0x1F)
        stimulus.run(3)

    # PORT WRITES AFTER THE ALIGNING ROUND
    # With the adapt bits clear, taps written after the round of a new setting stay however
    # far they lie from the rule, and the DFE adapts on them.
    for taps in ((0x0040, 0x0060, 0x0FC0, 0x0100, 0x0010, 0x0020, 0, 0x0FF0),
                 (0x0100, 0x0080, 0, 0x0020, 0x0010, 0x0F80, 0x0030, 0)):
        stimulus.settings["precursor"] = not stimulus.settings["precursor"]
        stimulus.run(6, adapt=0x02)
        for index, value in enumerate(taps):
            stimulus.request(OP_COEF_WRITE, index, value)
        stimulus.run(200, adapt=0x02)
        stimulus.run(3)
        for index in (0, 1, 2, 3, 4, 5, 6, 7, 8):
            stimulus.request(OP_COEF_READ, index)
        stimulus.run(300, adapt=0x1F)
        stimulus.run(3)

    # RANDOM TAPS AND SETTINGS WITHOUT FFE ADAPTATION
    # Taps written at random, some of them away from the rule, with the setting changed now
    # and then, each change at least three symbols away from a request.
    for _ in range(16):
        for index in rng.sample(range(8), rng.randint(1, 4)):
            value = rng.choice((0, 0x0100, rng.randint(-0x140, 0x140)))
            stimulus.request(OP_COEF_WRITE, index, value)
        stimulus.run(rng.randint(3, 8), adapt=rng.choice((0, 0x02, 0x1E)), random_adapt=True)
        if rng.random() < 0.6:
            stimulus.settings["precursor"] = not stimulus.settings["precursor"]
        stimulus.run(rng.randint(3, 12), adapt=rng.choice((0, 0x02, 0x1E)), random_adapt=True)
        if rng.random() < 0.4:
            for index in range(9):
                stimulus.request(OP_COEF_READ, index)
    stimulus.run(300, adapt=0x1F)
    stimulus.run(3)

    # FLOOR ABOVE THE RESET CURSOR
    # With L / 4 above 256 the reset taps count as moved. A new setting writes them and
    # presets b_1 once, and taps written after that round stay while the FFE does not adapt.
    stimulus.run(300, adapt=0x1F)
    stimulus.settings["scale"] = 0x480
    stimulus.run(20, adapt=0x02)
    stimulus.settings["precursor"] = False
    stimulus.run(5, adapt=0x02)
    stimulus.settings["precursor"] = True
    stimulus.run(20, adapt=0x02)
    stimulus.run(3)
    for index in (0, 3, 8):
        stimulus.request(OP_COEF_READ, index)
    for precursor in (False, True, False, True):
        stimulus.settings["precursor"] = precursor
        stimulus.run(5, adapt=0x02)
        stimulus.run(3)
        for index in (0, 3, 8):
            stimulus.request(OP_COEF_READ, index)
        for index, value in ((8, 0x0123), (5, 0x0011), (3 if precursor else 0, 0x00C0)):
            stimulus.request(OP_COEF_WRITE, index, value)
        stimulus.run(20)
        stimulus.run(20, adapt=0x02)
        stimulus.run(3)
        for index in (0, 3, 5, 8):
            stimulus.request(OP_COEF_READ, index)

    # The setting toggled symbol by symbol there, with and without FFE adaptation
    stimulus.run(300, adapt=0x1E, random_adapt=True, random_precursor=True)
    stimulus.run(200, adapt=0x1F, random_adapt=True, random_precursor=True)
    stimulus.run(3)
    for index in (0, 3, 5, 8):
        stimulus.request(OP_COEF_READ, index)
    stimulus.settings["scale"] = 448
    stimulus.run(300, adapt=0x1F)

    # NEW SETTING AND NEW L
    # The preset takes L as the aligning round runs, which is the L of the symbol after the
    # one whose round found the taps moved.
    stimulus.settings["precursor"] = False
    stimulus.run(20, adapt=0x1D)
    stimulus.settings.update(precursor=True, scale=0x1A0)
    stimulus.run(1, adapt=0x1D)
    stimulus.settings["scale"] = 0x1E0
    stimulus.run(1, adapt=0x1D)
    stimulus.settings["scale"] = 448
    stimulus.run(300, adapt=0x1F)
    stimulus.run(3)
    for index in (0, 3, 8, last):
        stimulus.request(OP_COEF_READ, index)
    return stimulus


def main():
    parser = argparse.ArgumentParser(description="Stimulus of the pair_dsp cross-check.")
    parser.add_argument("stimulus", type=Path)
    parser.add_argument("control", type=Path)
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()

    stimulus = build(package_echo_taps(), args.seed)
    args.stimulus.write_text("\n".join(stimulus.lines) + "\n")
    args.control.write_text("\n".join(stimulus.control) + "\n")
    print(f"gen: {len(stimulus.lines)} lines, seed {args.seed}, {stimulus.echo_taps} echo taps")


if __name__ == "__main__":
    main()
