# Probe: hold from every input port, with and without the input driver
# Not a stage. Run from the repository with REVISION, CORNER (SS, TT or FF), TAG and BUILD_DIR set, on a build
# whose views stage has run. TAG=view reads the view's resolved SDC (views/penticton_ecc_CORNER.sdc), which has
# no driving cell, so that every input switches in 0 ps; TAG=driven reads the functional constraints as the
# sign-off command does, every input driven by their driving cell; TAG=flow reads them as the stages after the
# ECO do (flow/scripts/undriven_hold.tcl): the data inputs undriven for hold only. Each session reads the final
# database, the corner's Liberty as the views stage does and the views' SPEF. The worst hold path from each
# input port is found one port at a time, so that no port hides behind another path to the same endpoint. The
# probe prints the count of ports timed, the counts under 5 ps and under 0 ps, the worst hold and setup of
# every path, the ports with no hold path by name, and every port under MARGIN ps (5 unless set) with its
# slack and endpoint. Only TAG=flow writes a file: the constraints' copy of flow/scripts/undriven_hold.tcl in
# the results folder.
source flow/scripts/setup.tcl
set corner $::env(CORNER)
set tag $::env(TAG)
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 5.0}]
read_db $results/6_final.odb
source $platform/liberty_suppressions.tcl
foreach file $liberty_files {
  read_liberty [expr {[string match *fake* $file] ? $file : [string map [list _SS_ _${corner}_] $file]}]
}
read_spef $results/views/penticton_ecc.spef
if {$tag eq "view"} {
  read_sdc $results/views/penticton_ecc_$corner.sdc
} elseif {$tag eq "driven"} {
  set ::clock_tree_built 1
  read_sdc flow/constraints/func.sdc
} elseif {$tag eq "flow"} {
  source flow/scripts/undriven_hold.tcl
  read_built_constraints_undriven_hold
} else {
  error "TAG must be view, driven or flow, not $tag"
}
set timed 0
set untimed {}
set under_margin {}
set under_5 0
set under_0 0
foreach port [get_ports -quiet [all_inputs]] {
  set name [get_full_name $port]
  if {$name in {clk reg_clk}} {
    continue
  }
  set paths [find_timing_paths -path_delay min -from $port -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    lappend untimed $name
    continue
  }
  incr timed
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {$slack < 5.0} {
    incr under_5
  }
  if {$slack < 0.0} {
    incr under_0
  }
  if {$slack < $margin} {
    lappend under_margin [list $slack $name [get_full_name [get_property $path endpoint]]]
  }
}
puts [format "PORT HOLD %s %s %s: %d ports timed, %d without a hold path, %d under 5 ps, %d under 0 ps;\
  worst hold of every path %.2f ps, worst setup %.2f ps" $::env(REVISION) $tag $corner $timed [llength $untimed] \
  $under_5 $under_0 [sta::worst_slack -min] [sta::worst_slack -max]]
puts "  without a hold path: [join $untimed {, }]"
foreach entry [lsort -real -index 0 $under_margin] {
  lassign $entry slack name endpoint
  puts [format "  %8.2f ps  %s -> %s" $slack $name $endpoint]
}
