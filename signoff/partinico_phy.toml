include = "signoff/partinico_phy.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/partinico_phy/1_synth.v"
odb = "build/partinico_phy/6_final.odb"
gds = "build/partinico_phy/6_final.gds"

# The kit's recommended rule TM2.bR, which the kit's main and extra rules leave out
[decks]
own = ["signoff/decks/topmetal2_wide.drc"]

# The specification's retrain bound (Lock gate, Retrain bound): 3,072 symbols of 5 cycles from the
# loop's enable to lock, on the slowest of the four retrain routes
[[goal]]
figure = "bench_retrain_lock_cycles"
max = 15360

# Written by flow/power_sources.py from the placed pads
[power]
sources.VDD = [["TopMetal2", 289.000, 596.995], ["TopMetal2", 289.000, 1528.995], ["TopMetal2", 1961.000, 596.995], ["TopMetal2", 1961.000, 1528.995]]
sources.VSS = [["TopMetal2", 309.000, 792.655], ["TopMetal2", 309.000, 1724.655], ["TopMetal2", 1941.000, 792.655], ["TopMetal2", 1941.000, 1724.655]]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "pair_dsp"
lef = "build/pair_dsp/pair_dsp.lef"
gds = "build/pair_dsp/6_final.gds"
lib = { slow = "build/pair_dsp/pair_dsp_slow.lib", typical = "build/pair_dsp/pair_dsp_typ.lib", fast = "build/pair_dsp/pair_dsp_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/partinico_phy/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/partinico_phy/shift.sdc"]

[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
ports = []
stage = "layout"
reason = "the flow replaces flops by scan flops and stitches the chip's two chains after synthesis"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches join scan chains across clock branches"

[[timing.macro_pin]]
name = [
  "u_pad_conv_clk_o.u_cell/pad",
  "u_pad_dac_a_o[0].u_cell/pad",
  "u_pad_dac_a_o[1].u_cell/pad",
  "u_pad_dac_a_o[2].u_cell/pad",
  "u_pad_dac_b_o[0].u_cell/pad",
  "u_pad_dac_b_o[1].u_cell/pad",
  "u_pad_dac_b_o[2].u_cell/pad",
  "u_pad_vcxo_steer_o.u_cell/pad",
  "u_pad_mii_tx_clk_o.u_cell/pad",
  "u_pad_mii_rx_clk_o.u_cell/pad",
  "u_pad_mii_rx_dv_o.u_cell/pad",
  "u_pad_mii_rx_er_o.u_cell/pad",
  "u_pad_mii_rxd_o[0].u_cell/pad",
  "u_pad_mii_rxd_o[1].u_cell/pad",
  "u_pad_mii_rxd_o[2].u_cell/pad",
  "u_pad_mii_rxd_o[3].u_cell/pad",
  "u_pad_mii_crs_o.u_cell/pad",
  "u_pad_mii_col_o.u_cell/pad",
  "u_pad_spi_miso_o.u_cell/pad",
  "u_pad_led_link_o.u_cell/pad",
  "u_pad_led_act_o.u_cell/pad",
]
reason = "the output pads drive the 10 pF board load, which is beyond their own 1.2 ns slew and 2.1 to 6.5 pF limits but within the 1 to 15 pF of their delay tables at every corner"

[[crossing]]
scheme = "synchroniser"
from = ["spi_toggle"]
reason = "request toggle of the SPI frame, taken into sysclk by u_regfile.u_toggle_sync"

[[crossing]]
scheme = "qualified"
from = ["spi_write", "spi_address", "spi_wdata"]
to = ["u_regfile.command_write", "u_regfile.command_select", "u_regfile.command_wdata"]
reason = "held request word, written before its toggle changes and loaded only when the synchronized toggle differs from the last one seen (the address as one-hot selects)"

[[crossing]]
scheme = "other"
from = ["read_word"]
to = ["u_spi_slave.shift", "spi_miso_pad"]
reason = "read_word is loaded in sysclk during the turnaround byte, a register word when the request arrives and an indirect word at its acknowledge, which an accepted access gets without waiting behind a correlation because the sequencer starts none while an access is in flight; the word then holds until the shift register loads it on SCK edge 16"

[[crossing]]
scheme = "other"
from = ["rst_n_i"]
modes = ["func"]
reason = "the pin reset clears the SPI frame state and the held request at once and is released while SCK is stopped, so its release is timed as recovery against SCK like the chip-select release"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
