#!/usr/bin/env python3
import argparse
from multiprocessing import Pool

import numpy as np

# A symbol-rate model of one pair with its FFE cursor on tap 3, as in precursor_study.py, that
# rates an equalizer by its decision margin: half the level spacing, less twice the gain error,
# over the rms of noise and residual interference, for the best decision delay. It has no
# echo, NEXT, converter filter or timing loop.

SYMBOL_NS = 40.0
LEVEL = 512
TAPS = 8
RESIDUE = 0.0  # canceller residue in output units, added to every margin
MAX_QUARTERS = 8


def pulse_raised_cosine(t):
    t = np.asarray(t, float)
    out = np.zeros_like(t)
    rise = (t >= 0) & (t < 12)
    out[rise] = 32 * (1 - np.cos(np.pi * t[rise] / 12)) / 2
    out[(t >= 12) & (t < 50)] = 32
    fall = (t >= 50) & (t < 62)
    out[fall] = 32 - 27 * (1 - np.cos(np.pi * (t[fall] - 50) / 12)) / 2
    tail = (t >= 62) & (t < 382)
    out[tail] = 5 * np.exp(-(t[tail] - 62) / 40)
    return out


def pulse_linear(t):
    t = np.asarray(t, float)
    out = np.zeros_like(t)
    rise = (t >= 0.7) & (t < 22)
    out[rise] = 1.5 * (t[rise] - 0.7)
    out[(t >= 22) & (t < 60)] = 31.95
    tail = t >= 60
    out[tail] = 31.95 * np.exp(-(t[tail] - 60) / 20)
    return out


PULSES = {"R": pulse_raised_cosine, "L": pulse_linear}


def response(pulse, height, age_ns):
    return height * PULSES[pulse](age_ns + SYMBOL_NS * np.arange(12))


def slice_pam5(y):
    inner, outer = LEVEL >> 1, LEVEL + (LEVEL >> 1)
    if y >= outer:
        return 2
    if y >= inner:
        return 1
    if y > -inner:
        return 0
    if y > -outer:
        return -1
    return -2


def moved(taps):
    top = max(taps[3], taps[4])
    if taps[3] + taps[4] < (LEVEL >> 2):
        return True
    return any(abs(taps[k]) >= top for k in range(TAPS) if k not in (3, 4))


def margin(h, ffe, dfe, sigma):
    combined = np.convolve(np.asarray(ffe, float), h) / 16.0
    best = -np.inf
    for delay in range(6):
        gain = combined[delay]
        if gain <= 0:
            continue
        residual = combined.copy()
        residual[delay] = 0
        for j in range(1, 9):
            residual[delay + j] -= dfe[j] / 16.0
        noise = sigma * np.linalg.norm(ffe) / 16.0
        spread = np.sqrt(2.0 * np.sum(residual ** 2) + noise ** 2 + RESIDUE ** 2)
        best = max(best, (LEVEL / 2 - 2 * abs(gain - LEVEL)) / spread)
    return best


# LEAST SQUARES
# The best FFE for a decision delay with every post-cursor inside the DFE's reach cancelled,
# for PAM5 symbols of variance 2, in taps of 1/256 and DFE taps of 1/16 of the output's unit.
def least_squares(h, delay, sigma, free=tuple(range(TAPS))):
    free = list(free)
    width = TAPS + len(h)
    channel = np.zeros((TAPS, width))
    for k in range(TAPS):
        channel[k, k:k + len(h)] = h
    channel = channel[free]
    kept = [m for m in range(width) if not delay + 1 <= m <= delay + 8]
    reduced = channel[:, kept]
    target = np.zeros(len(kept))
    target[kept.index(delay)] = 1
    correlation = 2.0 * reduced @ reduced.T + sigma ** 2 * np.eye(len(free))
    weights = np.linalg.solve(correlation, 2.0 * reduced @ target)
    gain = weights @ channel[:, delay]
    ffe = np.zeros(TAPS, int)
    ffe[free] = np.round(weights / gain * LEVEL * 16).astype(int)
    dfe = np.zeros(9, int)
    dfe[1:] = np.round(weights @ channel[:, delay + 1:delay + 9] / gain * LEVEL * 16).astype(int)
    return ffe, dfe


