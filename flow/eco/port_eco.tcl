# Register port repair on release 1.1

# The repair changes one term of the clear of u_register_port.replay_due: the synchronized port reset clears it
# only together with the synchronized request and the taken flag. Synthesis of the repaired RTL maps this to one
# OR3x1 of the three flags' QN outputs ahead of the AND3 that drives the flag's D pin, and this stage makes the
# same change in release 1.1's slew-stage database (built at commit d9ccb6c), so that every other cell, the tree
# and the grid stay as they were signed off. Every signal net is routed again in its guides, as in the slew stage.
source flow/scripts/setup.tcl
set base $::env(ECO_BASE)
read_db $base/$level/5_3_slew.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the flags
proc flag {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "port ECO: no instance $name in the base database"
  }
  return $inst
}
set replay [flag {u_register_port.replay_due$_SDFFE_PP0P_}]
set port_reset [flag {u_register_port.u_port_reset_sync.out_sync$_DFF_P_}]
set request [flag {u_register_port.u_request_sync.out_sync$_DFF_P_}]
set taken [flag {u_register_port.access_taken$_SDFFE_PP1P_}]

# Check that the port reset drives the clear directly
# Apart from the scan chain, the port reset's only load must be an input of the gate that drives the replay
# flag's D pin, which is what the released netlist has. Anything else stops the stage. The scan chain is an SI
# pin, or a buffer that feeds only the scan chain: revision B's hold repair put hold25193 between the flag and
# the next SI pin.
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![$load isOutputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}
set clear_gate [[[[$replay findITerm D] getNet] getFirstOutput] getInst]
set reset_net [[$port_reset findITerm QN] getNet]
set loads {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isOutputSignal] || [scan_only $iterm]} {
    continue
  }
  lappend loads $iterm
}
if {[llength $loads] != 1 || [[lindex $loads 0] getInst] ne $clear_gate} {
  error "port ECO: the port reset's loads are not the one input of [$clear_gate getName]"
}
set clear_pin [lindex $loads 0]
puts "Port ECO: clear gate [$clear_gate getName] ([[$clear_gate getMaster] getName]), port reset on\
  [[$clear_pin getMTerm] getName]"

# Keep every placed cell where it is
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# Add the gate of the abandoned access
set gate [odb::dbInst_create $block [[ord::get_db] findMaster OR3x1_ASAP7_75t_R] port_eco_abandon]
set abandon_net [odb::dbNet_create $block port_eco_abandon_net]
[$gate findITerm A] connect [[$request findITerm QN] getNet]
[$gate findITerm B] connect [[$taken findITerm QN] getNet]
[$gate findITerm C] connect $reset_net
[$gate findITerm Y] connect $abandon_net
$clear_pin disconnect
$clear_pin connect $abandon_net
global_connect
lassign [$clear_gate getLocation] x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED
puts [format "Port ECO: port_eco_abandon (OR3x1_ASAP7_75t_R) drives [$clear_gate getName]/[[$clear_pin getMTerm] getName],\
  placed near (%.2f, %.2f) um" [expr {$x / $dbu}] [expr {$y / $dbu}]]

# Legalize the new gate alone
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [dict get $before $name]
  }
}
check_placement
foreach inst [$block getInsts] {
  if {[$inst getName] ne "port_eco_abandon" && ![dict exists $before [$inst getName]]} {
    error "port ECO: unexpected new instance [$inst getName]"
  }
}
lassign [$gate getLocation] x y
puts [format "Port ECO: port_eco_abandon legalized at (%.2f, %.2f) um" [expr {$x / $dbu}] [expr {$y / $dbu}]]

# Take the wires off every signal net and keep the guides
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "Port ECO: $dropped nets to route again"
global_route -end_incremental -congestion_report_file $results/5_4_port_eco_congestion.rpt

# Route and save the database before extraction
puts "[clock format [clock seconds] -format %T] Detailed route"
detailed_route -output_drc $results/5_4_port_eco_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 30
set violations 0
set report [open $results/5_4_port_eco_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "Port ECO routed: $violations violations"
write_db $results/5_4_port_eco.odb
puts "Wrote $results/5_4_port_eco.odb"

# Time the result on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_4_port_eco.spef
source flow/scripts/timing.tcl
read_corners
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_4_port_eco.spef
}
source flow/scripts/undriven_hold.tcl
read_built_constraints_undriven_hold
report_checks -through [get_pins port_eco_abandon/Y] -path_delay max -corner slow -format full_clock_expanded
report_checks -through [get_pins port_eco_abandon/Y] -path_delay min -corner fast -format full_clock_expanded
report_slack "After the port ECO"
report_tree "After the port ECO"
report_cells "After the port ECO"
