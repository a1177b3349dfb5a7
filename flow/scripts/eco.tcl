# ECO on the routed database
# The routed database is timed on its extracted wires, setup and hold are repaired, the cells that changed
# or moved are legalized, their nets are routed again, and the result is extracted and timed once more.

source flow/scripts/setup.tcl
read_db $results/5_route.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Rename each net that shares its name with an instance
# The placement stage renames the nets of its scan enable tree (flow/scripts/net_names.tcl); a net that a
# later stage gave its buffer's name is renamed here, and the routed stage's SPEF is read under the new names.
source flow/scripts/net_names.tcl
set renamed [rename_instance_nets]
puts "ECO: renamed [dict size $renamed] nets that shared an instance's name"

# Copy a SPEF with the renamed nets' entries of its name map changed
# The name map lists an instance and a net of the same name under two indices, so only an index that names a
# net (*D_NET) is changed. Extraction in this session is no way round, because it drops the router's patches
# from the wires that the ECO keeps.
proc rename_spef_nets {source target renamed} {
  set candidates {}
  set nets {}
  set file [open $source]
  set section ""
  while {[gets $file line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {$line eq "*NAME_MAP" || $line eq "*PORTS"} {
      set section $line
    } elseif {$section eq "*NAME_MAP" && [regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
      if {[dict exists $renamed $name]} {
        dict set candidates $index $name
      }
    } elseif {[regexp {^\*D_NET \*([0-9]+) } $line -> index] && [dict exists $candidates $index]} {
      dict set nets $index [dict get $candidates $index]
    }
  }
  close $file
  set file [open $source]
  set copy [open $target w]
  set section ""
  set changed 0
  while {[gets $file line] >= 0} {
    if {$line eq "*NAME_MAP" || $line eq "*PORTS"} {
      set section $line
    }
    if {$section eq "*NAME_MAP" && [regexp {^\*([0-9]+) (\S+)$} $line -> index name] && [dict exists $nets $index]} {
      set line "*$index [dict get $renamed $name]"
      incr changed
    }
    puts $copy $line
    if {$section eq "*PORTS"} {
      fcopy $file $copy
      break
    }
  }
  close $file
  close $copy
  if {$changed != [dict size $renamed]} {
    error "rename_spef_nets: $changed of [dict size $renamed] renamed nets found in $source"
  }
  return $changed
}

# Keep the trunk's double width on its run layer
# Each trunk net had the double width on M6 and M7, and sign-off's deck bars a double-width wrong-way M6 jog
# where the last trunk net reaches the tap (M6.W.3, runs/signoff_a.rst). Each trunk net now keeps the double
# width and spacing only on the layer that it runs on, and a net whose rule changes is routed again within
# its guides.
# The north run on M7 needs a wrong-way M7 jog where the tap was legalized off the corner buffer's column, and
# a double-width wrong-way M7 wire breaks M7.W.3 (signoff_b_14, 5.3 um jog), so that net then keeps the
# default width.
set rerouted_trunks {}
foreach {name layer} {clock_trunk_0_net M6 clock_trunk_1_net M7} {
  set net [$block findNet $name]
  set rule [$net getNonDefaultRule]
  set width 0.064
  if {$name eq "clock_trunk_1_net"} {
    set corner_x [lindex [[$block findInst clock_trunk_1] getLocation] 0]
    set tap_x [lindex [[$block findInst clock_tap] getLocation] 0]
    if {$corner_x != $tap_x} {
      set width 0.032
    }
  }
  set ndr_name [expr {$width == 0.064 ? "clock_trunk_$layer" : "clock_trunk_${layer}_single"}]
  if {$net eq "NULL" || $rule eq "NULL" || [$rule getName] eq $ndr_name} {
    continue
  }
  create_ndr -name $ndr_name -width [list $layer $width] -spacing [list $layer 0.064]
  assign_ndr -ndr $ndr_name -net $name
  lappend rerouted_trunks $net
}
puts "ECO: [llength $rerouted_trunks] trunk nets get the double width on their run layer alone"

# Read the corners, the extracted wires and the constraints of the built tree
# The routed stage's SPEF is read under the renamed nets' new names. The wires are read before the
# constraints, since the SDC picks each clock's port budget reference, the register nearest the mean arrival,
# on the timing of the moment: read first, the constraints picked it on wires without resistance, and
# revision B's reference reached 288.8 ps at SS on the extracted wires against a mean of 306.8 ps. Sign-off,
# which reads the wires first, picked a register at the mean, and found setup 19 ps worse at clock gate
# enables behind the fab_rd_ready_pc1 port than this stage's reading (signoff_b_6, runs/signoff_7.rst).
source flow/scripts/timing.tcl
read_corners
puts "ECO: [rename_spef_nets $results/5_route.spef $results/5_2_eco_input.spef $renamed] nets renamed in the SPEF"
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_2_eco_input.spef
}
read_built_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}
report_slack "Routed"