# TRAINING
# Sign training on idle symbols for the master's equalizer and NEXT times, then PAM5 in the
# link, with the partition's step rule (sample rounded toward zero by 7 - mu bits, DFE step
# 2^mu) and the main-tap rule.
def train(pulse, height, age_ns, seed, steps, sigma, start=None):
    rng = np.random.default_rng(seed)
    h = response(pulse, height, age_ns)
    equalizer, crosstalk, link = steps["symbols"]
    trained = equalizer + crosstalk
    total = trained + link + 20
    symbols = np.zeros(total, int)
    symbols[:trained + 10] = rng.choice([-1, 1], trained + 10)
    symbols[trained + 10:] = rng.integers(-2, 3, total - trained - 10)
    spread = np.hypot(sigma, steps.get("extra_noise", 0.0))
    noise = spread * 1.732 * (rng.random((4, total)).sum(axis=0) - 2)
    samples = np.clip(np.round(np.convolve(symbols, h)[:total] + noise), -128, 127).astype(int)

    reset_taps = np.zeros(TAPS, int)
    reset_taps[steps.get("main", 3)] = steps.get("main_value", 256)
    ffe = reset_taps.copy()
    dfe = np.zeros(9, int)
    dfe[1] = steps["preset"]
    if start is not None:
        ffe, dfe = start[0].copy(), start[1].copy()
    decisions = np.zeros(total, int)
    pending = None
    entry = None
    window_len = steps.get("measure", 0)
    first = 8
    if window_len:
        # HEIGHT: the mean magnitude of the samples over the first window of the equalizer time,
        # with no adaptation, sets the start: the FFE's main tap to 256 K / M (K = agc, 0 keeps
        # it) and b_1 to the preset times M / 32 (or the preset if not scaled).
        height_m = np.abs(samples[8:8 + window_len]).sum() / window_len
        height_m = max(height_m, 1.0)
        gain = steps["agc"] / height_m if steps.get("agc") else 1.0
        gain = min(gain, steps.get("agc_max", 4.0))
        reset_taps = np.zeros(TAPS, int)
        reset_taps[steps.get("main", 3)] = int(round(steps.get("main_value", 256) * gain))
        ffe = reset_taps.copy()
        if steps.get("preset_scale"):
            dfe[1] = int(round(steps["preset"] * gain * height_m / 32.0))
        if steps.get("exact"):
            ffe, dfe[1] = measured_start(samples[8:9 + window_len])
            if steps.get("main", 3) == 4:
                ffe = np.roll(ffe, 1)
            reset_taps = ffe.copy()
        elif steps.get("estimate"):
            # ORDER: sgn(x[n]) x[n+1] - x[n] sgn(x[n+1]) is below 0 where the sample after the
            # own early sample is the larger (the band), and then estimates the early sample.
            w = samples[8:9 + window_len].astype(float)
            order = (np.sign(w[:-1]) * w[1:] - w[:-1] * np.sign(w[1:])).mean()
            band = order < steps.get("band_below", 0.0)
            early, later = (max(-order, 1.0), height_m) if band else (height_m, max(order, 0.0))
            kg, gmax, kb = steps["estimate"]
            gain = min(max(kg / early, 1.0), gmax)
            reset_taps = np.zeros(TAPS, int)
            reset_taps[3] = int(round(256 * gain))
            ffe = reset_taps.copy()
            cursor = gain * early
            dfe[1] = int(round(256 * min(gain * later * kb, 0.75 * cursor) if not band else 256 * gain * later * kb))
            if band and steps.get("band_late"):
                # the own symbol's later sample as the cursor: decision one symbol later, b_1 at 0
                gain = min(max(kg / height_m, 1.0), gmax)
                reset_taps = np.zeros(TAPS, int)
                reset_taps[3] = int(round(256 * gain))
                ffe = reset_taps.copy()
                dfe[1] = 0
        first = 8 + window_len
    for n in range(first, total):
        if n < equalizer + 8:
            mu_ffe, mu_dfe = steps["equalizer"]
        elif n < trained + 8:
            mu_ffe, mu_dfe = steps["next"]
        else:
            mu_ffe, mu_dfe = steps["link"]
        training = n < trained + 8
        window = samples[n - np.arange(TAPS)]
        history = decisions[n - np.arange(1, 9)]
        y = (int(np.dot(ffe, window)) - int(np.dot(dfe[1:], history))) >> 4
        y = max(-32768, min(32767, y))
        decision = (-1 if y < 0 else 1) if training else slice_pam5(y)
        decisions[n] = decision
        error = y - decision * LEVEL
        if n == trained + 8:
            entry = margin(h, ffe, dfe, sigma)

        if pending is not None:
            sign, old_window, old_history = pending
            if moved(ffe):
                ffe = reset_taps.copy()
            else:
                shift = 7 - mu_ffe
                if steps.get("nearest") and shift and (training or steps.get("nearest_link")):
                    step = np.sign(old_window) * ((np.abs(old_window) + (1 << (shift - 1))) >> shift)
                else:
                    step = np.sign(old_window) * (np.abs(old_window) >> shift)
                ffe = np.clip(ffe - sign * step, -2048, 2047)
                held = list(steps.get("hold", ()))
                if n < equalizer + 8:
                    held += list(steps.get("hold_equalizer", ()))
                ffe[held] = 0
            dfe[1:] = np.clip(dfe[1:] + sign * old_history * (1 << mu_dfe), -32768, 32767)
        pending = (-1 if error < 0 else 1, window.copy(), history.copy())

    return entry, margin(h, ffe, dfe, sigma)


