# Floorplan and scan check

# Read the revision's settings
set revision $::env(REVISION)
source flow/revision_$revision.tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/$level/3_place.odb"}]
set netlist $build/synth/1_synth.v
puts "Checking revision $revision ($level) in $database"

# Read revision A's share of the width for the kept pins
set revision_a [interp create]
$revision_a eval [list source flow/revision_a.tcl]
set kept_pin_share [$revision_a eval {set kept_pin_share}]
interp delete $revision_a

# Row pieces narrower than this get no tap cell
set tap_safe_width 14.0

# Count failures and checks that could not run
set failures 0
set not_run 0

# Print each item as it is judged
proc report {item passed detail} {
  global failures
  if {$passed} {
    puts "PASS     $item: $detail"
  } else {
    puts "FAIL     $item: $detail"
    incr failures
  }
}

proc report_not_run {item detail} {
  global not_run
  puts "NOT RUN  $item: $detail"
  incr not_run
}

# Convert database units and sizes
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Read the placed database
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Sort the instances
set macros {}
set taps {}
set flops {}
set placed_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {$type eq "CORE_WELLTAP"} {
    lappend taps $inst
  } elseif {![string match CORE_SPACER* $type] && ![string match ENDCAP* $type]} {
    set placed_cell_area [expr {$placed_cell_area + [master_area $master]}]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend flops $inst
    }
  }
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
}

# Sum the starting cell area from the synthesized netlist
# The floorplan sizes the core after the scan swap, so each flop outside a reset synchronizer counts at the
# area of its scan twin. A reset synchronizer is an instance that holds a flop with an asynchronous clear.
set netlist_cells {}
set synchronizers {}
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s*\($} $line -> type name]} {
    lappend netlist_cells $type $name
    if {[string match DFFASRHQN* $type]} {
      dict set synchronizers [regsub {\.[^.]+$} $name ""] 1
    }
  }
}
close $file
set cell_area 0.0
foreach {type name} $netlist_cells {
  set master [[ord::get_db] findMaster $type]
  if {$master eq "NULL"} {
    error "$netlist names $type, which no LEF defines"
  }
  if {[$master isBlock]} {
    continue
  }
  set scope [regsub {\.[^.]+$} $name ""]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $type -> drive vt] && ![dict exists $synchronizers $scope]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "Netlist %s: %d cells, %.1f um2 with scan flops; macros %.1f um2; reset synchronizers %s" $netlist \
  [expr {[llength $netlist_cells] / 2}] $cell_area $macro_area [join [dict keys $synchronizers] {, }]]

# Check the starting utilization
# Revision B keeps revision A's height and cells on a narrower core, so its target follows from revision A's.
set free_area [expr {$core_width * $core_height - $macro_area}]
set utilization_now [expr {$cell_area / $free_area}]
set target [expr {$cell_area / ($width_share * ($cell_area / $utilization + $macro_area) - $macro_area)}]
report utilization [expr {abs($utilization_now - $target) <= 0.01}] \
  [format "%.1f%% at the start against a target of %.1f%% (within 1 point)" [expr {100 * $utilization_now}] [expr {100 * $target}]]
puts [format "INFO     placed utilization %.1f%% with the flow's buffers, taps excluded" [expr {100 * $placed_cell_area / $free_area}]]

# Check the outline's proportions
set ratio [expr {$core_width / $core_height}]
set ratio_target [expr {$aspect_ratio * $width_share}]
report outline [expr {abs($ratio - $ratio_target) <= 0.05 * $ratio_target}] \
  [format "core width over height %.3f against %.3f (within 5%%)" $ratio $ratio_target]

# Check the east strip
if {$strip_share > 0} {
  set strip_left [expr {$core_right - $strip_share * $die_width}]
  set macro_limit [expr {min($strip_left, $core_right - $east_macro_clearance)}]
  set intruders {}
  foreach inst $macros {
    if {[microns [[$inst getBBox] xMax]] > $macro_limit + 0.001} {
      lappend intruders [$inst getName]
    }
  }
  report strip [expr {[llength $intruders] == 0}] \
    [format "no macro east of %.3f um (strip from %.3f um, clearance %.2f um)%s" $macro_limit $strip_left \
      $east_macro_clearance [expr {[llength $intruders] ? ": [join $intruders {, }]" : ""}]]
} else {
  puts "INFO     strip: revision $revision has no east strip"
}

