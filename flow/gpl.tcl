source flow/settings.tcl
source flow/guards.tcl
read_db $::env(OUT_DIR)/4_pdn.odb
read_libraries
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

# GUARDS
read_sdc_strict $::env(SDC)
check_constrained
check_macros
check_supplies

# GLOBAL PLACEMENT
# Timing-driven placement of the chip stops in the timer's required-time search (an assertion in
# RequiredCmp::requiredsSave), so the chip is placed by wire length and repaired afterwards.
set mode [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$mode -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
if {[info exists ::env(GPL_WEST_CHANNEL)] && $::env(GPL_WEST_CHANNEL)} {
  source flow/gpl_west.tcl
  place_west_channel {*}$mode -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
}
# Soft blockages steer global placement only. They go before repair and legalization, which
# would otherwise keep buffers out of them too.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
write_db $::env(OUT_DIR)/5_gpl.odb
