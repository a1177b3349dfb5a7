# Probe: the clock path of the latest, the median and the earliest clk sinks, stage by stage, on the routed wires
# Not a check. Run from the repository with REVISION and BUILD_DIR set, on a routed database (5_route.odb) and its
# SPEF. Prints how many sinks arrive after 330 to 370 ps at SS, and for each chosen sink every clock cell from
# the port, with its master, place, arrival at its input and the fanout of the net that it reads.
source flow/scripts/setup.tcl
source flow/scripts/timing.tcl
read_db $results/5_route.odb
set block [ord::get_db_block]
read_corners
read_built_constraints
foreach corner {slow fast} { read_spef -corner $corner $results/5_route.spef }
set l [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set times {}
dict for {pin c} $l { lappend times [list [get_full_name $pin] [expr {[dict get $c slow]*1e12}]] }
set times [lsort -real -decreasing -index 1 $times]
puts "sinks [llength $times]"
foreach th {370 360 350 340 330} { set n 0; foreach t $times { if {[lindex $t 1] > $th} {incr n} }; puts "over $th: $n" }
proc trace {pin_name} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm clk] }
  set rows {}
  for {set d 0} {$d < 30 && $iterm ne "NULL"} {incr d} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set t [latency $name]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    lappend rows [format "  %-70s %-26s (%6.1f,%6.1f) %6.1f ps  net %s fanout %d" $name [[[$iterm getInst] getMaster] getName] [expr {$x/1000.0}] [expr {$y/1000.0}] $t [$net getName] [llength [$net getITerms]]]
    if {$net eq "NULL"} break
    set drv [$net getFirstOutput]
    if {$drv eq "NULL"} break
    set di [$drv getInst]
    set m [[$di getMaster] getName]
    if {[string match ICG* $m]} { set iterm [$di findITerm CLK] } else { set iterm [$di findITerm A] }
  }
  foreach r [lreverse $rows] { puts $r }
}
foreach t [lrange $times 0 2] { puts "== [lindex $t 0] [lindex $t 1]"; trace [lindex $t 0] }
set i [expr {[llength $times]/2}]
puts "== median [lindex $times $i]"; trace [lindex [lindex $times $i] 0]
puts "== earliest [lindex $times end]"; trace [lindex [lindex $times end] 0]
