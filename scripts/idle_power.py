import argparse
import json
import os
import re
import subprocess
import sys

import flat
import netlist
import slow_classes

ROOT = os.path.dirname(flat.HERE)
IDLE_LIMIT_PCT = 15.0                                  # the specification's
SRAM_MODEL_DIR = os.path.join(netlist.PDK_DIR, "sg13g2_sram", "verilog")
SRAM_MODELS = [os.path.join(SRAM_MODEL_DIR, name) for name in (
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
RUNS = {"workload": "+test=workload", "idle": "+test=idle_wake"}
REGISTER = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp)_\d+$")
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")

parser = argparse.ArgumentParser()
parser.add_argument("--chip", required=True, help="final chip netlist")
parser.add_argument("--partition", required=True, help="final pair_dsp netlist")
parser.add_argument("--chip-spef", required=True, help="extracted SPEF of the chip level")
parser.add_argument("--partition-spef", required=True, help="extracted SPEF of pair_dsp, read once for each instance")
parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/partinico_phy/func.sdc"))
parser.add_argument("--corner", default="typ", choices=sorted(flat.CORNERS))
parser.add_argument("--window-symbols", type=int, default=256,
                    help="length of the workload window; the idle window is one burst interval")
parser.add_argument("--vcd", nargs=2, metavar=("WORKLOAD", "IDLE"),
                    help="windows dumped before, instead of running the bench")
parser.add_argument("--bench", help="folder of the Verilator build, kept between runs (default under --work)")
parser.add_argument("--limit", type=float, default=IDLE_LIMIT_PCT, help="percent of the workload's power")
parser.add_argument("--work", required=True, help="folder for the bench, the windows and the sessions")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
args = parser.parse_args()

flat.require([args.chip, args.partition, args.sdc])
work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)


def run(command, log, cwd=ROOT):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        flat.fail(f"{os.path.basename(command[0])} timed out after {args.timeout} s, see {log}")
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    if result.returncode != 0:
        print(output[-2000:])
        flat.fail(f"{os.path.basename(command[0])} ended with {result.returncode}, see {log}")
    return output


# BENCH
# The bench runs in Verilator as the sign-off runs it, with the window monitor bound into it.
# Tracing the bench trips Verilator on its forked delays, and the chip's own signals are traced
# only below a traced instance. So the trace keeps the chip instance and leaves out the rest of
# the bench, the chip's ports and its pad wrappers, which the bench drives from those forks.
def line_span(path, start, end=r"^\s*\);"):
    with open(path) as handle:
        lines = handle.read().splitlines()
    first = next((number for number, line in enumerate(lines, 1) if re.search(start, line)), None)
    if first is None:
        flat.fail(f"no line matching {start} in {path}")
    last = next((number for number, line in enumerate(lines[first - 1:], first) if re.search(end, line)), None)
    if last is None:
        flat.fail(f"no end of the statement at line {first} of {path}")
    return first, last


def trace_settings(design):
    bench_top = os.path.join(ROOT, "tb", "tb_top.sv")
    chip_top = os.path.join(ROOT, "rtl", f"{design['top']}.sv")
    flat.require([bench_top, chip_top])
    instance = line_span(bench_top, rf"^\s*{design['top']}\s+dut\b")
    ports = line_span(chip_top, rf"^\s*module\s+{design['top']}\b")
    path = os.path.join(work, "power_window.vlt")
    with open(path, "w") as handle:
        handle.write("`verilator_config\n")
        handle.write('tracing_off -file "*/tb/*"\n')
        handle.write(f'tracing_on -file "*/tb/tb_top.sv" -lines {instance[0]}-{instance[1]}\n')
        handle.write(f'tracing_off -file "*/rtl/{design["top"]}.sv" -lines {ports[0]}-{ports[1]}\n')
        handle.write('tracing_off -file "*/rtl/pad_in.sv"\n')
        handle.write('tracing_off -file "*/rtl/pad_out.sv"\n')
    return path


