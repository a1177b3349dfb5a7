# Constraints of the built tree with the data inputs undriven for hold
# The views' timing models and SDC are written without the input driver (flow/scripts/views.tcl), so that at the
# integrator's level an input may switch in 0 ps. The functional constraints drive every input from their
# driving cell, which adds the cell's delay and a slewed edge at the port, and that hid hold misses from the
# stages that repair hold: revision B's view read -1.4 ps of hold at FF from fab_wr_data_pc1[57] and 27 inputs
# under 5 ps, where the same paths with the driver read +5.6 ps and none under 5 ps (final_b_13, probe
# flow/probes/port_hold.tcl, runs/probes_3.rst). The stages after the ECO therefore read a copy of the
# functional constraints whose driving cell applies to the late analysis only, so that setup keeps the driver's
# delay and hold sees each data input as the views do; the clock ports keep their driver in both analyses, as
# in sign-off, so that the clock arrivals are sign-off's. The rest is read_built_constraints of
# flow/scripts/timing.tcl.

# Write the copy into the results folder and read it
# A driving cell line that is not of the form handled here stops the stage, so that no driver is dropped
# unseen.
proc read_built_constraints_undriven_hold {} {
  global results
  set lines {}
  set drivers {}
  set source [open flow/constraints/func.sdc]
  foreach line [split [read $source] "\n"] {
    if {[string match set_driving_cell* $line]} {
      if {![regexp {^set_driving_cell\s+(-lib_cell\s+\S+\s+-pin\s+\S+)\s+\[all_inputs\]\s*$} $line -> options]} {
        error "undriven hold: driving cell line not understood: $line"
      }
      lappend drivers $options
      lappend lines "set_driving_cell -max $options \[all_inputs\]"
    } else {
      lappend lines $line
    }
  }
  close $source
  if {[llength $drivers] != 1} {
    error "undriven hold: [llength $drivers] driving cell lines in flow/constraints/func.sdc, one expected"
  }
  set copy $results/func_undriven_hold.sdc
  set target [open $copy w]
  puts $target "# Written by flow/scripts/undriven_hold.tcl from flow/constraints/func.sdc: the driving cell for the\
    late analysis only"
  puts $target [join $lines "\n"]
  close $target
  set ::clock_tree_built 1
  read_sdc $copy
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  if {![llength $clock_ports]} {
    error "undriven hold: no clock port found"
  }
  set_driving_cell -min {*}[lindex $drivers 0] [get_ports $clock_ports]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -setup -from [get_ports {scan_en test_mode}]
  puts "Constraints: $copy, the clock ports [join [lsort -unique $clock_ports] {, }] driven in both analyses"
}
