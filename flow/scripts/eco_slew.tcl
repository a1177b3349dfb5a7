# Slew and hold round on the ECO's extracted wires
# The ECO times the nets that its repairs make without wires, since the routed stage's SPEF has none for them:
# revision A's ECO made a 69-pin net that read 325 ps of slew at FF once routed, against the 320 ps limit
# (signoff_a_3). The ECO also repairs hold before it routes, and routing can move the clock of a cell that it changed:
# revision B's ECO strengthened pc1's return gate and its clock driver, left no hold endpoint under its 8 ps margin,
# and read -27.0 ps of hold at FF once routed, at the input and scan pins of pc1's first write stage (eco_b_11,
# final_b_7). This stage reads the ECO's database and SPEF in a session of its own, counts the pins over Liberty's
# slew or capacitance limit at both corners, the endpoints under a hold margin at FF and the clock sinks over a slew
# limit at SS, and where there are any repairs them on those wires, legalizes the new and resized cells with every
# other cell locked, and routes every signal net again in its guides. The database is written before extraction, which
# drops the router's patches from the wires in the session: a slew round inside the ECO that wrote it after extraction
# left a layout without them (signoff_a_4, runs/signoff_4.rst). With nothing to repair the ECO's database and SPEF are
# copied.

source flow/scripts/setup.tcl
read_db $results/5_2_eco.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source flow/scripts/timing.tcl
read_corners
# The wires before the constraints, so that the port budgets' reference is picked on them, as in the ECO
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_2_eco.spef
}
# Hold at the data inputs is timed from a zero-slew edge, as in the views (flow/scripts/undriven_hold.tcl)
source flow/scripts/undriven_hold.tcl
read_built_constraints_undriven_hold
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}
report_slack "ECO"

# Count the pins over Liberty's slew limit and the drivers over their capacitance limit at both corners
# A line of the reports that is not understood counts as a violation.
proc electrical_violations {} {
  global electrical_pins
  set pins {}
  foreach corner {slow fast} {
    foreach check {max_slew max_capacitance} {
      sta::redirect_string_begin
      report_check_types -$check -violators -corner $corner
      set report [sta::redirect_string_end]
      foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
          dict set pins $pin_name 1
        } elseif {[string match "*VIOLATED*" $line]} {
          puts "electrical_violations: line of the $check report not parsed, counted as a violation: $line"
          dict set pins "unparsed $corner $check [dict size $pins]" 1
        }
      }
    }
  }
  set electrical_pins [dict keys $pins]
  return [dict size $pins]
}

# Find the endpoints whose hold slack at the fast corner is under a margin in ps
# The margin covers the spread between this extraction and sign-off's (final_a_9 read +1.8 ps and sign-off
# +1.7 ps) and the hold swaps of the final stage, which take only short paths.
proc hold_endpoints {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return $pins
}
set hold_margin 5
set clock_buffers 0