# Keep the routed database where nothing needs repair
# A repair reroutes the changed nets, and the router's pin access alone takes about 20 minutes, so a clean
# database is only copied. The decision reads the worst paths (repair_reasons in timing.tcl), not the timer's
# worst slack, which can go stale.
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "Routed: $slew_violations slew and $cap_violations capacitance violations"
set reasons [repair_reasons 2.0]
if {[llength $rerouted_trunks]} {
  lappend reasons "[llength $rerouted_trunks] trunk nets rerouted"
}
if {![llength $reasons]} {
  puts "ECO: nothing to repair"
  write_db $results/5_2_eco.odb
  puts "Wrote $results/5_2_eco.odb"
  file copy -force $results/5_2_eco_input.spef $results/5_2_eco.spef
  report_slack "After ECO"
  exit
}
puts "ECO: repair round for [join $reasons {; }]"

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

# Speed up the clock gates whose registers arrive late
# A leaf of the tree may drive several clock gates over long wires: revision B's routed tree reached 448 ps
# at the registers behind a leaf that drives four gates over 51 fF, against a mean of 347 ps
# (runs/route_2.rst). Each clock gate whose registers arrive on average over 30 ps after the clock's mean
# at the slow corner gets the strong SLVT gate, and the buffer that drives its clock pin the strong SLVT
# buffer.
proc clock_gate_of {inst} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$depth == 0} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
      return ""
    }
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
  }
  return ""
}
set late_gates 0
set clock_latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set gate_times {}
set all_times {}
dict for {pin corners} $clock_latencies {
  set time [expr {[dict get $corners slow] * 1e12}]
  lappend all_times $time
  set gate [clock_gate_of [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
  if {$gate ne ""} {
    dict lappend gate_times $gate $time
  }
}
set clock_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
dict for {gate times} $gate_times {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$mean <= $clock_mean + 30.0} {
    continue
  }
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && ![string match clock_trunk* [[$driver getInst] getName]] && [[$driver getInst] getName] ne "clock_tap"} {
    [$driver getInst] swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  }
  puts [format "  %s: registers at %.1f ps against the mean of %.1f ps" [$gate getName] $mean $clock_mean]
  incr late_gates
}
puts "ECO: $late_gates late clock gates strengthened"

# Give a clock gate whose enable misses setup the SLVT cell of its strength
# Clock gates are barred from the resizer, so that repair leaves the tree alone. The synthesized gate (RVT)
# needs 57 to 70 ps of setup at the slow corner and its SLVT twin 34 to 49 ps, and revision A's sign-off
# missed setup by 6.1 ps at such a gate's enable (runs/signoff_a.rst). Gates within 10 ps are swapped.
set faster_gates 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 10] {
  set pin [get_property $path endpoint]
  if {![string match */ENA [get_full_name $pin]]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> drive]} {
    $inst swapMaster [[ord::get_db] findMaster ${drive}_ASAP7_75t_SL]
    incr faster_gates
  }
}
puts "ECO: $faster_gates clock gates swapped to SLVT for their enable's setup"

# Split the wide nets that come near the slew limit on the routed wires (flow/scripts/split.tcl)
# The slew stage split net5493 (87 loads) only after this stage had routed every net again and its slew had
# reached 335.5 ps at SS against Liberty's 320 ps (signoff_a_5, slew_a_2); that stage then routes every net
# once more, about an hour. Each signal net of at least 32 loads with a load at 280 ps or more on the routed
# stage's SPEF is split here into groups of at most 24, so that the slew stage finds nothing to do.
source flow/scripts/split.tcl
puts "ECO: wide nets at 280 ps of slew or more on the routed wires:"
puts "ECO: [split_wide_nets [wide_net_pins_near_limit 280 32] 32 24 ECO] driver clones placed"

