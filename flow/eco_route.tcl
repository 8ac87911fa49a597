source flow/settings.tcl
read_db $::env(OUT_DIR)/8_grt.odb
read_libraries
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $signal_layers

# DETAILED ROUTE
# The router keeps every untouched net's wires and routes the change's nets among them. With
# the change's cells out of the full bins, 36 passes left a trial at 137 to 267 violations, all
# of them shorts of two nets through the pad ring; with the pads' tracks taken out of the global
# route (flow/eco.py) the later versions were clean after five passes. The router stops after
# ECO_ROUTE_PASSES passes or when it is clean, and whatever is left stays in the report for
# sign-off to judge.
set passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 40}]
set drc $::env(OUT_DIR)/9_route_drc.rpt
detailed_route -output_drc $drc -droute_end_iter [expr {$passes - 1}] -verbose 1

# ANTENNAS
# Diodes go in as new cells beside the gates, and the router mends their nets; the rounds stop
# as soon as the check is clean.
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $::env(OUT_DIR)/9_route_antennas.rpt]} break
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  global_connect
  detailed_route -output_drc $drc -droute_end_iter [expr {$passes - 1}] -verbose 1
}
check_antennas -report_file $::env(OUT_DIR)/9_route_antennas.rpt
write_db $::env(OUT_DIR)/9_route.odb
