# Probe: the views' resolved SDC against the constraints that it was written from
# Not a stage. Run from the repository with REVISION, CORNER (SS, TT or FF), TAG and BUILD_DIR set, on a build
# whose views stage has run. TAG=source reads the source constraints that flow/scripts/views.tcl wrote into the
# results folder (7_views_func_CORNER.sdc, which sources the sign-off command's helpers); TAG=written reads the
# view's resolved SDC (views/penticton_ecc_CORNER.sdc). Both read the final database, the corner's Liberty as
# the views stage does and the views' SPEF, and print the worst setup and hold slack, the setup TNS
# and the count of clocks. The two sessions must print the same figures. Nothing is written.
source flow/scripts/setup.tcl
set corner $::env(CORNER)
set tag $::env(TAG)
read_db $results/6_final.odb
source $platform/liberty_suppressions.tcl
foreach file $liberty_files {
  read_liberty [expr {[string match *fake* $file] ? $file : [string map [list _SS_ _${corner}_] $file]}]
}
read_spef $results/views/penticton_ecc.spef
if {$tag eq "source"} {
  set ::clock_tree_built 1
  read_sdc $results/7_views_func_$corner.sdc
} elseif {$tag eq "written"} {
  read_sdc $results/views/penticton_ecc_$corner.sdc
} else {
  error "TAG must be source or written, not $tag"
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
puts [format "VIEWS SDC %s %s: worst setup %.4f ps, worst hold %.4f ps, setup TNS %.4f ps, %d clocks" \
  $tag $corner $setup $hold $tns [llength [all_clocks]]]