def build_bench():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = [os.path.join(ROOT, path) for path in design["files"] + design["bench"]["files"]]
    models = os.path.join(flat.HERE, "power_models.sv")
    window = os.path.join(flat.HERE, "power_window.sv")
    inputs = [models] + SRAM_MODELS + sources + [window]
    flat.require(inputs)
    settings = trace_settings(design)
    objects = os.path.abspath(args.bench) if args.bench else os.path.join(work, "bench")
    binary = os.path.join(objects, "bench")
    if os.path.isfile(binary) and all(os.path.getmtime(path) < os.path.getmtime(binary) for path in inputs):
        print(f"NOTE bench build in {objects} is newer than its sources and is kept")
        return binary
    # The model is written first and its very large files compile without optimization
    # (scripts/slow_classes.py); the rest builds on four jobs.
    command = [flat.tool("verilator"), "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--output-split-cfuncs", "1000", "--output-groups", "4",
               "--trace", "--Mdir", objects, "--cc", "--main", "--exe",
               "--top-module", design["bench"]["top"], "-o", "bench", "--x-initial", "unique",
               "--x-assign", "unique", "-I" + os.path.join(ROOT, "tb"), "-I" + os.path.join(ROOT, "rtl")]
    run(command + [settings] + inputs, os.path.join(work, "bench_verilate.log"))
    prefix = "V" + design["bench"]["top"]
    try:
        moved = slow_classes.move_long_files(objects, prefix)
    except FileNotFoundError as error:
        flat.fail(str(error))
    print(f"NOTE compiled without optimization: {', '.join(moved) or 'none'}")
    run(["make", "-j", "4", "-C", objects, "-f", f"{prefix}.mk"], os.path.join(work, "bench_build.log"))
    return binary


def dump_window(bench, name):
    vcd = os.path.join(work, f"{name}.vcd")
    command = [bench, RUNS[name], f"+window={name}", f"+dump={vcd}", f"+window_symbols={args.window_symbols}"]
    output = run(command, os.path.join(work, f"{name}_bench.log"))
    window, done, failures, unparsed = None, False, [], []
    for line in output.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "WINDOW" and len(fields) == 4:
            window = (float(fields[2]), float(fields[3]))
        elif fields[0] == "DONE":
            done = True
        elif fields[0] in ("FAIL", "BENCH") and "FAIL" in fields[:2]:
            failures.append(line)
        elif not re.match(r"^(\d+\.\d+ ns: |- |\S+\.sv:\d+: Verilog \$finish)", line):
            unparsed.append(line)
    for line in unparsed[:10]:
        print(f"UNPARSED {line}")
    if unparsed:
        flat.fail(f"{len(unparsed)} unparsed lines from the {name} run")
    if failures:
        for line in failures[:10]:
            print(line)
        flat.fail(f"the {name} run failed before its window ended")
    if window is None or not done:
        flat.fail(f"the {name} run reached no activity window")
    print(f"NOTE {name} window {window[0] / 1000:.2f} to {window[1] / 1000:.2f} us ({RUNS[name]})")
    return vcd


# VCD
def read_vcd(path):
    """Toggle counts and time at 1 of every bit, keyed by (scope, signal) with the declared range."""
    flat.require([path])
    signals, codes = {}, {}
    scope = []
    state, toggles, high, since = {}, {}, {}, {}
    start = now = None
    scale = 1.0
    with open(path) as handle:
        header = True
        for line in handle:
            if header:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$timescale":
                    text = " ".join(words[1:]) if len(words) > 1 else next(handle).strip()
                    match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                    if match is None:
                        flat.fail(f"{path}: unparsed timescale {text}")
                    scale = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0,
                                                   "ps": 1e-3, "fs": 1e-6}[match.group(2)]
                elif words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    width, code, name = int(words[2]), words[3], words[4]
                    if len(words) > 6 and words[5].startswith("["):
                        bounds = words[5][1:-1].split(":")
                        msb, lsb = int(bounds[0]), int(bounds[-1])
                    else:
                        msb, lsb = width - 1, 0
                    signals[(".".join(scope), name)] = (code, msb, lsb, width)
                    codes.setdefault(code, width)
                elif words[0] == "$enddefinitions":
                    header = False
                continue
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            kind = line[0]
            if kind == "#":
                now = int(line[1:]) * scale
                if start is None:
                    start = now
                continue
            if kind in "bBrR":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            width = codes.get(code)
            if width is None:
                flat.fail(f"{path}: value change of an undeclared signal {code}")
            value = value.lower().rjust(width, "0" if value[0] in "01" else value[0])[-width:]
            old = state.get(code)
            if old is None:
                state[code] = value
                toggles[code] = [0] * width
                high[code] = [0.0] * width
                since[code] = [now] * width
                continue
            count, level, moment = toggles[code], high[code], since[code]
            for index in range(width):
                if value[index] != old[index]:
                    if old[index] == "1":
                        level[index] += now - moment[index]
                    if old[index] in "01" and value[index] in "01":
                        count[index] += 1
                    moment[index] = now
            state[code] = value
    if start is None:
        flat.fail(f"{path} holds no value changes")
    for code, value in state.items():
        for index in range(len(value)):
            if value[index] == "1":
                high[code][index] += now - since[code][index]
    return signals, toggles, high, now - start


