#!/usr/bin/env python3
"""The slicer error of each pair in the link, from the files of scripts/link_error_dump.sv.

Prints, per file, the rms of the error over the link symbols after the first SKIP, the share of
those with |e| at 128 or above, and the median of MSE there, and fails on a file that is missing,
has a line of another width, or has no link symbols after SKIP."""
import argparse
import sys

import numpy as np

FIELDS = 19
ERROR, MSE, IDLE = 1, 5, 7


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+")
    parser.add_argument("--skip", type=int, default=500, help="link symbols left out at link entry")
    args = parser.parse_args()
    for name in args.files:
        try:
            rows = np.loadtxt(name, dtype=np.int64, ndmin=2)
        except (OSError, ValueError) as error:
            sys.exit(f"link_error: FAIL {name}: {error}")
        if rows.shape[1] != FIELDS:
            sys.exit(f"link_error: FAIL {name}: {rows.shape[1]} fields, expected {FIELDS}")
        link = np.flatnonzero(rows[:, IDLE] == 0)[args.skip:]
        if link.size == 0:
            sys.exit(f"link_error: FAIL {name}: no link symbols after the first {args.skip}")
        error = rows[link, ERROR].astype(float)
        print(f"{name}: {link.size} link symbols, error rms {error.std():.1f} units, "
              f"|e| >= 128 in {np.mean(np.abs(error) >= 128) * 100:.2f}%, "
              f"MSE median {int(np.median(rows[link, MSE]))}")


if __name__ == "__main__":
    main()