# MEASURED START
# The partition's start for a pair with its cursor on tap 3, in its integer arithmetic, from the
# first 65 samples of equalizer training: A, the sum of 64 magnitudes, and B, the sum of 64
# terms sgn(x[n]) x[n+1] - x[n] sgn(x[n+1]) (sgn(0) = +1), which is below 0 where the sample
# after the own early sample is the larger. The early and later samples, in half counts, set the
# gain in quarters, 1 to 2, that brings the early sample to 32 counts, and b_1 at the later
# sample through that gain, at most three quarters of the cursor unless B is below 0.
def measured_start(x):
    x = np.asarray(x, int)
    sgn = np.where(x < 0, -1, 1)
    a = int(np.abs(x[:64]).sum())
    b = int((sgn[:64] * x[1:65] - x[:64] * sgn[1:65]).sum())
    m2 = a >> 5
    s2 = b >> 5
    band = b < 0
    early2 = -s2 if band else m2
    later2 = m2 if band else max(s2, 0)
    quarters = 4
    for k in range(5, MAX_QUARTERS + 1):
        if early2 <= int(256 / (k - 0.5)):
            quarters = k
    ffe = np.zeros(TAPS, int)
    ffe[3] = 64 * quarters
    preset = 32 * quarters * later2
    if not band:
        preset = min(preset, 24 * quarters * early2)
    return ffe, min(preset, 32767)


# CONDITIONING
# The correlation of the equalizer's inputs (the samples into the FFE taps, the decisions
# into the DFE) for PAM5 symbols and correct decisions, each input weighted by its training
# step (FFE sample rounded by 7 - 3 bits, DFE step 2^5), so that its eigenvalues are the rates of
# the modes of LMS training. The spread (largest over smallest) counts symbols per e-fold of
# the slowest mode, in units of the fastest mode's time.
def conditioning(pulse, height, age_ns, taps, sigma, symbols=20000, seed=1):
    rng = np.random.default_rng(seed)
    h = response(pulse, height, age_ns)
    data = rng.integers(-2, 3, symbols)
    samples = np.convolve(data, h)[:symbols] + sigma * rng.standard_normal(symbols)
    rows = np.array([np.concatenate([samples[n - np.asarray(taps)] / 16.0, -data[n - 3 - np.arange(1, 9)] / 16.0])
                     for n in range(20, symbols)])
    weights = np.sqrt(np.concatenate([np.ones(len(taps)), np.full(8, 2.0 ** 5 * 16)]))
    values, vectors = np.linalg.eigh(weights[:, None] * (rows.T @ rows / len(rows)) * weights[None, :])
    slowest = weights * vectors[:, 0]
    slowest = slowest / slowest[list(taps).index(3)]
    return values[-1] / values[0], slowest