# Find the clock sinks, registers' and macros' clock pins, whose slew at the slow corner is over a limit in ps
# Sign-off holds the slew at these pins to 60 ps at TT. Revision B's fab_rd_tag[5] register of pc0 hangs on a
# branch net of the return buffer's output clock, 48 um from that net's driver, and read 58.6 ps at TT
# (signoff_b_4) and then 60.7 ps (signoff_b_5), 64.7 ps at SS, where the next register of that build read under
# 38 ps (final_b_8). A sink over 56 ps at SS gets a leaf buffer of its own at its register.
proc slow_clock_sinks {limit} {
  set pins {}
  dict for {clock sinks} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $sinks {
      if {[get_property $pin slew_max] > $limit} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return $pins
}
set clock_slew_limit 56

set electrical [electrical_violations]
puts "Slew round: $electrical pins over the slew or capacitance limit on the ECO's extracted wires"
set hold_pins [hold_endpoints $hold_margin]
puts "Slew round: [llength $hold_pins] endpoints under $hold_margin ps of hold at FF on the ECO's extracted wires"
set clock_pins [slow_clock_sinks $clock_slew_limit]
puts "Slew round: [llength $clock_pins] clock sinks over $clock_slew_limit ps of slew at SS on the ECO's extracted\
  wires"
if {$electrical == 0 && [llength $hold_pins] == 0 && [llength $clock_pins] == 0} {
  # A copy keeps its source's date, which make would read as older than the ECO's checksum record and so
  # run this stage again; the copies get the present time.
  file copy -force $results/5_2_eco.odb $results/5_3_slew.odb
  file copy -force $results/5_2_eco.spef $results/5_3_slew.spef
  file mtime $results/5_3_slew.odb [clock seconds]
  file mtime $results/5_3_slew.spef [clock seconds]
  puts "Slew round: nothing to repair"
  puts "Wrote $results/5_3_slew.odb"
  exit
}

# Repair and legalize only the new and resized cells
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
global_route -start_incremental

# Split the loads of a wide net over clones of its driver (flow/scripts/split.tcl)
# Each net with a pin over a limit on the SPEF and at least the minimum loads is split into groups of at most
# the group size.
if {$electrical > 0} {
  source flow/scripts/split.tcl
  set split_min_loads 32
  set split_group_loads 24
  puts "Slew round: [split_wide_nets $electrical_pins $split_min_loads $split_group_loads {Slew round}] driver clones placed"
  repair_design -slew_margin 10 -cap_margin 10
}

# Give each slow clock sink a leaf buffer at its register, of the tree's leaf cell, ahead of the hold repair
foreach pin_name $clock_pins {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -net [get_full_name $net] -load_pins [list $pin_name] \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name slew_clock_[incr clock_buffers] \
    -net_name slew_clock_${clock_buffers}_net
  puts "Slew round: $pin_name on [get_full_name $net] gets a leaf buffer"
}

# Repair hold on the routed wires with buffers at the endpoints
# The resizer's hold repair put its buffers near the driver: on revision B's ECO it placed 620 buffers, some at
# the input ports of pc1's write data, which then drove the long wires to the first write stage, and once
# routed those paths read -314.7 ps of setup at SS and 10 pins over the slew limit (slew_b_6). Every endpoint
# under the margin had 180 ps or more of setup at SS on the ECO's wires (data pins 180 to 240 ps, scan pins
# 640 ps or more), so each gets a buffer of its own at its register, one a round, for up to four rounds.
if {[llength $hold_pins]} {
  set hold_buffers 0
  for {set round 1} {$round <= 4} {incr round} {
    set endpoints [hold_endpoints $hold_margin]
    puts "Slew round: hold round $round, [llength $endpoints] endpoints under $hold_margin ps"
    if {![llength $endpoints]} {
      break
    }
    foreach pin_name $endpoints {
      set pin [get_pins $pin_name]
      set net [get_nets -of_objects $pin]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name $net] -load_pins [list $pin_name] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name slew_hold_$hold_buffers \
        -net_name slew_hold_${hold_buffers}_net
      incr hold_buffers
    }
  }
  puts "Slew round: $hold_buffers hold buffers placed by pin"
}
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

# Take the wires off every signal net and keep the guides
# Routing only the nets of the changed cells stopped in a trial of this stage on revision B's ECO of the 5 ps
# margin (outside build/, 7 cells changed): after 9 minutes the router found a scan enable pin of an untouched
# flop without an access point (DRT-1231, u_pc0.u_tag_queue.entries[1][7]/SE), as the ECO's neighbour rule
# did before. Every signal net is therefore routed again in its guides, the changed nets in the guides of the
# incremental global route, as the ECO does.
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [lrange [dict get $before $name] 0 1] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed_cells
  }
}
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "Slew round: $changed_cells cells new, moved or resized, $dropped nets to route again"
global_route -end_incremental -congestion_report_file $results/5_3_slew_congestion.rpt

# Route the changed nets and save the database before extraction
puts "[clock format [clock seconds] -format %T] Detailed route"
detailed_route -output_drc $results/5_3_slew_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 30
set violations 0
set report [open $results/5_3_slew_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "Slew round routed: $violations violations"

# Check the routing afresh and repair what the check finds (flow/scripts/route_check.tcl)
source flow/scripts/route_check.tcl
check_routing "Slew round" $results/5_3_slew 3 {-save_guide_updates -verbose 1 -droute_end_iter 30}
write_db $results/5_3_slew.odb
puts "Wrote $results/5_3_slew.odb"

# Time the result on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_3_slew.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_3_slew.spef
}
puts "Slew round: [electrical_violations] pins over the slew or capacitance limit after the round"
puts "Slew round: [llength [hold_endpoints 0]] endpoints under 0 ps of hold at FF after the round"
puts "Slew round: [llength [slow_clock_sinks $clock_slew_limit]] clock sinks over $clock_slew_limit ps of slew at SS\
  after the round"
report_slack "After the slew round"
report_tree "After the slew round"
report_cells "After the slew round"
