# Fill and GDS

source flow/scripts/setup.tcl
read_db $results/5_3_slew.odb
set block [ord::get_db_block]

# Read the corners, the slew stage's extracted wires and the constraints of the built tree
source flow/scripts/timing.tcl
read_corners
# The wires before the constraints, so that the port budgets' reference is picked on them, as in the ECO
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_3_slew.spef
}
# Hold at the data inputs is timed from a zero-slew edge, as in the views (flow/scripts/undriven_hold.tcl)
source flow/scripts/undriven_hold.tcl
read_built_constraints_undriven_hold

# Swap the clock cells of the latest sinks to SLVT
# The tree's latency balancing put chains of RVT and LVT delay buffers (clock_delay_*) ahead of registers beside
# the gated branches, and the hold buffers of the slew stage loaded them further: revision B's latest sinks,
# pc1's two return skid pointers and the core reset synchronizer, arrived at 351.6 ps at SS behind three
# BUFx4 LVT delay buffers, against the plan's 350 ps (final_b_18, runs/signoff_14.rst). Every clock buffer and
# clock gate that is not SLVT on the path of a clk register arriving after 340 ps at the slow corner gets its
# SLVT twin, which has the same outline and pins, so no net is routed again. The swap runs before the setup
# and hold rounds below, which then time the paths of those registers on the faster clock.
proc clock_cells_of {iterm} {
  set cells {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      break
    }
    set inst [[$net getFirstOutput] getInst]
    lappend cells $inst
    set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $cells
}
proc clock_arrivals {} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set times [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  return $times
}
set clock_limit 340.0
set times [clock_arrivals]
set late_sinks 0
set clock_swaps {}
dict for {pin_name time} $times {
  if {$time <= $clock_limit} {
    continue
  }
  incr late_sinks
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
  foreach cell [clock_cells_of [$inst findITerm CLK]] {
    if {[regexp {^((BUF|ICG)[^_]*)_ASAP7_75t_(R|L)$} [[$cell getMaster] getName] -> base]} {
      dict set clock_swaps $cell [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    }
  }
}
dict for {cell twin} $clock_swaps {
  if {$twin eq "NULL"} {
    error "clock swap: [$cell getName] ([[$cell getMaster] getName]) has no SLVT twin"
  }
  puts "  [$cell getName]: [[$cell getMaster] getName] to [$twin getName]"
  $cell swapMaster $twin
}
set late_time [tcl::mathfunc::max {*}[dict values [clock_arrivals]]]
puts [format "Swapped %d clock cells of %d clk registers after %.0f ps to SLVT; latest register now at %.1f ps" \
  [dict size $clock_swaps] $late_sinks $clock_limit $late_time]

# Swap the clock gates whose enable misses setup to SLVT
# The ECO swaps such gates before it routes every net again, and the new routes moved some enables by up to
# 25 ps: revision A's ECO ended at -14.1 ps on the enables of three skid gates of pc1 (runs/eco_2.rst). The
# SLVT gate of the same strength has the same outline and pins, so the swap needs no routing. The gates are
# judged on the ECO's extracted wires with a margin of 10 ps.
set swapped_gates 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 10] {
  set pin [get_property $path endpoint]
  if {![string match */ENA [get_full_name $pin]]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> drive]} {
    $inst swapMaster [[ord::get_db] findMaster ${drive}_ASAP7_75t_SL]
    puts "  [$inst getName]: [format %.1f [get_property $path slack]] ps, now ${drive}_ASAP7_75t_SL"
    incr swapped_gates
  }
}
puts "Swapped $swapped_gates clock gates to SLVT for their enable's setup"

