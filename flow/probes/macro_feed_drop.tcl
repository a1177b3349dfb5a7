# Probe: static drop of the macros' power alone, with and without the M6 feed straps over the check-bit macros
# (flow/scripts/pdn_feed.tcl). The straps stood in the ECO stage when this probe was run; a final database built
# since they moved into the power grid stage already holds them, so TAG=before no longer reads a grid without.
# Not a check. Run from the repository with REVISION, TAG (before, after, or reach with REACH in um) and BUILD_DIR
# set; after adds the straps over the macros alone, reach runs them on towards the core's middle. It reads the final
# database, gives each macro its power limit and every other cell none, feeds each rail at the points of
# signoff/power_sources_REVISION.toml, and writes TAG's voltages of each rail as CSV files in the working folder.
# Sheet resistance comes from the platform's per-micron values at minimum width. Its absolute drop is not
# calibrated against sign-off's: the bottom rows read up to 0.78 V, which was not traced. Only the difference
# between a macro and the cells beside it, before and after, is read from it.
source flow/scripts/setup.tcl
read_db $results/6_final.odb
foreach f $liberty_files { read_liberty $f }
set text [read [open flow/scripts/pdn_feed.tcl]]
regexp "\nproc feed_small_macros \{.*?\n\}\n" $text body
eval $body
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu 1000.0
# Sheet resistance from the platform's per-micron values at minimum width, vias per cut
foreach {l r} {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02 M6 1.18619E-02 M7 1.25311E-02} {
  set layer [$tech findLayer $l]
  $layer setResistance [expr {$r * 1000.0 * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
}
foreach {l r} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} { [$tech findLayer $l] setResistance $r }
set powers {fakeram7_64x28 1.0e-3 fakeram7_64x256 4.0e-3 fakeregfile_128x64 3.0e-3}
proc setup_net {net_name} {
  global block tech dbu powers revision
  set net [$block findNet $net_name]
  foreach bt [$net getBTerms] { foreach pin [$bt getBPins] { odb::dbBPin_destroy $pin } }
  set bt [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $bt]
  set file [open signoff/power_sources_$revision.toml]
  set on 0
  while {[gets $file line] >= 0} {
    if {[string match "sources.$net_name*" $line]} { set on 1; continue }
    if {$on && [regexp {\["M7", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
      set x [expr {round($x*$dbu)}]; set y [expr {round($y*$dbu)}]
      odb::dbBox_create $pin [$tech findLayer M7] [expr {$x-272}] [expr {$y-272}] [expr {$x+272}] [expr {$y+272}]
    } elseif {$on && [string match "\]*" $line]} { set on 0 }
  }
  close $file
  puts "$net_name: [llength [$pin getBoxes]] source boxes"
  $pin setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {[dict exists $powers $m]} { psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $m] } else { psm::set_inst_power $inst [sta::cmd_scene] 0.0 }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
setup_net VSS
setup_net VDD
set tag $::env(TAG)
if {$tag eq "after"} { puts "added [feed_small_macros fakeram7_64x28]" }
if {$tag eq "reach"} { puts "added [feed_small_macros fakeram7_64x28 [expr {round($::env(REACH) * 1000)}]]" }
foreach n {VSS VDD} {
  analyze_power_grid -net $n -voltage_file ir_${tag}_$revision.$n.csv
}
