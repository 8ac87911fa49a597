import argparse
import os
import re
import sys
from collections import deque

import netlist
import sim

HERE = os.path.dirname(os.path.abspath(__file__))
LOOP_LIMIT = 16                                        # cycles, the specification's
SYMBOL_CYCLES = 5
PAIRS = {"u_pair_a": "adc_a_i", "u_pair_b": "adc_b_i"}
STEER_PORT = "vcxo_steer_o"
PATH_PORTS = {"rx_sample", "dec_symbol", "dec_error", "clk", "rst_n"}

# The phase error leaves the partition into these chip words, in this order, before the steer
# register. The sequencer state, deskew flag and loop enable reach the same registers through
# their enables in as few hops, so the path is held to the detector's words and never takes them.
DETECTOR_STAGES = [
    ("error register", r"u_timing_recovery\.(symbol_now|error_now)"),
    ("phase error", r"u_timing_recovery\.(phase_error|phase_sum)"),
    ("loop filter", r"u_timing_recovery\.(proportional|integral)"),
    ("PDM", r"u_timing_recovery\.(accumulator|pdm_carry)"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--chip", required=True, help="chip netlist with pair_dsp as a black box")
parser.add_argument("--partition", required=True, help="pair_dsp netlist")
parser.add_argument("--work", required=True, help="folder for the schedule simulation")
parser.add_argument("--timeout", type=int, default=1200, help="seconds for each of compile and run")
args = parser.parse_args()

# Only the sample and decision ports join the levels here, so that a path through the
# partition's settings or requests cannot stand in for the datapath.
graph = netlist.load([args.chip, args.partition], "partinico_phy", keep_ports=PATH_PORTS)
partition_ports = netlist.read_verilog(args.partition)["pair_dsp"].direction

for instance in PAIRS:
    if not any(name.startswith(instance + "/") for name in graph.cells):
        netlist.fail(f"{instance} is not in the chip netlist, or pair_dsp was not joined")


def port_bits(name):
    bits = graph.top.bits(name)
    return [graph.net(bit) for bit in bits]


# STEER REGISTER
steer_registers = netlist.net_fanin(graph, port_bits(STEER_PORT))
if len(steer_registers) != 1:
    netlist.fail(f"{STEER_PORT} is driven by {len(steer_registers)} registers through logic, expected one")
steer = next(iter(steer_registers))


def level(register):
    return register.split("/", 1)[0] if "/" in register else "chip"


def word(register):
    return re.sub(r"\[\d+\]$", "", netlist.short_name(register))


# DETECTOR STAGES
def stage_of(register):
    for index, (_, pattern) in enumerate(DETECTOR_STAGES):
        if re.fullmatch(pattern, word(register)):
            return index
    return None


chip_words = {word(name) for name in graph.cells if level(name) == "chip" and netlist.is_register(graph, name)}
for label, pattern in DETECTOR_STAGES:
    if not any(re.fullmatch(pattern, name) for name in chip_words):
        netlist.fail(f"no register of the {label} ({pattern}) in the chip netlist")

# SHORTEST PATH
fanout_cache = {}


def fanout(register):
    if register not in fanout_cache:
        fanout_cache[register] = netlist.register_fanout(graph, register)
    return fanout_cache[register]


def advance(progress, register, where, instance):
    """Progress after a hop: 0 before the partition, 1 inside it, 2 + k after k detector stages."""
    if where == instance:
        return 1 if progress <= 1 else None
    if progress == 0:
        return 0
    progress = max(progress, 2)
    if progress - 2 < len(DETECTOR_STAGES) and stage_of(register) == progress - 2:
        return progress + 1
    return progress


def shortest_path(instance, pin):
    captures, _ = netlist.net_fanout(graph, port_bits(pin))
    captures = {register for register in captures if level(register) == "chip"}
    if not captures:
        netlist.fail(f"no capture register behind {pin}")

    # A state is a register and how far the path has come through the partition and the detector.
    done = 2 + len(DETECTOR_STAGES)
    parent = {}
    queue = deque()
    for register in sorted(captures):
        parent[(register, 0)] = None
        queue.append((register, 0))
    while queue:
        state = queue.popleft()
        register, progress = state
        if register == steer and progress == done:
            path = []
            while state is not None:
                path.append(state[0])
                state = parent[state]
            return path[::-1]
        for target in sorted(fanout(register)):
            where = level(target)
            if where not in ("chip", instance):
                continue
            next_progress = advance(progress, target, where, instance)
            if next_progress is None:
                continue
            next_state = (target, next_progress)
            if next_state not in parent:
                parent[next_state] = state
                queue.append(next_state)
    return None


paths = {}
for instance, pin in PAIRS.items():
    path = shortest_path(instance, pin)
    if path is None:
        netlist.fail(f"no register path from {pin} through {instance} and the detector to {STEER_PORT}")
    paths[instance] = path

# LOAD PHASES
# The register path gives the stages. How many cycles each hop takes follows from the phase at
# which its register loads, seen in a simulation of both netlists in manual mode with the timing
# loop on and random samples.
os.makedirs(args.work, exist_ok=True)
stages = [register for path in paths.values() for register in path]
registers = [name for name in graph.cells if netlist.is_register(graph, name)]
open_inputs = [(instance, port) for instance, port in graph.unconnected
               if port not in PATH_PORTS and instance.split("/")[0] in PAIRS
               and partition_ports.get(port) == "input"]
sim.phase_monitors(args.work, stages, registers, open_inputs)
sources = sim.cell_models(args.work) + [args.partition, args.chip, os.path.join(HERE, "phase_chip_tb.sv")]
output = sim.compile_and_run(args.work, sources, "phase_chip_tb", args.timeout)
sim.judge(output, log_lines=0)
for line in output.splitlines():
    if line.startswith("NOTE"):
        print(line)
phases = sim.load_phases(output, len(stages))
gaps = sim.load_gaps(output, len(stages))


def role(register, stage):
    if stage == 0:
        return "ADC capture"
    if register == steer:
        return "steer"
    if level(register) != "chip":
        return "partition"
    index = stage_of(register)
    return DETECTOR_STAGES[index][0] if index is not None else ""


def rate(loads, gap):
    if loads == 0:
        return "no load"
    if gap == 0:
        return "loaded once"
    return f"every {gap} cycles" if gap > 1 else "every cycle"


# HOLDS
# Every symbol's phase error counts, not only the one that meets a load. A stage that loads less
# often than once a symbol keeps a symbol that arrives just after its load for the rest of its
# period, so that wait is added to the count of the path. A stage behind it that changes no more
# often only follows the held value and adds nothing.
worst = None
offset = 0
for instance, path in paths.items():
    print(f"PATH {PAIRS[instance]} through {instance}, dec_symbol and dec_error, the detector's error register, "
          f"phase error, loop filter and PDM to {STEER_PORT}")
    path_phases = phases[offset:offset + len(path)]
    path_gaps = gaps[offset:offset + len(path)]
    offset += len(path)
    cycles, steps = sim.count_cycles(path_phases)
    for stage, register in enumerate(path):
        phase = path_phases[stage] or "never"
        step = f"+{steps[stage]}" if stage < len(steps) else ""
        print(f"  stage {stage:2d}  {level(register):9s} {netlist.short_name(register):42s} phase {phase:5s} "
              f"{step:3s} {rate(*path_gaps[stage]):17s} {role(register, stage)}")
    if cycles is None:
        netlist.fail(f"a stage through {instance} has no single load phase, so its cycles are unknown")
    print(f"  {len(path) - 1} register stages, {cycles} cycles from the capture register to the steer register "
          f"for a symbol that meets every load")
    held_gap = SYMBOL_CYCLES
    for stage, register in enumerate(path):
        loads, gap = path_gaps[stage]
        if loads < 2:
            netlist.fail(f"{word(register)} loaded {loads} times in the schedule simulation, so its hold is unknown")
        if gap > held_gap:
            print(f"  {word(register)} loads once every {gap} cycles ({gap / SYMBOL_CYCLES:g} symbols), "
                  f"so a symbol waits up to {gap - held_gap} cycles more there")
            cycles += gap - held_gap
        held_gap = max(gap, SYMBOL_CYCLES)
    print(f"  {cycles} cycles from the capture register to the steer register for every symbol")
    worst = cycles if worst is None else max(worst, cycles)

print(f"loop_latency_cycles {worst}")
if worst > LOOP_LIMIT:
    print(f"FAIL loop latency {worst} cycles, limit {LOOP_LIMIT}")
    sys.exit(1)
print(f"PASS loop latency {worst} cycles, limit {LOOP_LIMIT}")