def array_index(signals):
    """Unpacked arrays of the dump, as (scope, name) to (elements, lowest element)."""
    arrays = {}
    for scope, name in signals:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            entry = arrays.setdefault((scope, match.group(1)), [0, None])
            entry[0] += 1
            index = int(match.group(2))
            entry[1] = index if entry[1] is None else min(entry[1], index)
    return arrays


def bit_activity(signals, arrays, toggles, high, span, scope, name):
    """Toggles and duty of one bit given as name or name[index], None where the VCD lacks it.

    Synthesis flattens an unpacked array into one vector with element 0 in the top bits, so
    bit i of x[N] is bit i % W of element N - 1 - i // W.
    """
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    base, index = (match.group(1), int(match.group(2))) if match else (name, None)
    entry = signals.get((scope, base))
    if entry is None and index is not None and (scope, base) in arrays:
        elements, lowest = arrays[(scope, base)]
        width = signals[(scope, f"{base}[{lowest}]")][3]
        element = lowest + elements - 1 - index // width
        entry = signals.get((scope, f"{base}[{element}]"))
        index = index % width
        if entry is not None:
            index = entry[2] + index if entry[1] >= entry[2] else entry[2] - index
    if entry is None:
        return None
    code, msb, lsb, width = entry
    if index is None:
        if width != 1:
            return None
        position = 0
    else:
        if not min(msb, lsb) <= index <= max(msb, lsb):
            return None
        position = msb - index if msb >= lsb else index - msb
    if code not in toggles:
        return 0, 0.0
    return toggles[code][position], high[code][position] / span


# MAPPING
# A register of the final netlists keeps its RTL name (yosys flattens the hierarchy with dots
# and adds the cell type after a dollar), so its output takes the activity of the RTL register
# of that name. Synthesis builds a register that resets to 1 (type ..._PN1_) from a reset flop
# that holds the complement, with an inverter on its output driving the RTL net, so it takes the
# RTL register's duty the other way round. An input pad's core-side net keeps the name of the
# RTL net behind the pad.
def mapped_pins():
    found = []
    levels = [(args.chip, "partinico_phy", [""]),
              (args.partition, "pair_dsp", [f"{name}/" for name in flat.PARTITIONS])]
    for path, top, prefixes in levels:
        module = netlist.read_verilog(path).get(top)
        if module is None:
            flat.fail(f"{path} holds no module {top}")
        inverted_net = {pins["A"][0]: pins["Y"][0] for cell, _, pins in module.instances
                        if cell.startswith("sg13g2_inv_") and pins.get("A") and pins.get("Y")}
        for cell, name, pins in module.instances:
            inverted = False
            if REGISTER.match(cell):
                rtl_name, kind = re.sub(r"\$_[A-Za-z0-9_]+_$", "", name), "register"
                pin = "Q"
                output = pins.get("Q", [""])[0]
                if output != rtl_name:
                    reset_high = re.search(r"\$_S?DFFS?E?_[NP][NP]1", name) is not None
                    inverted = inverted_net.get(output) == rtl_name or reset_high
            elif cell == "sg13g2_IOPadIn" and pins.get("p2c"):
                rtl_name, kind = pins["p2c"][0], "pad"
                pin = "p2c"
                # Where the net keeps the pad wrapper's own port name (u_pad_adc_a_i[0].p2c), the
                # chip's RTL net behind the wrapper is named after the pin (adc_a_pad[0]).
                wrapper = re.match(r"^u_pad_(\w+?)_i(\[\d+\])?\.p2c$", rtl_name)
                if wrapper:
                    rtl_name = f"{wrapper.group(1)}_pad{wrapper.group(2) or ''}"
            else:
                continue
            for prefix in prefixes:
                found.append((f"{prefix}{name}/{pin}", prefix.rstrip("/"), rtl_name, kind, inverted))
    return found


def rtl_place(level, name):
    scope = "dut" if not level else f"dut.{level}"
    parts = name.split(".")
    return ".".join([scope] + parts[:-1]), parts[-1]


def activities(vcd, pin_list):
    signals, toggles, high, span = read_vcd(vcd)
    arrays = array_index(signals)
    roots = sorted({key[0] for key in signals if key[0].endswith(".dut") or key[0] == "dut"}, key=len)
    if not roots:
        flat.fail(f"{vcd} has no signal at the chip's own level")
    root = roots[0][:-3]
    mapped, missing = {}, []
    for pin, level, rtl_name, kind, inverted in pin_list:
        scope, name = rtl_place(level, rtl_name)
        found = bit_activity(signals, arrays, toggles, high, span, root + scope, name)
        if found is None:
            missing.append((pin, kind))
            continue
        duty = min(1.0, max(0.0, found[1]))
        mapped[pin] = (found[0] / span, 1.0 - duty if inverted else duty)
    return mapped, missing, span


