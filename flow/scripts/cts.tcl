# Clock tree

source flow/scripts/setup.tcl
read_db $results/3_place.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Read the slow and fast corners and the functional constraints
source flow/scripts/timing.tcl
read_corners
read_sdc flow/constraints/func.sdc

# Set the wire parasitics
# Tree wires are estimated on M5, where the tree is routed, not at the platform's 51 ohm/um.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Keep the platform's barred cells out of the tree and of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}

# Name the clock buffers
# The tree uses SLVT buffers, because LVT ones left the gated registers 50 ps later at the slow corner.
set trunk_master BUFx16f_ASAP7_75t_SL
set tree_masters {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set sram_buffer_master BUFx12f_ASAP7_75t_SL
set delay_master BUFx4_ASAP7_75t_L

# Find the clock gates of each clock
proc gated_nets {clock_net} {
  set nets {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  return $nets
}

# Detach the SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers, so
# they are joined to the register tree once it is built.
set core_clock_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach iterm [$core_clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}
puts "Detached [llength $sram_clock_pins] SRAM clock pins"

# Find the centroid of the register clock pins
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach net [concat [list $core_clock_net] [gated_nets $core_clock_net]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
  }
}
set tap_x [expr {$sum_x / $sinks / $dbu}]
set tap_y [expr {$sum_y / $sinks / $dbu}]
puts [format "Centroid of %d clk sinks at %.1f %.1f um" $sinks $tap_x $tap_y]

# Place a clock buffer on the legal row nearest a point
proc place_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set site_width 54
  set row_height 270
  set core [$block getCoreArea]
  set x_dbu [expr {[$core xMin] + $site_width * round(($x * $dbu - [$core xMin]) / $site_width)}]
  set y_dbu [expr {[$core yMin] + $row_height * round(($y * $dbu - [$core yMin]) / $row_height)}]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus PLACED
  return $inst
}

# Chain the trunk from the clock pin to the tap
# The trunk runs east on M6 along the south edge and north on M7 to the centroid, with a buffer at the
# corner, so each of its nets is a straight run on one layer.
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set core_bottom [expr {[[$block getCoreArea] yMin] / $dbu}]
set trunk_points [list \
  [list clock_trunk_0 $entry_x $core_bottom] \
  [list clock_trunk_1 $tap_x $core_bottom] \
  [list clock_tap $tap_x $tap_y]]
set loads [$core_clock_net getITerms]
set previous_net $core_clock_net
set trunk_nets {}
foreach point $trunk_points {
  lassign $point name x y
  set inst [place_clock_buffer $name $trunk_master $x $y]
  [$inst findITerm A] connect $previous_net
  set previous_net [odb::dbNet_create $block ${name}_net]
  $previous_net setSigType CLOCK
  [$inst findITerm Y] connect $previous_net
  lappend trunk_nets $previous_net
  puts [format "  %-14s %s at %.1f %.1f um" $name $trunk_master $x $y]
}
set tap_net $previous_net
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $tap_net
}

# Legalize the trunk before the tree is built from the tap
detailed_placement

# Give the trunk a double width and spacing on M6 and M7
# The layers below keep their own width, because double-width M4 and M5 at the via stacks broke the
# rectangle rule of the router's checker (15 markers).
create_ndr -name clock_trunk -width {M6 0.064 M7 0.064} -spacing {M6 0.064 M7 0.064}
foreach net [lrange $trunk_nets 0 end-1] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Build the core tree from the tap and the register port tree from its pin
# Every gated net is listed, because the builder makes no tree below a clock gate that is left out. The names
# go as one plain string, since a Tcl list would brace the escaped ones.
set register_clock_net [[$block findBTerm reg_clk] getNet]
set tree_nets [concat [list $tap_net] [gated_nets $tap_net] [list $register_clock_net] [gated_nets $register_clock_net]]
puts "[clock format [clock seconds] -format %T] Tree from [llength $tree_nets] nets"
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -buf_list $tree_masters -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_enable -apply_ndr none -dont_use_dummy_load

