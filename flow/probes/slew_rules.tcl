# Probe: the slew stage's three rules on bad inputs of their own
# Not a stage. Run from the repository with REVISION and BUILD_DIR set, on a build that holds the slew stage's
# database and SPEF (5_3_slew.odb, 5_3_slew.spef). It takes the slew stage's three finders, electrical_violations,
# hold_endpoints and slow_clock_sinks, from flow/scripts/eco_slew.tcl as written, counts on the clean database,
# then spoils one chosen place for each rule in the timer only (a load on a data net, a wire delay into a
# register's clock pin, a load on a clock leaf net) and counts again. Each rule must name its spoiled place.
# Nothing is written. The last line is SLEW RULES PROBE PASS or SLEW RULES PROBE FAIL.

source flow/scripts/setup.tcl
read_db $results/5_3_slew.odb
set block [ord::get_db_block]
source flow/scripts/timing.tcl
read_corners
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_3_slew.spef
}
read_built_constraints
report_slack "Slew stage"

# Take the finders and their limits from the stage script
set source [open flow/scripts/eco_slew.tcl]
set text [read $source]
close $source
set command ""
set taken {}
foreach line [split $text "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^proc (electrical_violations|hold_endpoints|slow_clock_sinks) } $command -> name]} {
    eval $command
    lappend taken $name
  } elseif {[regexp {^set (hold_margin|clock_slew_limit) (\S+)} $command -> name value]} {
    set $name $value
    lappend taken $name
  }
  set command ""
}
if {[llength $taken] != 5} {
  puts "SLEW RULES PROBE FAIL: took [lsort $taken] from flow/scripts/eco_slew.tcl, not the three finders and two limits"
  exit 1
}
puts "Took [join [lsort $taken] {, }] from flow/scripts/eco_slew.tcl"

proc count_all {label} {
  global electrical_pins hold_margin clock_slew_limit
  set electrical [electrical_violations]
  set hold [hold_endpoints $hold_margin]
  set clock [slow_clock_sinks $clock_slew_limit]
  puts [format "%s: %d pins over the slew or capacitance limit, %d endpoints under %s ps of hold at FF,\
    %d clock sinks over %s ps of slew at SS" $label $electrical [llength $hold] $hold_margin [llength $clock] \
    $clock_slew_limit]
  return [list $electrical_pins $hold $clock]
}

set clean [count_all "Clean"]

# Choose the places
# A data net of one load driven by a one-drive cell, an endpoint with 10 to 40 ps of hold at FF, and the clock
# pin of a register whose slew at SS is under 45 ps.
set data_net ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUFx2_ASAP7_75t_R $master] && ![string match INVx1_ASAP7_75t_R $master]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 2 && [$net getSigType] eq "SIGNAL"} {
    set data_net [$net getName]
    set data_driver "[$inst getName]/Y"
    break
  }
}
set hold_pin ""
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 2000 -endpoint_path_count 1 \
    -slack_min 10 -slack_max 40] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[regexp {^(.*)/D$} $name -> register]} {
    set hold_pin $name
    set hold_register $register
    set hold_before [get_property $path slack]
    break
  }
}
set clock_pin ""
dict for {clock sinks} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $sinks {
    set name [get_full_name $pin]
    if {[regexp {/CLK$} $name] && [get_property $pin slew_max] < 45} {
      set clock_pin $name
      set clock_slew_before [get_property $pin slew_max]
      break
    }
  }
  if {$clock_pin ne ""} {
    break
  }
}
foreach {what value} [list "data net" $data_net "hold endpoint" $hold_pin "clock pin" $clock_pin] {
  if {$value eq ""} {
    puts "SLEW RULES PROBE FAIL: found no $what to spoil"
    exit 1
  }
}

# Spoil them in the timer
# 60 fF on the data net; a 60 ps wire at FF into the hold register's clock pin, which delays its capture edge; 25 fF
# on the clock pin's leaf net.
set_load 60 [get_nets $data_net]
set clock_driver ""
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $hold_register/CLK]]] {
  if {[get_property $pin direction] eq "output"} {
    set clock_driver [get_full_name $pin]
  }
}
if {$clock_driver eq ""} {
  puts "SLEW RULES PROBE FAIL: found no driver of the clock net of $hold_register/CLK"
  exit 1
}
set_assigned_delay -net -corner fast -from [get_pins $clock_driver] -to [get_pins $hold_register/CLK] 60
set leaf_net [get_full_name [get_nets -of_objects [get_pins $clock_pin]]]
set_load 80 [get_nets $leaf_net]
puts "Spoiled: 60 fF on $data_net (driver $data_driver); 60 ps from $clock_driver to $hold_register/CLK\
  (hold at FF [format %.1f $hold_before] ps on $hold_pin); 80 fF on $leaf_net ($clock_pin, [format %.1f \
  $clock_slew_before] ps of slew at SS)"
set hold_after [get_property [get_pins $hold_pin] slack_min]
set clock_slew_after [get_property [get_pins $clock_pin] slew_max]
puts [format "After: hold slack at FF on %s %.1f ps, slew at SS on %s %.1f ps" $hold_pin $hold_after $clock_pin \
  $clock_slew_after]
# A spoil that leaves its place inside the rule's limit tests nothing
if {$hold_after >= $hold_margin || $clock_slew_after <= $clock_slew_limit} {
  puts "SLEW RULES PROBE FAIL: a spoiled place is still inside its rule's limit"
  exit 1
}

set spoiled [count_all "Spoiled"]
lassign $spoiled electrical hold clock
set failures 0
set electrical_named 0
foreach pin [get_pins -of_objects [get_nets $data_net]] {
  if {[get_full_name $pin] in $electrical} {
    set electrical_named 1
  }
}
foreach {rule named place} [list electrical_violations $electrical_named $data_net \
    hold_endpoints [expr {$hold_pin in $hold}] $hold_pin \
    slow_clock_sinks [expr {$clock_pin in $clock}] $clock_pin] {
  if {$named} {
    puts "PASS     $rule names $place"
  } else {
    puts "FAIL     $rule does not name $place"
    incr failures
  }
}
if {$failures == 0} {
  puts "SLEW RULES PROBE PASS"
} else {
  puts "SLEW RULES PROBE FAIL"
  exit 1
}
