import argparse
import json
import os
import re
import sys

import netlist
import sim

HERE = os.path.dirname(os.path.abspath(__file__))

# Pins of each chain at the die, in the order of the testbench.
PARTITION_PINS = {
    "u_pair_a": (["adc_a_i[0]", "adc_a_i[1]", "adc_a_i[2]", "adc_a_i[3]"],
                 ["dac_a_o[0]", "dac_a_o[1]", "dac_a_o[2]", "mii_rxd_o[0]"]),
    "u_pair_b": (["adc_b_i[0]", "adc_b_i[1]", "adc_b_i[2]", "adc_b_i[3]"],
                 ["dac_b_o[0]", "dac_b_o[1]", "dac_b_o[2]", "mii_rxd_o[1]"]),
}
CHIP_PINS = (["adc_a_i[4]", "adc_b_i[4]"], ["mii_rxd_o[2]", "mii_rxd_o[3]"])

parser = argparse.ArgumentParser()
parser.add_argument("--chip", required=True, help="stitched or final chip netlist")
parser.add_argument("--partition", required=True, help="stitched or final pair_dsp netlist")
parser.add_argument("--chip-chains", required=True, help="scan_chains.json of the chip")
parser.add_argument("--partition-chains", required=True, help="scan_chains.json of pair_dsp")
parser.add_argument("--work", required=True, help="folder for the runs")
parser.add_argument("--timeout", type=int, default=1200, help="seconds for each of compile and run")
args = parser.parse_args()

sim.require([args.chip, args.partition, args.chip_chains, args.partition_chains])


# CHAIN LENGTHS
# A lockup latch passes its bit in the same cycle, so a chain shifts once for each flop.
def chains(path, level, count):
    try:
        with open(path) as handle:
            record = json.load(handle)
        found = sorted(record["chains"], key=lambda chain: chain["index"])
        if record["level"] != level or len(found) != count:
            netlist.fail(f"{path}: expected {count} chains of {level}, found {len(found)} of {record['level']}")
        for chain in found:
            flops = sum(1 for cell in chain["cells"] if cell["kind"] == "flop")
            if flops != chain["flops"] or flops == 0:
                netlist.fail(f"{path}: chain {chain['index']} lists {flops} flops and counts {chain['flops']}")
        return found
    except (OSError, KeyError, TypeError, ValueError) as error:
        netlist.fail(f"cannot read {path}: {error}")


partition_chains = chains(args.partition_chains, "pair_dsp", 4)
chip_chains = chains(args.chip_chains, "partinico_phy", 2)
for index, chain in enumerate(chip_chains):
    ports = (chain.get("scan_in_ports"), chain.get("scan_out_ports"))
    expected = ([CHIP_PINS[0][index]], [CHIP_PINS[1][index]])
    if ports != expected:
        netlist.fail(f"chip chain {index} runs {ports[0]} to {ports[1]}, the specification gives "
                     f"{expected[0]} to {expected[1]}")

# NETLIST AGAINST THE CHAIN FILES
# The files give the order that the stitcher meant. The netlist must hold exactly that order,
# or the two come from different runs and the shift below would judge the wrong lengths.
def unescape(name):
    return name.replace("\\", "")


def trace(graph, chain, start, end):
    flops, error = netlist.trace_chain(graph, graph.net(start), {graph.net(end)})
    if error and error.startswith("0 scan loads") and flops:
        _, reached = netlist.net_fanout(graph, graph.pins[flops[-1]]["Q"])
        if graph.net(end) in reached:
            error = None
    expected = [unescape(cell["name"]) for cell in chain["cells"] if cell["kind"] == "flop"]
    if error:
        netlist.fail(f"scan path from {start} breaks after {len(flops)} flops: {error}")
    if flops != expected:
        mismatch = next((index for index, pair in enumerate(zip(flops, expected)) if pair[0] != pair[1]),
                        min(len(flops), len(expected)))
        netlist.fail(f"chain from {start} has {len(flops)} flops in the netlist and {len(expected)} in its "
                     f"chain file, first difference at flop {mismatch}")
    return flops


# EVERY FLOP IN A CHAIN
# A flop outside the chains can be neither loaded nor observed by the tester. Spare flops serve
# no function until a change takes them, and each partition's flops are held to its own chains.
FLOP = re.compile(r"^sg13g2_s?df")


def outside_chains(graph, chained, skip_prefixes):
    return sorted(cell for cell, master in graph.cells.items()
                  if FLOP.match(master) and cell not in chained
                  and not cell.split("/")[-1].startswith("spare_")
                  and not cell.startswith(skip_prefixes))


partition_graph = netlist.load([args.partition], "pair_dsp")
partition_chained = set()
for index, chain in enumerate(partition_chains):
    partition_chained.update(trace(partition_graph, chain, f"scan_in[{index}]", f"scan_out[{index}]"))
chip_graph = netlist.load([args.chip, args.partition], "partinico_phy", keep_ports={"clk", "rst_n"})
chip_chained = set()
for index, chain in enumerate(chip_chains):
    chip_chained.update(trace(chip_graph, chain, CHIP_PINS[0][index], CHIP_PINS[1][index]))
print("NOTE every chain of both netlists follows its chain file")

outside = outside_chains(partition_graph, partition_chained, ()) + \
    outside_chains(chip_graph, chip_chained, tuple(f"{instance}/" for instance in PARTITION_PINS))
if outside:
    print(f"FAIL {len(outside)} functional flops are in no chain, first {', '.join(outside[:5])}")
    sys.exit(1)
print(f"NOTE every functional flop is in a chain: {len(partition_chained)} in each partition, "
      f"{len(chip_chained)} in the chip's own logic")

lengths = [chain["flops"] for chain in partition_chains] * 2 + [chain["flops"] for chain in chip_chains]
for instance, (inputs, outputs) in PARTITION_PINS.items():
    for index, chain in enumerate(partition_chains):
        print(f"NOTE {instance} chain {index}: {inputs[index]} to {outputs[index]}, {chain['flops']} flops, "
              f"{chain['lockups']} lockup latches")
for index, chain in enumerate(chip_chains):
    print(f"NOTE chip chain {index}: {CHIP_PINS[0][index]} to {CHIP_PINS[1][index]}, {chain['flops']} flops, "
          f"{chain['lockups']} lockup latches")

# SHIFT
models = sim.cell_models(args.work)
sources = models + [args.partition, args.chip, os.path.join(HERE, "scan_shift_tb.sv")]
plusargs = [f"length{index}={length}" for index, length in enumerate(lengths)]
failed = 0
for reset in ("high", "low"):
    work = os.path.join(args.work, f"reset_{reset}")
    os.makedirs(work, exist_ok=True)
    extra = ["reset_low"] if reset == "low" else []
    output = sim.compile_and_run(work, sources, "scan_shift_tb", args.timeout, plusargs + extra)
    failures = sim.judge(output)
    failed += len(failures)

if failed:
    print(f"FAIL {failed} chain runs failed")
    sys.exit(1)
print(f"PASS all ten chains shift with the reset pin high and are held by it when low")