def tcl_dict(name, values):
    lines = [f"set {name} [dict create \\"]
    for key, (activity, duty) in sorted(values.items()):
        lines.append(f"  {{{key}}} {{{activity:.6g} {duty:.6g}}} \\")
    lines.append("]")
    return "\n".join(lines) + "\n"


# POWER
def power(name, mapped):
    settings = os.path.join(work, f"{name}_activity.tcl")
    with open(settings, "w") as handle:
        handle.write(tcl_dict("pin_activity", mapped))
    session_settings = {"libraries": flat.libraries(args.corner), "chip_netlist": os.path.abspath(args.chip),
                        "partition_netlist": os.path.abspath(args.partition),
                        "chip_spef": flat.corner_spef(args.chip_spef, args.corner, work),
                        "partition_spef": flat.corner_spef(args.partition_spef, args.corner, work),
                        "sdc": os.path.abspath(args.sdc), "partitions": flat.PARTITIONS,
                        "activity_file": settings}
    lines, log = flat.session(work, f"power_{name}", session_settings, "idle_power.tcl", args.timeout)
    results, warnings = flat.judge(lines, {"LINK", "BLACKBOX", "ANNOTATION", "ACTIVITY", "POWER"}, log)
    misses = flat.check_session(results, warnings, 95.0)
    for fields in results:
        if fields[0] == "ACTIVITY":
            print(f"NOTE {name}: {' '.join(fields[1:])}")
            if fields[1] == "missing" and int(fields[2]) != 0:
                misses.append(f"{fields[2]} mapped pins not found in the session")
    if misses:
        for miss in misses:
            print(f"FAIL {name}: {miss}")
        sys.exit(1)
    groups = {fields[1]: [float(value) for value in fields[2:6]] for fields in results if fields[0] == "POWER"}
    for group in STANDARD_GROUPS + ("Macro", "Pad", "Total"):
        if group not in groups:
            flat.fail(f"report_power of {name} has no {group} row, see {log}")
    return groups


print(f"NOTE chip {args.chip} with {args.chip_spef}")
print(f"NOTE partition {args.partition} with {args.partition_spef} at {' and '.join(flat.PARTITIONS)}")
print(f"NOTE power at the {args.corner} corner in mode func")
if args.vcd:
    windows = dict(zip(RUNS, args.vcd))
else:
    bench = build_bench()
    windows = {name: dump_window(bench, name) for name in RUNS}

pin_list = mapped_pins()
registers = sum(1 for entry in pin_list if entry[3] == "register")
print(f"NOTE {sum(1 for entry in pin_list if entry[4])} registers hold the complement of their RTL register")
totals = {}
for name, vcd in windows.items():
    mapped, missing, span = activities(vcd, pin_list)
    found = registers - sum(1 for _, kind in missing if kind == "register")
    share = 100.0 * found / registers
    pads = sum(1 for pin in mapped if pin.endswith("/p2c"))
    print(f"NOTE {name}: {found} of {registers} netlist registers ({share:.1f}%) take the activity of the RTL "
          f"register of the same name over {span / 1000:.2f} us, and {pads} input pads that of their RTL net")
    print(f"NOTE {name}: the other registers, the logic and the gated clocks are propagated by the timer")
    for pin, kind in missing[:5]:
        print(f"NOTE {name}: no RTL signal for {kind} {pin}")
    if share < 90.0:
        print(f"FAIL {name}: only {share:.1f}% of the registers were mapped onto the RTL dump")
        sys.exit(1)
    groups = power(name, mapped)
    totals[name] = groups
    standard = sum(groups[group][3] for group in STANDARD_GROUPS)
    print(f"{name:9s} standard cells {standard * 1e3:8.3f} mW  (sequential {groups['Sequential'][3] * 1e3:.3f}, "
          f"combinational {groups['Combinational'][3] * 1e3:.3f}, clock {groups['Clock'][3] * 1e3:.3f}), "
          f"macros {groups['Macro'][3] * 1e3:.3f} mW and pads {groups['Pad'][3] * 1e3:.3f} mW left out")

# VERDICT
workload = sum(totals["workload"][group][3] for group in STANDARD_GROUPS)
idle = sum(totals["idle"][group][3] for group in STANDARD_GROUPS)
if workload <= 0.0:
    flat.fail("the workload's standard-cell power is not positive")
ratio = 100.0 * idle / workload
print(f"idle_power_pct {ratio:.1f}")
if ratio > args.limit:
    print(f"FAIL idle standard-cell power {ratio:.1f}% of the workload's, limit {args.limit}%")
    sys.exit(1)
print(f"PASS idle standard-cell power {ratio:.1f}% of the workload's, limit {args.limit}%")
