# SUPPLY VIA STACKS: THE ROUTED MEND
# At the top the rails on M2 meet the M7 straps through via stacks
# (flow/pdn.tcl), and a stack's M3 landing closes every M3 track across its
# rail within the strap's width. Where a router left a short between a
# signal net and a supply on M3 at such a stack, the procedures below move
# the cells beside the stack out of its columns, one row either side, for
# the routed ECO of both frozen levels (flow/eco.tcl) and for the
# kit-update ECO's route (flow/kit_eco.tcl). Such a short was the last
# marker of the top's detailed route in R49, R51, R52 and R63, and of the
# kit-update ECO's route of release 1.0 built from an empty folder
# (u_tracker/u_coefficients.u_table_2psi/_0369_ at 217.809, 78.300 um).
# The keep-out that avoids such shorts before a route is in
# flow/stack_keepout.tcl. Each blockage made here lasts only for its
# legalization, so that later stages and the fill see no blockage.

# Moves the named placed cells, with a placement blockage over each box
# {x1 y1 x2 y2} for one legalization and every other placed cell locked
# meanwhile, so that the named cells land outside the boxes and nothing
# else moves.
proc move_cells {names boxes} {
  set block [ord::get_db_block]
  if {![llength $names]} { return }
  set blockages {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  }
  set moving {}
  foreach name $names { dict set moving $name 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moving [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# Moves the placed cells out of the boxes {x1 y1 x2 y2}. Returns the names
# of the cells that stood in a box.
proc move_out_of {boxes} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
        lappend moved [$inst getName]
        break
      }
    }
  }
  move_cells $moved $boxes
  return $moved
}

# Shorts between a signal net and a supply net in a router report:
# {net x1 y1 x2 y2} with the marker's box in database units
proc supply_shorts {report} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set shorts {}
  set type {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[regexp {^violation type: (.*)$} $line -> type]} continue
    if {$type ne "Short" || ![string match "srcs:*" $line]} {
      if {[regexp {^bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2] && [info exists signal]} {
        lappend shorts [list $signal {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]]
        unset signal
      }
      continue
    }
    set sources [lmap source [lrange $line 1 end] {string map {\\ {}} [string range $source 4 end]}]
    set supplies [lmap source $sources {expr {$source in {VDD VSS} ? $source : [continue]}}]
    set signals [lmap source $sources {expr {$source ni {VDD VSS} ? $source : [continue]}}]
    if {[llength $supplies] == 1 && [llength $signals] == 1} {
      set signal [lindex $signals 0]
    }
  }
  close $channel
  return $shorts
}

# A net by the router report's name, or with the database's escapes
proc find_net_escaped {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
  }
  return $net
}

# After a route: for each short of a net to a supply in the router's report,
# the stack's box, one row either side of the marker, from the supply's vias
# no wider than 2 um that meet the marker (not the rail's own via array,
# which runs the row's length). Returns {{net x1 y1 x2 y2} ...}.
proc short_stacks {report} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set stacks {}
  foreach short [supply_shorts $report] {
    lassign $short name x1 y1 x2 y2
    if {[find_net_escaped $name] eq "NULL"} { error "stacks: no net $name" }
    set left $x1
    set right $x2
    foreach supply {VDD VSS} {
      foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] || [$box xMin] > $x2 || [$box xMax] < $x1 || [$box yMin] > $y2 || [$box yMax] < $y1} continue
          if {[$box xMax] - [$box xMin] > 2 * $units} continue
          set left [expr {min($left, [$box xMin])}]
          set right [expr {max($right, [$box xMax])}]
        }
      }
    }
    lappend stacks [list $name $left [expr {$y1 - $row_height}] $right [expr {$y2 + $row_height}]]
    puts "stacks: short of $name to a supply stack at [expr {$left / double($units)}] to\
      [expr {$right / double($units)}] um"
  }
  return $stacks
}