# LMS with the error's value in place of its sign, in floating point, with correct decisions,
# from the reset taps and the b_1 preset, on PAM5 symbols: no sign, rounding or decision error
# limits it, only the rate of its modes.
def genie_lms(pulse, height, age_ns, sigma, symbols, rate, preset, seed=1):
    rng = np.random.default_rng(seed)
    h = response(pulse, height, age_ns)
    data = rng.integers(-2, 3, symbols)
    samples = np.round(np.convolve(data, h)[:symbols] + sigma * rng.standard_normal(symbols))
    ffe = np.zeros(TAPS)
    ffe[3] = 256
    dfe = np.zeros(8)
    dfe[0] = preset
    for n in range(20, symbols):
        window = samples[n - np.arange(TAPS)]
        history = data[n - 3 - np.arange(1, 9)]
        error = (ffe @ window - dfe @ history) / 16 - LEVEL * data[n - 3]
        ffe -= rate * error / 32 * window * 16
        dfe += rate * error / 32 * history * 128
    return margin(h, ffe, np.concatenate([[0], dfe]), sigma)


def set_residue(value, quarters=8):
    global RESIDUE, MAX_QUARTERS
    RESIDUE = value
    MAX_QUARTERS = quarters


def pair_of_exponents(text):
    ffe, dfe = text.split(",")
    return int(ffe), int(dfe)


def case(job):
    pulse, height, age, seed, steps, sigma, optimum = job
    start = None
    if optimum:
        start = least_squares(response(pulse, height, age), 3, sigma)
        steps = dict(steps, symbols=(0, 0, steps["symbols"][2]))
    return job[:4], train(pulse, height, age, seed, steps, sigma, start)


