# Fresh check of the routing after a reroute, and repair of what it finds
# The count that detailed_route reports covers what its own passes saw, not the whole die afresh: revision A's slew
# stage reported 0 violations and left an M4 end-of-line spacing fault between two nets, which sign-off's routing and
# drc checks found, and which the router's checker found when run again on that stage's database (signoff_a_23,
# runs/signoff_18.rst). Every stage that routes in detail therefore calls check_routing before it writes its
# database. It runs the router's checker afresh over the whole die, routes again each signal net that a marker
# names, and checks the whole die again, for up to a given number of repair rounds. A stage whose last check still
# finds a marker, whose marker names no signal net, or whose checker report holds a line that is not understood,
# stops with an error, so that no stage hands on a violation.

# Edges of the checker's tiles
# The checker works in tiles of 7 global-route cells, and reports false end-of-line markers where a wire crosses a
# tile's edge, on the lines (k + 1/2) x 7 cells from the cell grid's origin. On the slew stage's database of
# signoff_a_23 it gave 478 markers over the whole die: 474 lay within 0.04 um of such a line, and the other 4 were
# the fault that sign-off found. Sign-off's routing check also leaves out markers at the tiles' edges. A marker whose
# box reaches within 0.05 um of a line is left out here too, and counted in the log; a true fault that close to a
# line is not seen by this check, and is left to sign-off's drc check on the GDS.
set routing_tile_cells 7
set routing_tile_edge_um 0.05

proc routing_tile_grid {block} {
  global routing_tile_cells
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[llength $xs] < 2 || [llength $ys] < 2} {
    error "check_routing: the database has no global-route cell grid"
  }
  set pitch_x [expr {([lindex $xs 1] - [lindex $xs 0]) * $routing_tile_cells}]
  set pitch_y [expr {([lindex $ys 1] - [lindex $ys 0]) * $routing_tile_cells}]
  return [list [lindex $xs 0] [lindex $ys 0] $pitch_x $pitch_y]
}

# Distance in database units from a coordinate to the nearest tile edge line
proc routing_edge_distance {value origin pitch} {
  set phase [expr {double($value - $origin) / $pitch - 0.5}]
  return [expr {abs($phase - round($phase)) * $pitch}]
}

# Read a report of the router's checker: a list of markers, each a list of the rule, the sources, the box in um
# and the layer. A line that is not understood stops the stage.
proc read_routing_markers {report_file} {
  set markers {}
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> rule]} {
      lappend markers [list $rule {} {} {}]
    } elseif {[llength $markers] && [regexp {^\s+srcs:(.*)$} $line -> sources]} {
      lset markers end 1 [regexp -all -inline {\S+} $sources]
    } elseif {[llength $markers] && [regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
        $line -> x1 y1 x2 y2 layer]} {
      lset markers end 2 [list $x1 $y1 $x2 $y2]
      lset markers end 3 $layer
    } elseif {[llength $markers] && [regexp {^\s+comment:} $line]} {
      continue
    } elseif {[string trim $line] ne ""} {
      close $report
      error "check_routing: line of $report_file not understood: $line"
    }
  }
  close $report
  foreach marker $markers {
    if {[llength [lindex $marker 2]] != 4} {
      error "check_routing: a marker of $report_file has no box: $marker"
    }
  }
  return $markers
}

# The signal nets that one marker's sources name
# A source is written as kind:name. A net names itself; a cell or a cell's pin names the signal nets on its pins.
proc routing_marker_nets {block sources} {
  set nets {}
  foreach source $sources {
    if {![regexp {^([^:]+):(.*)$} $source -> kind name]} {
      continue
    }
    # The report writes a name as the database holds it, with its escapes; a name without them is tried next.
    switch -- $kind {
      net {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {"\\" ""} $name]]
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
      inst - iterm {
        set inst_name [lindex [split $name /] 0]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {"\\" ""} $inst_name]]
        }
        if {$inst ne "NULL"} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              lappend nets $net
            }
          }
        }
      }
    }
  }
  return [lsort -unique $nets]
}

