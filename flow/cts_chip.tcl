# Hold buffers on the pad nets can land over a partition, further from any row than the
# legalizer's default window, so every legalization at the chip searches wider.
rename detailed_placement detailed_placement_near
proc detailed_placement {args} {
  detailed_placement_near -max_displacement {1500 300} {*}$args
}

# CLOCK EDITS
# The tree is edited in the database directly, because insert_buffer crashes on a tree net.
proc clock_site {box} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin 10000
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set macro [$inst getBBox]
    if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
      if {[$macro xMax] + $margin < [$core xMax]} {
        set x [expr {[$macro xMax] + $margin}]
      } else {
        set x [expr {[$macro xMin] - $margin}]
      }
    }
  }
  return [list $x $y]
}

proc new_clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# The net at the top of the buffer chain above a clock buffer: a gate's output or the root.
proc clock_tree_root {buffer} {
  set inst $buffer
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      return [$net getName]
    }
    set inst $driver
  }
}

# Every load of the net moves behind a new buffer at (x, y).
proc insert_clock_driver {net master name x y} {
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  set output [new_clock_buffer $master $name $net $x $y]
  foreach term $loads {
    $term disconnect
    $term connect $output
  }
  return $output
}

# A chain of delay cells and buffers in front of one load, beside it, for about the given delay
# at the slow corner. It returns the delay that it adds.
proc insert_delay_chain {term delay} {
  set cells {}
  set added 0.0
  foreach {master step} {sg13g2_dlygate4sd3_1 0.75 sg13g2_buf_4 0.11} {
    while {$delay - $added > 0.7 * $step} {
      lappend cells $master
      set added [expr {$added + $step}]
    }
  }
  if {![llength $cells]} {
    return 0.0
  }
  set net [$term getNet]
  lassign [[$term getInst] getLocation] x y
  $term disconnect
  foreach master $cells {
    set net [new_clock_buffer $master clkdelay_[incr ::clock_delay_index] $net $x $y]
  }
  $term connect $net
  return $added
}

# Register clock pins below a load of a clock net, by name. Partitions are left out.
proc sinks_below {term} {
  set inst [$term getInst]
  set master [$inst getMaster]
  set pin [[$term getMTerm] getName]
  if {[$master getType] eq "BLOCK"} {
    return {}
  }
  if {[string match sg13g2_*lgcp* [$master getName]]} {
    set output [$inst findITerm GCLK]
  } elseif {$pin in {CLK GATE GATE_N}} {
    return [list [string map {\\ {}} [$inst getName]]/$pin]
  } else {
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal]} {
        set output $candidate
      }
    }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend sinks {*}[sinks_below $load]
    }
  }
  return $sinks
}

proc output_net {term} {
  set inst [$term getInst]
  foreach candidate [$inst getITerms] {
    if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
      return [$candidate getNet]
    }
  }
  return ""
}

