include = "signoff/pair_dsp.limits.toml"
design = "designs/pair_dsp.json"
patience = 3

[files]
synth = "build/pair_dsp/1_synth.v"
odb = "build/pair_dsp/6_final.odb"
gds = "build/pair_dsp/6_final.gds"

# The kit's recommended rule TM2.bR, which the kit's main and extra rules leave out
[decks]
own = ["signoff/decks/topmetal2_wide.drc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pair_dsp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pair_dsp/shift.sdc"]

# Every port is registered on the partition side, so each side of the chip's
# flop-to-flop wire takes half of the 8 ns period.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The partition alone against the reference model's vectors, symbol by symbol
[[extra_bench]]
top = "tb_pair"
files = ["tb/tb_pair.sv"]
plusargs = ["+vectors=tests/cases/pair_vectors.hex"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow replaces flops by scan flops and stitches the four chains after synthesis"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches join scan chains across clock branches"

# The chip bench that tests the partition where it stands holds the pad cells.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
