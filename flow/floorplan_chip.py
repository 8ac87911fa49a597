import math
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(__file__))
from session import tcl  # noqa: E402

out_dir = os.environ["OUT_DIR"]

# VIEWS AND NETLIST
tcl("source flow/settings.tcl")
tcl("read_lefs")
tcl("read_libraries")
tcl(f"read_verilog {out_dir}/1_synth.v")
tcl("link_design partinico_phy")
block = openroad.get_db_block()
microns = block.getDbUnitsPerMicron()
row_height, site_width = 3.78, 0.48

# DIE AND CORE
# Nineteen 80 um pads and two 180 um corners per edge, with bond pads and the seal ring
# offset, need 2,160 um.
die = 2250.0
pad_offset = 140.0

# At placement each partition holds 535,300 um2 of cells and RAMs, and the chip's own cells
# take 103,200 um2, so 1,173,700 um2 in all. A core of whole sites and rows of 1,490.88 by
# 1,485.54 um (2,214,800 um2) holds that at 53%. Beside the partitions of 1,312.32 by 695.52 um
# it leaves a west channel of 40 um, a central channel of 94.5 um and an east column of 138 um.
# Centred, it leaves about 60 um to the pad ring for the 27 um core ring and the pad escapes.
core_width, core_height = 1490.88, 1485.54
core_rows = round(core_height / row_height)
core_x = round(round((die - core_width) / 2 / site_width) * site_width, 3)
core_y = round(round((die - core_height) / 2 / row_height) * row_height, 3)
tcl(f"initialize_floorplan -die_area {{0 0 {die} {die}}} -core_area {{{core_x} {core_y} "
    f"{core_x + core_width:.3f} {core_y + core_height:.3f}}} -site CoreSite")
tcl("make_level_tracks")
tcl("remove_buffers")

# PAD RING
# Each edge runs from its lower or left end. Supplies sit in fixed slots, so no run of signal
# pads is longer than two.
supply_slots = {2: "vdd", 5: "vss", 8: "iovdd", 10: "iovss", 13: "vdd", 16: "vss"}
edges = {
    "IO_WEST": ["dac_b_o[2]", "conv_clk_o", "dac_a_o[0]", "dac_a_o[1]", "dac_a_o[2]"]
               + [f"adc_a_i[{bit}]" for bit in range(8)],
    "IO_SOUTH": ["dac_b_o[1]", "dac_b_o[0]"] + [f"adc_b_i[{bit}]" for bit in range(7, -1, -1)]
                + ["sysclk_i", "vcxo_steer_o", "mii_rx_er_o"],
    "IO_EAST": ["mii_rx_dv_o"] + [f"mii_rxd_o[{bit}]" for bit in range(4)]
               + ["mii_rx_clk_o", "mii_tx_er_i", "mii_tx_en_i"]
               + [f"mii_txd_i[{bit}]" for bit in range(4)] + ["mii_tx_clk_o"],
    "IO_NORTH": ["spi_sck_i", "spi_cs_n_i", "spi_mosi_i", "spi_miso_o", "rst_n_i",
                 "strap_master_i", "strap_train_i", "led_link_o", "led_act_o", "test_mode_i",
                 "scan_en_i", "mii_crs_o", "mii_col_o"],
}

pads = {}
supplies = {"vdd": [], "vss": [], "iovdd": [], "iovss": []}
for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    master = inst.getMaster().getName()
    kind = re.fullmatch(r"sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)", master)
    if kind:
        supplies[kind.group(1).lower()].append(inst)
    elif master.startswith("sg13g2_IOPad"):
        net = inst.findITerm("pad").getNet()
        ports = [] if net is None else [bterm.getName() for bterm in net.getBTerms()]
        if len(ports) != 1:
            sys.exit(f"floorplan: pad {inst.getName()} reaches ports {ports}")
        pads[ports[0]] = inst

placed = set()
tcl("make_fake_io_site -name IOLibSite -width 1 -height 180")
tcl("make_fake_io_site -name IOLibCSite -width 180 -height 180")
tcl(f"make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite "
    f"-offset {pad_offset}")
row_start = pad_offset + 180.0
pitch = (die - 2 * row_start) / 19
for row, signals in edges.items():
    signals = list(signals)
    for slot in range(19):
        if slot in supply_slots:
            kind = supply_slots[slot]
            if not supplies[kind]:
                sys.exit(f"floorplan: too few {kind} pads for {row}")
            inst = supplies[kind].pop(0)
        else:
            name = signals.pop(0)
            if name not in pads:
                sys.exit(f"floorplan: no pad for {name}")
            inst = pads.pop(name)
        # place_pad takes the lower or left end of the pad along its row.
        offset = round(row_start + slot * pitch + (pitch - 80.0) / 2)
        tcl(f"place_pad -row {row} -location {offset} {{{inst.getName()}}}")
        placed.add(inst.getName())
