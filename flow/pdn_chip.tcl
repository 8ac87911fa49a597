source flow/settings.tcl
read_db $::env(OUT_DIR)/3_scan.odb

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE RING AND GRID
# The ring sits in the gap to the pad ring and takes the core supply pads. TopMetal2 straps
# cross the whole core, over the partitions too, and TopMetal1 straps stay over the chip rows.
# The core at 53% leaves about 60 um to the pads, so the ring is kept to 27 um and the pad
# escapes get the rest; the rail via stacks at the ring's sides block Metal2 to Metal5.
# The two rings are 5 um apart: the kit's rule TM2.bR asks 5 um beside a TopMetal2 line wider
# than 5 um over a run of more than 50 um, and the rings are 8 um wide and run the core's length.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 -core_offsets 6.0 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The partitions' supply pins are their TopMetal1 straps, joined from the TopMetal2 straps above.
define_pdn_grid -name partition -macro -cells pair_dsp -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
write_db $::env(OUT_DIR)/4_pdn.odb