# Swap the cells of late paths to SLVT
# The ECO routes every net again after its repairs, so a few paths end some ps short of setup on the new
# wires. Each standard cell on a path under the margin at the slow corner gets its SLVT twin, which has the same
# outline and pins, so no net is routed again. A cell is swapped only while its output keeps this stage's hold
# guard at every corner, since the faster cell also shortens the hold paths through it. Clock nets are left
# alone, and so are registers and clock gates, whose own setup and hold times would change with the swap. Up to
# five rounds, each on the timing after the last; within a round the paths' pins are listed before any
# slack is asked for or any cell swapped, since either invalidates the paths.
# The margin is 15 ps. With 5 ps both revisions were signed off at +5.7 and +6.4 ps of setup at SS
# (signoff_a_14, signoff_b_11), the same thin margin that hold had before its margin was raised, and flat
# timing at the top and the spread between this stage's extraction and sign-off's then leave little.
set setup_margin 15.0
set hold_guard 15.0
proc slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}
set swapped_cells 0
for {set round 1} {$round <= 5} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  set swaps {}
  set kept 0
  set pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
        dict set pins [get_full_name $pin] 1
      }
    }
  }
  foreach pin_name [dict keys $pins] {
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set twin [slvt_twin [$inst getMaster]]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$twin eq "NULL" || $net eq "NULL" || [$net getSigType] eq "CLOCK"
        || [regexp {^(ICG|DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    set hold_slack [get_property $pin slack_min]
    if {[string is double -strict $hold_slack] && $hold_slack < $hold_guard} {
      incr kept
      continue
    }
    dict set swaps $inst $twin
  }
  # The paths are read in full before any swap, since a swap invalidates them.
  dict for {inst twin} $swaps {
    $inst swapMaster $twin
  }
  set swaps [dict size $swaps]
  puts [format "  round %d: %d paths under %.0f ps, %d cells swapped, %d kept for hold" $round [llength $paths] \
    $setup_margin $swaps $kept]
  incr swapped_cells $swaps
  if {!$swaps} {
    break
  }
}
puts "Swapped $swapped_cells cells of late paths to SLVT"

# Swap the drivers of nets near the slew limit to SLVT
# The ECO repairs slew before it routes every net again, and the new routes left six scan enable pins of
# revision A at up to 320.9 ps against Liberty's 320 ps at SS (signoff_a_2, runs/signoff_3.rst). The driver's
# SLVT twin has the same outline and pins; on those pins it gave 255.8 ps in a probe on that layout. Each driver
# of a pin over this stage's slew guard at either corner is swapped, with the hold guard of the swap above. A
# net whose slew comes from its wire more than from its driver keeps most of its slew and needs the ECO.
set slew_guard 300.0
set_max_transition $slew_guard [current_design]
set slew_pins {}
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      dict set slew_pins $pin_name 1
    }
  }
}
set_max_transition 320.0 [current_design]
set slew_drivers {}
foreach pin_name [dict keys $slew_pins] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "slew guard: pin $pin_name of the slew report not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq "" || [get_cells -quiet -of_objects $driver] eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set twin [slvt_twin [$inst getMaster]]
  if {$twin eq "NULL" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"
      || [regexp {^(ICG|DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
    continue
  }
  set hold_slack [get_property $driver slack_min]
  if {[string is double -strict $hold_slack] && $hold_slack < $hold_guard} {
    continue
  }
  dict set slew_drivers $inst $twin
}
dict for {inst twin} $slew_drivers {
  $inst swapMaster $twin
}
puts "Swapped [dict size $slew_drivers] drivers of [dict size $slew_pins] pins over $slew_guard ps of slew to SLVT"
puts "Final: [sta::max_slew_violation_count] pins over the slew limit"

# Slow the cells of short paths that miss hold
# The ECO repairs hold before it routes every net again, and the new routes left revision A's hold at -1.8 ps
# at FF (eco_a_6, runs/eco_3.rst). Each standard cell on a path under the hold margin at either corner gets its
# twin of the next slower threshold voltage (SLVT to LVT, LVT to RVT), which has the same outline and pins, so
# no net is routed again. A cell is swapped only while the setup slack through its output keeps this stage's
# setup guard at the slow corner. Clock nets and clock gates are left alone, as above. A register may be the
# only cell left to slow: revision A's -1.8 ps path at FF runs from an LVT scan flop through two RVT hold
# buffers and an RVT inverter into an SRAM (final_a_6, runs/eco_3.rst). Since a register's own setup and hold
# times change with the swap, it is slowed only while every data input keeps the setup guard and the register
# hold guard below. In the kit's FF Liberty, SDFHx1 from LVT to RVT raises the hold time of SI by 1.8 to 3.4 ps
# at clock slews up to 20 ps and the clock to QN delay by 5.8 ps; a guard of 10 ps kept revision B's last path,
# -0.1 ps at FF from a scan flop whose own SI pin had 8.3 ps of hold (final_b_9), so the guard is 5 ps. Up to
# five rounds, each on the timing after the last.
# The margin is 5 ps. With 2 ps both revisions were signed off at +2.1 ps of hold at FF (signoff_a_12,
# signoff_b_9), and the sign-off command's notes on closing (section "asap7, at 20,000 cells and more") read
# hold inside a block 4 to 6 ps worse in flat timing at the top than in the block alone.
set hold_margin 5.0
set setup_guard 30.0
set register_hold_guard 5.0
proc register_may_slow {pin setup_guard hold_guard} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other direction] ne "input" || [regexp {/CLK$} [get_full_name $other]]} {
      continue
    }
    set setup [get_property $other slack_max]
    set hold [get_property $other slack_min]
    if {![string is double -strict $setup] || $setup < $setup_guard
        || ([string is double -strict $hold] && $hold < $hold_guard)} {
      return 0
    }
  }
  return 1
}
proc slower_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]]
}
set slowed_cells 0
for {set round 1} {$round <= 5} {incr round} {
  set pins {}
  set path_count 0
  foreach corner {fast slow} {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_margin]
    incr path_count [llength $paths]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
          dict set pins [get_full_name $pin] 1
        }
      }
    }
  }
  set swaps {}
  set kept 0
  foreach pin_name [dict keys $pins] {
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set twin [slower_twin [$inst getMaster]]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$twin eq "NULL" || $net eq "NULL" || [$net getSigType] eq "CLOCK"
        || [regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set setup_slack [get_property $pin slack_max]
    if {![string is double -strict $setup_slack] || $setup_slack < $setup_guard} {
      incr kept
      continue
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
        && ![register_may_slow $pin $setup_guard $register_hold_guard]} {
      incr kept
      continue
    }
    dict set swaps $inst $twin
  }
  dict for {inst twin} $swaps {
    $inst swapMaster $twin
  }
  puts [format "  hold round %d: %d paths under %.0f ps, %d cells slowed, %d kept for setup" $round $path_count \
    $hold_margin [dict size $swaps] $kept]
  incr slowed_cells [dict size $swaps]
  if {![dict size $swaps]} {
    break
  }
}
puts "Slowed $slowed_cells cells of short paths by one threshold voltage"

