source flow/settings.tcl
read_db $::env(OUT_DIR)/9_route.odb
read_libraries
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ROUTED PARASITICS
# The chip's routes detour through the crowded east column and the central channel, so a few
# slew, hold and setup misses show only on the routed wires. Each corner reads its own scaled
# extraction back, as in the final stage.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set scale 1.0
foreach corner $corners {
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -cc_factor [expr {$factor / $scale}] -gndc_factor [expr {$factor / $scale}]
  set scale $factor
  write_spef $::env(OUT_DIR)/9_repair.$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $::env(OUT_DIR)/9_repair.$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SNAPSHOT
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Output ports are left out of timing repair, because with both corners loaded the forwarded
# clocks' latencies mix and their paths read falsely short. Sign-off times them one corner at a
# time. The repair reads pin positions from the global router, which stops with signal 11
# unless an incremental route is open. Setup repair sizes and swaps pins only, because its
# buffering moves cannot rebuild a net from these routes (RSZ-0074).
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
set_false_path -to [all_outputs]
# The chip is routed afresh after the repair, which moved the sequencer's pair_swapped flop from
# +0.027 ns here to -0.087 ns at sign-off in the first layout of release 1.3. A margin of
# 0.15 ns left it at -0.057 ns after the route, so the timing ECO (flow/eco_timing.tcl) repairs
# what the final wires show; the margin stays to leave that stage little to do.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin 0.03 -setup_margin 0.0

# CLOCK LEAVES
# A few leaf buffers drive long wires, and their registers' clock pins read up to 158 ps of slew
# at the typical corner against 150 (about 205 ps here at slow). Each such buffer takes the next
# drive.
set upsized 0
set stronger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
foreach pin [get_pins [all_registers -clock_pins]] {
  if {[get_property $pin slew_max] < 0.18} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![dict exists $stronger $master]} continue
  replace_cell $cell [dict get $stronger $master]
  incr upsized
}
puts "clock leaves: $upsized buffers upsized"

# LEGALIZATION
# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1500 300}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental

# ROUTE AGAIN
# An incremental detailed route beside the old wires did not converge here (97,000 violations
# after two passes), so every signal wire goes and the chip is routed afresh, which takes about
# six minutes at this size.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $::env(OUT_DIR)/9_repair_congestion.rpt

# DETAILED ROUTE
set drc $::env(OUT_DIR)/9_repair_drc.rpt
detailed_route -output_drc $drc -verbose 1
# Each round reruns the router on the nets near its diodes. Two rounds left one net on a pad
# input with ratio 449 (of 200) on the chip with its logic out of the west channel, so up to
# four rounds run; they stop as soon as the check is clean.
for {set round 0} {$round < 4} {incr round} {
  if {![check_antennas -report_file $::env(OUT_DIR)/9_repair_antennas.rpt]} break
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  global_connect
  detailed_route -output_drc $drc -verbose 1
}
check_antennas -report_file $::env(OUT_DIR)/9_repair_antennas.rpt
write_db $::env(OUT_DIR)/9_repair.odb
