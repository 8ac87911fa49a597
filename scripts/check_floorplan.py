import argparse
import os
import re
import sys

import odb

# TARGETS
PARTITION_UTILIZATION = (57.0, 63.0)  # cells and RAMs over the partition core, 59% planned at RTL freeze
LOGIC_UTILIZATION = (51.0, 58.0)      # cells over the rows between the RAM keep-outs, 55% planned
FLAT_UTILIZATION = (51.5, 55.5)       # both levels and six SRAMs over the chip core, 53% planned at RTL freeze
CHIP_UTILIZATION_MAX = 50.0           # the chip's own cells over its own rows
RAM_GAP_MIN = 40.0
RAM_HALO = (20.0, 10.0)               # rows stop this far beside and above or below each RAM
PARTITION_HALO = 4.0                  # chip rows stop this far from each partition
CHANNELS = {"west": (35.0, 45.0), "central": (85.0, 105.0), "east": (119.0, 139.0)}
TOP_SIGNAL_LAYER = "Metal5"
PARTITION_SUPPLY_LAYER = "TopMetal1"
CHIP_SUPPLY_LAYERS = {"Metal1", "TopMetal1", "TopMetal2"}
FORWARDED_CLOCKS = ["conv_clk_o", "mii_tx_clk_o", "mii_rx_clk_o"]
SCAN_CHAINS = {"pair_dsp": ("scan_in", 4), "chip": ("chip_scan_in", 2)}
CHAIN_SPREAD_MAX = 2                  # flops between the longest and the shortest chain of a level
SPARE_GROUPS = {"hist_a": "u_pair_a", "hist_b": "u_pair_b", "timing": "u_timing_recovery", "regfile": "u_regfile"}
SPARE_KINDS = {"sdfrbpq", "nand2", "nor2", "mux2", "xor2", "inv", "buf"}
SPARE_REACH = 100.0                   # um from a spare group's anchor to its farthest cell
PARTITION_PINS = {
    "south": ["tx_own", "tx_other", "sym_phase", "clk", "hist_capture", "hist_corr_req", "hist_corr_done"],
    "west": ["rx_sample", "scan_in", "scan_out"],
    "east": ["cfg_", "coef_", "snap_", "dec_", "stat_", "rst_n", "scan_en", "test_mode"],
}


def bus(name, high, low):
    step = 1 if low > high else -1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# Signal pads of each edge in order: west and east from north to south, south and north from
# west to east.
PAD_ORDER = {
    "west": bus("adc_a_i", 7, 0) + bus("dac_a_o", 2, 0) + ["conv_clk_o", "dac_b_o[2]"],
    "south": bus("dac_b_o", 1, 0) + bus("adc_b_i", 7, 0) + ["sysclk_i", "vcxo_steer_o", "mii_rx_er_o"],
    "east": ["mii_tx_clk_o"] + bus("mii_txd_i", 3, 0) + ["mii_tx_en_i", "mii_tx_er_i", "mii_rx_clk_o"]
            + bus("mii_rxd_o", 3, 0) + ["mii_rx_dv_o"],
    "north": ["spi_sck_i", "spi_cs_n_i", "spi_mosi_i", "spi_miso_o", "rst_n_i", "strap_master_i",
              "strap_train_i", "led_link_o", "led_act_o", "test_mode_i", "scan_en_i", "mii_crs_o", "mii_col_o"],
}

failures = []


def check(condition, message):
    print(f"{'PASS' if condition else 'FAIL'}  {message}")
    if not condition:
        failures.append(message)


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def area(box, block):
    return microns(box.xMax() - box.xMin(), block) * microns(box.yMax() - box.yMin(), block)