# Each load whose registers all arrive early gets the delay that the earliest of them can take,
# and its branches are visited with that delay counted.
proc balance_branch {net offset target} {
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  foreach load $loads {
    set need ""
    foreach sink [sinks_below $load] {
      if {![dict exists $::clock_arrival $sink]} continue
      set slack [expr {$target - [dict get $::clock_arrival $sink] - $offset}]
      if {$need eq "" || $slack < $need} {
        set need $slack
      }
    }
    if {$need eq ""} continue
    set added [insert_delay_chain $load $need]
    set inst [$load getInst]
    if {[[$load getMTerm] getName] in {CLK GATE GATE_N} && ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set below [output_net $load]
    if {$below ne ""} {
      balance_branch $below [expr {$offset + $added}] $target
    }
  }
}

proc read_clock_arrivals {clock} {
  set ::clock_arrival [dict create]
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    if {[string match u_pair_* [get_full_name $pin]]} continue
    dict set ::clock_arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
}

proc arrival_summary {} {
  set values [lsort -real [dict values $::clock_arrival]]
  set count [llength $values]
  return [lmap share {0 1 5 9 10} {lindex $values [expr {min($count - 1, $count * $share / 10)}]}]
}

# PARTITION CLOCKS
# The tree builder takes each partition's root gate as a plain sink and adds a full tree
# above it, while the partition's own tree adds its insertion delay behind the pin. The
# partitions' flops were then clocked about 1.3 ns after the chip's. Both root gates come
# off before the tree is built and go back on its root net, so the partition's tree stands
# in for the chip's.
rename clock_tree_synthesis clock_tree_synthesis_stock
proc clock_tree_synthesis {args} {
  set block [ord::get_db_block]
  set gates {}
  foreach name {u_clkgen.u_gate_pair_a.u_cell u_clkgen.u_gate_pair_b.u_cell} {
    set term [$block findITerm "$name/CLK"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "partition clocks: no clock on $name/CLK"
    }
    lappend gates $term
  }
  set root [[lindex $gates 0] getNet]

  # A clock gate that serves registers in both the west channel and the east column spans the
  # die with one subtree, which put its registers (the ADC and MII TX registers) about 1 ns
  # behind the mean. Such a gate is cloned, and the clone takes the west registers.
  set partition [[$block findInst u_pair_a] getBBox]
  set middle [expr {([$partition xMin] + [$partition xMax]) / 2}]
  foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]] || [$gate getPlacementStatus] eq "FIRM"} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set west {}
    set east 0
    foreach term [$gated getITerms] {
      if {[$term isOutputSignal]} continue
      if {[lindex [[$term getInst] getLocation] 0] < $middle} {
        lappend west $term
      } else {
        incr east
      }
    }
    if {![llength $west] || !$east} continue
    set name [$gate getName]_west
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {GATE SCE CLK} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_clock]
    [$clone findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach term $west {
      $term disconnect
      $term connect $net
      lassign [[$term getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $clone setLocation [expr {$x / [llength $west]}] [expr {$y / [llength $west]}]
    $clone setPlacementStatus PLACED
    puts "clock gates: [$gate getName] cloned for [llength $west] west registers, $east stay"
  }

  # The registers on the pad's own net in the west channel get a buffer of their own there.
  # Without it the tree builder drew one tree across the die for them and left leaf buffers in
  # the central channel, 800 um from their registers (355 ps clock slew). The gates stay on the
  # root net, where the tree builder balances them.
  set west {}
  foreach term [$root getITerms] {
    if {[$term isOutputSignal] || [string match sg13g2_*lgcp_* [[[$term getInst] getMaster] getName]]} continue
    if {[lindex [[$term getInst] getLocation] 0] < $middle} {
      lappend west $term
    }
  }
  if {[llength $west]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sysclk_west_buffer]
    [$buffer findITerm A] connect $root
    set net [odb::dbNet_create $block sysclk_west]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach term $west {
      $term disconnect
      $term connect $net
      lassign [[$term getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $buffer setLocation [expr {$x / [llength $west]}] [expr {$y / [llength $west]}]
    $buffer setPlacementStatus PLACED
    puts "clock gates: [llength $west] west registers of [$root getName] moved behind sysclk_west_buffer"
  }

  # Stitching puts each lockup latch beside the flop that it feeds, while its gate hangs on the
  # launching branch. The tree builder then stretched that branch by up to 1.2 mm (4.05 ns at
  # scan_lockup_0_6), so each latch moves beside the nearest flop of its own branch first.
  foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]]} continue
    set gate_pin [$latch findITerm GATE_N]
    if {$gate_pin eq "NULL"} continue
    set here [$latch getLocation]
    set best ""
    set best_distance 0
    foreach term [[$gate_pin getNet] getITerms] {
      set flop [$term getInst]
      if {$flop eq $latch || [[$term getMTerm] getName] ne "CLK"} continue
      set there [$flop getLocation]
      set distance [expr {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $latch setLocation {*}[$best getLocation]
    }
  }
  detailed_placement
  foreach term $gates {
    $term disconnect
  }

  clock_tree_synthesis_stock {*}$args

  foreach term $gates {
    $term connect $root
  }
  hold_clock_fanout

  # LONG CLOCK LEAVES
  # The tree builder hung the SPI slave's counter flops in the east column on a leaf buffer
  # 1.3 mm away in the west channel (510 ps clock slew), and the MISO flop in the west on an
  # east leaf. A tree buffer whose loads all lie far off moves to them. A register far from a
  # buffer that keeps others nearer moves to the nearest leaf of the same tree where one lies
  # near it, and only the rest get a buffer of their own beside them, which takes the leaf's
  # input so that its loads keep the depth of their tree. A buffer hung behind the leaf made its
  # loads one stage later than their tree, which balancing cannot undo. In one layout that put
  # a register across the partition boundary 0.6 ns after the partition's port registers, with
  # a leaf of its own tree 22 um away, and a DAC register 0.56 ns after the mean of the port
  # registers.
  set far 300000
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    foreach buffer [$block getInsts] {
      if {![string match clkbuf_* [$buffer getName]]} continue
      set net [[$buffer findITerm X] getNet]
      if {$net eq "NULL"} continue
      set points [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [[$term getInst] getLocation] : [continue]}}]
      if {![llength $points]} continue
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set spread [tcl::mathfunc::max {*}[lmap point $points {expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}}]]
      lassign [$buffer getLocation] here_x here_y
      if {abs($here_x - $x) + abs($here_y - $y) > $far && $spread < $far / 2} {
        $buffer setLocation $x $y
        incr moved
      }
    }
    puts "clock leaves: pass $pass moved $moved tree buffers to their loads"
    if {!$moved} break
  }
  set leaves [dict create]
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_* [$buffer getName]]} continue
    set net [[$buffer findITerm X] getNet]
    if {$net eq "NULL"} continue
    set registers [lmap term [$net getITerms] {expr {[[$term getMTerm] getName] eq "CLK" ? $term : [continue]}}]
    if {[llength $registers]} {
      dict lappend leaves [clock_tree_root $buffer] $buffer
    }
  }
  set local 0
  set rehung 0
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_* [$buffer getName]]} continue
    set net [[$buffer findITerm X] getNet]
    if {$net eq "NULL"} continue
    lassign [$buffer getLocation] here_x here_y
    set root_net [clock_tree_root $buffer]
    set siblings [expr {[dict exists $leaves $root_net] ? [dict get $leaves $root_net] : {}}]
    set distant {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal] || [[$term getMTerm] getName] ni {CLK GATE GATE_N}} continue
      if {[string match sg13g2_*lgcp* [[[$term getInst] getMaster] getName]]} continue
      lassign [[$term getInst] getLocation] x y
      if {abs($x - $here_x) + abs($y - $here_y) <= $far} continue
      set nearest ""
      set best [expr {$far / 2}]
      foreach leaf $siblings {
        if {$leaf eq $buffer} continue
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $leaf
        }
      }
      if {$nearest ne ""} {
        $term disconnect
        $term connect [[$nearest findITerm X] getNet]
        incr rehung
      } else {
        lappend distant [list $x $y $term]
      }
    }
    while {[llength $distant]} {
      lassign [lindex $distant 0] first_x first_y
      set group [lmap load $distant {expr {abs([lindex $load 0] - $first_x) + abs([lindex $load 1] - $first_y) < $far / 2 ? $load : [continue]}}]
      set distant [lmap load $distant {expr {$load in $group ? [continue] : $load}}]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set branch [new_clock_buffer sg13g2_buf_8 clklocal_[incr local] [[$buffer findITerm A] getNet] $x $y]
      foreach load $group {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $branch
      }
    }
  }
  puts "clock leaves: $rehung distant loads moved to a nearer leaf of their tree, $local local buffers for the rest"

  # ROOT AND PARTITION DRIVERS
  # The pad's input cell drove the root's long wires itself (1.15 ns slew at slow), and each
  # partition's clock pin hung on a one-drive clock gate (1.25 ns), so the partitions' flops
  # came about 1.9 ns after the chip's in flat timing. A strong buffer now takes the root at
  # the pad, and another takes each partition pin after its gate.
  lassign [clock_site [[$block findInst u_pad_sysclk_i.u_cell] getBBox]] x y
  set root [insert_clock_driver $root sg13g2_buf_16 sysclk_root_buffer $x $y]
  set drivers {}
  foreach term $gates {
    set gate [$term getInst]
    lassign [$gate getLocation] x y
    insert_clock_driver [[$gate findITerm GCLK] getNet] sg13g2_buf_16 [$gate getName]_driver $x $y
    lappend drivers [[$block findInst [$gate getName]_driver] findITerm A]
  }

  # BALANCE AGAINST THE PARTITIONS
  # The partition's port registers lie on the early branches of its tree, so they arrive at the
  # pin's arrival plus the least insertion delay of the slow view (flat timing put them within
  # 0.1 ns of it).
  # The chip's registers are brought up to them by chains of delay cells and buffers, as high
  # in the tree as each branch allows. Where most chip registers arrive later still, the
  # partitions are delayed to the median instead.
  set view [open $::env(PARTITION_DIR)/pair_dsp_slow.lib]
  set text [read $view]
  close $view
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    error "partition clocks: no min_clock_tree_path in pair_dsp_slow.lib"
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  estimate_parasitics -placement
  set ::clock_delay_index 0
  foreach round {1 2} {
    set partition_arrival [tcl::mathfunc::max {*}[lmap partition {u_pair_a u_pair_b} {
      expr {[get_property [get_pins $partition/clk] arrival_max_rise] + $insertion}}]]
    read_clock_arrivals sysclk
    lassign [arrival_summary] earliest low median high latest
    puts [format "clock balance %d: partitions %.3f ns, chip %.3f / %.3f / %.3f / %.3f / %.3f ns" \
      $round $partition_arrival $earliest $low $median $high $latest]
    # Routed, the chip's registers across the boundary came 0.23 ns before the partition's
    # port registers on average when the estimate had them level, so the target sits 0.15 ns
    # after the partition's.
    if {$round == 1} {
      set target [expr {max($partition_arrival + 0.15, $median)}]
    }
    foreach term $drivers {
      insert_delay_chain $term [expr {$target - 0.15 - $partition_arrival}]
    }
    balance_branch $root 0.0 $target
    estimate_parasitics -placement
    puts "clock balance $round: target $target ns, $::clock_delay_index delay cells so far"
  }

  # SPI CLOCK IN SHIFT
  # In shift the SPI registers take sysclk through the clock mux. Its test input hung on a west
  # leaf, 1.7 ns after the mean, so it now comes from the root through a chain sized to land
  # them on the target.
  set mux [$block findInst u_clkgen.u_spi_clock_mux.u_cell]
  read_clock_arrivals spi_sck
  set spi_latency [expr {[tcl::mathop::+ {*}[dict values $::clock_arrival]] / [dict size $::clock_arrival] -
    [get_property [get_pins u_clkgen.u_spi_clock_mux.u_cell/A0] arrival_max_rise]}]
  set root_arrival [get_property [get_pins sysclk_root_buffer/X] arrival_max_rise]
  set test_input [$mux findITerm A1]
  $test_input disconnect
  $test_input connect $root
  set added [insert_delay_chain $test_input [expr {$target - $root_arrival - $spi_latency}]]
  puts [format "spi clock: %.3f ns from the mux to the registers, %.3f ns of delay on the test input" $spi_latency $added]
  detailed_placement

  # Balance report
  estimate_parasitics -placement
  read_clock_arrivals sysclk
  lassign [arrival_summary] earliest low median high latest
  foreach partition {u_pair_a u_pair_b} {
    puts [format "partition clocks: %s flops at %.3f ns, chip flops at %.3f / %.3f / %.3f / %.3f / %.3f ns" $partition \
      [expr {[get_property [get_pins $partition/clk] arrival_max_rise] + $insertion}] $earliest $low $median $high $latest]
  }
}

# REPAIR AT THE CHIP
# The chip's routed wires run well past their placement estimates, above all the long nets to
# the pads, so design repair keeps wider margins and buffers every wire over 400 um, and setup
# repair keeps 0.3 ns in hand for global routing. The test ports are constants under the
# functional constraints and repair skips a constant net, so their case analysis is lifted for
# design repair, or the scan enable nets keep slews of 3.8 ns.
rename repair_design repair_design_stock
proc repair_design {args} {
  set test_ports [get_ports {scan_en_i test_mode_i}]
  unset_case_analysis $test_ports
  repair_design_stock {*}[dict merge $args {-slew_margin 40 -cap_margin 40}] -max_wire_length 400
  set_case_analysis 0 $test_ports
}
rename repair_timing repair_timing_stock
proc repair_timing {args} {
  set margin [lsearch -exact $args -setup_margin]
  if {"-setup" in $args && $margin >= 0} {
    lset args [expr {$margin + 1}] 0.3
  }
  repair_timing_stock {*}$args
}

source flow/cts.tcl