# Drop the builder's root buffers behind the tap
# The builder starts each of its two trees (the registers and the clock gates) with a root buffer on the tap's
# net, within 20 um of the tap, so the tap and the roots were two buffers in a row at the centroid, and the
# latest sinks missed the plan's 350 ps after routing (359.5 ps in route_a_9, 373.8 ps in route_b_6). Each root
# buffer's loads therefore move onto the tap's net, and the tap, a BUFx16f, drives them itself. On estimated
# wires the repaired trees' latest sinks then came 20.1 ps (A) and 17.2 ps (B) earlier, with skew 7.5 ps and
# 2.2 ps lower (runs/tree_root.rst).
set root_buffers {}
foreach iterm [$tap_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    lappend root_buffers [$iterm getInst]
  }
}
$tap_net setDoNotTouch 0
foreach inst $root_buffers {
  set out_net [[$inst findITerm Y] getNet]
  $out_net setDoNotTouch 0
  $inst setDoNotTouch 0
  set loads {}
  foreach load [$out_net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $tap_net
  }
  puts "Dropped the root buffer [$inst getName]: [llength $loads] loads now on the tap"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Put the root buffer of each gated tree beside its clock gate
# The builder places a gated tree's root buffer near the middle of its registers, so the clock gate, the
# weakest cell on the path, drove up to 40 um of wire: 80 ps and a 136 ps slew at the slow corner. Beside the
# gate, the root buffer drives that wire instead.
set moved_roots 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    continue
  }
  lassign [$gate getLocation] x y
  [lindex $loads 0] setLocation $x $y
  incr moved_roots
}
detailed_placement
puts "Moved $moved_roots gated tree roots beside their clock gates"

# Strengthen the clock gates whose root buffer could not stay beside them
# A gate in a full band, such as the fabric band, keeps its root buffer up to 40 um away once the buffers are
# legalized, so it gets a gate strong enough for that wire.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set strengthened 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] gate_x gate_y
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $gate_x) + abs($y - $gate_y) > 5.0 * $dbu} {
        $gate swapMaster $strong_gate
        incr strengthened
        break
      }
    }
  }
}
detailed_placement
puts "Strengthened $strengthened clock gates whose tree root stands over 5 um away"

# Find the leaf nets of the ungated core tree
proc leaf_nets {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set leaves [concat $leaves [leaf_nets [[$inst findITerm Y] getNet]]]
    } elseif {![string match ICG* [$master getName]]} {
      set drives_register 1
    }
  }
  if {$drives_register} {
    lappend leaves $net
  }
  return $leaves
}
set leaves [leaf_nets $tap_net]
puts "Ungated core tree: [llength $leaves] leaf nets"

