#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
IDLE = 1
MASKED = 2
DECISION = 4
MSE = 8
SHOWN = 12
PRECURSOR = 8                           # flag of cfg_precursor in a stimulus line

PARTITION_RTL = ("phy_pkg", "clk_gate", "reset_sync", "lms_update", "pam5_filter", "ffe",
                 "echo_canceller", "far_echo_canceller", "next_canceller", "dfe", "slicer",
                 "hist_correlator", "snapshot", "sram_sp_256x32", "sram_2p_256x16", "pair_dsp")
SRAM_MODELS = ("RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
CELL_MODELS = ("sg13g2_udp.v", "sg13g2_stdcell.v")


class CheckError(Exception):
    pass


def step(command, log, timeout, cwd=ROOT):
    print("run:", " ".join(str(part) for part in command))
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    except OSError as error:
        raise CheckError(f"{command[0]}: {error}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")


def kit_files():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    sram = Path(root) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    cells = Path(root) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    files = [cells / name for name in CELL_MODELS] + [sram / name for name in SRAM_MODELS]
    for path in files:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    return sram, files


def build(out, threads):
    verilator = shutil.which("verilator")
    if verilator is None:
        raise CheckError("verilator not found")
    sram, kit = kit_files()
    sources = [ROOT / "rtl" / f"{name}.sv" for name in PARTITION_RTL]
    sources.append(HERE / "tb_pair_model.sv")
    for path in sources:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    command = [verilator, "--binary", "--timing", "-j", str(threads), "--top-module", "tb_pair_model",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL", f"-I{sram}",
               "-CFLAGS", "-O1", "-Mdir", str(out / "obj"), *map(str, kit), *map(str, sources)]
    step(command, out / "build.log", 600)
    binary = out / "obj" / "Vtb_pair_model"
    if not binary.is_file():
        raise CheckError(f"no simulator built, see {out / 'build.log'}")
    return binary


def read_rows(path, fields):
    if not path.is_file():
        raise CheckError(f"missing {path}")
    rows = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        words = text.split()
        try:
            values = [int(word, 16) for word in words]
        except ValueError:
            raise CheckError(f"{path} line {number} does not parse: {text!r}")
        if len(values) != fields:
            raise CheckError(f"{path} line {number} has {len(values)} fields, expected {fields}")
        rows.append(values)
    return rows


def compare(stimulus, model_rows, rtl_rows):
    lines = stimulus.read_text().splitlines()
    if len(model_rows) != len(lines):
        raise CheckError(f"model gave {len(model_rows)} lines for {len(lines)} stimulus lines")
    if len(rtl_rows) != len(lines):
        raise CheckError(f"testbench gave {len(rtl_rows)} lines for {len(lines)} stimulus lines")

    mismatches = []
    counts = dict(symbols=0, idle=0, masked=0, reads=0, precursor=0)
    for number, (expected, seen, text) in enumerate(zip(model_rows, rtl_rows, lines)):
        decision, error, mse, rdata = expected
        flags = seen[4]
        words = text.split()
        op = int(words[9], 16)
        names = []
        if op in (1, 5, 6):
            counts["reads"] += 1
        if rdata != seen[3]:
            names.append(f"rdata {seen[3]:08x}, model {rdata:08x}")
        if flags & IDLE:
            counts["idle"] += 1
            if decision or error:
                names.append("model outputs on an idle line")
        elif flags & MASKED:
            counts["masked"] += 1
        else:
            counts["symbols"] += 1
            if int(words[8], 16) & PRECURSOR:
                counts["precursor"] += 1
            if flags & (DECISION | MSE) != DECISION | MSE:
                names.append("no decision or no MSE from the testbench")
            if (decision, error) != (seen[0], seen[1]):
                names.append(f"d {seen[0]:x} e {seen[1]:03x}, model d {decision:x} e {error:03x}")
            if mse != seen[2]:
                names.append(f"mse {seen[2]:04x}, model {mse:04x}")
        if names:
            mismatches.append((number, text, names))

    print(f"compared {counts['symbols']} symbols ({counts['precursor']} with pre-cursor taps), "
          f"{counts['reads']} reads, {counts['idle']} idle lines, {counts['masked']} masked lines")
    for number, text, names in mismatches[:SHOWN]:
        print(f"  line {number + 1} [{text}]: " + "; ".join(names))
    if mismatches:
        raise CheckError(f"{len(mismatches)} lines differ, the first at line {mismatches[0][0] + 1}")
    if not counts["precursor"] or counts["precursor"] == counts["symbols"]:
        raise CheckError("the stimulus does not compare symbols both with and without pre-cursor taps")


def main():
    parser = argparse.ArgumentParser(description="pair_dsp against the reference model.")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "pair_model")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int)
    args = parser.parse_args()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    python = sys.executable

    try:
        # STIMULUS AND MODEL
        stimulus = out / "pair.stim"
        control = out / "pair.ctl"
        for path in (stimulus, control, out / "model.out", out / "rtl.out"):
            path.unlink(missing_ok=True)
        seed = [] if args.seed is None else ["--seed", str(args.seed)]
        step([python, str(HERE / "gen.py"), str(stimulus), str(control), *seed], out / "gen.log", 60)
        step([python, "-m", "model.cli", str(stimulus), "-o", str(out / "model.out")],
             out / "model.log", 120)

        # SIMULATION
        binary = build(out, args.threads)
        log = out / "sim.log"
        step([str(binary), f"+stimulus={stimulus}", f"+control={control}",
              f"+output={out / 'rtl.out'}"], log, 300, cwd=out)
        text = log.read_text()
        for line in [line for line in text.splitlines() if "FAIL" in line][:SHOWN]:
            print(" ", line)

        # COMPARISON
        compare(stimulus, read_rows(out / "model.out", 4), read_rows(out / "rtl.out", 5))
        if "tb_pair_model: DONE" not in text:
            raise CheckError(f"testbench did not finish cleanly, see {log}")
    except CheckError as error:
        print(f"check-pair-model: FAIL: {error}")
        return 1
    print("check-pair-model: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
