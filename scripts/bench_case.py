#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import slow_classes  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
KIT_MODELS = ("sg13g2_stdcell/verilog/sg13g2_udp.v", "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              "sg13g2_io/verilog/sg13g2_io.v",
              "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")


class CheckError(Exception):
    pass


def step(command, log, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    except OSError as error:
        raise CheckError(f"{command[0]}: {error}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def sources(case):
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"] + design["bench"]["files"]]
    if case is not None:
        files.append(case)
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2/libs.ref"
    sram = kit / "sg13g2_sram/verilog"
    files = [kit / name for name in KIT_MODELS] + files
    for path in files:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    return sram, files


def build(case, work, threads):
    verilator = shutil.which("verilator")
    if verilator is None:
        raise CheckError("verilator not found")
    sram, files = sources(case)
    # The model is written first and its very large files compile without optimization
    # (scripts/slow_classes.py); the rest builds on the given threads.
    command = [verilator, "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps",
               "--top-module", "tb_top", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-DFUNCTIONAL",
               f"-I{sram}", f"-I{ROOT / 'rtl'}", f"-I{ROOT / 'tb'}",
               "-Mdir", str(work / "obj"), *map(str, files)]
    step(command, work / "verilate.log", 1200)
    try:
        slow_classes.move_long_files(str(work / "obj"), "Vtb_top")
    except FileNotFoundError as error:
        raise CheckError(str(error))
    step(["make", "-j", str(threads), "-C", str(work / "obj"), "-f", "Vtb_top.mk"], work / "build.log", 1200)
    binary = work / "obj" / "Vtb_top"
    if not binary.is_file():
        raise CheckError(f"no simulator built, see {work / 'build.log'}")
    return binary


def main():
    parser = argparse.ArgumentParser(description="The chip bench with a bad stimulus from tests/cases, "
                                                 "or with its own tests alone (--no-case).")
    parser.add_argument("case", type=Path, nargs="?")
    parser.add_argument("--no-case", action="store_true")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_intermixed_args()
    if args.no_case and args.case is not None:
        args.plusargs.insert(0, str(args.case))
        args.case = None
    if args.case is None and not args.no_case:
        parser.error("give a case file or --no-case")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        binary = build(None if args.no_case else args.case.resolve(), work, args.threads)
        log = work / "run.log"
        try:
            step([str(binary), *args.plusargs], log, args.timeout)
        except CheckError:
            if not log.is_file():
                raise
        lines = log.read_text().splitlines()
    except CheckError as error:
        print(f"ERROR {error}")
        return 2

    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    for line in failures[:10]:
        print(line)
    if failures:
        print(f"FAIL {failures[0]}")
        return 1
    if "BENCH PASS" in lines:
        print("PASS the bench passed" + ("" if args.no_case else " the bad stimulus"))
        return 0
    print(f"ERROR the bench stopped without a verdict, see {log}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