# Find each signal pin's edge
# A pin counts for an edge when its shapes touch that side of the die.
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    return {}
  }
  set left [[lindex $boxes 0] xMin]
  set bottom [[lindex $boxes 0] yMin]
  set right [[lindex $boxes 0] xMax]
  set top [[lindex $boxes 0] yMax]
  foreach box $boxes {
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  return [list [microns $left] [microns $bottom] [microns $right] [microns $top]]
}

proc pin_edge {box} {
  global die_left die_bottom die_right die_top
  lassign $box left bottom right top
  set tolerance 0.01
  if {$bottom - $die_bottom <= $tolerance} { return south }
  if {$die_top - $top <= $tolerance} { return north }
  if {$left - $die_left <= $tolerance} { return west }
  if {$die_right - $right <= $tolerance} { return east }
  return inside
}

# Check the pin sides
# The clock must enter within a tenth of the die's height of the southwest corner.
set pin_rules {
  dfi_*     south
  fab_*     north
  sch_*     west
  reg_*     east
  scan_*    west
  test_mode west
  clk       {south west}
  rst_n     {south west}
}
set corner_reach [expr {0.1 * $die_height}]
# Take revision A's die width from its own floorplan, because revision B's width is rounded to the grid
if {$width_share == 1.0} {
  set die_width_a $die_width
} else {
  set database_a $build/penticton_ecc/2_1_floorplan.odb
  if {![file readable $database_a]} {
    puts "FAIL     kept_pins: cannot read revision A's floorplan $database_a"
    exit 1
  }
  set db_a [odb::dbDatabase_create]
  odb::read_db $db_a $database_a
  set block_a [[$db_a getChip] getBlock]
  set die_width_a [expr {double([[$block_a getDieArea] dx]) / [$block_a getDbUnitsPerMicron]}]
}
set kept_limit [expr {$kept_pin_share * $die_width_a}]
set side_misses {}
set kept_misses {}
set unplaced {}
dict set pin_counts total 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {![llength $box]} {
    lappend unplaced $name
    continue
  }
  set edge [pin_edge $box]
  set expected ""
  foreach {pattern sides} $pin_rules {
    if {[string match $pattern $name]} {
      set expected $sides
      break
    }
  }
  lassign $box left bottom right top
  if {$edge ni $expected} {
    lappend side_misses "$name on $edge, expected [join $expected { or }]"
  } elseif {$name eq "clk" && ($left - $die_left > $corner_reach || $bottom - $die_bottom > $corner_reach)} {
    lappend side_misses [format "clk at (%.2f, %.2f), more than %.1f um from the southwest corner" $left $bottom $corner_reach]
  }
  if {$edge in {north south} && $right > $kept_limit + 0.001} {
    lappend kept_misses [format "%s at %.3f um" $name $right]
  }
  dict incr pin_counts total
}
report pins_placed [expr {[llength $unplaced] == 0}] \
  "[llength $unplaced] signal pins have no shape[expr {[llength $unplaced] ? ": [join [lrange $unplaced 0 9] {, }]" : ""}]"
report pin_sides [expr {[llength $side_misses] == 0}] \
  "[dict get $pin_counts total] signal pins checked, [llength $side_misses] misplaced[expr {[llength $side_misses] ? ": [join [lrange $side_misses 0 9] {; }]" : ""}]"
report kept_pins [expr {[llength $kept_misses] == 0}] \
  [format "north and south pins west of %.3f um (%.0f%% of revision A's die width), %d beyond%s" $kept_limit \
    [expr {100 * $kept_pin_share}] [llength $kept_misses] [expr {[llength $kept_misses] ? ": [join [lrange $kept_misses 0 9] {, }]" : ""}]]

# Check the macro count and orientations
# Only R0 and MY keep the M4 pins on track, and each raw store faces its pins to the logic.
set orientation_misses {}
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    lappend orientation_misses "$name is $orientation"
  } elseif {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set facing [expr {[string match u_pc0* $name] ? "MY" : "R0"}]
    if {$orientation ne $facing} {
      lappend orientation_misses "$name is $orientation, its pins face the logic only as $facing"
    }
  }
}
report macro_count [expr {[llength $macros] == 16}] "[llength $macros] macros, 16 expected"
report macro_orientation [expr {[llength $orientation_misses] == 0}] \
  "[llength $orientation_misses] misoriented[expr {[llength $orientation_misses] ? ": [join $orientation_misses {; }]" : ""}]"