# Join each SRAM to the tree through a buffer of its own
# Each clock pin loads 25 fF, too much for a leaf, so a buffer beside the pins hangs on the input net of
# the nearest leaf buffer and arrives about as the leaf's registers do.
set sram_buffers {}
foreach inst [lsort -unique [lmap iterm $sram_clock_pins {$iterm getInst}]] {
  set pins [lmap iterm $sram_clock_pins {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent_net [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set name "clock_sram_[llength $sram_buffers]"
  set side [expr {[$inst getOrient] eq "MY" ? 1.0 : -1.5}]
  set buffer [place_clock_buffer $name $sram_buffer_master [expr {$pin_x / $dbu + $side}] [expr {$pin_y / $dbu}]]
  [$buffer findITerm A] connect $parent_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  lappend sram_buffers $buffer
  puts [format "  %s on %s through %s" [$inst getName] [$parent_net getName] $name]
}

# Legalize the clock buffers
detailed_placement

# Find the register and SRAM clock pins below a net
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set sinks [concat $sinks [sinks_below [[$inst findITerm Y] getNet]]]
    } elseif {[string match ICG* $master]} {
      set sinks [concat $sinks [sinks_below [[$inst findITerm GCLK] getNet]]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Find the clock gate outputs below a net
proc gated_nets_below {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[string match BUF* $master]} {
      set nets [concat $nets [gated_nets_below [[$inst findITerm Y] getNet]]]
    } elseif {[string match ICG* $master]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  return $nets
}

# Sort the core clock's sinks into groups that can be delayed alone
# A group is a clock gate with its registers, the registers of one ungated leaf, or one SRAM behind its
# buffer. Each group has the pins that a delay buffer goes in front of, and a sample of its sinks.
proc clock_groups {tap_net} {
  set groups {}
  foreach net [leaf_nets $tap_net] {
    set driver [[$net getFirstOutput] getInst]
    if {[string match clock_sram_* [$driver getName]]} {
      dict set groups [$driver getName] [list [list [$driver findITerm A]] [sinks_below $net]]
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ![string match BUF* $master] && ![string match ICG* $master]} {
        lappend entries $iterm
      }
    }
    dict set groups [$net getName] [list $entries [lmap iterm $entries {
      format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  foreach net [gated_nets_below $tap_net] {
    set inst [[$net getFirstOutput] getInst]
    dict set groups [$inst getName] [list [list [$inst findITerm CLK]] [sinks_below $net]]
  }
  return $groups
}

# Measure the mean latency of each group from a sample of its sinks
proc group_latencies {groups} {
  sta::worst_slack_cmd max
  set means {}
  dict for {name group} $groups {
    set sinks [lindex $group 1]
    set step [expr {max(1, [llength $sinks] / 8)}]
    set times {}
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
      lappend times [latency [lindex $sinks $index]]
    }
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Balance the clock groups
# The builder balances no gated branch against the others, so each group that arrives early gets a chain of
# delay buffers ahead of it, about 22 ps a buffer, and a second pass trims what is left. The target is the
# mean latency of the gated registers, which are most of the registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set groups [clock_groups $tap_net]
set means [group_latencies $groups]
set weighted 0.0
set count 0
dict for {name group} $groups {
  if {[string match ICG* [[[[lindex $group 0 0] getInst] getMaster] getName]]} {
    set weighted [expr {$weighted + [dict get $means $name] * [llength [lindex $group 1]]}]
    incr count [llength [lindex $group 1]]
  }
}
set target [expr {$weighted / $count}]
puts [format "Balancing %d clock groups to %.1f ps" [dict size $groups] $target]

set delays 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set inserted 0
  dict for {name group} $groups {
    set chain [expr {int(($target - [dict get $means $name] + 8.0) / 22.0)}]
    set entries [lindex $group 0]
    set sum_x 0
    set sum_y 0
    foreach iterm $entries {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {$sum_x / [llength $entries] / $dbu}] [expr {$sum_y / [llength $entries] / $dbu}]]
    for {set link 0} {$link < $chain} {incr link} {
      set net [[lindex $entries 0] getNet]
      insert_buffer -buffer_cell $delay_master -net [$net getName] \
        -load_pins [lmap iterm $entries {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
        -location $location -buffer_name clock_delay_$delays -net_name clock_delay_${delays}_net
      [[lindex $entries 0] getNet] setSigType CLOCK
      incr delays
      incr inserted
    }
  }
  if {!$inserted} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set means [group_latencies $groups]
  set early [tcl::mathfunc::min {*}[dict values $means]]
  set late [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "  pass %d: %d delay buffers, group means from %.1f to %.1f ps" $pass $inserted $early $late]
}
puts "Inserted $delays delay buffers"

report_tree "Clock tree"

# Save the tree before repair
write_db $results/4_1_tree.odb
puts "Wrote $results/4_1_tree.odb"

# Read the constraints again against the built tree
read_built_constraints
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]
estimate_parasitics -placement
report_slack "Clock tree"

# Repair setup and then hold at both corners
# Hold gets a few ps of margin for the difference between this estimate and extracted wires.
puts "[clock format [clock seconds] -format %T] Timing repair"
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -allow_setup_violations

# Legalize the repairs
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement
report_slack "After repair"
report_tree "After repair"

# Report timing, area and threshold voltages
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -corner slow \
  > $results/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -corner fast \
  > $results/4_cts_hold_paths.rpt
report_cells "After repair"

# Save the tree
write_db $results/4_cts.odb
puts "Wrote $results/4_cts.odb"
