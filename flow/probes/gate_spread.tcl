# Probe: each clock gate's registers, their arrival at SS and where they lie against the gate
# Not a check. Run from the repository with REVISION and BUILD_DIR set, on a routed database (5_route.odb) and its
# SPEF. Prints a line per clock gate of clk (and one for the ungated registers), latest first: the count, mean
# and latest arrival, the gate's master and place, its registers' centroid and box, and the gate's distance
# from that centroid.
source flow/scripts/setup.tcl
source flow/scripts/timing.tcl
read_db $results/5_route.odb
set block [ord::get_db_block]
read_corners
read_built_constraints
foreach corner {slow fast} { read_spef -corner $corner $results/5_route.spef }
set l [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set gate_of {}
proc gate_of_inst {inst} {
  set iterm [$inst findITerm CLK]
  for {set d 0} {$d < 12} {incr d} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    set drv [[$iterm getNet] getFirstOutput]
    if {$drv eq "NULL"} { return "" }
    set di [$drv getInst]
    if {[string match ICG* [[$di getMaster] getName]]} { return $di }
    set iterm [$di findITerm A]
  }
  return ""
}
set stats {}
dict for {pin c} $l {
  set t [expr {[dict get $c slow]*1e12}]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set g [gate_of_inst $inst]
  set key [expr {$g eq "" ? "ungated" : [$g getName]}]
  lassign [$inst getLocation] x y
  dict lappend stats $key [list $t [expr {$x/1000.0}] [expr {$y/1000.0}]]
}
set rows {}
dict for {key items} $stats {
  set n [llength $items]
  set ts [lmap i $items {lindex $i 0}]
  set xs [lmap i $items {lindex $i 1}]
  set ys [lmap i $items {lindex $i 2}]
  set cx [expr {[tcl::mathop::+ {*}$xs]/$n}]
  set cy [expr {[tcl::mathop::+ {*}$ys]/$n}]
  set gx 0; set gy 0; set master "-"; set d 0
  if {$key ne "ungated"} {
    set g [$block findInst $key]
    lassign [$g getLocation] gx gy
    set gx [expr {$gx/1000.0}]; set gy [expr {$gy/1000.0}]
    set master [[$g getMaster] getName]
    set d [expr {abs($gx-$cx)+abs($gy-$cy)}]
  }
  lappend rows [list $key $n [expr {[tcl::mathop::+ {*}$ts]/$n}] [tcl::mathfunc::max {*}$ts] $master $gx $gy $cx $cy $d [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
foreach r [lsort -real -decreasing -index 3 $rows] {
  puts [format "%-60s n %4d mean %6.1f max %6.1f %-20s gate (%6.1f,%6.1f) centroid (%6.1f,%6.1f) dist %5.1f box x %5.1f-%5.1f y %5.1f-%5.1f" {*}$r]
}
