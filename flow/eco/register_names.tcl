# Register names after the port ECO

# The final stage of the port ECO build (commit decc8cd) ran this before it wrote the database, with $block,
# $build and ECO_BASE set as in that stage.
# Name the unnamed registers as this commit's synthesis does
# Yosys leaves 34 registers of the candidate stages without a name of their own and numbers them with the other
# cells, so the repaired register port's synthesis numbers them 448 higher than release 1.1's, whose cells the
# port ECO keeps. Sign-off pairs the registers of the final and the synthesized netlists by name, and read 42
# registers as different with the old names (signoff_a_20, runs/signoff_16.rst). Each unnamed register takes
# the name that the current synthesis gives the register on the same D net. A register found in one netlist
# only, or a name already taken, stops the stage.
proc unnamed_registers {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set registers {}
  foreach {match name data} [regexp -all -inline {\n\s*DFF\w+\s+(_[0-9]+_)\s*\(\s*\.CLK\([^)]*\),\s*\.D\(([^)]*)\)} \
      $text] {
    set data [string trim $data]
    if {[dict exists $registers $data]} {
      error "register names: $name and [dict get $registers $data] share the D net $data in $path"
    }
    dict set registers $data $name
  }
  return $registers
}
set released [unnamed_registers $::env(ECO_BASE)/synth/penticton_ecc.v]
set current [unnamed_registers $build/synth/penticton_ecc.v]
if {[dict size $released] != [dict size $current]} {
  error "register names: [dict size $released] unnamed registers in release 1.1's netlist, [dict size $current] in this\
    commit's"
}
set renamed 0
dict for {data old_name} $released {
  if {![dict exists $current $data]} {
    error "register names: $old_name on $data has no partner in this commit's netlist"
  }
  set new_name [dict get $current $data]
  if {$new_name eq $old_name} {
    continue
  }
  set inst [$block findInst $old_name]
  if {$inst eq "NULL" || [$block findInst $new_name] ne "NULL"} {
    error "register names: cannot rename $old_name to $new_name"
  }
  $inst rename $new_name
  incr renamed
}
puts "Renamed $renamed of [dict size $released] unnamed registers as this commit's synthesis names them"
