# Probe: how far faster clock cells on the late branches bring the insertion delay down
# Not a check. Run from the repository with REVISION, THRESHOLD (ps) and BUILD_DIR set, on a final database and
# its ECO's SPEF. Traces each clk sink later than THRESHOLD at the slow corner up to the trunk, swaps the clock
# gates on those paths for ICGx4 SLVT, BUFx4 for BUFx8 SLVT and other RVT or LVT buffers for their SLVT twins,
# without legalizing, and prints the insertion range and the slack before and after. Nothing is written.
source flow/scripts/setup.tcl
source flow/scripts/timing.tcl
read_db $results/6_final.odb
set block [ord::get_db_block]
read_corners
read_built_constraints
foreach corner {slow fast} { read_spef -corner $corner $results/5_2_eco.spef }
set_propagated_clock [all_clocks]
report_slack "Before"
proc lat_stats {} {
  set l [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set times {}
  dict for {pin c} $l { dict set times $pin [expr {[dict get $c slow]*1e12}] }
  return $times
}
set times [lat_stats]
set v [dict values $times]
puts [format "Before: %d sinks, %.1f to %.1f ps" [llength $v] [tcl::mathfunc::min {*}$v] [tcl::mathfunc::max {*}$v]]
set threshold $::env(THRESHOLD)
set path_cells {}
set late 0
dict for {pin t} $times {
  if {$t <= $threshold} continue
  incr late
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm clk] }
  for {set d 0} {$d < 20 && $iterm ne "NULL"} {incr d} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set drv [$net getFirstOutput]
    if {$drv eq "NULL"} break
    set di [$drv getInst]
    set m [[$di getMaster] getName]
    if {[string match clock_trunk* [$di getName]] || [$di getName] eq "clock_tap"} break
    dict set path_cells $di $m
    if {[string match ICG* $m]} { set iterm [$di findITerm CLK] } else { set iterm [$di findITerm A] }
  }
}
puts "late sinks over $threshold: $late, clock cells on their paths: [dict size $path_cells]"
set masters {}
dict for {i m} $path_cells { dict incr masters $m }
puts $masters
set swapped 0
dict for {i m} $path_cells {
  set twin NULL
  if {[string match ICG* $m]} {
    set twin [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  } elseif {[regexp {^BUFx4_ASAP7_75t_(R|L)$} $m]} {
    set twin [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
  } elseif {[regexp {^(BUF\w+)_ASAP7_75t_(R|L)$} $m -> base]} {
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  }
  if {$twin ne "NULL" && [$twin getName] ne $m} { $i swapMaster $twin; incr swapped }
}
puts "swapped $swapped"
set times [lat_stats]
set v [dict values $times]
puts [format "After: %d sinks, %.1f to %.1f ps" [llength $v] [tcl::mathfunc::min {*}$v] [tcl::mathfunc::max {*}$v]]
report_slack "After"
