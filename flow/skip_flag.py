import hashlib
import math
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(__file__))
from session import tcl  # noqa: E402

out_dir = os.environ["OUT_DIR"]
start = os.environ["SKIP_FLAG_START"]
sys.setrecursionlimit(100000)

tcl("source flow/settings.tcl")
tcl(f"read_db {start}")
tcl("read_libraries")
tcl("source $platform_dir/setRC.tcl")
tcl("set ::clock_tree_built 1")
tcl("read_sdc $::env(SDC)")
tcl("set_routing_layers -signal $signal_layers -clock $signal_layers")
block = openroad.get_db_block()
microns = block.getDbUnitsPerMicron()
report = []


def fail(message):
    print(f"FAIL skip_flag: {message}")
    sys.exit(1)


# CELL FUNCTIONS
liberty = open(os.path.join(os.environ["PLATFORM_DIR"], "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")).read()
WIDTH = 8192
MASK = (1 << WIDTH) - 1
functions = {}
for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', liberty):
    depth, end = 1, match.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(liberty[end], 0)
        end += 1
    body = liberty[match.end():end]
    if re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\s*\(", body):
        continue
    for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        text = body[pin.end():].split("pin (")[0].split("pin(")[0]
        function = re.search(r'function\s*:\s*"([^"]*)"', text)
        if function and re.search(r'direction\s*:\s*"?output', text):
            expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", "MASK", expression)
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
            functions[(match.group(1), pin.group(1))] = (names, compile(expression, function.group(1), "eval"))

# SIGNATURES
# Every net carries its values for WIDTH random states of the registers, ports and partition
# pins at once. A net of the database whose signature equals that of a wanted function is taken
# as that function; sign-off's equivalence and RTL checks then prove the whole patch. Uniform
# states would seldom bring a compare to its edge, so a quarter of them hold each source mostly
# low, a quarter mostly high, and a quarter at one shared value with a few bits flipped.
signatures = {}
sources = {}
QUARTER = (1 << (WIDTH // 4)) - 1
SHARED = int.from_bytes(hashlib.shake_256(b"shared").digest(WIDTH // 8), "big")


def random_word(key):
    words = hashlib.shake_256(key.encode()).digest(3 * WIDTH // 8)
    first, second, third = (int.from_bytes(words[index * WIDTH // 8:(index + 1) * WIDTH // 8], "big")
                            for index in range(3))
    rare = first & second & third
    return ((first & QUARTER) | (rare & QUARTER << (WIDTH // 4)) | ((first | second | third) & QUARTER << (WIDTH // 2))
            | ((SHARED ^ rare) & QUARTER << (3 * WIDTH // 4)))


def plain(name):
    return name.replace("\\", "")


def driver_of(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def signature(net):
    name = plain(net.getName())
    if name in signatures:
        return signatures[name]
    signatures[name] = 0
    term = driver_of(net)
    if term is not None and (term.getInst().getMaster().getName(), term.getMTerm().getName()) in functions:
        inst = term.getInst()
        names, code = functions[(inst.getMaster().getName(), term.getMTerm().getName())]
        values = {pin: signature(inst.findITerm(pin).getNet()) if inst.findITerm(pin).getNet() else 0
                  for pin in names}
        value = eval(code, {"MASK": MASK}, values) & MASK
    elif term is not None or net.getBTerms():
        value = random_word(name)
        sources[name] = net
    else:
        value = 0
    signatures[name] = value
    return value


supports = {}


def support(net):
    """The registers, ports and pins that a net's value depends on."""
    name = plain(net.getName())
    if name in supports:
        return supports[name]
    supports[name] = frozenset()
    term = driver_of(net)
    if name in sources:
        value = frozenset([name])
    elif term is None:
        value = frozenset()
    else:
        inst = term.getInst()
        names, _ = functions[(inst.getMaster().getName(), term.getMTerm().getName())]
        value = frozenset().union(*[support(inst.findITerm(pin).getNet()) for pin in names
                                    if inst.findITerm(pin).getNet() is not None])
    supports[name] = value
    return value


nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
for net in nets:
    signature(net)
by_signature = {}
for net in nets:
    by_signature.setdefault(signatures[plain(net.getName())], []).append(net)


def register(name):
    if name not in sources:
        fail(f"no register or port output named {name}")
    return signatures[name]


def inverse(value):
    return ~value & MASK


def state_is(code):
    value = MASK
    for bit in range(4):
        state = register(f"seq_state[{bit}]")
        value &= state if (code >> bit) & 1 else inverse(state)
    return value


# WANTED FUNCTIONS
# The late change holds SKIP bit 11, which resets to 1, on a spare flop that resets to 0, so
# that flop and its net carry the bit inverted.
phase = [register(f"sym_phase[{bit}]") for bit in range(3)]
phase_4 = phase[2] & inverse(phase[1]) & inverse(phase[0])
loop_running = state_is(2) | state_is(3) | state_is(4) | state_is(5) | state_is(6)
loop_enable = (loop_running & inverse(register("master"))) | (state_is(7) & register("adapt[5]"))
error = [register(f"u_timing_recovery.error_now[{bit}]") for bit in range(12)]
threshold = [register(f"skip_threshold[{bit}]") for bit in range(12)]
threshold[11] = inverse(threshold[11])
above, equal = 0, MASK
for left, right in reversed(list(zip([error[11]] + [bit ^ error[11] for bit in error], [0] + threshold))):
    above |= equal & left & inverse(right)
    equal &= inverse(left ^ right)
skip = above | register("u_timing_recovery.error_over_last")
valid, write = register("u_regfile.command_valid"), register("u_regfile.command_write")
if block.findNet("datapath_rst_n") is None:
    fail("no net datapath_rst_n")

# Each function with the registers it reads. A candidate net must read no other source, so that a
# net which differs only in states that the random patterns missed is not taken.
command = ["u_regfile.command_valid", "u_regfile.command_write"]
wanted = {
    "not_skip": (inverse(skip), [f"u_timing_recovery.error_now[{bit}]" for bit in range(12)]
                 + [f"skip_threshold[{bit}]" for bit in range(12)] + ["u_timing_recovery.error_over_last"]),
    "phase_4": (phase_4, [f"sym_phase[{bit}]" for bit in range(3)]),
    "sample_valid": (register("u_timing_recovery.sample_valid"), ["u_timing_recovery.sample_valid"]),
    "loop_enable": (loop_enable, [f"seq_state[{bit}]" for bit in range(4)] + ["master", "adapt[5]"]),
    "not_write": (inverse(valid & write), command),
    "not_read": (inverse(valid & inverse(write)), command),
    "select": (register("u_regfile.command_select[2]"), ["u_regfile.command_select[2]"]),
    "wdata": (register("u_regfile.command_wdata[13]"), ["u_regfile.command_wdata[13]"]),
    "reset": (signatures["datapath_rst_n"], sorted(support(block.findNet("datapath_rst_n")))),
}
candidates = {}
for name, (value, reads) in wanted.items():
    matches = [net for net in by_signature.get(value, []) if not net.getName().startswith("spare_")]
    candidates[name] = [net for net in matches if support(net) <= set(reads)]
    if not candidates[name]:
        fail(f"no net of the database carries {name}")
    report.append(f"{name}: {len(candidates[name])} nets, {len(matches) - len(candidates[name])} refused "
                  f"for reading other sources")

# READ WORD
flop = None
for inst in block.getInsts():
    q = inst.findITerm("Q")
    if q is not None and q.getNet() is not None and plain(q.getNet().getName()) == "read_word[13]":
        flop = inst
if flop is None:
    fail("no flop drives read_word[13]")
read_data = flop.findITerm("D").getNet()


# SPARES
def location(term_or_inst):
    box = term_or_inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1]) / microns


free = {}
for inst in block.getInsts():
    match = re.fullmatch(r"spare_(\w+)_([a-z0-9]+)_(\d+)", inst.getName())
    if match is None or match.group(2) == "tie":
        continue
    inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getMTerm().getName() != "CLK"]
    if all(term.getNet() is not None and term.getNet().getName().startswith("spare_") for term in inputs):
        free.setdefault(match.group(2), []).append(inst)

REACH = 300.0


def group_of(inst):
    return re.fullmatch(r"spare_(\w+)_([a-z0-9]+)_(\d+)", inst.getName()).group(1)


def take(kind, point, label):
    """The free spare of a kind nearest the point, within reach of it."""
    spares = free.get(kind, [])
    if not spares:
        fail(f"no {kind} spare left for {label}")
    spare = min(spares, key=lambda inst: distance(location(inst), point))
    gap = distance(location(spare), point)
    if gap > REACH:
        group = group_of(spare)
        fail(f"the nearest {kind} spare for {label} is {spare.getName()} in group {group}, {gap:.0f} um away "
             f"(reach {REACH:.0f} um)")
    spares.remove(spare)
    spare.setDoNotTouch(False)
    return spare


touched = set()


def connect(term, net):
    old = term.getNet()
    if old is not None:
        old.setDoNotTouch(False)
        touched.add(old.getName())
        term.disconnect()
    term.connect(net)
    touched.add(net.getName())


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"net {name} exists already")
    touched.add(name)
    return net


# GLOBAL ROUTE STATE
# The router follows the edits from here, so it must start before the first connection. The
# touched nets route on Metal3 and Metal4 only. A diode would be a base-layer cell, so the
# antenna rule is kept by the layers: with Metal2 to Metal5 open, a jog on Metal5 or a long
# Metal2 run left a long stretch joined to a gate alone while its layer was etched, at the read
# word's input and the flag's reset pin (ratios of 207 to 373 against 200).
for layer, adjustment in (("Metal2", 0.4), ("Metal3", 0.5), ("Metal4", 0.15), ("Metal5", 0.15)):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
tcl("set_routing_layers -signal Metal3-Metal4 -clock Metal3-Metal4")
tcl("global_route -start_incremental")

# FLAG REGISTER
# The flag and its set and clear logic go among the register file's command registers, and the
# read-back towards the read word's register.
command = driver_of(block.findNet("u_regfile.command_select\\[2\\]"))
if command is None:
    fail("no driver of u_regfile.command_select[2]")
anchor = location(command)
read_anchor = location(flop)
flag = take("sdfrbpq", anchor, "the flag register")
used = {flag.getName(): "flag register"}
flag_net = new_net("u_regfile.symbol_skipped")
flag.findITerm("Q").connect(flag_net)


# SOURCES
MAX_FANOUT = 8
chosen = {}


def load_count(net):
    return sum(1 for term in net.getITerms() if term.isInputSignal())


def take_buffer(point, label):
    buffers = free.get("buf", [])
    if not buffers:
        fail(f"no buf spare left for {label}")
    spare = min(buffers, key=lambda inst: distance(location(inst), point))
    gap = distance(location(spare), point)
    if gap > REACH / 2:
        fail(f"the nearest buf spare for {label} is {spare.getName()} in group {group_of(spare)}, {gap:.0f} um away")
    buffers.remove(spare)
    spare.setDoNotTouch(False)
    used[spare.getName()] = label
    return spare


def reach(net, point):
    """How far the point lies from the nearest pin of the net."""
    return min(distance(location(term), point) for term in net.getITerms())


def source(name, point):
    """A net that carries the wanted function for a load at the point: a frozen net whose driver is
    near, or else one tapped by a spare buffer beside its driver. Liberty allows eight loads."""
    if name in chosen and load_count(chosen[name]) < MAX_FANOUT:
        return chosen[name]
    nets = [net for net in candidates[name] if driver_of(net) is not None]
    if not nets:
        fail(f"no driven net carries {name}")
    near = sorted(nets, key=lambda net: reach(net, point))
    open_nets = [net for net in near if load_count(net) < MAX_FANOUT]
    gap = reach(near[0], point)
    if open_nets and reach(open_nets[0], point) < REACH:
        net = open_nets[0]
        report.append(f"{name}: {net.getName()}, {reach(net, point):.0f} um from its nearest pin to the load")
    elif gap < REACH:
        # Every near copy is at the fanout limit: a spare buffer takes over one of its loads, a
        # scan input where there is one, and feeds the new loads beside it.
        full = near[0]
        spare = take_buffer(location(driver_of(full)), f"split of {name}")
        loads = [term for term in full.getITerms() if term.isInputSignal()]
        moved = min(loads, key=lambda term: (term.getMTerm().getName() not in ("SCD", "SCE"),
                                             distance(location(term), location(spare))))
        net = new_net(f"skip_flag_{name}")
        connect(moved, net)
        connect(spare.findITerm("A"), full)
        spare.findITerm("X").connect(net)
        report.append(f"{name}: {full.getName()} split by {spare.getName()}, which also takes "
                      f"{moved.getInst().getName()}/{moved.getMTerm().getName()}")
    else:
        # The timing recovery's signals cross about 700 um of the die to the flag. Each leaves its
        # frozen net through a spare buffer beside the driver, so the frozen loads keep their delay.
        buffers = free.get("buf", [])
        pairs = [(distance(location(driver_of(net)), location(spare)), net, spare)
                 for net in open_nets for spare in buffers]
        if not pairs:
            fail(f"no buf spare left to tap {name}")
        tap_gap, tapped, _ = min(pairs, key=lambda item: item[0])
        spare = take_buffer(location(driver_of(tapped)), f"tap of {name}")
        connect(spare.findITerm("A"), tapped)
        net = new_net(f"skip_flag_{name}")
        spare.findITerm("X").connect(net)
        report.append(f"{name}: {tapped.getName()} tapped by {spare.getName()}, {tap_gap:.0f} um from its "
                      f"driver, {distance(location(spare), point):.0f} um from the flag")
    chosen[name] = net
    return net


# PATCH
# Each gate is a spare of the register file's group; a mux input that is not named stays tied
# low, and mux(s, a, s) is a | s.
patch = [
    ("not_sampled", "nand2", {"A": "phase_4", "B": "sample_valid"}),
    ("sampled_skip", "nor2", {"A": "not_skip", "B": "not_sampled"}),
    ("drop", "mux2", {"S": "loop_enable", "A1": "sampled_skip"}),
    ("clear_select", "nand2", {"A": "select", "B": "wdata"}),
    ("clear", "nor2", {"A": "clear_select", "B": "not_write"}),
    ("kept", "mux2", {"S": "clear", "A0": "flag"}),
    ("next", "mux2", {"S": "drop", "A0": "kept", "A1": "drop"}),
    ("read_select", "nand2", {"A": "select", "B": "flag"}),
    ("read_bit", "nor2", {"A": "read_select", "B": "not_read"}),
    ("read_data", "mux2", {"S": "read_bit", "A0": "read_data", "A1": "read_bit"}),
]
outputs = {"flag": flag_net, "read_data": read_data}
for name, kind, pins in patch:
    gate = take(kind, read_anchor if name.startswith("read") else anchor, name)
    used[gate.getName()] = name
    output = new_net(f"skip_flag_{name}")
    gate.findITerm("Y" if kind in ("nor2", "nand2") else "X").connect(output)
    for pin, signal in pins.items():
        net = outputs.get(signal) if signal in outputs else source(signal, location(gate))
        if net is None:
            fail(f"{name}: no net for {signal}")
        connect(gate.findITerm(pin), net)
    outputs[name] = output
connect(flag.findITerm("D"), outputs["next"])
connect(flag.findITerm("RESET_B"), source("reset", location(flag)))
connect(flop.findITerm("D"), outputs["read_data"])
tcl("global_connect")

for name, role in sorted(used.items(), key=lambda item: item[1]):
    x, y = location(block.findInst(name))
    report.append(f"{role}: {name} at {x / microns:.1f} {y / microns:.1f} um")

# SPARES LEFT
left = {}
for kind, spares in free.items():
    for inst in spares:
        group = group_of(inst)
        left.setdefault(group, {})[kind] = left.setdefault(group, {}).get(kind, 0) + 1
for group in sorted(left):
    report.append(f"left in {group}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(left[group].items())))

# ROUTING
# Only the touched nets lose their wires. The other nets keep theirs, and the incremental global
# route plans the new connections around them without rounds against congestion.
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
tcl("global_route -end_incremental -congestion_iterations 0 -allow_congestion")
report.append(f"{len(used)} spare cells used, {len(touched)} nets touched")

# TIMING ON PLACEMENT PARASITICS
tcl("estimate_parasitics -placement")
report.append(f"worst setup slack on placement parasitics {float(tcl('worst_slack -max')):.3f} ns, "
              f"hold {float(tcl('worst_slack -min')):.3f} ns")
paths = os.path.join(out_dir, "skip_flag_paths.rpt")
tcl(f"report_checks -through [get_nets skip_flag_drop] -digits 3 -fields {{slew cap fanout}} > {paths}")
tcl(f"report_checks -through [get_nets skip_flag_read_data] -digits 3 -fields {{slew cap fanout}} >> {paths}")
tcl(f"report_checks -to [get_pins -of_objects [get_nets skip_flag_next]] -path_delay min -digits 3 >> {paths}")

with open(os.path.join(out_dir, "skip_flag.rpt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
tcl(f"write_db {out_dir}/8_grt.odb")
