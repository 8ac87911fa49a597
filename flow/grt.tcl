source flow/settings.tcl
read_db $::env(OUT_DIR)/7_cts.odb
read_libraries
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc $::env(SDC)

# PARTITION EDGES
# The partition's abstract has no antenna figures, so every net across its edge gets a diode
# beside the partition pin and beside each gate that the partition drives.
if {[info exists ::env(PARTITION_DIR)]} {
  source flow/partition_diodes.tcl
  place_partition_diodes sg13g2_antennanp
}

# GLOBAL ROUTE
# Crowding Metal2 slows detailed routing most, so it gets the largest adjustment.
set_routing_layers -signal $signal_layers -clock $signal_layers
# The chip's east column carries every vertical net between the partitions' east pins, the
# chip's logic and the pads, and one net at a time left it through the pad ring with Metal2 at
# 0.65, so the chip keeps more of Metal2. Its detailed route takes a few minutes either way.
set_global_routing_layer_adjustment Metal2 [expr {$::env(LEVEL) eq "partinico_phy" ? 0.4 : 0.65}]
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $::env(OUT_DIR)/8_grt_congestion.rpt -verbose

# TIMING REPAIR ON THE ROUTE
# The partition's setup read up to 2 ns worse on the global route than after the tree,
# mostly on weak drivers of long wires, so it is repaired once more on the routed
# estimate, and the changed nets are routed again.
if {$::env(GRT_REPAIR)} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.5 -repair_tns 100
  detailed_placement
  global_route -end_incremental

  # CHAINED REBUFFERS
  # This repair strings up to 38 rebuffer cells in series on side paths, because it reads the
  # nets that it adds as almost free until they are routed. Every rebuffer that drives or is
  # driven by another is bypassed, and sizing alone repairs again. remove_buffers stops with
  # signal 11 in the global router here, so the loads move to the chain's input in the
  # database, and the emptied nets go once the incremental route has ended.
  set chained {}
  foreach cell [get_cells -quiet rebuffer*] {
    set input [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $input -filter "direction == output"]]
    if {[llength $driver] == 1 && [string match rebuffer* [get_full_name $driver]]} {
      lappend chained [get_full_name $cell] [get_full_name $driver]
    }
  }
  set chained [lsort -unique $chained]
  set block [ord::get_db_block]
  global_route -start_incremental
  set bypassed 0
  foreach name $chained {
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    if {[llength [$output getBTerms]]} continue
    foreach term [$output getITerms] {
      if {[$term getInst] ne $buffer} {
        $term disconnect
        $term connect $input
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm X] disconnect
    odb::dbInst_destroy $buffer
    incr bypassed
  }
  detailed_placement
  global_route -end_incremental
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  puts "timing repair: $bypassed chained rebuffer cells bypassed"

  # A bypassed chain leaves its whole wire on the first driver (an SRAM output read 67 fF
  # against 64), so the electrical limits are repaired again before sizing. The partition is
  # then routed afresh.
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20

  # RAM PIN BUFFERS
  # The history RAM's pins lie on its south edge, and repair placed their buffers up to 200 um
  # along it, beyond the keep-out. There the detailed route read up to 69.5 fF on outputs
  # against the pins' 64 with a 20% margin here and 80 fF with 40%, and with output buffers
  # alone two inputs read 0.66 ns of slew against 0.595. Every RAM pin whose other end lies
  # over 50 um away gets a buffer just outside the keep-out beside it: an output's buffer then
  # drives the net, and an input's buffer is the pin's only driver.
  set ram_buffers 0
  foreach ram [$block getInsts] {
    if {![[$ram getMaster] isBlock]} continue
    set box [$ram getBBox]
    foreach pin [$ram getITerms] {
      set output [$pin isOutputSignal]
      if {!$output && ![$pin isInputSignal]} continue
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      lassign [$pin getAvgXY] found pin_x pin_y
      if {!$found} continue
      set others [lmap term [$net getITerms] {
        expr {($output ? [$term isInputSignal] : [$term isOutputSignal]) ? $term : [continue]}}]
      if {![llength $others] || [llength [$net getBTerms]]} continue
      set reach 0
      foreach term $others {
        lassign [$term getAvgXY] found x y
        set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
      if {$reach < 50000} continue
      set x $pin_x
      set y $pin_y
      if {abs($pin_y - [$box yMin]) < 1000} {
        set y [expr {[$box yMin] - 15000}]
      } elseif {abs($pin_y - [$box yMax]) < 1000} {
        set y [expr {[$box yMax] + 15000}]
      } elseif {abs($pin_x - [$box xMin]) < 1000} {
        set x [expr {[$box xMin] - 25000}]
      } else {
        set x [expr {[$box xMax] + 25000}]
      }
      set name ram_pin_[incr ram_buffers]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
      set beside [odb::dbNet_create $block ${name}_net]
      if {$output} {
        foreach term $others {
          $term disconnect
          $term connect $beside
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $beside
      } else {
        $pin disconnect
        $pin connect $beside
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $beside
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  puts "RAM pins: $ram_buffers buffers beside their pins"
  global_connect
  repair_timing -setup -setup_margin 0.5 -repair_tns 100 -skip_buffering
  detailed_placement
  global_route -congestion_report_file $::env(OUT_DIR)/8_grt_congestion_repair.rpt
}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_connect
check_placement -verbose
check_antennas -report_file $::env(OUT_DIR)/8_grt_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
set report $::env(OUT_DIR)/8_grt.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_design_area >> $report
report_checks -path_delay max -fields {fanout slew cap} -digits 3 >> $report
write_db $::env(OUT_DIR)/8_grt.odb
