#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

from bench_case import KIT_MODELS, CheckError, step

ROOT = Path(__file__).resolve().parents[1]
RUNS = ("impulse", "train_slave", "resets")


def copy_sources(source, work, patch):
    tree = work / "src"
    if work.exists():
        shutil.rmtree(work)
    shutil.copytree(source, tree)
    if patch is not None:
        step(["patch", "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(tree), "-i", str(patch)],
             work / "patch.log", 60)
    return tree


def build(tree, work, threads):
    verilator = shutil.which("verilator")
    if verilator is None:
        raise CheckError("verilator not found")
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2/libs.ref"
    design = json.loads((tree / "design.json").read_text())
    files = [kit / name for name in KIT_MODELS]
    files += [tree / name for name in design["files"] + design["bench"]["files"]]
    for path in files:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    # The bench's initial process becomes one coroutine of some 200,000 lines, which gcc needs over
    # half an hour to optimize, so the model is built without optimization.
    command = [verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads),
               "--top-module", design["bench"]["top"], "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN",
               "-DFUNCTIONAL", f"-I{kit / 'sg13g2_sram/verilog'}", f"-I{tree / 'rtl'}", f"-I{tree / 'tb'}",
               "-CFLAGS", "-O0", "-Mdir", str(work / "obj"), *map(str, files)]
    step(command, work / "build.log", 3600)
    binary = work / "obj" / f"V{design['bench']['top']}"
    if not binary.is_file():
        raise CheckError(f"no simulator built, see {work / 'build.log'}")
    return binary, design


# In the order given, so that the run most likely to catch a mutant goes first
def bench_runs(design, names):
    period = design["clocks"][0]["period_ns"]
    runs = []
    for name in names:
        found = [plusargs.split() for plusargs in design["bench"]["plusargs"] if f"+test={name}" in plusargs.split()]
        if not found:
            raise CheckError(f"design.json has no run +test={name}")
        runs += [words + [f"+period_ns={period}"] for words in found]
    return runs


# The first run that fails catches the mutant. A run that stops without the bench's verdict is an
# error, never a catch.
def judge(binary, runs, work, timeout):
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
            return f"{' '.join(plusargs[:-1])}: {failures[0]}"
        if "BENCH PASS" not in lines:
            raise CheckError(f"{' '.join(plusargs[:-1])} stopped without a verdict, see {log}")
    return None


def main():
    parser = argparse.ArgumentParser(description="Mutants of the skip flag's RTL against the chip bench.")
    parser.add_argument("--source", type=Path, default=ROOT / "build/skip_flag/src")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests/cases/skip_flag_mutants")
    parser.add_argument("--work", type=Path, default=ROOT / "build/skip_flag/mutants")
    parser.add_argument("--runs", nargs="+", default=list(RUNS))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("mutants", nargs="*", help="names of patches in the cases folder; all by default")
    args = parser.parse_args()

    source = args.source.resolve()
    if not (source / "design.json").is_file():
        print(f"ERROR no sources in {source}, run make skip-flag-rtl first")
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
        failure = judge(binary, runs, work / "reference", args.timeout)
    except CheckError as error:
        print(f"ERROR reference: {error}")
        return 2
    if failure is not None:
        print(f"ERROR reference: the unchanged sources fail ({failure})")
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
            failure = judge(binary, runs, work / name, args.timeout)
        except CheckError as error:
            print(f"ERROR {name}: {error}")
            broken += 1
            continue
        if failure is None:
            print(f"FAIL {name}: survived")
            survived += 1
        else:
            print(f"PASS {name}: caught ({failure})")
        sys.stdout.flush()

    if broken:
        return 2
    return 1 if survived else 0


if __name__ == "__main__":
    sys.exit(main())
