# Split the loads of a wide net over clones of its driver
# repair_design buffers on the resizer's own wire estimate, not on the SPEF that the ECO and the slew stage
# read: there it reports no estimated parasitics and falls back on wire-load models (EST-0027). On revision A's
# ECO (eco_a_7) it left net5493, 87 OA211 C pins behind one BUFx10 with 29.8 fF of routed wire, at up to 342 ps
# of slew at FF, and routing every net again took the slew stage's count from 20 pins to 33 (slew_a_1,
# runs/signoff_5.rst). A net chosen here, driven by one buffer or inverter and with at least the minimum loads,
# has its loads halved along the longer side of their box until no group holds more than the group size; the
# driver keeps the first group and a clone of it, placed at each other group's centre and fed from the driver's
# input net, drives each of the others. A clone is the same logic, so the path depth stays. The caller has
# started an incremental global route and legalizes the clones afterwards.

# Halve a list of loads along the longer side of their box until each group holds at most limit loads
proc bisect_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set points {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs {}; set ys {}
  foreach point $points { lappend xs [lindex $point 1]; lappend ys [lindex $point 2] }
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted {}
  foreach point [lsort -integer -index $index $points] { lappend sorted [lindex $point 0] }
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [bisect_loads [lrange $sorted $half end] $limit]]
}

# Pins on signal nets of at least min_loads loads whose slew at a load reaches threshold ps at either corner
# A net with a clock pin among its loads is left alone: the tree is the tree builder's. The slew is the
# timer's worst over the loaded corners, on whatever parasitics the caller has read.
proc wide_net_pins_near_limit {threshold min_loads} {
  set block [ord::get_db_block]
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked || [llength $loads] < $min_loads} {
      continue
    }
    set worst 0.0
    set worst_pin ""
    foreach iterm $loads {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      if {![string is double -strict $slew]} {
        error "wide_net_pins_near_limit: no slew read at $name ($slew)"
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
    if {$worst >= $threshold} {
      puts [format "  %s: %d loads, %.1f ps at %s" [$net getName] [llength $loads] $worst $worst_pin]
      lappend pins $worst_pin
    }
  }
  return $pins
}

# Split the nets of the given pins; label heads each line of the log
proc split_wide_nets {pin_names min_loads group_loads label} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin_name $pin_names {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set clones 0
  dict for {name net} $nets {
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set inputs {}
    if {[llength $drivers] == 1} {
      set driver [[lindex $drivers 0] getInst]
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] || [llength $loads] < $min_loads
        || [llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      puts "$label: $name ([llength $loads] loads) left to repair_design"
      continue
    }
    set input_net [[lindex $inputs 0] getNet]
    set input_pin [[[lindex $inputs 0] getMTerm] getName]
    set output_pin [[[lindex $drivers 0] getMTerm] getName]
    set groups [bisect_loads $loads $group_loads]
    set k 0
    foreach group [lrange $groups 1 end] {
      incr k
      set clone_name "[$driver getName]_split$k"
      set group_name "${name}_split$k"
      while {[$block findInst $clone_name] ne "NULL" || [$block findNet $group_name] ne "NULL"} {
        append clone_name _
        append group_name _
      }
      set clone [odb::dbInst_create $block [$driver getMaster] $clone_name]
      set group_net [odb::dbNet_create $block $group_name]
      [$clone findITerm $input_pin] connect $input_net
      [$clone findITerm $output_pin] connect $group_net
      set sum_x 0; set sum_y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set core [$block getCoreArea]
      set x [expr {[$core xMin] + 54 * round(($sum_x / [llength $group] - [$core xMin]) / 54.0)}]
      set y [expr {[$core yMin] + 270 * round(($sum_y / [llength $group] - [$core yMin]) / 270.0)}]
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones
    }
    set master [[$driver getMaster] getName]
    set sizes [lmap group $groups {llength $group}]
    puts "$label: $name ([llength $loads] loads) split over [llength $groups] drivers of $master: $sizes"
  }
  global_connect
  return $clones
}
