# ECO on the routed database
# The routed database is timed on its extracted wires, setup and hold are repaired, the cells that changed
# or moved are legalized, their nets are routed again, and the result is extracted and timed once more.

source flow/scripts/setup.tcl
read_db $results/5_route.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Read the corners, the constraints of the built tree and the extracted wires
source flow/scripts/timing.tcl
read_corners
read_built_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_route.spef
}
report_slack "Routed"

# Keep the routed database where nothing needs repair
# A repair reroutes the changed nets, and the router's pin access alone takes about 20 minutes, so a clean
# database is only copied.
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "Routed: $slew_violations slew and $cap_violations capacitance violations"
if {[sta::worst_slack -max -corner slow] >= 0.0 && [sta::worst_slack -min -corner fast] >= 2.0
    && [sta::worst_slack -min -corner slow] >= 2.0 && $slew_violations == 0 && $cap_violations == 0} {
  puts "ECO: nothing to repair"
  write_db $results/5_2_eco.odb
  puts "Wrote $results/5_2_eco.odb"
  file copy -force $results/5_route.spef $results/5_2_eco.spef
  report_slack "After ECO"
  exit
}

# Record where each cell stands and how it is placed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Find the endpoints whose hold slack at the fast corner is under a margin in ps
proc hold_endpoints {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return $pins
}

# Repair on the extracted wires
# Slew and capacitance get a margin, because a few pins came within 5 ps of the 320 ps limit after routing.
# Hold gets a margin for the fast corner's spread against sign-off's extraction, and the typical corner
# lies between the two that are repaired. The resizer leaves some hold endpoints unrepaired (RSZ-0064), so
# each of those gets a buffer of its own in front of its pin, for up to three rounds.
puts "[clock format [clock seconds] -format %T] Repair"
set hold_margin 8
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set hold_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set endpoints [hold_endpoints $hold_margin]
  puts "Hold round $round: [llength $endpoints] endpoints under $hold_margin ps"
  if {![llength $endpoints]} {
    break
  }
  foreach pin_name $endpoints {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -load_pins [list $pin_name] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco_hold_$hold_buffers \
      -net_name eco_hold_${hold_buffers}_net
    incr hold_buffers
  }
}
puts "ECO: $hold_buffers hold buffers placed by pin"

# Legalize only the new and resized cells
# Every other cell is locked, or the legalizer shifts most of the design by a site or so.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
check_placement

# Drop the wires of every net on a cell that is new, moved or resized
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lrange [dict get $before $name] 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Drop the wires of the neighbours' nets too
# The router found no access point on a pin beside a new hold buffer (DRT-1231) while that pin's old wire was
# kept, so every cell within 2 um of a changed cell has its nets routed again as well.
set bin [expr {int(10.0 * $dbu)}]
set reach [expr {int(2.0 * $dbu)}]
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [lrange [dict get $before $name] 0 1] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set box_coordinates [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    for {set x [expr {[lindex $box_coordinates 0] / $bin - 1}]} {$x <= [lindex $box_coordinates 2] / $bin} {incr x} {
      for {set y [expr {[lindex $box_coordinates 1] / $bin - 1}]} {$y <= [lindex $box_coordinates 3] / $bin} {incr y} {
        dict lappend changed_boxes $x,$y $box_coordinates
      }
    }
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
  if {![dict exists $changed_boxes $key]} {
    continue
  }
  foreach near [dict get $changed_boxes $key] {
    lassign $near x_min y_min x_max y_max
    if {[$box xMax] >= $x_min && [$box xMin] <= $x_max && [$box yMax] >= $y_min && [$box yMin] <= $y_max} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
          dict set touched [$net getName] $net
          incr neighbours
        }
      }
      break
    }
  }
}
puts "ECO: $neighbours more nets of neighbouring cells"
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $results/5_2_eco_congestion.rpt

# Route the changed nets in detail
puts "[clock format [clock seconds] -format %T] Detailed route"
detailed_route -output_drc $results/5_2_eco_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 30
set violations 0
set report [open $results/5_2_eco_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "ECO routed: $violations violations"

# Save the database before extraction
write_db $results/5_2_eco.odb
puts "Wrote $results/5_2_eco.odb"

# Time the result on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_2_eco.spef
}
report_slack "After ECO"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -corner slow \
  > $results/5_2_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -corner fast \
  > $results/5_2_eco_hold_paths.rpt
report_tree "After ECO"
report_cells "After ECO"