def edge_of(box, die):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: missing {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_floorplan: no design in {path}")
    return chip.getBlock()


def is_filler(master):
    return master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or re.match(r"sg13g2_(fill|decap)", master.getName())


def cell_area(block):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith("CORE") and not is_filler(master):
            total += microns(master.getWidth(), block) * microns(master.getHeight(), block)
    return total


def chain_net(block, name, index):
    for text in (f"{name}[{index}]", f"{name}\\[{index}\\]"):
        net = block.findNet(text)
        if net is not None:
            return net
    sys.exit(f"check_floorplan: no chain input {name}[{index}]")


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()) is not None


def next_in_chain(net):
    """The scan flop or lockup latch that takes a net as scan data, through repair buffers."""
    nets = [net]
    seen = {net.getId()}
    while nets:
        following = []
        for current in nets:
            for iterm in current.getITerms():
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if master.startswith("sg13g2_sdf") and pin == "SCD" or master == "sg13g2_dllrq_1" and pin == "D":
                    return inst
                if is_buffer(inst) and pin == "A" and not inst.getName().startswith("scan_out_buffer"):
                    output = inst.findITerm("X").getNet()
                    if output is not None and output.getId() not in seen:
                        seen.add(output.getId())
                        following.append(output)
        nets = following
    return None


def follow_chain(net):
    """Scan flops and lockup latches from a chain input."""
    cells = []
    seen = set()
    inst = next_in_chain(net)
    while inst is not None and inst.getName() not in seen:
        seen.add(inst.getName())
        cells.append(inst)
        output = inst.findITerm("Q").getNet()
        inst = None if output is None else next_in_chain(output)
    return cells


def root_net(net):
    """The net ahead of any repair buffers."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not is_buffer(drivers[0].getInst()):
            return net
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


def is_spare(inst):
    """A spare flop: every input but the clock held by a tie cell, and its output unused."""
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal() and iterm.getMTerm().getName() != "CLK":
            drivers = [] if net is None else [other for other in net.getITerms() if other.isOutputSignal()]
            if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_tie"):
                return False
        elif iterm.isOutputSignal() and net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
            return False
    return True


def check_scan(block, level, enable_port):
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"sg13g2_dfr", inst.getMaster().getName())]
    scan = [inst for inst in block.getInsts() if re.match(r"sg13g2_sdf", inst.getMaster().getName())]
    check(not plain and scan, f"{level}: {len(scan)} scan flops, {len(plain)} flops without scan")

    # Spare flops stay out of the chains only while they are fully tied.
    named = [inst for inst in scan if inst.getName().startswith("spare_")]
    spares = {inst.getName() for inst in named if is_spare(inst)}
    if named:
        loose = [inst.getName() for inst in named if inst.getName() not in spares]
        check(not loose, f"{level}: {len(spares)} spare flops held by ties outside the chains "
              f"({len(loose)} in use{', first ' + loose[0] if loose else ''})")
    scan = [inst for inst in scan if inst.getName() not in spares]
    enable = block.findBTerm(enable_port)
    if enable is None or enable.getNet() is None:
        sys.exit(f"check_floorplan: {level} has no scan enable port {enable_port}")
    net = enable.getNet()
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
            net = iterm.getInst().findITerm("p2c").getNet()
    loose = [inst.getName() for inst in scan if root_net(inst.findITerm("SCE").getNet()) != net]
    check(not loose, f"{level}: every scan enable on {net.getName()} ({len(loose)} elsewhere)")

    # CHAINS
    head, count = SCAN_CHAINS[level]
    chains = [follow_chain(chain_net(block, head, index)) for index in range(count)]
    lengths = [sum(1 for inst in chain if inst.getMaster().getName().startswith("sg13g2_sdf")) for chain in chains]
    stitched = {inst.getName() for chain in chains for inst in chain}
    missing = [inst.getName() for inst in scan if inst.getName() not in stitched]
    check(not missing and sum(lengths) == len(scan),
          f"{level}: {count} chains of {lengths} flops hold every scan flop ({len(missing)} left out)")
    check(max(lengths) - min(lengths) <= CHAIN_SPREAD_MAX,
          f"{level}: chain lengths within {CHAIN_SPREAD_MAX} flops ({max(lengths) - min(lengths)})")
    ends = [chain[-1].getName() for chain in chains if chain and re.search(r"(^|\.)first_stage\b", chain[-1].getName())]
    check(not ends, f"{level}: no chain ends on a synchronizer's first stage ({' '.join(ends) or 'none'})")
    changes = 0
    unlocked = 0
    for chain in chains:
        for before, after in zip(chain, chain[1:]):
            if after.getMaster().getName() == "sg13g2_dllrq_1":
                changes += 1
            elif before.getMaster().getName().startswith("sg13g2_sdf") and \
                    clock_root(before.findITerm("CLK").getNet()) != clock_root(after.findITerm("CLK").getNet()):
                unlocked += 1
    check(not unlocked, f"{level}: a lockup latch at each of {changes} clock branch changes ({unlocked} without)")


def clock_root(net):
    """The clock gate or port that starts the branch of a clock net, through tree buffers."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not re.match(r"sg13g2_(buf|inv)", drivers[0].getInst().getMaster().getName()):
            return drivers[0].getInst().getName() if drivers else net.getName()
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


