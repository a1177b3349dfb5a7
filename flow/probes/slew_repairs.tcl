# Probe: the slew stage's hold and slew repairs on bad inputs of their own
# Not a stage. Run from the repository with REVISION, BUILD_DIR (a build that holds the ECO's database and SPEF,
# 5_2_eco.odb and 5_2_eco.spef) and PROBE_DIR (a scratch build folder) set, in two steps:
#
#   STEP=spoil  reads the ECO's database and wires as the slew stage does, and spoils two places in a copy:
#               it removes the hold buffers of one register's shortest path at FF, so that the register misses
#               hold, and gives the driver of the data pin with the worst slew at SS its RVT twin (same outline
#               and pins), so that the pin goes over Liberty's 320 ps. It writes the copy as PROBE_DIR's
#               5_2_eco.odb, with the ECO's SPEF beside it, and the two places in spoiled_places.tcl.
#   (then the slew stage itself: BUILD_DIR=PROBE_DIR, flow/scripts/eco_slew.tcl, as the stage's make rule runs it)
#   STEP=check  reads the stage's result in PROBE_DIR (5_3_slew.odb and 5_3_slew.spef) and times the two places:
#               the register's hold at FF and the pin's slew at SS.
#
# The last line of each step is SLEW REPAIRS PROBE with its outcome; STEP=check ends in PASS when both places
# are repaired, and in FAIL otherwise. A place that cannot be spoiled ends STEP=spoil in FAIL.

source flow/scripts/setup.tcl
set step $::env(STEP)
set source_results $results
set results $::env(PROBE_DIR)/$level
file mkdir $results
source flow/scripts/timing.tcl
source flow/scripts/undriven_hold.tcl
set slew_limit 320.0

proc fail {message} {
  puts "SLEW REPAIRS PROBE FAIL: $message"
  exit 1
}

# The pins over a slew limit at a corner, with their slew in ps
# The report's lines read: pin, limit, slew, slack (VIOLATED). A line that is not understood stops the probe.
proc slews_over {limit corner} {
  global slew_limit
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set report [sta::redirect_string_end]
  set_max_transition $slew_limit [current_design]
  set slews {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name line_limit slew]} {
      dict set slews $pin_name $slew
    } elseif {[string match "*VIOLATED*" $line]} {
      fail "slew report line not understood: $line"
    }
  }
  return $slews
}

if {$step eq "spoil"} {
  read_db $source_results/5_2_eco.odb
  set block [ord::get_db_block]
  read_corners
  foreach corner {slow fast} {
    read_spef -corner $corner $source_results/5_2_eco.spef
  }
  read_built_constraints_undriven_hold

  # The register: the first endpoint, from the shortest paths at FF, whose path runs through cells named as hold
  # buffers, and which misses hold once they are gone
  set hold_pin ""
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 \
      -slack_min 5 -slack_max 60] {
    set buffers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_property $pin direction] eq "output"
          && [regexp {^hold[0-9]+$} [get_full_name $cell]]} {
        lappend buffers [get_full_name $cell]
      }
    }
    if {[llength $buffers] >= 2 && [regexp {/D$} [get_full_name [get_property $path endpoint]]]} {
      set hold_pin [get_full_name [get_property $path endpoint]]
      set hold_before [get_property $path slack]
      break
    }
  }
  if {$hold_pin eq ""} {
    fail "no register path at FF with two or more hold buffers and 5 to 60 ps of hold"
  }
  puts [format "Register %s: hold %.1f ps at FF through %d hold buffers: %s" $hold_pin $hold_before \
    [llength $buffers] [join $buffers {, }]]
  # remove_buffers with no name would take every buffer of the design, so the names are checked first.
  foreach name $buffers {
    if {[$block findInst $name] eq "NULL"} {
      fail "hold buffer $name not found"
    }
  }
  remove_buffers {*}$buffers
  set hold_after [get_property [get_pins $hold_pin] slack_min]
  puts [format "Register %s: hold %.1f ps at FF without them" $hold_pin $hold_after]
  if {$hold_after >= 0.0} {
    fail "removing the hold buffers left $hold_pin at $hold_after ps of hold"
  }

  # The data pin: the worst slew pins at SS under a lowered limit, each tried until its driver's RVT twin takes
  # it over the limit
  set slew_pin ""
  set candidates [slews_over 250.0 slow]
  set ordered {}
  dict for {pin_name slew} $candidates {
    lappend ordered [list $pin_name $slew]
  }
  foreach entry [lsort -real -decreasing -index 1 $ordered] {
    set pin_name [lindex $entry 0]
    set slew [dict get $candidates $pin_name]
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] eq "CLOCK"} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq "" || [get_cells -quiet -of_objects $driver] eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || ![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    set after [slews_over $slew_limit slow]
    if {[dict exists $after $pin_name]} {
      set slew_pin $pin_name
      puts "Data pin $pin_name: slew $slew ps at SS, [dict get $after $pin_name] ps with its driver [$inst getName]\
        from $master to ${base}_ASAP7_75t_R"
      break
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  if {$slew_pin eq ""} {
    fail "no data pin went over $slew_limit ps at SS with its driver's RVT twin"
  }

  write_db $results/5_2_eco.odb
  file copy -force $source_results/5_2_eco.spef $results/5_2_eco.spef
  set places [open $results/spoiled_places.tcl w]
  puts $places "set hold_pin {$hold_pin}"
  puts $places "set slew_pin {$slew_pin}"
  close $places
  puts "SLEW REPAIRS PROBE SPOILED: $hold_pin misses hold at FF, $slew_pin is over $slew_limit ps at SS;\
    written to $results"
} elseif {$step eq "check"} {
  source $results/spoiled_places.tcl
  read_db $results/5_3_slew.odb
  read_corners
  foreach corner {slow fast} {
    read_spef -corner $corner $results/5_3_slew.spef
  }
  read_built_constraints_undriven_hold
  set path [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $hold_pin]] 0]
  set hold [get_property $path slack]
  set buffers {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && [string match slew_hold_* [get_full_name $cell]]} {
      lappend buffers [get_full_name $cell]
    }
  }
  puts [format "Register %s: hold %.1f ps at FF, through the slew stage's buffers %s" $hold_pin $hold \
    [join [lsort -unique $buffers] {, }]]
  # A pin under 100 ps is not listed, and counts as 100 ps.
  set listed [slews_over 100.0 slow]
  set slew [expr {[dict exists $listed $slew_pin] ? [dict get $listed $slew_pin] : 100.0}]
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $slew_pin]] -filter "direction==output"]
  puts "Data pin $slew_pin: slew $slew ps at SS, driven by [get_full_name $driver]\
    ([get_property [get_cells -of_objects $driver] ref_name])"
  if {$hold >= 0.0 && $slew <= $slew_limit} {
    puts "SLEW REPAIRS PROBE PASS: both spoiled places repaired"
  } else {
    fail "hold $hold ps at $hold_pin, slew $slew ps at $slew_pin"
  }
} else {
  error "STEP must be spoil or check, not $step"
}