# Index the row pieces by their height
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] $row
}

# Check that each macro is flush or leaves tap-safe rows
# The row piece that ends beside either side of a macro must be wide enough to hold a tap. A macro flush with
# the core edge, or beside a channel without rows, has no such piece.
set narrow_pieces {}
foreach inst $macros {
  set macro_box [$inst getBBox]
  set touching {}
  dict for {y rows} $rows_at {
    if {$y < [$macro_box yMin] || $y >= [$macro_box yMax]} {
      continue
    }
    set west_piece ""
    set east_piece ""
    foreach row $rows {
      set box [$row getBBox]
      if {[$box xMax] <= [$macro_box xMin] && ($west_piece eq "" || [$box xMax] > [[$west_piece getBBox] xMax])} {
        set west_piece $row
      }
      if {[$box xMin] >= [$macro_box xMax] && ($east_piece eq "" || [$box xMin] < [[$east_piece getBBox] xMin])} {
        set east_piece $row
      }
    }
    foreach piece [list $west_piece $east_piece] side {west east} {
      if {$piece eq ""} {
        continue
      }
      set box [$piece getBBox]
      set width [microns [expr {[$box xMax] - [$box xMin]}]]
      if {$width < $tap_safe_width} {
        dict set touching $side $width
      }
    }
  }
  dict for {side width} $touching {
    lappend narrow_pieces [format "%s has a %.2f um row piece on its %s side" [$inst getName] $width $side]
  }
}
report macro_spacing [expr {[llength $narrow_pieces] == 0}] \
  [format "%d macros, %d with a row piece under %.0f um beside them%s" [llength $macros] [llength $narrow_pieces] \
    $tap_safe_width [expr {[llength $narrow_pieces] ? ": [join [lrange $narrow_pieces 0 9] {; }]" : ""}]]

# Check that every row piece holds a tap
set tap_count {}
foreach tap $taps {
  lassign [$tap getLocation] x y
  if {![dict exists $rows_at $y]} {
    continue
  }
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      dict incr tap_count [$row getName]
    }
  }
}
set rows_without {}
set row_count 0
foreach row [$block getRows] {
  incr row_count
  if {![dict exists $tap_count [$row getName]]} {
    lappend rows_without [$row getName]
  }
}
report taps [expr {[llength $taps] > 0 && [llength $rows_without] == 0}] \
  "[llength $taps] taps, [llength $rows_without] of $row_count row pieces without one[expr {[llength $rows_without] ? ": [join [lrange $rows_without 0 9] {, }]" : ""}]"

# Check the layers of pins and supply wires
# Nothing may lie above M7, and the supply pins must be on M7.
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high_shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high_shapes "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
set supply_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      incr supply_wires
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high_shapes "[$net getName] wire on [$layer getName]"
      }
    }
  }
}
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > $top_level} {
  lappend high_shapes "the block's routing layers reach level $max_layer"
}
report layers [expr {[llength $high_shapes] == 0 && $supply_wires > 0}] \
  "$supply_wires supply shapes, [llength $high_shapes] above M7[expr {[llength $high_shapes] ? ": [join [lrange $high_shapes 0 9] {; }]" : ""}]"
if {$max_layer <= 0} {
  puts "INFO     layers: the database holds no routing layer setting yet"
}

set supply_misses {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set on_m7 0
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
          set on_m7 1
        }
      }
    }
  }
  if {!$on_m7} {
    lappend supply_misses $name
  }
}
report supply_pins [expr {[llength $supply_misses] == 0}] \
  "VDD and VSS pins on M7[expr {[llength $supply_misses] ? ", missing for [join $supply_misses {, }]" : ""}]"

