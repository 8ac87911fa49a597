# WEST CHANNEL OF THE CHIP
# The floorplan keeps the chip's logic in the east column and only the converter interface in
# the 40 um west channel. Placement by wire length puts a module whose pins pull both ways first
# over the partitions and then, spread off them, partly into each side. The release run showed
# the cost: the sequencer's activity counter had 7 of its 20 bits in the west channel and its
# borrow chain crossed the partitions three times on its way to a clock-gate enable (-0.92 ns),
# and the idle burst counter crossed twice (-0.23 ns).
#
# So the chip is placed twice. After the first pass, the cells on a net of a west pad and the
# drivers of the partitions' input pins on their west edges (the converter sample and DAC
# registers, the conversion clock's driver) are the converter interface: they are held where the
# first pass put them, and a soft blockage over the west channel sends every other cell east in
# the second pass, so a path crosses the partitions at most once, at a register. Pad nets of more
# than west_fanout_limit pins do not pull their cells west. A first trial that also kept the
# loads of the sample registers west split the energy detector across the partitions (-0.18 ns
# at placement).
#
# Called from flow/gpl.tcl after the first global placement, with the same arguments.

set west_fanout_limit 16

proc west_channel_cells {block} {
  set core [$block getCoreArea]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] == 0} {
    error "gpl_west: no partition in the block"
  }
  set west_edge [$core xMax]
  foreach inst $partitions {
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
  }
  set nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "PAD*" [$master getType]] && [[$inst getBBox] xMax] <= [$core xMin]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend nets $net
        }
      }
    }
  }
  set pad_nets [llength $nets]
  set driven {}
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  foreach inst $partitions {
    set inst_west [[$inst getBBox] xMin]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box xMax] - $inst_west <= $margin && [$iterm isInputSignal]} {
        lappend driven $net
      }
    }
  }
  if {$pad_nets == 0} {
    error "gpl_west: no signal net on a west pad"
  }
  set cells [dict create]
  foreach net [lsort -unique $nets] {
    set iterms [$net getITerms]
    if {[llength $iterms] > $::west_fanout_limit} {
      continue
    }
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  foreach net [lsort -unique $driven] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  puts "gpl_west: $pad_nets west pad nets and [llength [lsort -unique $driven]] nets into west\
    partition pins, [dict size $cells] cells kept in the west channel"
  return [list $west_edge [dict values $cells]]
}

proc place_west_channel {args} {
  set block [ord::get_db_block]
  lassign [west_channel_cells $block] west_edge cells
  foreach inst $cells {
    $inst setPlacementStatus FIRM
  }
  set core [$block getCoreArea]
  set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] $west_edge [$core yMax]]
  $blockage setSoft
  global_placement {*}$args
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
  set west 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [lindex [$inst getLocation] 0] < $west_edge} {
      incr west
    }
  }
  puts "gpl_west: $west cells in the west channel after the second pass"
}
