import json
import math
import os
import re
import sys

import openroad
import odb

sys.path.insert(0, os.path.dirname(__file__))
from session import tcl  # noqa: E402

out_dir = os.environ["OUT_DIR"]

# VIEWS AND NETLIST
tcl("source flow/settings.tcl")
tcl("read_lefs")
tcl("read_libraries")
tcl(f"read_verilog {out_dir}/1_synth.v")
tcl("link_design pair_dsp")
block = openroad.get_db_block()
microns = block.getDbUnitsPerMicron()


def dbu(value):
    return int(round(value * microns))


# DIE AND ROWS
# After the last timing fixes the placed partition holds 378,800 um2 of cells (scan flops and
# repair buffers in) beside 156,500 um2 of RAMs. A core of 896,200 um2 in the plan's aspect of
# 1.89 holds both at 59.7%, and the cells at 53.2% of the 711,400 um2 of rows left around the
# RAM keep-outs. The two figures pull apart, because the keep-outs take 28,300 um2: a core at
# 59% would leave the logic at 52%, and logic at 55% would need 61% overall. The core keeps one
# site column and one row clear of the edge for the pins.
die_width, die_height = 1312.32, 695.52
core = (4.8, 3.78, die_width - 4.8, die_height - 3.78)
tcl(f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{core[0]} {core[1]} {core[2]} {core[3]}}} -site CoreSite")
tcl("make_level_tracks")

# Synthesis buffers go, so that repair sizes the nets from the placement.
tcl("remove_buffers")

# MACROS
rams = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    name = inst.getName()
    if master.getName().startswith("RM_IHPSG13_2P_"):
        rams["fecho"] = inst
    elif "hist" in name:
        rams["hist"] = inst
    elif "snap" in name:
        rams["snap"] = inst
    else:
        sys.exit(f"floorplan: unexpected macro {name} ({master.getName()})")
if sorted(rams) != ["fecho", "hist", "snap"]:
    sys.exit(f"floorplan: expected the history, snapshot and far-echo RAMs, found {sorted(rams)}")

row_height = 3.78
site_width = 0.48
gap = 40.0
override = {}
if os.environ.get("MACRO_OVERRIDE"):
    with open(os.environ["MACRO_OVERRIDE"]) as handle:
        override = json.load(handle)


def size(inst):
    master = inst.getMaster()
    return master.getWidth() / microns, master.getHeight() / microns


def place(key, x, y, orient):
    inst = rams[key]
    x, y, orient = override.get(key, [x, y, orient])
    inst.setOrient(orient)
    inst.setLocation(dbu(x), dbu(y))
    inst.setPlacementStatus("FIRM")


def snap(value, pitch, origin):
    return origin + math.ceil((value - origin) / pitch - 1e-9) * pitch


# Far-echo and snapshot RAMs end to end along the outer (north) edge, pins down toward the
# logic. Their bottoms sit on a row boundary, so no partial row is left under them.
fecho_width, fecho_height = size(rams["fecho"])
snap_width, snap_height = size(rams["snap"])
outer_y = core[1] + math.floor((core[3] - core[1] - fecho_height) / row_height) * row_height
place("fecho", core[0], outer_y, "R0")
snap_x = snap(core[0] + fecho_width + gap, site_width, core[0])
place("snap", snap_x, core[1] + math.floor((core[3] - core[1] - snap_height) / row_height) * row_height, "R0")

# History RAM on the inner (south) edge at the west end, mirrored so its pins face north.
place("hist", core[0], core[1], "MX")

# Rows stop 20 um short of each RAM side, which clears the 40 um channel between the outer
# RAMs, and 10 um above and below.
tcl("cut_rows -halo_width_x 20 -halo_width_y 10")

# The same keep-outs as placement blockages, or global placement spills cells into them.
for inst in rams.values():
    box = inst.getBBox()
    odb.dbBlockage_create(block, max(box.xMin() - dbu(20), dbu(core[0])), max(box.yMin() - dbu(10), dbu(core[1])),
                          min(box.xMax() + dbu(20), dbu(core[2])), min(box.yMax() + dbu(10), dbu(core[3])))

# PINS
# Each group is spread evenly over its span, in bit order, on the edge that faces its
# neighbour in the chip. Spans on the inner edge count from the history RAM (west) or from
# the east end, and spans on the side edges are fractions of the height.
hist_end = core[0] + size(rams["hist"])[0]
groups = [
    ("south", hist_end + 10, hist_end + 46, ["hist_capture", "hist_corr_req", "hist_corr_done"]),
    ("south", die_width - 160, die_width - 100, ["tx_other", "tx_own", "sym_phase"]),
    ("south", die_width - 50, die_width - 50, ["clk"]),
    ("west", 0.425, 0.488, ["rx_sample"]),
    ("west", 0.504, 0.567, ["scan_in", "scan_out"]),
    ("east", 0.031, 0.142, ["dec_valid", "dec_symbol", "dec_error"]),
    ("east", 0.157, 0.268, ["stat_busy", "stat_mse"]),
    ("east", 0.283, 0.299, ["rst_n"]),
    ("east", 0.315, 0.520, ["coef_req", "coef_we", "coef_index", "coef_wdata", "coef_ack", "coef_rdata"]),
    ("east", 0.535, 0.787, ["snap_req", "snap_op", "snap_slot", "snap_addr", "snap_ack", "snap_rdata"]),
    ("east", 0.803, 0.961, ["cfg_mu_ffe", "cfg_mu_dfe", "cfg_mu_echo", "cfg_mu_fecho", "cfg_mu_next",
                            "cfg_adapt", "cfg_fecho_delay", "cfg_slicer_scale", "cfg_dec_zero",
                            "cfg_dec_idle", "cfg_corr_shift", "cfg_precursor"]),
    ("east", 0.969, 0.980, ["scan_en", "test_mode"]),
]

ports = {}
for bterm in block.getBTerms():
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", bterm.getName())
    ports.setdefault(match.group(1), []).append((int(match.group(2) or 0), bterm.getName()))

placed = set()
for edge, low, high, bases in groups:
    names = []
    for base in bases:
        if base not in ports:
            sys.exit(f"floorplan: no port {base}")
        names += [name for _, name in sorted(ports[base])]
    if edge in ("west", "east"):
        low, high = low * die_height, high * die_height
    step = (high - low) / max(len(names) - 1, 1)
    for index, name in enumerate(names):
        along = low + index * step
        if edge in ("south", "north"):
            x = snap(along, 0.48, 0.0)
            y = 0.0 if edge == "south" else die_height
            layer, pin_size = "$pin_layer_vertical", "0.2 0.8"
        else:
            x = 0.0 if edge == "west" else die_width
            y = snap(along, 0.42, 0.0)
            layer, pin_size = "$pin_layer_horizontal", "0.8 0.2"
        tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
            f"-pin_size {{{pin_size}}} -force_to_die_boundary -placed_status")
        placed.add(name)

unplaced = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed]
if unplaced:
    sys.exit(f"floorplan: ports without a place: {' '.join(unplaced)}")

tcl(f"write_db {out_dir}/2_floorplan.odb")