# Check that the grid reaches every macro
# Each macro's supply pins are on M4, so each supply net needs M4 to M5 and M5 to M6 cuts inside the macro's
# outline. With the stacked macros abutting, the top one got no M5 to M6 cut and its supplies were cut off.
set macro_supply_misses {}
set macro_count 0
foreach inst $macros {
  incr macro_count
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    set cuts {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax]
            || [$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax]} {
          continue
        }
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        dict incr cuts [[$via getBottomLayer] getName]
      }
    }
    foreach layer {M4 M5} {
      if {![dict exists $cuts $layer]} {
        lappend macro_supply_misses "[$inst getName] $name has no cut from $layer"
      }
    }
  }
}
report macro_supplies [expr {$macro_count > 0 && [llength $macro_supply_misses] == 0}] \
  "$macro_count macros, [llength $macro_supply_misses] supply connections missing[expr {[llength $macro_supply_misses] ? ": [join [lrange $macro_supply_misses 0 5] {; }]" : ""}]"

set wired_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
if {$wired_nets > 0} {
  report_not_run signal_wires "$wired_nets routed signal nets, whose layers this check does not read"
}

# Check the scan swap
# Every flop is a scan flop but those of the reset synchronizers.
set plain_flops {}
set scan_flops {}
foreach inst $flops {
  set master [[$inst getMaster] getName]
  if {[dict exists $synchronizers [regsub {\.[^.]+$} [$inst getName] ""]]} {
    if {[string match SDF* $master]} {
      lappend plain_flops "[$inst getName] (a synchronizer flop made a scan flop)"
    }
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } else {
    lappend plain_flops "[$inst getName] ($master)"
  }
}
report scan_swap [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] flops wrongly left or swapped[expr {[llength $plain_flops] ? ": [join [lrange $plain_flops 0 9] {, }]" : ""}]"

# Find the port that clocks a pin
# Clock buffers, inverters and clock gates are passed through their clock input.
proc clock_root {net} {
  global clock_roots
  set key [$net getName]
  if {[info exists clock_roots($key)]} {
    return $clock_roots($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  set clock_roots($key) $root
  return $root
}

# Find the scan inputs and scan outputs that a chain net reaches
# Buffers and inverters that the flow added on the chain are passed through.
proc chain_sinks {net depth} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      lappend sinks [list flop $inst]
    } elseif {$depth < 8 && [regexp {^(BUF|INV|HB)} $master]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[chain_sinks [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $sinks
}

# Check the scan chains once they are stitched
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net ne "NULL" && [llength [chain_sinks $net 0]] > 0} {
    incr stitched
  }
}
if {$stitched == 0} {
  report_not_run scan_chains "no scan input reaches a scan flop yet, so the chains are not stitched in this database"
} else {
  set on_chains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set item "chain_$chain"
    set expected_clock [expr {$chain == 15 ? "reg_clk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set problem ""
    set clocks {}
    while {$problem eq ""} {
      if {$net eq "NULL"} {
        set problem "the chain breaks on an unconnected pin"
        break
      }
      set sinks [chain_sinks $net 0]
      if {[llength $sinks] != 1} {
        set problem "[llength $sinks] scan sinks on net [$net getName]"
        break
      }
      lassign [lindex $sinks 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} {
          set problem "it ends at $target"
        }
        break
      }
      if {[dict exists $on_chains [$target getName]]} {
        set problem "[$target getName] is already on chain [dict get $on_chains [$target getName]]"
        break
      }
      dict set on_chains [$target getName] $chain
      lappend members $target
      set root [clock_root [[$target findITerm CLK] getNet]]
      if {$root ni $clocks} {
        lappend clocks $root
      }
      set net [[$target findITerm QN] getNet]
    }
    if {$problem eq "" && ![llength $members]} {
      set problem "it holds no flop"
    }
    if {$problem eq "" && $clocks ne [list $expected_clock]} {
      set problem "it is clocked by [join $clocks { and }], expected $expected_clock"
    }
    if {$problem eq "" && [regexp {\.first_stage(\[[0-9]+\])?\$} [[lindex $members end] getName]]} {
      set problem "it ends on a synchronizer's first stage, [[lindex $members end] getName]"
    }
    if {$problem eq ""} {
      report $item 1 "[llength $members] flops on $expected_clock"
    } else {
      report $item 0 "after [llength $members] flops, $problem"
    }
  }
  set missing [expr {[llength $scan_flops] - [dict size $on_chains]}]
  report chain_coverage [expr {$missing == 0}] "[dict size $on_chains] of [llength $scan_flops] scan flops on the chains"
}

# Sum up
# An item that could not be judged fails the check as well.
puts "Floorplan check of revision $revision: $failures failed, $not_run not run"
if {$failures > 0 || $not_run > 0} {
  exit 1
}
exit 0
