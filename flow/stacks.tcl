# SUPPLY VIA STACKS
# At the top the rails on M2 meet the M7 straps through via stacks
# (flow/pdn.tcl). A stack's M3 landing closes every M3 track across its rail
# within the strap's width, so a net with pins on both sides of that rail
# under the landing has to leave the landing's columns on M2 in full rows to
# cross the rail. Where the router found no such way it left a short between
# the net and the supply on M3: the last marker of the top's detailed route
# in R49, R51 and R52, and of the kit-update ECO's route of release 1.0
# built from an empty folder (u_tracker/u_coefficients.u_table_2psi/_0369_
# at 217.809, 78.300 um).
#
# These procedures find the landings from the power grid's vias, keep cells
# out of a landing's columns where a net's pins stand on both sides of its
# rail (before a route), and move the cells away from a stack that a route
# shorted a net to (after a route, as its mend). Each blockage they create
# lasts only for its legalization, so that later stages and the fill see
# no blockage.

# The landings as {rail x1 x2}: the rail's index counted in rows from the
# first row's bottom edge and the landing's extent in database units, the
# union of the stack's V2 and V3 vias (the vias that have M3 as a layer).
proc stack_landings {} {
  set block [ord::get_db_block]
  set row_box [[lindex [$block getRows] 0] getBBox]
  set y0 [$row_box yMin]
  set row_height [expr {[$row_box yMax] - $y0}]
  set boxes {}
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {[[$via getBottomLayer] getName] ne "M3" && [[$via getTopLayer] getName] ne "M3"} continue
        set rail [expr {round((([$box yMin] + [$box yMax]) / 2.0 - $y0) / $row_height)}]
        lappend boxes [list $rail [$box xMin] [$box xMax]]
      }
    }
  }
  # Vias of one rail that overlap or stand closer than a tenth of a micron
  # belong to one stack; the strap pairs stand 0.48 um apart at least.
  set gap [expr {[$block getDbUnitsPerMicron] / 10}]
  set landings {}
  set current {}
  foreach box [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
    lassign $box rail x1 x2
    if {[llength $current] && [lindex $current 0] == $rail && $x1 <= [lindex $current 2] + $gap} {
      lset current 2 [expr {max([lindex $current 2], $x2)}]
      continue
    }
    if {[llength $current]} { lappend landings $current }
    set current $box
  }
  if {[llength $current]} { lappend landings $current }
  return $landings
}

# The columns that a landing closes: its extent widened on each side by the
# M3 spacing and half the M3 width, so that a wire on a track outside them
# keeps its spacing to the landing.
proc stack_margin {} {
  set layer [[[ord::get_db] getTech] findLayer M3]
  return [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
}

# Stacks that a net crosses: {rail x1 x2 net} for each landing and net with
# a pin within the landing's columns in the row below its rail and one in
# the row above it. Such pins reach no M3 track outside the columns but
# over M2 in their rows (R52: both A2 pins of _0453_ under the stack at
# 125.952 to 126.496 um). The rows' height and origin come from the first row.
proc stack_crossings {landings} {
  set block [ord::get_db_block]
  set row_box [[lindex [$block getRows] 0] getBBox]
  set y0 [$row_box yMin]
  set row_height [expr {[$row_box yMax] - $y0}]
  set margin [stack_margin]
  set units [$block getDbUnitsPerMicron]
  # Columns by rail, and by micron of x for the lookup
  set columns {}
  foreach landing $landings {
    lassign $landing rail x1 x2
    set left [expr {$x1 - $margin}]
    set right [expr {$x2 + $margin}]
    for {set bin [expr {$left / $units}]} {$bin <= $right / $units} {incr bin} {
      dict lappend columns $rail,$bin [list $left $right]
    }
  }
  set sides {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    set row [expr {round(([$box yMin] - $y0) / double($row_height))}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      # The rail above the cell's row, which the pin stands below, and the
      # rail below it, which the pin stands above
      foreach {rail side} [list [expr {$row + 1}] below $row above] {
        foreach bin [lsort -unique [list [expr {[$pin xMin] / $units}] [expr {[$pin xMax] / $units}]]] {
          if {![dict exists $columns $rail,$bin]} continue
          foreach column [dict get $columns $rail,$bin] {
            lassign $column left right
            if {[$pin xMin] < $left || [$pin xMax] > $right} continue
            dict set sides [list $rail $left $right [$net getName]] $side 1
          }
        }
      }
    }
  }
  set crossings {}
  dict for {key side} $sides {
    if {[dict exists $side below] && [dict exists $side above]} {
      lappend crossings $key
    }
  }
  return $crossings
}

# Moves the placed cells out of the boxes {x1 y1 x2 y2}: a placement blockage
# over each box for one legalization, with every other placed cell locked
# meanwhile. Returns the names of the cells that stood in a box.
proc move_out_of {boxes} {
  set block [ord::get_db_block]
  set blockages {}
  set moved {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set cell [$inst getBBox]
    set inside 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
        set inside 1
        break
      }
    }
    if {$inside} {
      lappend moved [$inst getName]
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $moved]} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  return $moved
}

# Before a route: cells out of the columns of every landing that a net
# crosses, one row either side of its rail, in up to three rounds, since a
# moved cell can stand under another landing. Returns
# {crossings_before rounds cells_moved crossings_after}.
proc stack_keepout {} {
  set block [ord::get_db_block]
  set row_box [[lindex [$block getRows] 0] getBBox]
  set y0 [$row_box yMin]
  set row_height [expr {[$row_box yMax] - $y0}]
  set landings [stack_landings]
  set crossings [stack_crossings $landings]
  set before [llength $crossings]
  set moved {}
  set rounds 0
  while {[llength $crossings] && $rounds < 3} {
    incr rounds
    set boxes {}
    foreach crossing $crossings {
      lassign $crossing rail left right
      set y [expr {$y0 + $rail * $row_height}]
      lappend boxes [list $left [expr {$y - $row_height}] $right [expr {$y + $row_height}]]
    }
    foreach name [move_out_of [lsort -unique $boxes]] {
      dict set moved $name 1
    }
    set crossings [stack_crossings $landings]
    puts "stacks: round $rounds, [llength $boxes] landings kept clear, [dict size $moved] cells moved in all,\
      [llength $crossings] crossings left"
  }
  check_placement -verbose
  return [list $before $rounds [dict size $moved] [llength $crossings]]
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

# The keep-out on a globally routed database, as a step of its own: the
# global route stage's layers and adjustments, an incremental route around
# the moves (with the options given), and the counts written to the report
# file as "key value" lines. Returns the counts.
proc stacks_before_route {report args} {
  global routing_layers
  lassign $routing_layers bottom_layer top_layer
  set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
  foreach {layer adjustment} {M2 0.65 M3 0.50 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set counts [stack_keepout]
  global_route -end_incremental {*}$args
  set channel [open $report w]
  foreach key {stack_crossings_before stack_rounds stack_cells_moved stack_crossings_after} value $counts {
    puts $channel "$key $value"
  }
  close $channel
  puts [read [open $report]]
  return $counts
}
