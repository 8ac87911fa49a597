#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from bench_case import CheckError, step
from skip_flag_mutants import bench_runs, build, copy_sources

ROOT = Path(__file__).resolve().parents[1]
RUNS = ("retrain", "impulse", "lock_resets")


# Every run is judged, so that the report names each run that catches a mutant. A run that stops
# without the bench's verdict is an error, never a catch.
def judge_all(binary, runs, work, timeout):
    caught = []
    for number, plusargs in enumerate(runs):
        log = work / f"run{number}.log"
        try:
            step([str(binary), *plusargs], log, timeout)
        except CheckError:
            if not log.is_file():
                raise
        lines = log.read_text().splitlines()
        failures = [line for line in lines if line.startswith("BENCH FAIL")]
        if failures:
            caught.append(f"{' '.join(plusargs[:-1])}: {failures[0]}")
        elif "BENCH PASS" not in lines:
            raise CheckError(f"{' '.join(plusargs[:-1])} stopped without a verdict, see {log}")
    return caught


def main():
    parser = argparse.ArgumentParser(description="Mutants of the lock gate's RTL against the chip bench.")
    parser.add_argument("--source", type=Path, default=ROOT / "build/lock_gate/src")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests/cases/lock_gate_mutants")
    parser.add_argument("--work", type=Path, default=ROOT / "build/lock_gate/mutants")
    parser.add_argument("--runs", nargs="+", default=list(RUNS))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("mutants", nargs="*", help="names of patches in the cases folder; all by default")
    args = parser.parse_args()

    source = args.source.resolve()
    if not (source / "design.json").is_file():
        print(f"ERROR no sources in {source}, run make lock-gate-rtl first")
        return 2
    patches = sorted(args.cases.resolve().glob("*.patch"))
    if args.mutants:
        patches = [args.cases.resolve() / f"{name}.patch" for name in args.mutants]
    if not patches:
        print(f"ERROR no mutants in {args.cases}")
        return 2

    # The unchanged sources must pass every run, or a failing run proves nothing.
    work = args.work.resolve()
    try:
        tree = copy_sources(source, work / "reference", None)
        binary, design = build(tree, work / "reference", args.threads)
        runs = bench_runs(design, args.runs)
        caught = judge_all(binary, runs, work / "reference", args.timeout)
    except CheckError as error:
        print(f"ERROR reference: {error}")
        return 2
    if caught:
        print(f"ERROR reference: the unchanged sources fail ({caught[0]})")
        return 2

    survived = 0
    broken = 0
    for patch in patches:
        name = patch.stem
        try:
            if not patch.is_file():
                raise CheckError(f"missing {patch}")
            tree = copy_sources(source, work / name, patch)
            binary, _ = build(tree, work / name, args.threads)
            caught = judge_all(binary, runs, work / name, args.timeout)
        except CheckError as error:
            print(f"ERROR {name}: {error}")
            broken += 1
            continue
        if not caught:
            print(f"FAIL {name}: survived")
            survived += 1
        else:
            print(f"PASS {name}: caught by {len(caught)} of {len(runs)} runs")
            for line in caught:
                print(f"  {line}")
        sys.stdout.flush()

    if broken:
        return 2
    return 1 if survived else 0


if __name__ == "__main__":
    sys.exit(main())
