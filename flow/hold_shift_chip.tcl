source flow/settings.tcl
read_db $::env(OUT_DIR)/7_cts.odb
read_libraries
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

# SHIFT HOLD
# In shift the pads' inputs are timed from the pin edge with no hold budget, against a tree of
# about 3 ns, and the tree stage repairs hold under the functional constraints only. Hold from
# the input ports is repaired here under the shift ones, and into the SPI shift register, which
# takes read_word across from sysclk in shift, and into the register file's toggle synchronizer,
# which takes the SPI slave's request toggle across in shift (-0.070 ns at fast in the release
# run). Other paths from registers are left out of this session alone, because with both corners
# loaded their shift hold reads far worse than at sign-off and their buffers land on functional
# paths.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set repaired "full_name =~ u_spi_slave.shift* || full_name =~ u_regfile.u_toggle_sync.*"
if {[llength [get_cells [all_registers] -filter $repaired]] == 0} {
  error "hold_shift_chip: no SPI shift register or toggle synchronizer found"
}
set_false_path -hold -from [all_registers] -to [get_cells [all_registers] -filter "!($repaired)"]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0

# Hold buffers on the pad nets can land over a partition, as in the tree stage, and the
# legalizer then moves them up to 1.5 mm. Design repair follows legalization, with the test
# ports free, or those buffers' nets reach 414 fF once routed.
detailed_placement -max_displacement {1500 300}
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en_i test_mode_i}]
repair_design -slew_margin 40 -cap_margin 40 -max_wire_length 400
set_case_analysis 1 [get_ports {scan_en_i test_mode_i}]
detailed_placement -max_displacement {1500 300}

# Design repair buffers the long pad nets, which speeds up the paths that hold repair had just
# slowed: in the first layout of release 1.3 the SPI data input into spi_address[0] went from
# +0.130 ns back to -0.125 ns at fast and stayed there to sign-off. Hold is repaired once more on
# the buffered nets, and only its own delay cells move.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
detailed_placement -max_displacement {1500 300}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $::env(OUT_DIR)/7_cts_shift.rpt
report_worst_slack -min -digits 3 > $report
report_tns -min -digits 3 >> $report
report_checks -path_delay min -digits 3 >> $report
write_db $::env(OUT_DIR)/7_cts.odb