def check_partition(path):
    block = load(path)
    die = block.getDieArea()
    core = block.getCoreArea()
    rams = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            key = "fecho" if "_2P_" in inst.getMaster().getName() else "hist" if "hist" in inst.getName() else "snap"
            rams[key] = inst
    check(sorted(rams) == ["fecho", "hist", "snap"], f"pair_dsp: RAMs found {sorted(rams)}")
    if sorted(rams) != ["fecho", "hist", "snap"]:
        return None

    # ORIENTATION AND PLACE
    expected = {"fecho": "R0", "snap": "R0", "hist": "MX"}
    for key, inst in rams.items():
        check(inst.getOrient() == expected[key], f"pair_dsp: {key} RAM is {inst.getOrient()}, {expected[key]} wanted")
    boxes = {key: inst.getBBox() for key, inst in rams.items()}
    height = microns(core.yMax() - core.yMin(), block)
    check(microns(boxes["fecho"].yMin() - core.yMin(), block) > height / 2
          and microns(boxes["snap"].yMin() - core.yMin(), block) > height / 2,
          "pair_dsp: far-echo and snapshot RAMs on the outer (north) edge")
    check(microns(boxes["hist"].yMax() - core.yMin(), block) < height / 2
          and boxes["hist"].xMin() == min(box.xMin() for box in boxes.values()),
          "pair_dsp: history RAM on the inner (south) edge at the west end")
    gap = microns(boxes["snap"].xMin() - boxes["fecho"].xMax(), block)
    check(gap >= RAM_GAP_MIN, f"pair_dsp: {gap:.2f} um between the outer RAMs, {RAM_GAP_MIN} wanted")
    vertical = microns(boxes["fecho"].yMin() - boxes["hist"].yMax(), block)
    check(vertical >= RAM_GAP_MIN, f"pair_dsp: {vertical:.2f} um between the inner and outer RAMs")

    # KEEP-OUTS
    halo_x = int(RAM_HALO[0] * block.getDbUnitsPerMicron())
    halo_y = int(RAM_HALO[1] * block.getDbUnitsPerMicron())
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for ram in boxes.values():
            if (box.xMin() < ram.xMax() + halo_x and box.xMax() > ram.xMin() - halo_x
                    and box.yMin() < ram.yMax() + halo_y and box.yMax() > ram.yMin() - halo_y):
                intruders += 1
    check(intruders == 0, f"pair_dsp: {intruders} cells inside the RAM keep-outs")

    # UTILIZATION
    cells = cell_area(block)
    ram_area = sum(area(box, block) for box in boxes.values())
    rows = sum(area(row.getBBox(), block) for row in block.getRows())
    if rows <= 0 or cells <= 0:
        sys.exit("check_floorplan: pair_dsp has no rows or no cells")
    utilization = 100 * (cells + ram_area) / area(core, block)
    logic = 100 * cells / rows
    low, high = PARTITION_UTILIZATION
    check(low <= utilization <= high, f"pair_dsp: utilization {utilization:.1f}% with RAMs, {low}% to {high}% wanted")
    low, high = LOGIC_UTILIZATION
    check(low <= logic <= high, f"pair_dsp: logic utilization {logic:.1f}%, {low}% to {high}% wanted")

    # PINS
    for edge, prefixes in PARTITION_PINS.items():
        wrong = []
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            base = re.sub(r"\[\d+\]$", "", bterm.getName())
            if not any(base == prefix or (prefix.endswith("_") and base.startswith(prefix)) for prefix in prefixes):
                continue
            pins = bterm.getBPins()
            if not pins or edge_of(pins[0].getBBox(), die) != edge:
                wrong.append(bterm.getName())
        check(not wrong, f"pair_dsp: pins on the {edge} edge ({len(wrong)} elsewhere{': ' + wrong[0] if wrong else ''})")
    clock = block.findBTerm("clk").getBPins()[0].getBBox()
    check(clock.xMin() > die.xMin() + 0.9 * (die.xMax() - die.xMin()), "pair_dsp: clock pin at the east end of the inner edge")
    hist = block.findBTerm("hist_capture").getBPins()[0].getBBox()
    check(abs(microns(hist.xMin() - boxes["hist"].xMax(), block)) < 60.0, "pair_dsp: hist_capture beside the history RAM")

    # LAYERS
    tech_layers = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()}
    top = tech_layers[TOP_SIGNAL_LAYER]
    high = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            for pin in bterm.getBPins() for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > top]
    check(not high, f"pair_dsp: signal pins at or below {TOP_SIGNAL_LAYER} ({len(high)} above)")
    supply_layers = {box.getTechLayer().getName() for net in ("VDD", "VSS") for bterm in block.findNet(net).getBTerms()
                     for pin in bterm.getBPins() for box in pin.getBoxes()}
    check(supply_layers == {PARTITION_SUPPLY_LAYER}, f"pair_dsp: supply pins on {sorted(supply_layers)}")

    check_scan(block, "pair_dsp", "scan_en")
    return cells, ram_area


