# Clock tree, utilization and threshold voltage check of a finished revision
#
# Reads the final database, extracts its wires with the platform's rules and times the clocks at the slow
# corner. Judges the plan's targets: insertion delay at most 350 ps from the clock port to every register and
# SRAM clock pin, skew at most 80 ps, registers on port paths within 45 ps of the mean arrival, SLVT cells at
# most 25% of the cells. Prints the utilization (standard-cell area over the core less the macro outlines) as
# a figure; its target is judged at the floorplan by tests/floorplan_check.tcl.
# Exits 1 on any failure, and on a check that cannot run.

set revision $::env(REVISION)
source flow/scripts/setup.tcl
source flow/scripts/timing.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$results/6_final.odb"}]
puts "Checking revision $revision ($level) in $database"

set limits {insertion_ps 350.0 skew_ps 80.0 port_offset_ps 45.0 slvt_pct 25.0}
set failures 0
proc report {item passed detail} {
  global failures
  if {$passed} {
    puts "PASS     $item: $detail"
  } else {
    puts "FAIL     $item: $detail"
    incr failures
  }
}

if {![file readable $database]} {
  puts "FAIL     database: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Count the cells, their area and the SLVT share
set cell_area 0.0
set cells 0
set slvt_cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
if {$cells == 0 || $core_area <= $macro_area} {
  puts "FAIL     cells: no standard cells or no core left beside the macros"
  exit 1
}
puts [format "FIGURE   utilization: %.1f%% (%.1f um2 of cells, taps included, over %.1f um2 of core less %.1f um2 of macros)" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area]
set slvt_pct [expr {100.0 * $slvt_cells / $cells}]
report slvt [expr {$slvt_pct <= [dict get $limits slvt_pct]}] \
  [format "%.1f%% of %d cells (at most %.0f%%)" $slvt_pct $cells [dict get $limits slvt_pct]]

# Time the clocks on extracted wires at the slow corner
read_corners
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join [pid].tree_check.spef]
write_spef /tmp/$spef
foreach corner {slow fast} {
  read_spef -corner $corner /tmp/$spef
}
file delete /tmp/$spef
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Gather the arrivals of every register and SRAM clock pin of clk, and of every register of reg_clk
set port_pins [port_register_pins]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk reg_clk} {
  if {![dict exists $latencies $clock]} {
    puts "FAIL     $clock: no arrival found"
    incr failures
    continue
  }
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    dict set times [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  if {$clock eq "clk"} {
    set sram_pins [sram_clock_pins]
    if {[llength $sram_pins] != 26} {
      puts "FAIL     $clock: [llength $sram_pins] SRAM clock pins found, 26 expected"
      incr failures
    }
    foreach iterm $sram_pins {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      dict set times $name [latency $name]
    }
  }
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set late_pin ""
  set late 0.0
  set early 1e9
  dict for {pin value} $times {
    if {$value > $late} {
      set late $value
      set late_pin $pin
    }
    set early [expr {min($early, $value)}]
  }
  set offset 0.0
  set offset_pin ""
  set port_count 0
  foreach pin $port_pins {
    if {[dict exists $times $pin]} {
      incr port_count
      if {abs([dict get $times $pin] - $mean) > $offset} {
        set offset [expr {abs([dict get $times $pin] - $mean)}]
        set offset_pin $pin
      }
    }
  }
  report ${clock}_insertion [expr {$late <= [dict get $limits insertion_ps]}] \
    [format "%.1f ps at most, at %s, over %d sinks (at most %.0f ps)" $late $late_pin [dict size $times] [dict get $limits insertion_ps]]
  report ${clock}_skew [expr {$late - $early <= [dict get $limits skew_ps]}] \
    [format "%.1f ps, from %.1f to %.1f ps (at most %.0f ps)" [expr {$late - $early}] $early $late [dict get $limits skew_ps]]
  report ${clock}_port_registers [expr {$port_count > 0 && $offset <= [dict get $limits port_offset_ps]}] \
    [format "%d port registers within %.1f ps of the mean %.1f ps, worst %s (at most %.0f ps)" \
      $port_count $offset $mean $offset_pin [dict get $limits port_offset_ps]]
}

if {$failures} {
  puts "tree_check: $failures failures"
  exit 1
}
puts "tree_check: all passed"