leftover = list(pads) + [inst.getName() for kind in supplies.values() for inst in kind]
if leftover:
    sys.exit(f"floorplan: pads without a slot: {' '.join(leftover)}")

tcl("place_corners sg13g2_Corner")
fillers = "sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200"
for row in edges:
    tcl(f"place_io_fill -row {row} {fillers}")
tcl("connect_by_abutment")

# RING SUPPLIES
# connect_by_abutment gives each ring rail a net and port named after the corner cell. The
# rails are the die's supplies, so they take the supply names, and the core ring built on VDD
# and VSS is then strapped to the pad ring's rails.
corner = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_Corner")
for pin, supply in {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}.items():
    rail = corner.findITerm(pin).getNet()
    if rail is None or block.findNet(supply) is not None:
        sys.exit(f"floorplan: ring rail {pin} cannot become {supply}")
    for port in rail.getBTerms():
        port.rename(supply)
    rail.rename(supply)
    rail.setSpecial()

tcl("place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells * -filter {ref_name =~ sg13g2_IOPad*}]")
tcl("remove_io_rows")

# BOND PAD PORTS
# place_bondpad draws each signal port on its bond pad's TopMetal2, above the signal layers.
# The bond pad's own metal joins Metal2 to TopMetal2, so the port is drawn on its Metal5 instead.
metal5 = block.getTech().findLayer("Metal5")
for port in block.getBTerms():
    if port.getNet().getSigType() in ("POWER", "GROUND"):
        continue
    for pin in list(port.getBPins()):
        boxes = [box for box in pin.getBoxes() if box.getTechLayer().getName() == "TopMetal2"]
        if not boxes:
            continue
        box = boxes[0]
        area = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        odb.dbBPin_destroy(pin)
        pin = odb.dbBPin_create(port)
        odb.dbBox_create(pin, metal5, *area)
        pin.setPlacementStatus("FIRM")

# PARTITIONS
# Pair A sits in the north of the core and pair B, mirrored, in the south, so their inner
# edges face each other across the central channel. Both leave a 40 um channel to the west.
partitions = {inst.getName(): inst for inst in block.getInsts()
              if inst.getMaster().isBlock() and inst.getMaster().getName() == "pair_dsp"}
pair_a = [inst for name, inst in partitions.items() if re.search(r"pair_a$", name)]
pair_b = [inst for name, inst in partitions.items() if re.search(r"pair_b$", name)]
if len(pair_a) != 1 or len(pair_b) != 1 or len(partitions) != 2:
    sys.exit(f"floorplan: expected the partitions u_pair_a and u_pair_b, found {sorted(partitions)}")
pair_a, pair_b = pair_a[0], pair_b[0]
partition_rows = math.ceil(pair_a.getMaster().getHeight() / microns / row_height)
west_channel = 84 * site_width
x = core_x + west_channel
pair_a.setOrient("R0")
pair_a.setLocation(round(x * microns), round((core_y + (core_rows - partition_rows) * row_height) * microns))
pair_b.setOrient("MX")
pair_b.setLocation(round(x * microns), round(core_y * microns))
for inst in (pair_a, pair_b):
    inst.setPlacementStatus("FIRM")
tcl("cut_rows -halo_width_x 4 -halo_width_y 4")

# CENTRAL CHANNEL
# The partitions' east edges hold nearly all their pins, so the chip's logic belongs in the east
# column, and the converter logic in the west channel. Spread along the central channel, it drew
# some 280 nets through the channel's east mouth, which is only 94.5 um high and overflowed there.
# A soft blockage keeps global placement out of the channel, and buffers may still go there later.
channel = odb.dbBlockage_create(block, pair_a.getBBox().xMin(), pair_b.getBBox().yMax(),
                                pair_a.getBBox().xMax(), pair_a.getBBox().yMin())
channel.setSoft()

# PARTITION CLOCK GATES
# Each partition's clock gate is fixed in the channel row next to the partition's clock pin,
# so the gated net stays short and the partition's own tree starts where the chip's ends.
rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
for inst, gate_name in ((pair_a, "u_clkgen.u_gate_pair_a.u_cell"), (pair_b, "u_clkgen.u_gate_pair_b.u_cell")):
    gate = block.findInst(gate_name)
    pin = inst.findITerm("clk")
    if gate is None or pin is None:
        sys.exit(f"floorplan: no clock gate {gate_name} or no clock pin on {inst.getName()}")
    box = pin.getBBox()
    if inst is pair_a:
        row = [row for row in rows if row.getBBox().yMax() <= box.yMin() - 4 * microns][-1]
    else:
        row = [row for row in rows if row.getBBox().yMin() >= box.yMax() + 4 * microns][0]
    site = round(site_width * microns)
    x = row.getBBox().xMin() + (box.xMin() - row.getBBox().xMin()) // site * site
    gate.setOrient(row.getOrient())
    gate.setLocation(x, row.getBBox().yMin())
    gate.setPlacementStatus("FIRM")

tcl(f"write_db {out_dir}/2_floorplan.odb")
