source flow/settings.tcl
read_db $::env(OUT_DIR)/8_grt.odb
read_libraries
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $signal_layers

# DETAILED ROUTE
set drc $::env(OUT_DIR)/9_route_drc.rpt
detailed_route -output_drc $drc -droute_end_iter 39 -verbose 1

# ANTENNAS
# A diode is a base-layer cell, so a violation is repaired by a jumper to a higher layer on the
# same net, and the router mends the net again.
set antennas $::env(OUT_DIR)/9_route_antennas.rpt
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $antennas]} break
  repair_antennas -jumper_only -iterations 3 -ratio_margin 10
  detailed_route -output_drc $drc -droute_end_iter 39 -verbose 1
}
check_antennas -report_file $antennas
write_db $::env(OUT_DIR)/9_route.odb
