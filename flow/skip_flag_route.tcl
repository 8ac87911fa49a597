source flow/settings.tcl
read_db $::env(OUT_DIR)/8_grt.odb
read_libraries
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
# The placement stage narrowed the layers for the touched nets' guides, and the database keeps
# that range; the untouched nets' guides still reach Metal5 (DRT-0155 otherwise).
set_routing_layers -signal $signal_layers -clock $signal_layers

# DETAILED ROUTE
# The untouched nets keep their wires, and the touched ones follow their Metal3 and Metal4
# guides. A diode would be a base-layer cell, so an antenna violation left here stays in the
# report for sign-off to judge.
set drc $::env(OUT_DIR)/9_route_drc.rpt
detailed_route -output_drc $drc -droute_end_iter 39 -verbose 1
check_antennas -report_file $::env(OUT_DIR)/9_route_antennas.rpt
write_db $::env(OUT_DIR)/9_route.odb
