# Flat port timing of one corner

source flow/scripts/setup.tcl
source tests/handoff_ports.tcl
set inputs [handoff_inputs]
dict with inputs {}
set corner $::env(CORNER)
set figures $::env(FLAT_FIGURES)
set spef $views/$cell.spef
set sdc $views/${cell}_$corner.sdc
puts "Flat timing at $corner of $database with $spef and $sdc"
foreach file [list $database $spef $sdc] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# Read the corner's Liberty alone, as the views stage does
# The SRAM views exist only at the typical corner, so every corner reads that macro Liberty.
source $platform/liberty_suppressions.tcl
foreach file $liberty_files {
  read_liberty [expr {[string match *fake* $file] ? $file : [string map [list _SS_ _${corner}_] $file]}]
}
read_db $database
set block [ord::get_db_block]
read_spef $spef
read_sdc $sdc
set lines [list "key $::env(FLAT_KEY)" "corner $corner"]

# Read the port delays of the constraints
# Only the delay lines are read here, the timer has read the whole file. A delay line of another form is
# kept as a fault, so that the check cannot miss a budget.
set delays [dict create]
set references [dict create]
set faults {}
set source [open $sdc]
set number 0
while {[gets $source line] >= 0} {
  incr number
  if {![regexp {^set_(input|output)_delay\s} $line]} continue
  if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(max|min) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
      $line -> side value clock limit reference port]} {
    lappend faults "$sdc line $number is a port delay of another form: $line"
    continue
  }
  if {[dict exists $delays $port $limit]} {
    lappend faults "$port has two $limit delays"
  }
  dict set delays $port $limit [list $side $clock $value]
  dict set references $clock $reference 1
}
close $source
puts "Read [dict size $delays] delayed ports from $sdc"

# Hold each port's delays to its budget
set timed_inputs {}
set timed_outputs {}
set unconnected {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set port [$bterm getName]
  set side [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
  lassign [port_class $port] class clock budget
  if {$class eq "unknown"} {
    lappend faults "$port has no class"
    continue
  }
  set net [$bterm getNet]
  if {$side eq "input" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    lappend unconnected $port
  }
  if {$class in {clock reset constant}} {
    if {[dict exists $delays $port]} {
      lappend faults "$port ($class) has a port delay"
    }
    continue
  }
  foreach limit {max min} expected [list $budget 0.0] {
    if {![dict exists $delays $port $limit]} {
      lappend faults "$port has no $limit delay"
      continue
    }
    lassign [dict get $delays $port $limit] delay_side delay_clock value
    if {$delay_side ne $side || $delay_clock ne $clock || abs($value - $expected) > 0.001} {
      lappend faults "$port: $delay_side $limit delay $value on $delay_clock, budget $side $expected on $clock"
    }
  }
  if {$class in {data scan} && $port ni $unconnected} {
    lappend [expr {$side eq "input" ? "timed_inputs" : "timed_outputs"}] $port
  }
}
lappend lines "ports [llength $timed_inputs] [llength $timed_outputs]"
lappend lines [list unconnected {*}$unconnected]
foreach fault $faults {
  lappend lines [list fault $fault]
}
puts "[llength $timed_inputs] timed inputs, [llength $timed_outputs] timed outputs, [llength $unconnected] unconnected inputs, [llength $faults] faults"

# Measure each reference register's clock arrival
# The arrivals are read from the timer's search, so the search is run first.
proc arrival {pin edge limit} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $limit]
  if {$path eq "NULL"} {
    error "no $limit $edge arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}
proc measure_references {variant} {
  global references reference_arrivals lines
  sta::worst_slack_cmd max
  dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
      lappend lines [list fault "$clock has [dict size $pins] reference pins: [dict keys $pins]"]
    }
    set name [lindex [dict keys $pins] 0]
    set late [format %.3f [arrival [get_pins $name] rise max]]
    set early [format %.3f [arrival [get_pins $name] rise min]]
    dict set reference_arrivals $variant $clock [list $late $early]
    lappend lines [list reference $variant $clock $name $late $early]
    puts "Reference of $clock ($variant): $name, late $late ps, early $early ps"
  }
}

# Find the worst slack from the inputs and to the outputs
proc worst {limit direction ports} {
  set ends [find_timing_paths -path_delay $limit $direction [get_ports $ports] -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return [list none]
  }
  set end [lindex $ends 0]
  return [list [format %.3f [sta::time_sta_ui [$end slack]]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}
proc measure_slacks {variant} {
  global timed_inputs timed_outputs lines
  foreach {figure limit direction ports} [list input_setup max -from $timed_inputs input_hold min -from $timed_inputs \
      output_setup max -to $timed_outputs output_hold min -to $timed_outputs] {
    set result [worst $limit $direction $ports]
    lappend lines [list figure $variant $figure {*}$result]
    puts "Worst $figure ($variant): $result"
  }
}

# Time the ports as constrained
measure_references constrained
measure_slacks constrained

# Time the ports again without the derates
# The timing model is written with the derates set aside, so these figures show what the model can give.
unset_timing_derate
measure_references nominal
measure_slacks nominal

# Find the output hold slack from the late arrivals
# The model's clock-to-output arcs carry only the late delay, so its hold slack at an output is the late
# arrival against the hold requirement.
set late_worst ""
foreach port $timed_outputs {
  lassign [port_class $port] class clock
  set required [expr {[lindex [dict get $reference_arrivals nominal $clock] 1] + $uncertainty_hold}]
  set pin [sta::get_port_pin [get_ports $port]]
  foreach edge {rise fall} {
    set slack [expr {[arrival $pin $edge max] - $required}]
    if {$late_worst eq "" || $slack < [lindex $late_worst 0]} {
      set late_worst [list [format %.3f $slack] $port $edge]
    }
  }
}
lappend lines [list figure nominal late_output_hold {*}$late_worst]
puts "Output hold from the late arrivals (nominal): $late_worst"

# Write the figures, completed or not at all
lappend lines end
set target [open $figures.partial w]
puts $target [join $lines "\n"]
close $target
file rename -force $figures.partial $figures
puts "Wrote $figures"