def check_chip(path, partition_cells, partition_ram_area):
    block = load(path)
    die = block.getDieArea()
    core = block.getCoreArea()
    partitions = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "pair_dsp"}
    check(sorted(partitions) == ["u_pair_a", "u_pair_b"], f"chip: partitions {sorted(partitions)}")
    if sorted(partitions) != ["u_pair_a", "u_pair_b"]:
        return
    pair_a, pair_b = partitions["u_pair_a"], partitions["u_pair_b"]
    check(pair_a.getOrient() == "R0" and pair_b.getOrient() == "MX",
          f"chip: pair A {pair_a.getOrient()} and pair B {pair_b.getOrient()}, R0 and MX wanted")
    box_a, box_b = pair_a.getBBox(), pair_b.getBBox()
    check(box_a.yMin() > box_b.yMax(), "chip: pair A north of pair B")
    channels = {"west": microns(box_a.xMin() - core.xMin(), block),
                "central": microns(box_a.yMin() - box_b.yMax(), block),
                "east": microns(core.xMax() - box_a.xMax(), block)}
    for name, width in channels.items():
        low, high = CHANNELS[name]
        check(low <= width <= high, f"chip: {name} channel {width:.1f} um, {low} to {high} wanted")
    check(box_a.yMax() <= core.yMax() and box_b.yMin() >= core.yMin(), "chip: partitions inside the core")

    # PAD RING
    slots = {edge: [] for edge in PAD_ORDER}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not name.startswith("sg13g2_IOPad"):
            continue
        box = inst.getBBox()
        edge = edge_of(box, die)
        along = box.yMax() if edge in ("west", "east") else box.xMin()
        if re.fullmatch(r"sg13g2_IOPad(IO)?(Vdd|Vss)", name):
            slots[edge].append((along, "supply", None))
            continue
        net = inst.findITerm("pad").getNet()
        if net is None or len(net.getBTerms()) != 1:
            sys.exit(f"check_floorplan: pad {inst.getName()} reaches no single port")
        slots[edge].append((along, "signal", net.getBTerms()[0].getName()))
    for edge, pads in slots.items():
        # West and east run from north to south.
        pads.sort(key=lambda pad: -pad[0] if edge in ("west", "east") else pad[0])
        kinds = [kind for _, kind, _ in pads]
        runs = max(len(run) for run in "".join("s" if kind == "signal" else " " for kind in kinds).split(" "))
        check(len(kinds) == 19 and kinds.count("supply") == 6 and runs <= 4,
              f"chip: {edge} edge has {len(kinds)} pads, {kinds.count('supply')} supplies, runs of {runs} signals")
        order = [port for _, kind, port in pads if kind == "signal"]
        wrong = next((index for index, (port, wanted) in enumerate(zip(order, PAD_ORDER[edge]))
                      if port != wanted), None)
        if wrong is None and len(order) != len(PAD_ORDER[edge]):
            wrong = min(len(order), len(PAD_ORDER[edge]))
        check(wrong is None, f"chip: {edge} signal pads in the planned order"
              + ("" if wrong is None else f" (slot {wrong}: {order[wrong] if wrong < len(order) else 'none'}, "
                 f"{PAD_ORDER[edge][wrong] if wrong < len(PAD_ORDER[edge]) else 'none'} wanted)"))

    # FORWARDED CLOCKS
    # Each forwarded clock pad needs its own register, so synthesis must not merge them. The
    # registers reset high, and the kit has only flops that reset low, so each comes with an
    # inverter at its output.
    drivers = {}
    for port in FORWARDED_CLOCKS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            sys.exit(f"check_floorplan: no port {port}")
        pads = [iterm.getInst() for iterm in bterm.getNet().getITerms()
                if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad")]
        net = pads[0].findITerm("c2p").getNet() if pads else None
        drivers[port] = None
        # Repair may have buffered the wire to the pad.
        while net is not None:
            sources = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
            master = sources[0].getMaster().getName() if len(sources) == 1 else ""
            if re.match(r"sg13g2_s?df", master):
                drivers[port] = sources[0].getName()
            net = sources[0].findITerm("A").getNet() if re.match(r"sg13g2_(buf|inv)_", master) else None
    check(None not in drivers.values() and len(set(drivers.values())) == len(drivers),
          f"chip: forwarded clocks from their own registers ({', '.join(f'{port} {name}' for port, name in drivers.items())})")

    # KEEP-OUTS
    halo = int(PARTITION_HALO * block.getDbUnitsPerMicron())
    intruders = 0
    for inst in block.getInsts():
        if not inst.getMaster().getType().startswith("CORE") or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for partition in (box_a, box_b):
            if (box.xMin() < partition.xMax() + halo and box.xMax() > partition.xMin() - halo
                    and box.yMin() < partition.yMax() + halo and box.yMax() > partition.yMin() - halo):
                intruders += 1
    check(intruders == 0, f"chip: {intruders} cells inside the partition keep-outs")

    # LAYERS
    master = pair_a.getMaster()
    levels = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()}
    high = [mterm.getName() for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")
            for pin in mterm.getMPins() for box in pin.getGeometry()
            if box.getTechLayer().getRoutingLevel() > levels[TOP_SIGNAL_LAYER]]
    check(not high, f"chip: partition signal pins at or below {TOP_SIGNAL_LAYER} ({len(high)} above)")
    supply_pins = {box.getTechLayer().getName() for mterm in master.getMTerms()
                   if mterm.getSigType() in ("POWER", "GROUND") for pin in mterm.getMPins() for box in pin.getGeometry()}
    check(supply_pins == {PARTITION_SUPPLY_LAYER}, f"chip: partition supply pins on {sorted(supply_pins)}")
    grid_layers = set()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                # Via stacks leave small fill patches on the layers between, which are no straps.
                if not wire.isVia() and wire.getWireShapeType() != "DRCFILL":
                    grid_layers.add(wire.getTechLayer().getName())
    check(grid_layers and grid_layers <= CHIP_SUPPLY_LAYERS, f"chip: grid on {sorted(grid_layers)}")

    # UTILIZATION
    chip_cells = cell_area(block)
    rows = sum(area(row.getBBox(), block) for row in block.getRows())
    if rows <= 0 or chip_cells <= 0:
        sys.exit("check_floorplan: the chip has no rows or no cells")
    flat = 100 * (chip_cells + 2 * (partition_cells + partition_ram_area)) / area(core, block)
    low, high = FLAT_UTILIZATION
    check(low <= flat <= high, f"chip: flat utilization {flat:.1f}%, {low}% to {high}% wanted")
    own = 100 * chip_cells / rows
    check(own <= CHIP_UTILIZATION_MAX, f"chip: own utilization {own:.1f}% over its rows, at most {CHIP_UTILIZATION_MAX}%")
    check_spares(block)
    check_scan(block, "chip", "scan_en_i")