# Report the final slack from the worst paths themselves
# report_slack reads the worst paths (timing.tcl), since the timer's worst slack can go stale after the swaps of
# this stage.
report_slack "Final"

# Fill every row
# Plain fillers only, because decap cells placed after routing can break spacing to the wires. Each gap
# takes the fillers of its neighbours' threshold voltage, so all three flavours are offered.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement

# Connect the supply pins of the fillers
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are left unconnected"
}
puts "Every supply pin is connected"

# Rename each net that shares its name with an instance
# Verilog gives instances and nets one name space, and the scan enable tree of the placement stage named each
# buffer and its output net alike, so the netlist written from the database could not be read back.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "Renamed $renamed nets that shared an instance's name"

# Remove empty special wires
# The ECO stage adds a special wire to each supply net for the rail crossings that it feeds, and one that feeds
# none stays empty. Its DEF reads '+ ROUTED' with no shape, which stopped KLayout's DEF reader ("Not a
# floating-point value").
set empty_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    if {[llength [$swire getWires]] == 0} {
      odb::dbSWire_destroy $swire
      incr empty_wires
    }
  }
}
puts "Removed $empty_wires empty special wires"

# Save the final database and DEF before any parasitics
write_db $results/6_final.odb
puts "Wrote $results/6_final.odb"
write_def $results/6_final.def
puts "Wrote $results/6_final.def"

# Point the platform's KLayout technology at the LEF files
# KLayout reads the LEF paths of a technology relative to the DEF's folder, and a GDS streamed with paths
# that miss loses its vias with only a warning, so the platform's .lyt is rewritten next to the DEF.
set flow_home $::env(FLOW_HOME)
set technology $results/6_final.lyt
exec python3 $flow_home/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $technology --lef-files {*}$lef_files --reference-dir $results

# Stream the GDS with the cells' layouts
# The SRAM views have no layout, so their cells stay empty in the GDS.
set gds_files [lmap vt {R L SL} {format "%s/gds/asap7sc7p5t_28_%s_220121a.gds" $platform $vt}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
puts "[clock format [clock seconds] -format %T] Streaming the GDS"
exec klayout -zz -rd design_name=[$block getName] -rd in_def=$results/6_final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$results/6_final.gds -rd tech_file=$technology -rd layer_map= \
  -r $flow_home/util/def2stream.py > $results/6_final_gds.log 2>@1
puts "Wrote $results/6_final.gds"

# Draw the routed layout without the grid and the fillers
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Misc/Instances/Names} visible false
  gui::fit
  save_image -resolution 0.25 $results/6_final.png
" false
puts "Wrote $results/6_final.png"