# Take the hold buffers off the enables of late clock gates
# Hold repair buffers the stem of an input that reaches both registers and a clock gate's enable, and the gate
# then misses setup: fab_rd_ready_pc1 fans out to pc1's output registers and, through four gates, to the
# enables of its skid and output gates, and revision B's ECO ended at -66.9 ps on a skid gate behind 107 ps of
# hold buffers on that stem (runs/signoff_14.rst). Each hold buffer on an enable path under 50 ps of setup at
# the slow corner is removed before the repairs, and the nets of those paths are kept from hold repair, so that
# it buffers the branches to the registers that need the delay. The pin rounds below may then buffer a
# register's own pin.
proc gate_enable_paths {} {
  set paths {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 50] {
    if {[string match */ENA [get_full_name [get_property $path endpoint]]]} {
      lappend paths $path
    }
  }
  return $paths
}
proc gate_enable_pins {} {
  set names {}
  foreach path [gate_enable_paths] {
    foreach point [get_property $path points] {
      if {$point eq "NULL" || [catch {get_full_name [get_property $point pin]} name]} {
        continue
      }
      dict set names $name 1
    }
  }
  return [dict keys $names]
}
set stem_buffers {}
set gate_pins [gate_enable_pins]
foreach name $gate_pins {
  if {[regexp {^(hold[0-9]+)/} $name -> buffer]} {
    dict set stem_buffers $buffer 1
  }
}
# Reconnect each buffer's loads to its input net by hand, since remove_buffers stops the incremental global
# route (GRT-0703) on the merged net. A buffer straight behind an input port is the port's only buffer, which
# sign-off requires (fab_rd_ready_pc0 and fab_rd_ready_pc1 were left bare in signoff_a_17 and signoff_b_14),
# so it stays and gets its SLVT twin of the same outline.
foreach buffer [dict keys $stem_buffers] {
  set inst [$block findInst $buffer]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$input_net getBTerms]]} {
    set fast [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
    if {$fast ne "NULL"} {
      $inst swapMaster $fast
    }
    dict unset stem_buffers $buffer
    puts "ECO: $buffer stays behind its port as [[$inst getMaster] getName]"
    continue
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
puts "ECO: [dict size $stem_buffers] hold buffers removed from clock gate enables: [dict keys $stem_buffers]"

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
set gate_nets {}
foreach name [lsort -unique [concat $gate_pins [gate_enable_pins]]] {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net ne ""} {
    dict set gate_nets [get_full_name $net] $net
  }
}
if {[dict size $gate_nets]} {
  set_dont_touch [dict values $gate_nets]
}
puts "ECO: [dict size $gate_nets] nets on clock gate enables under 50 ps kept from hold repair"
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
if {[dict size $gate_nets]} {
  unset_dont_touch [dict values $gate_nets]
}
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
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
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

# Drop every signal wire and keep the guides
# Routing only the nets of changed cells and their neighbours stopped twice: in revision A's second pass on a
# pin of an untouched net that had no access point (DRT-1231, u_pc0.u_return_buffer.queue[57][5]/SI, after 60
# minutes), and once before in revision B. Every signal net is therefore routed again in its guides, the
# changed nets in the guides of the incremental global route. That takes about as long as the 19,000 nets of
# the neighbour rule did, since pin access and the first pass dominate.
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [lrange [dict get $before $name] 0 1] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed_cells
  }
}
puts "ECO: $changed_cells cells new, moved or resized"
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "ECO: $dropped nets to route again"
global_route -end_incremental -congestion_report_file $results/5_2_eco_congestion.rpt

# Route in detail and count the router's markers
proc route_detail {results} {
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
  return $violations
}

# Extract the wires and time on them
proc extract_and_read {results platform} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/5_2_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $results/5_2_eco.spef
  }
}

# Count the pins over Liberty's slew limit and the drivers over their capacitance limit at both corners
proc electrical_violations {} {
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
  return [dict size $pins]
}

set violations [route_detail $results]
puts "ECO routed: $violations violations"

# Check the routing afresh and repair what the check finds (flow/scripts/route_check.tcl)
source flow/scripts/route_check.tcl
check_routing "ECO" $results/5_2_eco 3 {-save_guide_updates -verbose 1 -droute_end_iter 30}

# Save the database before extraction
# Extraction in this session drops the router's patches from the wires (see the SPEF copy above), so the
# database is written first. A slew round in this session, tried in eco_a_6 and eco_b_6, extracted, repaired,
# routed again and only then wrote the database, and that database lacked the router's M2 patches: sign-off
# found 24,683 (A) and 24,971 (B) markers of V1's enclosure by M2, and 20 (A) and 264 (B) M2 shapes that KLayout
# joined away from the GDS where the second routing had run (runs/signoff_4.rst). Whether the extraction or the
# second routing dropped the patches was not isolated. The round is to come back as a stage of its own that
# reads this database.
write_db $results/5_2_eco.odb
puts "Wrote $results/5_2_eco.odb"
extract_and_read $results $platform
puts "ECO: [electrical_violations] pins over the slew or capacitance limit on the extracted wires"

# Report the result on the extracted wires
report_slack "After ECO"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -corner slow \
  > $results/5_2_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -corner fast \
  > $results/5_2_eco_hold_paths.rpt
report_tree "After ECO"
report_cells "After ECO"