# Run the checker over the whole die, in strips whose edges lie on tile edge lines, and return the markers that are
# not at a tile edge. The strips bound the checker's memory: on signoff_a_23's slew database, in sessions of their
# own at 4 threads over the whole die at once, the checker took 21 GB; in strips of 4 tiles (16 um) at 7 threads the
# session's peak was 6.8 GB, and the check took 3 minutes.
proc fresh_routing_markers {block report_prefix round} {
  global routing_tile_edge_um
  lassign [routing_tile_grid $block] origin_x origin_y pitch_x pitch_y
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set strip_tiles 4
  set kept {}
  set edge 0
  set strip 0
  set x1 [$die xMin]
  while {$x1 < [$die xMax]} {
    set k [expr {int(floor(double($x1 - $origin_x) / $pitch_x - 0.5)) + $strip_tiles + 1}]
    set x2 [expr {min([$die xMax], $origin_x + int(($k + 0.5) * $pitch_x))}]
    set report ${report_prefix}_check_${round}_$strip.rpt
    drt::check_drc -box [list $x1 [$die yMin] $x2 [$die yMax]] -output_file $report \
      -marker_name "check_${round}_$strip"
    foreach marker [read_routing_markers $report] {
      lassign [lindex $marker 2] mx1 my1 mx2 my2
      set distance [expr {min([routing_edge_distance [expr {$mx1 * $dbu}] $origin_x $pitch_x],
                              [routing_edge_distance [expr {$mx2 * $dbu}] $origin_x $pitch_x],
                              [routing_edge_distance [expr {$my1 * $dbu}] $origin_y $pitch_y],
                              [routing_edge_distance [expr {$my2 * $dbu}] $origin_y $pitch_y])}]
      if {$distance <= $routing_tile_edge_um * $dbu} {
        incr edge
      } elseif {[lsearch -exact $kept $marker] < 0} {
        lappend kept $marker
      }
    }
    set x1 $x2
    incr strip
  }
  puts "Routing check: $strip strips, [llength $kept] markers, $edge markers at tile edges left out"
  return $kept
}

# Drop every signal wire and keep the guides
proc drop_signal_wires {block} {
  set dropped 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  return $dropped
}

# Check the whole die and repair for up to $rounds rounds
# $stage names the stage in the log, $report_prefix the reports' path without its ending, and $route_args the
# stage's own detailed_route options other than its report. A round routes again only the nets that the markers
# name. The router can then stop on a pin of an untouched net that finds no access point (DRT-1231), as partial
# reroutes did in the ECO and slew stages, and in a trial of this check on signoff_a_23's slew database with 227
# nets routed again; where it stops, the round takes the wires off every signal net and routes them all again in
# their guides, as those stages do.
proc check_routing {stage report_prefix rounds route_args} {
  set block [ord::get_db_block]
  for {set round 0} {1} {incr round} {
    puts "[clock format [clock seconds] -format %T] Routing check: $stage, fresh check $round"
    set markers [fresh_routing_markers $block $report_prefix $round]
    if {![llength $markers]} {
      puts "Routing check: $stage clean after $round repair rounds"
      return
    }
    set nets {}
    foreach marker $markers {
      lassign $marker rule sources box layer
      set marker_nets [routing_marker_nets $block $sources]
      puts "Routing check: $stage: $rule on $layer at $box, sources $sources"
      if {![llength $marker_nets]} {
        error "check_routing: $stage: marker $rule on $layer at $box names no signal net to route again"
      }
      lappend nets {*}$marker_nets
    }
    set nets [lsort -unique $nets]
    if {$round >= $rounds} {
      error "check_routing: $stage: [llength $markers] markers left after $rounds repair rounds"
    }
    foreach net $nets {
      puts "Routing check: $stage: routing [$net getName] again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set repair ${report_prefix}_repair_[expr {$round + 1}].rpt
    puts "[clock format [clock seconds] -format %T] Routing check: $stage, repair round [expr {$round + 1}],\
      [llength $nets] nets routed again"
    if {[catch {detailed_route -output_drc $repair {*}$route_args} message]} {
      puts "Routing check: $stage: the partial reroute stopped ($message); every signal net is routed again"
      puts "Routing check: $stage: [drop_signal_wires $block] nets to route again"
      detailed_route -output_drc $repair {*}$route_args
    }
  }
}
