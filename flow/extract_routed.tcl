source flow/settings.tcl
read_db $::env(OUT_DIR)/$::env(ROUTED).odb
read_libraries
source $platform_dir/setRC.tcl

# PARASITICS OF A ROUTED DATABASE
# In a session of its own, because extraction turns the router's patches into wires that a later
# detailed route in the same session refuses (DRT-1010). The kit's rules are nominal, and max
# and min RC take their capacitance times 1.12 and 0.88, as sign-off does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set scale 1.0
foreach corner $corners {
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -cc_factor [expr {$factor / $scale}] -gndc_factor [expr {$factor / $scale}]
  set scale $factor
  write_spef $::env(SPEF_PREFIX).$corner.spef
}
