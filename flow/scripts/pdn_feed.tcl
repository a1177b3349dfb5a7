# Feeds of the power grid that pdngen leaves out
# Sourced by flow/scripts/pdn.tcl after pdngen. Until the build of runs/signoff_9.rst the ECO stage added
# these shapes on the routed database; they now stand in the grid before any cell is placed, so that
# placement, the router and every stage after them see the same grid as sign-off.

# Feed the rails that the macro halos cut off
# pdngen ends the core grid's M5 straps about half a row short of the first rail past a macro halo, so that
# rail meets no strap for as long as the macro beside it. Revision A's sign-off found 79 mV of VSS drop along
# the row above pc0's return buffers (runs/signoff_a.rst). Each strap that ends within 0.6 um of a rail of its
# own net, where the rail runs under it and has no via, is extended over the rail and gets the via stack and
# M3 patch of the other crossings.
proc feed_cut_rails {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set reach 600
  set added 0
  set fed {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    set straps {}
    set crossings {}
    set stack {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            continue
          }
          lassign [$box getViaXY] x y
          set bottom [[$via getBottomLayer] getName]
          dict set crossings $bottom,$x,$y 1
          if {![dict exists $stack $bottom]} {
            dict set stack $bottom $via
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        set shape [$box getWireShapeType]
        if {$layer eq "M2" && $shape eq "FOLLOWPIN"} {
          lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } elseif {$layer eq "M5" && $shape eq "STRIPE" && [$box xMax] - [$box xMin] == 120
            && [$box yMax] - [$box yMin] > 1000} {
          lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        } elseif {$layer eq "M3" && $shape eq "DRCFILL" && ![info exists patch]} {
          set patch [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
        }
      }
    }
    if {![info exists patch] || ![dict exists $stack M2] || ![dict exists $stack M3] || ![dict exists $stack M4]} {
      error "feed_cut_rails: no via stack template found on $net_name"
    }
    set wire [odb::dbSWire_create $net ROUTED]
    set m3 [$tech findLayer M3]
    set m5 [$tech findLayer M5]
    foreach strap $straps {
      lassign $strap x_min x_max y_min y_max
      set x [expr {($x_min + $x_max) / 2}]
      foreach rail $rails {
        lassign $rail rail_x_min rail_x_max y
        if {$x < $rail_x_min || $x > $rail_x_max || [dict exists $crossings M2,$x,$y]} {
          continue
        }
        if {$y < $y_min && $y >= $y_min - $reach} {
          odb::dbSBox_create $wire $m5 $x_min [expr {$y - 100}] $x_max $y_min STRIPE
        } elseif {$y > $y_max && $y <= $y_max + $reach} {
          odb::dbSBox_create $wire $m5 $x_min $y_max $x_max [expr {$y + 100}] STRIPE
        } else {
          continue
        }
        foreach bottom {M2 M3 M4} {
          odb::dbSBox_create $wire [dict get $stack $bottom] $x $y STRIPE
        }
        lassign $patch width height
        odb::dbSBox_create $wire $m3 [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
          [expr {$x + $width / 2}] [expr {$y + $height / 2}] DRCFILL
        dict set crossings M2,$x,$y 1
        dict incr fed "$net_name at y [format %.3f [expr {$y / 1000.0}]] um"
        incr added
      }
    }
    unset patch
  }
  dict for {rail count} $fed {
    puts "Fed rail $rail: $count straps"
  }
  return $added
}

# Feed the small SRAMs over more M6 straps
# A 6 um tall check-bit macro meets one core M6 strap of each net, so its whole current reaches M7 through that
# strap and two or three V6 arrays. Revision A's sign-off read 24.3 mV of VSS drop at pc0's west-edge check-bit
# macro against 9.8 mV at the cells 10 um east of it (signoff_a_3, runs/signoff_3.rst); revision B read 3.50%
# and 3.65% at the same macro of pc1 by its east edge (signoff_b_1). Each macro of the named masters gets an M6
# strap of each net 1.8 um and 3.6 um from the core grid's, inside its outline, with V5 arrays to its macro
# grid's M5 straps and V6 arrays to the M7 straps of its net that cross it. In a probe on revision A's final
# layout with the macros' power alone, the drop between the macro and those cells fell by 42% (runs/eco_3.rst).
# Revision B still read 3.07% at pc1's macro flush with its east edge (signoff_b_2), which only one M7 strap of
# VSS crosses. The new straps therefore run on from the macro towards the core's middle by twice the 10.8 um M7
# pitch of a net, with V6 arrays to every M7 strap of their net on the way: three of VSS and three of VDD for
# pc1's macros. In the same probe on revision B (flow/probes/macro_feed_drop.tcl, TAG=reach), the drop
# between that macro and the cells at x 233 to 236 um beside it fell by a further 18% (runs/signoff_5.rst).
proc feed_small_macros {masters {reach 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set added 0
  set core [$block getCoreArea]
  set core_mid [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set bbox [$inst getBBox]
    set mx0 [$bbox xMin]; set my0 [$bbox yMin]; set mx1 [$bbox xMax]; set my1 [$bbox yMax]
    # The new straps run on from the macro towards the core's middle by the reach
    if {($mx0 + $mx1) / 2 > $core_mid} {
      set sx0 [expr {max([$core xMin], $mx0 - $reach)}]; set sx1 $mx1
    } else {
      set sx0 $mx0; set sx1 [expr {min([$core xMax], $mx1 + $reach)}]
    }
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set m5 {}; set m6_straps {}; set m7 {}; set v5 ""; set v6 ""
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL"} { continue }
            set bottom [[$via getBottomLayer] getName]
            lassign [$box getViaXY] x y
            if {$bottom eq "M5" && $v5 eq "" && $x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} { set v5 $via }
            if {$bottom eq "M6" && $v6 eq ""} { set v6 $via }
            continue
          }
          set layer [[$box getTechLayer] getName]
          if {$layer eq "M5" && [$box xMin] >= $mx0 && [$box xMax] <= $mx1 && [$box yMin] < $my1 && [$box yMax] > $my0
              && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
            lappend m5 [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
          } elseif {$layer eq "M6" && [$box xMax] > $mx0 && [$box xMin] < $mx1 && [$box yMax] - [$box yMin] < 1000} {
            lappend m6_straps [list [$box yMin] [$box yMax]]
          } elseif {$layer eq "M7" && [$box xMin] >= $sx0 && [$box xMax] <= $sx1 && [$box yMin] <= $my0 && [$box yMax] >= $my1} {
            lappend m7 [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        }
      }
      if {$v5 eq "" || $v6 eq "" || ![llength $m6_straps] || ![llength $m5]} {
        error "feed_small_macros: [$inst getName] $net_name: [llength $m6_straps] M6 straps, [llength $m5] M5 straps, via templates '$v5' '$v6'"
      }
      # The core grid's phase: a strap of this net every 5.4 um, new ones 1.8 um apart in between
      lassign [lindex $m6_straps 0] y0 y1
      set height [expr {$y1 - $y0}]
      set existing {}
      foreach strap $m6_straps { lappend existing [lindex $strap 0] }
      set wire [odb::dbSWire_create $net ROUTED]
      set k [expr {int(floor(double($my0 - $y0) / 1800)) - 1}]
      for {set ya [expr {$y0 + $k * 1800}]} {$ya < $my1} {incr ya 1800} {
        set yb [expr {$ya + $height}]
        if {$ya < $my0 + 200 || $yb > $my1 - 200 || [expr {($ya - $y0) % 5400}] == 0} { continue }
        set yc [expr {($ya + $yb) / 2}]
        odb::dbSBox_create $wire $m6 $sx0 $ya $sx1 $yb STRIPE
        foreach strap $m5 {
          lassign $strap x s0 s1
          if {$yc > $s0 && $yc < $s1} { odb::dbSBox_create $wire $v5 $x $yc STRIPE }
        }
        foreach x $m7 { odb::dbSBox_create $wire $v6 $x $yc STRIPE }
        incr added
        puts "  [$inst getName] $net_name: M6 strap at y [format %.3f [expr {$yc / 1000.0}]] um, [llength $m5] M5 and [llength $m7] M7 crossings"
      }
    }
  }
  return $added
}
