# Probe: insertion delay without the tap buffer, on the routed wires
# Not a check. Run from the repository with REVISION and BUILD_DIR set, on a routed database (5_route.odb) and its
# SPEF. It moves the loads of the tap's net onto the trunk's last net, so that the trunk drives the builder's
# root buffers, and prints the insertion range and the slack before and after. The moved pins have no wire in
# the SPEF, so the figure after is optimistic by the tap net's own wire. Nothing is written.
source flow/scripts/setup.tcl
source flow/scripts/timing.tcl
read_db $results/5_route.odb
set block [ord::get_db_block]
read_corners
read_built_constraints
foreach corner {slow fast} { read_spef -corner $corner $results/5_route.spef }
report_tree "Routed"
report_slack "Routed"
set tap [$block findInst clock_tap]
set tap_net [[$tap findITerm Y] getNet]
set trunk_net [[$tap findITerm A] getNet]
$tap_net setDoNotTouch 0
$trunk_net setDoNotTouch 0
puts "tap net [$tap_net getName]: [llength [$tap_net getITerms]] pins, trunk net [$trunk_net getName]"
foreach iterm [$tap_net getITerms] {
  if {[$iterm getInst] eq $tap} continue
  puts "  load [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
  $iterm disconnect
  $iterm connect $trunk_net
}
[$tap findITerm A] disconnect
report_tree "Without the tap buffer"
report_slack "Without the tap buffer"
