# Hand-off views of one corner
# Each corner is written in a session of its own, because with several corners loaded the fast view took
# the slow corner's clock-to-output and would hide hold misses at the top. The slow session extracts the
# parasitics and writes the corner-free views too.

source flow/scripts/setup.tcl
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "CORNER must be SS, TT or FF, not $corner"
}
read_db $results/6_final.odb
set block [ord::get_db_block]
set views $results/views
file mkdir $views

# Read the corner's Liberty
# The SRAM views exist only at the typical corner, so every corner reads that macro Liberty.
source $platform/liberty_suppressions.tcl
foreach file $liberty_files {
  read_liberty [expr {[string match *fake* $file] ? $file : [string map [list _SS_ _${corner}_] $file]}]
}

# Read the parasitics, extracted once in the slow session
# They are read before the constraints, since the constraints pick each port budget's reference register from
# the clock arrivals when they are read, and those arrivals need the wires.
if {$corner eq "SS"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/[$block getName].spef
  puts "Wrote $views/[$block getName].spef"
}
read_spef $views/[$block getName].spef

# Read the functional constraints without the input driver
# The driving cell would be counted into every arc of the timing model, so the integrator's own driver
# applies instead.
set sdc_lines {}
set source [open flow/constraints/func.sdc]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    lappend sdc_lines $line
  }
}
close $source
set source_sdc $results/7_views_func_$corner.sdc
set target [open $source_sdc w]
puts $target "# Written by flow/scripts/views.tcl from flow/constraints/func.sdc, without set_driving_cell"
puts $target [join $sdc_lines "\n"]
close $target
set ::clock_tree_built 1
read_sdc $source_sdc

# Write the constraints that the model is written from, resolved
# The project's constraints source the sign-off command's helpers, which pick each port budget's reference
# register from the clock arrivals. The view's SDC is written back by the timer, with the picked register as
# each delay's reference pin and no helper, so that it reads anywhere. Read back, it gives the same worst
# setup and hold slack as the constraints that it came from (flow/probes/views_sdc.tcl, runs/probes_2.rst).
proc helper_lines {file} {
  set found {}
  set source [open $file]
  set number 0
  foreach line [split [read $source] "\n"] {
    incr number
    if {[regexp {^\s*source\s|at_mean_arrival|clock_arrival} $line]} {
      lappend found "$number: $line"
    }
  }
  close $source
  return $found
}
set view_sdc $views/penticton_ecc_$corner.sdc
write_sdc -no_timestamp $view_sdc
set found [helper_lines $view_sdc]
if {[llength $found]} {
  error "$view_sdc still names the helpers: [join $found {; }]"
}
puts "Wrote $view_sdc"

# Write the timing model
write_timing_model -library_name [$block getName]_$corner -cell_name [$block getName] $views/[$block getName]_$corner.lib
puts "Wrote $views/[$block getName]_$corner.lib"

# Write the abstract, the netlist and the constraints once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/[$block getName].lef
  puts "Wrote $views/[$block getName].lef"
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/[$block getName].v
  puts "Wrote $views/[$block getName].v"
  file copy -force flow/constraints/func.sdc $views/[$block getName]_func.sdc
  file copy -force flow/constraints/shift.sdc $views/[$block getName]_shift.sdc
  puts "Wrote $views/[$block getName]_func.sdc and _shift.sdc"
}
