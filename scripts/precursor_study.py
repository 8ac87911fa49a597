#!/usr/bin/env python3
import argparse

import numpy as np

# A symbol-rate study of one pair with its FFE cursor on tap 3: the bench's pulse, white noise,
# sign training on idle symbols for the master's equalizer and NEXT times, then PAM5. It has no
# echo, NEXT, far echo, converter filter or timing loop, and its delayed LMS only approximates
# the partition's order, so it ranks settings and does not replace the bench.

SYMBOL_NS = 40.0
LEVEL = 512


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
    rise = (t >= 0) & (t < 21)
    out[rise] = 1.5 * t[rise]
    out[(t >= 21) & (t < 60)] = 31.5
    fall = (t >= 60) & (t < 80)
    out[fall] = 31.5 * (80 - t[fall]) / 20
    return out


PULSES = {"rc": (pulse_raised_cosine, 1.0), "rc75": (pulse_raised_cosine, 0.75), "lin": (pulse_linear, 1.0)}


def round_to_zero(value, shift):
    return np.sign(value) * (np.abs(value) >> shift)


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
    return any(abs(taps[k]) >= top for k in range(8) if k not in (3, 4))


def run(age_ns, pulse, scale, seed, preset, dfe_raise, training=(512, 768), link=1500, sigma=0.7):
    rng = np.random.default_rng(seed)
    response = scale * pulse(age_ns + SYMBOL_NS * np.arange(12))
    trained = sum(training)
    total = trained + link + 20
    symbols = np.zeros(total, int)
    symbols[:trained + 10] = rng.choice([-1, 1], trained + 10)
    symbols[trained + 10:] = rng.integers(-2, 3, total - trained - 10)
    noise = sigma * 1.732 * (rng.random((4, total)).sum(axis=0) - 2)
    samples = np.clip(np.round(np.convolve(symbols, response)[:total] + noise), -128, 127).astype(int)

    ffe = np.zeros(8, int)
    ffe[3] = 256
    dfe = np.zeros(9, int)
    dfe[1] = preset
    decisions = np.zeros(total, int)
    mse = 0
    entry_mse = None
    pending = None
    for n in range(8, total):
        in_training = n < trained + 8
        mu_ffe = 3 if in_training else 1
        mu_dfe = dfe_raise if in_training else 0
        window = samples[n - np.arange(8)]
        history = decisions[n - np.arange(1, 9)]
        y = (int(np.dot(ffe, window)) - int(np.dot(dfe[1:], history))) >> 4
        y = max(-32768, min(32767, y))
        decision = (-1 if y < 0 else 1) if in_training else slice_pam5(y)
        decisions[n] = decision
        error = max(-32768, min(32767, y - decision * LEVEL))
        square = min(max(-2048, min(2047, error)) ** 2 >> 6, 65535)
        mse = mse - (mse >> 5) + (square >> 5)
        if n == trained + 8:
            entry_mse = mse

        # delayed LMS, with the reset taps in place of an update while the taps have moved
        if pending is not None:
            sign, old_window, old_history = pending
            if moved(ffe):
                ffe = np.zeros(8, int)
                ffe[3] = 256
            else:
                ffe = np.clip(ffe - sign * round_to_zero(old_window, 7 - mu_ffe), -2048, 2047)
            dfe[1:] = np.clip(dfe[1:] + sign * old_history * (1 << mu_dfe), -32768, 32767)
        pending = (-1 if error < 0 else 1, window.copy(), history.copy())

    errors = min(int(np.sum(decisions[trained + 600:total] != symbols[trained + 600 - delay:total - delay]))
                 for delay in range(8))
    return errors, entry_mse, mse


def main():
    parser = argparse.ArgumentParser(description="Link-entry and final mean-square errors of a pair with "
                                                 "its FFE cursor on tap 3, over sample ages and pulses.")
    parser.add_argument("--preset", type=int, default=6144, help="b_1 at the start, 1/256 count")
    parser.add_argument("--dfe-raise", type=int, default=5)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--ages", type=float, nargs="+",
                        default=[0.5, 2, 3, 4.6, 5.5, 7, 8.5, 9.5, 11, 12, 14, 16, 18, 20, 25, 30, 38])
    args = parser.parse_args()

    print("pulse  seed  " + " ".join(f"{age:>9.1f}" for age in args.ages))
    failed = 0
    for name, (pulse, scale) in PULSES.items():
        for seed in args.seeds:
            cells = []
            for age in args.ages:
                errors, entry, final = run(age, pulse, scale, seed, args.preset, args.dfe_raise)
                failed += errors > 0
                cells.append(f"{entry:>4}/{final:<3}" + ("*" if errors else " "))
            print(f"{name:<6} {seed:>4}  " + " ".join(cells))
    print(f"cases with decision errors in the link (marked *): {failed}")


if __name__ == "__main__":
    main()
