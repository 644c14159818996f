# SUPPLY VIA STACKS: THE KEEP-OUT BEFORE A ROUTE
# A net with pins on both sides of a rail under a rail-to-M7 stack's M3
# landing has to leave the landing's columns on M2 in full rows to cross
# the rail; where the router found no such way it left a short between the
# net and the supply on M3 (flow/stacks.tcl). These procedures find the
# landings from the power grid's vias and keep cells out of a landing's
# columns where a net's pins reach into them on both sides of its rail,
# before the frozen top's detailed route (hook detail_route) and after the
# kit-update ECO's repair (hook kit_repair). The lane runs neither.

source flow/stacks.tcl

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

# Stacks that a net crosses: {rail x1 x2 net below above} for each landing
# and net with
# a pin that reaches into the landing's columns in the row below its rail
# and one in the row above it. Such pins reach an M3 track outside the
# columns only over M2 in their rows (R52: both A2 pins of _0453_ under the
# stack at 125.952 to 126.496 um). A pin counts where its extent overlaps
# the columns: R63's short of _0240_ at that stack came from an output pin
# that stood 43 nm out of the columns, which a rule of pins wholly within
# them did not count. below and above name the cells whose pins reach into
# the columns on each side. The rows' height and origin come from the first
# row.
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
        for {set bin [expr {[$pin xMin] / $units}]} {$bin <= [$pin xMax] / $units} {incr bin} {
          if {![dict exists $columns $rail,$bin]} continue
          foreach column [dict get $columns $rail,$bin] {
            lassign $column left right
            if {[$pin xMax] <= $left || [$pin xMin] >= $right} continue
            dict set sides [list $rail $left $right [$net getName]] $side [$inst getName] 1
          }
        }
      }
    }
  }
  set crossings {}
  dict for {key side} $sides {
    if {[dict exists $side below] && [dict exists $side above]} {
      lappend crossings [list {*}$key [dict keys [dict get $side below]] [dict keys [dict get $side above]]]
    }
  }
  return $crossings
}

# The zones of every landing, {x1 y1 x2 y2}: its columns in the row below
# its rail and the row above it
proc stack_zones {landings} {
  set block [ord::get_db_block]
  set row_box [[lindex [$block getRows] 0] getBBox]
  set y0 [$row_box yMin]
  set row_height [expr {[$row_box yMax] - $y0}]
  set margin [stack_margin]
  set zones {}
  foreach landing $landings {
    lassign $landing rail x1 x2
    set y [expr {$y0 + $rail * $row_height}]
    lappend zones [list [expr {$x1 - $margin}] [expr {$y - $row_height}] [expr {$x2 + $margin}] [expr {$y + $row_height}]]
  }
  return $zones
}

# Before a route: for each crossing, the cells whose pins reach into the
# columns on one side of the rail (the side with fewer such cells, the row
# above on a tie) move, and land outside the zones of every landing, so
# that a moved cell makes no new crossing (R62 moved every cell of a
# crossed landing's zones and let them land under other landings: 1,267
# crossings by the containment rule took three rounds and left 3; by the
# overlap rule, 2,178 left 35 after three rounds and 6,524 moved cells).
# The other placed cells stay where they are. Up to three rounds; returns
# {crossings_before rounds cells_moved crossings_after}.
proc stack_keepout {} {
  set landings [stack_landings]
  set zones [stack_zones $landings]
  set crossings [stack_crossings $landings]
  set before [llength $crossings]
  set moved {}
  set rounds 0
  while {[llength $crossings] && $rounds < 3} {
    incr rounds
    set names {}
    foreach crossing $crossings {
      lassign $crossing rail left right net below above
      foreach name [expr {[llength $below] < [llength $above] ? $below : $above}] {
        dict set names $name 1
        dict set moved $name 1
      }
    }
    move_cells [dict keys $names] $zones
    set crossings [stack_crossings $landings]
    puts "stacks: round $rounds, [dict size $names] cells moved, [dict size $moved] in all,\
      [llength $crossings] crossings left"
  }
  check_placement -verbose
  return [list $before $rounds [dict size $moved] [llength $crossings]]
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
