# Macro placement

source flow/scripts/setup.tcl
read_db $results/2_1_floorplan.odb

# Read the outline
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set die_width [expr {[[$block getDieArea] xMax] / $dbu}]

# Split the core between the pseudo-channels and the east strip
set logic_right [expr {$core_right - $strip_share * $die_width}]
set middle [expr {($core_left + $logic_right) / 2}]
puts [format "Pc0 from %.3f to %.3f um, pc1 to %.3f um, strip to %.3f um" $core_left $middle $logic_right $core_right]

# Find the macros of each pseudo-channel
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {u_pc([01])[./]} [$inst getName] -> pc]} {
    error "macro [$inst getName] belongs to neither pseudo-channel"
  }
  dict lappend macros $pc,[[$inst getMaster] getName] [$inst getName]
}
foreach pc {0 1} {
  foreach {master count} {fakeregfile_128x64 5 fakeram7_64x256 1 fakeram7_64x28 2} {
    if {![dict exists $macros $pc,$master] || [llength [dict get $macros $pc,$master]] != $count} {
      error "pc$pc needs $count $master"
    }
  }
}

# Read the macro sizes
foreach master $macro_masters {
  set lef [[ord::get_db] findMaster $master]
  set width($master) [expr {[$lef getWidth] / $dbu}]
  set height($master) [expr {[$lef getHeight] / $dbu}]
}

# Set the bands, channels and halo
# The DFI band holds the DFI port registers under the raw store, and the fabric band the fabric port
# registers over the return buffers. Both are whole 2.16 um steps, so macro pins stay on M4 tracks.
# Rows are cut for a halo round each macro, so the 4.32 um channels between return buffers hold no row.
set dfi_band 10.8
set fabric_band 8.64
set channel 4.32
set halo 2.16
# Stacked macros stand one 2.16 um step apart, because the pins at the top of one and at the bottom of the
# next broke the M4 spacing rule where they abutted.
set stack_gap 2.16

# Place each pseudo-channel's macros
# Pc0 faces its pins east (MY) from the west edge, pc1 faces them west (R0) from its east edge.
foreach pc {0 1} {
  if {$pc == 0} {
    set orientation MY
    set outer $core_left
    set half_left $core_left
    set half_right $middle
  } else {
    set orientation R0
    set outer [expr {$core_right - $east_macro_clearance}]
    set half_left $middle
    set half_right $logic_right
  }

  # Place the raw store at the outer edge over the DFI band, with its two check bit macros stacked on it
  set y [expr {$core_bottom + $dfi_band}]
  foreach name [concat [dict get $macros $pc,fakeram7_64x256] [lsort [dict get $macros $pc,fakeram7_64x28]]] {
    set master [[[$block findInst $name] getMaster] getName]
    set x [expr {$pc == 0 ? $outer : $outer - $width($master)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set y [expr {$y + $height($master) + $stack_gap}]
  }

  # Place the return buffers in a row under the fabric band, centred in the half, with a channel on each pin side
  set step [expr {$width(fakeregfile_128x64) + $channel}]
  set x [expr {($half_left + $half_right - 5 * $step) / 2 + ($pc == 0 ? 0 : $channel)}]
  set y [expr {$core_top - $fabric_band - $height(fakeregfile_128x64)}]
  foreach name [lsort [dict get $macros $pc,fakeregfile_128x64]] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set x [expr {$x + $step}]
  }
}

# Report the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "  %-48s %-20s %s  %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
  }
}

# Cut the rows round the macros
cut_rows -halo_width_x $halo -halo_width_y $halo

# Save the macro placement
write_db $results/2_2_macros.odb
puts "Wrote $results/2_2_macros.odb"
