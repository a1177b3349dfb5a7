# Timing setup and reports shared by the stages after placement

# Read the slow and fast corners
# The SRAM views exist only at the typical corner, so both corners read the same macro Liberty.
proc read_corners {} {
  global platform liberty_files
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach file $liberty_files {
    read_liberty -corner slow $file
    if {[string match *fake* $file]} {
      read_liberty -corner fast $file
    } else {
      read_liberty -corner fast [string map {_SS_ _FF_} $file]
    }
  }
}

# Read the constraints of the built tree
# The port budgets count from the register nearest the mean arrival at each corner. The scan enable is freed so
# that hold repair sees its paths, which sign-off times in the shift mode. Its setup is left to the shift mode
# at 10 ns, because at 909 ps it reaches the reg_clk registers 1 ps after a clk edge. Test mode is freed as
# well but has no budget in either mode, so none of its paths is timed.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_sdc flow/constraints/func.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Read the worst slack and the total negative slack of one delay type at one corner, in ps, from the paths
# The timer's own worst slack (sta::worst_slack) can go stale after cell swaps: on revision A's final stage of
# runs/signoff_11.rst it read -914.4 ps of setup at SS where report_checks in the same session and a fresh
# session on the written database read +5.7 ps. These figures come from the worst path of each path group and
# from every endpoint under 0 ps, so each stage reports, and the ECO stage decides, from the paths themselves.
proc path_slack {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "path_slack: no $delay path at the $corner corner"
  }
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list $worst $total]
}

# Report the worst setup and hold slack at each corner, from the worst paths
proc report_slack {stage} {
  foreach corner {slow fast} {
    lassign [path_slack max $corner] setup setup_total
    lassign [path_slack min $corner] hold hold_total
    puts [format "%s, %s corner: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps, hold TNS %.1f ps\
      (worst paths)" $stage $corner $setup $setup_total $hold $hold_total]
  }
}

# Decide whether a routed database needs a repair round
# Returns the reasons, each with its figure from the worst paths: setup under 0 ps at the slow corner, hold
# under the margin in ps at either corner, and any slew or capacitance violation. An empty list keeps the
# database as it is.
proc repair_reasons {hold_margin} {
  set reasons {}
  set setup [lindex [path_slack max slow] 0]
  if {$setup < 0.0} {
    lappend reasons [format "setup %.1f ps at the slow corner" $setup]
  }
  foreach corner {fast slow} {
    set hold [lindex [path_slack min $corner] 0]
    if {$hold < $hold_margin} {
      lappend reasons [format "hold %.1f ps at the %s corner, under %.1f ps" $hold $corner $hold_margin]
    }
  }
  set slew_violations [sta::max_slew_violation_count]
  set cap_violations [sta::max_capacitance_violation_count]
  if {$slew_violations} {
    lappend reasons "$slew_violations slew violations"
  }
  if {$cap_violations} {
    lappend reasons "$cap_violations capacitance violations"
  }
  return $reasons
}

# Read the latency of a clock pin at the slow corner in ps
proc latency {pin_name} {
  set pin [sta::get_pin_error pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk slow] * 1e12}]
}

# Find the SRAM clock pins
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
          lappend pins $iterm
        }
      }
    }
  }
  return $pins
}

# Find the registers on port paths
# Each functional port is traced through buffers and gates to the first registers on its paths. Scan, test
# and reset ports reach every register, so they are left out.
proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {![regexp {^(dfi|fab|sch|reg)_} [$bterm getName]] || $net eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal])
              || [[$inst getMaster] isBlock]} {
            continue
          }
          if {[[$inst getMaster] isSequential]} {
            dict set found [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {(($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal]))
                && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict keys $found]
}

# Name the clock pins of the registers on port paths
proc port_register_pins {} {
  set pins {}
  set block [ord::get_db_block]
  foreach name [port_registers] {
    if {![string match ICG* [[[$block findInst $name] getMaster] getName]]} {
      lappend pins [get_full_name [sta::get_pin_error pin "$name/CLK"]]
    }
  }
  return $pins
}

# Report the tree at the slow corner
# Insertion runs from the clock port to each register and SRAM clock pin; skew is the spread of those
# arrivals, and the port offset the largest distance of a port register's arrival from the mean.
proc report_tree {stage} {
  if {![info exists ::port_register_pins]} {
    set ::port_register_pins [port_register_pins]
    puts "[llength $::port_register_pins] registers on port paths"
  }
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {clk reg_clk} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      dict set times [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$clock eq "clk"} {
      foreach iterm [sram_clock_pins] {
        lappend values [latency "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set port_offset 0.0
    foreach pin $::port_register_pins {
      if {[dict exists $times $pin]} {
        set port_offset [expr {max($port_offset, abs([dict get $times $pin] - $mean))}]
      }
    }
    puts [format "%s, %s: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, port registers within %.1f ps of the mean" \
      $stage $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $port_offset]
  }
}

# Report the cells, their area and the SLVT share
proc report_cells {stage} {
  global tap_master
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cell_area 0.0
  set cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ne $tap_master && ![string match FILLER* [$master getName]]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
  puts [format "%s: %d cells, %.1f um2, SLVT %.1f%% of cells" $stage $cells $cell_area [expr {100.0 * $slvt_cells / $cells}]]
}