def center(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# SPARE CELLS
# A partition's group is anchored at its hist_capture pin, a unit's at the median of its cells.
def check_spares(block):
    groups = {}
    for inst in block.getInsts():
        match = re.fullmatch(r"spare_(\w+?)_([a-z0-9]+)_\d+", inst.getName())
        if match:
            groups.setdefault(match.group(1), []).append((match.group(2), inst))
    check(sorted(groups) == sorted(SPARE_GROUPS), f"chip: spare groups {sorted(groups)}")
    for group, owner in SPARE_GROUPS.items():
        members = groups.get(group, [])
        kinds = {kind for kind, _ in members}
        if owner.startswith("u_pair"):
            pin = block.findInst(owner).findITerm("hist_capture")
            anchor = center(pin.getBBox())
        else:
            points = [center(inst.getBBox()) for inst in block.getInsts() if inst.getName().startswith(owner + ".")]
            anchor = (sorted(x for x, _ in points)[len(points) // 2], sorted(y for _, y in points)[len(points) // 2]) \
                if points else (0, 0)
        reach = max((microns(abs(center(inst.getBBox())[0] - anchor[0]) + abs(center(inst.getBBox())[1] - anchor[1]),
                             block) for _, inst in members), default=0.0)
        unplaced = sum(1 for _, inst in members if not inst.isPlaced())
        check(SPARE_KINDS <= kinds and not unplaced and reach <= SPARE_REACH,
              f"chip: spare group {group} of {len(members)} cells within {reach:.0f} um of {owner}, at most "
              f"{SPARE_REACH:.0f}" + "".join(f", no {kind}" for kind in sorted(SPARE_KINDS - kinds)))


def check_settings():
    with open(os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl")) as handle:
        text = handle.read()
    match = re.search(r"^set signal_layers (\w+)-(\w+)$", text, re.MULTILINE)
    if not match:
        sys.exit("check_floorplan: no signal_layers in flow/settings.tcl")
    check(match.group(2) == TOP_SIGNAL_LAYER, f"settings: signals route up to {match.group(2)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="placed pair_dsp database")
    parser.add_argument("--chip", help="placed partinico_phy database")
    args = parser.parse_args()
    check_settings()
    result = check_partition(args.partition)
    if args.chip and result:
        check_chip(args.chip, *result)
    if failures:
        sys.exit(f"check_floorplan: {len(failures)} failed")
    print("check_floorplan: all passed")


main()
