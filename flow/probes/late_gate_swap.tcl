# Probe: the ECO's late clock gate rule alone, on the routed wires
# Not a check. Run from the repository with REVISION and BUILD_DIR set, on a routed database (5_route.odb) and its
# SPEF. Applies the rule of flow/scripts/eco.tcl as that script held it when this probe was written (stronger
# gate, clock driver and tree root for each gate whose registers' mean is 30 ps over the clock's or whose
# latest register is over 345 ps), without legalizing or routing, and prints the insertion range before and
# after and the 13 latest groups after. Nothing is written.
source flow/scripts/setup.tcl
read_db $results/5_route.odb
set block [ord::get_db_block]
source flow/scripts/timing.tcl
read_corners
read_built_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
foreach corner {slow fast} { read_spef -corner $corner $results/5_route.spef }
report_tree "Before"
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
set late_register_limit 345.0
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
  set latest [tcl::mathfunc::max {*}$times]
  if {$mean <= $clock_mean + 30.0 && $latest <= $late_register_limit} {
    continue
  }
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && ![string match clock_trunk* [[$driver getInst] getName]] && [[$driver getInst] getName] ne "clock_tap"} {
    [$driver getInst] swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  }
  set root_loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend root_loads [$iterm getInst]
    }
  }
  if {[llength $root_loads] == 1 && [string match BUF* [[[lindex $root_loads 0] getMaster] getName]]} {
    [lindex $root_loads 0] swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  }
  puts [format "  %s: registers at %.1f ps, the latest at %.1f ps, against the mean of %.1f ps" [$gate getName] \
    $mean $latest $clock_mean]
  incr late_gates
}
puts "ECO: $late_gates late clock gates strengthened"
report_tree "After swaps, unlegalized"
set l2 [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set gt {}
dict for {pin corners} $l2 {
  set time [expr {[dict get $corners slow] * 1e12}]
  set gate [clock_gate_of [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
  set key [expr {$gate eq "" ? "ungated" : [$gate getName]}]
  dict lappend gt $key $time
}
set rows {}
dict for {k ts} $gt { lappend rows [list $k [llength $ts] [expr {[tcl::mathop::+ {*}$ts]/[llength $ts]}] [tcl::mathfunc::max {*}$ts]] }
foreach r [lrange [lsort -real -decreasing -index 3 $rows] 0 12] { puts [format "  G %-55s n %4d mean %6.1f max %6.1f" {*}$r] }
