# Detailed route

source flow/scripts/setup.tcl
read_db $results/5_1_global_route.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Read the slow and fast corners and the constraints of the built tree
# As after the tree, the scan enable and test mode are freed for hold repair and kept out of setup.
source flow/scripts/timing.tcl
read_corners
read_built_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}

# Route in detail
# The router stops after 30 passes. In revision A the markers left after the fourth pass were never cleared,
# and its last 60 passes took an hour.
puts "[clock format [clock seconds] -format %T] Detailed route"
detailed_route -output_drc $results/5_route_drc.rpt -save_guide_updates -verbose 1 -droute_end_iter 30

# Report the layers of the trunk
report_wire_length -net {clock_trunk_0_net clock_trunk_1_net} -detailed_route -verbose

# Count the router's violations
set violations 0
set report [open $results/5_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "Routed: $violations violations"

# Check the routing afresh and repair what the check finds (flow/scripts/route_check.tcl)
source flow/scripts/route_check.tcl
check_routing "Route" $results/5_route 3 {-save_guide_updates -verbose 1 -droute_end_iter 30}

# Save the routing before extraction
# Extraction drops the router's patches, so the database is written first.
write_db $results/5_route.odb
puts "Wrote $results/5_route.odb"

# Report the timing on the extracted wires
# The timer sees the extracted parasitics only once they are read back from SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_route.spef
}
report_slack "Routed"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -corner slow \
  > $results/5_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -corner fast \
  > $results/5_route_hold_paths.rpt
report_tree "Routed"
report_cells "Routed"
