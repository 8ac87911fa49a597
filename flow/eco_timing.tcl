source flow/settings.tcl
read_db $::env(OUT_DIR)/[expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "9_repair"}].odb
read_libraries
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
set ::clock_tree_built 1
read_sdc $::env(SDC)

# TIMING ECO ON THE ROUTED DATABASE
# The route repair routes the chip afresh after its repair, and that route alone moves slacks by
# up to 0.2 ns: in the first layouts of release 1.3 the sequencer's pair_swapped flop went from
# +0.155 ns at the repair to -0.057 ns at sign-off, and a hold path into the PCS transmitter from
# +0.054 to -0.080 ns. The partition's detailed route moves its slacks as much from the global
# route's estimate. This stage repairs what the final wires show, on those wires: cells are
# sized and hold buffers added, only new and resized cells move, and only their nets are routed
# again, beside every other wire.

# PARASITICS
# Each corner reads its own scaled extraction, which flow/extract_routed.tcl wrote in a session
# of its own.
foreach corner $corners {
  read_spef -corner $corner $::env(OUT_DIR)/9_timing_eco_in.$corner.spef
}
puts "before the eco:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# SNAPSHOT
set block [ord::get_db_block]
# Each cell's master, place and the net on each of its pins, so that pin swaps count as changes.
proc cell_state {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# GLOBAL ROUTE STATE
# The level's own layer adjustments (flow/grt.tcl), and in the chip no tracks over the pads
# beyond their core-side pins, so that the nets routed again stay inside the ring, as the late
# change's incremental route needed.
set chip [expr {$::env(LEVEL) eq "partinico_phy"}]
set_global_routing_layer_adjustment Metal2 [expr {$chip ? 0.4 : 0.65}]
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
if {$chip} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set west {}
  set east {}
  set south {}
  set north {}
  foreach inst [$block getInsts] {
    if {![string match PAD* [[$inst getMaster] getType]]} continue
    set box [$inst getBBox]
    if {[$box xMax] < [$core xMin]} { lappend west [$box xMax] }
    if {[$box xMin] > [$core xMax]} { lappend east [$box xMin] }
    if {[$box yMax] < [$core yMin]} { lappend south [$box yMax] }
    if {[$box yMin] > [$core yMax]} { lappend north [$box yMin] }
  }
  if {![llength $west] || ![llength $east] || ![llength $south] || ![llength $north]} {
    error "eco_timing: no pad cells found on every side of the core"
  }
  set depth [expr {20 * $dbu}]
  set bands [list \
    [list [$die xMin] [$die yMin] [expr {[tcl::mathfunc::min {*}$west] - $depth}] [$die yMax]] \
    [list [expr {[tcl::mathfunc::max {*}$east] + $depth}] [$die yMin] [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMin] [$die xMax] [expr {[tcl::mathfunc::min {*}$south] - $depth}]] \
    [list [$die xMin] [expr {[tcl::mathfunc::max {*}$north] + $depth}] [$die xMax] [$die yMax]]]
  foreach band $bands {
    set area [lmap value $band {format %.3f [expr {double($value) / $dbu}]}]
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
    }
  }
}
global_route -start_incremental

# SLEW
# A weak gate that placement leaves far from its load can exceed its cell's slew limit on the
# routed wire, which neither timing repair below looks at. Each driver of a pin over its limit
# at either corner is sized up within its function, one drive step a round, for up to three
# rounds, on the same wires. The output pads' own pins face the board and are judged on their
# delay tables (the chip's sign-off configuration, timing.macro_pin), so they stay out.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "eco_timing: slew: no pin $name" }
    if {[string match sg13g2_IOPad* [get_property [$pin instance] ref_name]]} continue
    lappend pins $pin
  }
  return $pins
}

# The next larger drive of the same cell (sg13g2_nor4_1 to sg13g2_nor4_2), or none.
proc stronger_cell {master} {
  global dont_use_cells
  if {![regexp {^(.*)_(\d+)$} $master -> base drive]} { return "" }
  set best ""
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $cell]
    if {![regexp {_(\d+)$} $name -> other] || $name ne "${base}_$other"} continue
    if {$other <= $drive || [lsearch -glob $dont_use_cells $name] >= 0} continue
    if {$best eq "" || $other < $best_drive} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

proc repair_slew {} {
  set sized 0
  for {set round 0} {$round < 3} {incr round} {
    set drivers [dict create]
    foreach pin [slew_violators] {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          dict set drivers [get_full_name [$driver instance]] [$driver instance]
        }
      }
    }
    if {![dict size $drivers]} break
    dict for {name inst} $drivers {
      set master [get_property $inst ref_name]
      set stronger [stronger_cell $master]
      if {$stronger eq ""} {
        puts "eco_timing: slew: no stronger cell than $master for $name"
        continue
      }
      puts "eco_timing: slew: $name $master -> $stronger"
      replace_cell $inst [lindex [get_lib_cells */$stronger] 0]
      incr sized
    }
  }
  puts "eco_timing: slew: $sized cells sized, [llength [slew_violators]] pins over their limit outside the pads"
}
repair_slew

# REPAIR
# Output ports stay out, as in the route repair, since with both corners loaded the forwarded
# clocks' paths read falsely short; sign-off times them one corner at a time. Setup is repaired
# by sizing alone, to a margin of 0.15 ns, hold by buffers. A pin swap or a new buffer replaces
# the extracted parasitics of its net by the resizer's estimate, which reads a long routed net
# light (45 fF for 51 on the loop filter's carry chain), so such a repair can look met here and
# miss once routed. Sizing alone leaves every wire as routed.
set_false_path -to [all_outputs]
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_pin_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
puts "after the repair, outputs excluded, on the wires before the eco:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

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

# TOUCHED NETS
# Every signal net of a new, resized or moved cell, or of a cell whose pins were swapped, loses
# its wires and is routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco_timing: $changed cells new, resized, moved or with pins swapped; [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental

# DETAILED ROUTE
set drc $::env(OUT_DIR)/9_timing_eco_drc.rpt
detailed_route -output_drc $drc -verbose 1
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $::env(OUT_DIR)/9_timing_eco_antennas.rpt]} break
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  global_connect
  detailed_route -output_drc $drc -verbose 1
}
check_antennas -report_file $::env(OUT_DIR)/9_timing_eco_antennas.rpt
write_db $::env(OUT_DIR)/9_timing_eco.odb