def main():
    parser = argparse.ArgumentParser(description="Decision margins of a pair with its FFE cursor on tap 3: "
                                                 "least squares, and training at link entry and after the link time.")
    parser.add_argument("--pulse", default="L", choices=sorted(PULSES))
    parser.add_argument("--height", type=float, default=0.75)
    parser.add_argument("--ages", type=float, nargs="+", default=[2, 4, 6, 8, 9, 10, 11, 12, 13, 14, 16, 20, 30])
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--sigma", type=float, default=1.0, help="noise, rms counts")
    parser.add_argument("--equalizer", type=pair_of_exponents, default=(3, 5), help="FFE,DFE exponents")
    parser.add_argument("--next", type=pair_of_exponents, default=(3, 5))
    parser.add_argument("--link", type=pair_of_exponents, default=(1, 0))
    parser.add_argument("--symbols", type=int, nargs=3, default=[512, 768, 2000],
                        help="equalizer, NEXT and link symbols")
    parser.add_argument("--preset", type=int, default=6144)
    parser.add_argument("--from-optimum", action="store_true",
                        help="start the link from the least-squares taps, with no training")
    parser.add_argument("--main-tap", type=int, default=3, choices=(3, 4), help="main tap of the reset taps")
    parser.add_argument("--main-value", type=int, default=256, help="main tap's value in the reset taps")
    parser.add_argument("--residue", type=float, default=0.0,
                        help="canceller residue in output units (1/16 count), added to every margin")
    parser.add_argument("--hold", type=int, nargs="*", default=[], help="FFE taps held at 0 throughout")
    parser.add_argument("--nearest", action="store_true",
                        help="round the FFE step's sample magnitude to nearest instead of toward zero "
                             "while training on sign decisions")
    parser.add_argument("--extra-noise", type=float, default=0.0,
                        help="more noise in the samples, rms counts, that the margins leave out "
                             "(a stand-in for the cancellers' residue while they train)")
    parser.add_argument("--hold-equalizer", type=int, nargs="*", default=[],
                        help="FFE taps held at 0 in the equalizer time only")
    parser.add_argument("--conditioning", action="store_true",
                        help="print the spread of the training modes and restricted least squares instead")
    parser.add_argument("--genie", type=int, default=0, metavar="SYMBOLS",
                        help="print the margin of LMS on the error's value with correct decisions "
                             "after this many symbols instead")
    parser.add_argument("--measure", type=int, default=0, metavar="SYMBOLS",
                        help="measure the mean sample magnitude M over this many symbols first, "
                             "then start from it (--agc, --preset-scale)")
    parser.add_argument("--agc", type=float, default=0.0, help="start the main tap at main-value times K / M")
    parser.add_argument("--agc-max", type=float, default=4.0, help="largest start gain")
    parser.add_argument("--preset-scale", action="store_true", help="b_1 preset times gain times M / 32")
    parser.add_argument("--estimate", type=float, nargs=3, default=None, metavar=("K", "GMAX", "KB"),
                        help="start from estimates of the early and later samples: main tap 256 K / early "
                             "(1 to GMAX), b_1 KB times the later sample through that gain")
    parser.add_argument("--band-below", type=float, default=0.0)
    parser.add_argument("--nearest-link", action="store_true", help="round to nearest in the link too")
    parser.add_argument("--exact", action="store_true", help="the partition's measured start (with --measure 64)")
    parser.add_argument("--max-quarters", type=int, default=8, help="largest start gain of the measured start, in quarters")
    parser.add_argument("--band-late", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    set_residue(args.residue, args.max_quarters)

    if args.conditioning:
        print(f"pulse {args.pulse} at {args.height}, noise {args.sigma}")
        print("age ns  spread taps 0-7  taps 0-3   least squares: taps 0-7 delay 3, 0-3 delay 3, 0-4 delay 4"
              "   slowest mode of taps 0-3 per unit of tap 3: taps 0-2, b_1 b_2")
        for age in args.ages:
            h = response(args.pulse, args.height, age)
            spreads = [conditioning(args.pulse, args.height, age, taps, args.sigma)
                       for taps in (range(TAPS), range(4))]
            best = [margin(h, *least_squares(h, delay, args.sigma, free), args.sigma)
                    for delay, free in ((3, range(TAPS)), (3, range(4)), (4, range(5)))]
            mode = spreads[1][1]
            print(f"{age:>6.1f}  {spreads[0][0]:>15.0f} {spreads[1][0]:>9.0f}   " +
                  "  ".join(f"{m:>5.1f}" for m in best) + "      " +
                  " ".join(f"{v:>5.2f}" for v in mode[:3]) + "  " + " ".join(f"{v:>6.1f}" for v in mode[4:6]))
        return
    if args.genie:
        print(f"pulse {args.pulse} at {args.height}, noise {args.sigma}, {args.genie} symbols")
        for age in args.ages:
            rates = [genie_lms(args.pulse, args.height, age, args.sigma, args.genie, rate, args.preset)
                     for rate in (2e-3, 5e-4)]
            h = response(args.pulse, args.height, age)
            best = margin(h, *least_squares(h, 3, args.sigma), args.sigma)
            print(f"{age:>6.1f}  least squares {best:>5.1f}  LMS rate 2e-3 {rates[0]:>5.1f}  5e-4 {rates[1]:>5.1f}")
        return

    steps = {"equalizer": args.equalizer, "next": args.next, "link": args.link,
             "symbols": tuple(args.symbols), "preset": args.preset, "main": args.main_tap,
             "main_value": args.main_value, "nearest": args.nearest, "extra_noise": args.extra_noise,
             "hold": tuple(args.hold), "hold_equalizer": tuple(args.hold_equalizer),
             "measure": args.measure, "estimate": args.estimate, "band_below": args.band_below, "band_late": args.band_late, "exact": args.exact, "nearest_link": args.nearest_link, "agc": args.agc, "agc_max": args.agc_max, "preset_scale": args.preset_scale}
    jobs = [(args.pulse, args.height, age, seed, steps, args.sigma, args.from_optimum)
            for age in args.ages for seed in args.seeds]
    with Pool(args.jobs, initializer=set_residue, initargs=(args.residue, args.max_quarters)) as pool:
        results = dict(pool.map(case, jobs))

    print(f"pulse {args.pulse} at {args.height}, noise {args.sigma}, steps {steps}")
    print("age ns  least squares (delay 3, 4)  " + "  ".join(f"seed {s}: entry > end" for s in args.seeds))
    for age in args.ages:
        h = response(args.pulse, args.height, age)
        best = [margin(h, *least_squares(h, delay, args.sigma), args.sigma) for delay in (3, 4)]
        cells = [results[(args.pulse, args.height, age, seed)] for seed in args.seeds]
        print(f"{age:>6.1f}  {best[0]:>6.1f} {best[1]:>6.1f}              " +
              "  ".join(f"{entry:>5.1f} > {end:<5.1f}      " for entry, end in cells))


if __name__ == "__main__":
    main()
