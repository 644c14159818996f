proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set build [setting BUILD build]
set levels [setting KIT_ECO_LEVELS {lane top}]
set banned_list [setting KIT_ECO_BANNED $build/kit/banned_cells.txt]
set fault [setting KIT_ECO_FAULT none]
set blocks {lane peq_lane top peq_top}
foreach level {lane top} {
  set upper [string toupper $level]
  dict set inputs $level start [setting KIT_ECO_${upper}_START $build/$level/9_final.odb]
  dict set inputs $level database [setting KIT_ECO_${upper}_DB $build/${level}_kit/9_final.odb]
  dict set inputs $level netlist [setting KIT_ECO_${upper}_NETLIST $build/${level}_kit/9_final.v]
}

set failures 0

proc item {level name value verdict} {
  puts "$level.$name $value $verdict"
  if {$verdict eq "fail"} { incr ::failures }
}

proc stop {reason} {
  puts "error: $reason"
  puts "kit_eco fail"
  exit 1
}

# SETTINGS
if {![llength $levels]} { stop "KIT_ECO_LEVELS names no level" }
foreach level $levels {
  if {$level ni {lane top}} { stop "level $level is neither lane nor top" }
}
if {$fault ni {none moved_macro}} { stop "KIT_ECO_FAULT is $fault, not none or moved_macro" }

# INPUTS
set files [list $banned_list]
foreach level $levels {
  lappend files {*}[dict values [dict get $inputs $level]]
}
foreach file $files {
  if {![file readable $file]} { stop "missing $file" }
}

set stream [open $banned_list]
set banned {}
foreach line [split [read $stream] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  if {![regexp {^\w+$} $line]} { stop "unparsed line in $banned_list: $line" }
  dict set banned $line 1
}
close $stream
if {![dict size $banned]} { stop "no cells in $banned_list" }

proc read_block {file name} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} { stop "cannot read $file: $message" }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { stop "no block in $file" }
  set block [$chip getBlock]
  if {[$block getName] ne $name} { stop "$file holds [$block getName], not $name" }
  return $block
}

proc corners {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc microns {block values} {
  set units [$block getDbUnitsPerMicron]
  return [lmap value $values { format %.3f [expr {double($value) / $units}] }]
}

# Outline, pins and block instances
proc layout {block} {
  set state [dict create die [corners [$block getDieArea]] core [corners [$block getCoreArea]] blocks {} pins {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    dict set state blocks [$inst getName] \
      [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] {*}[corners $box]]
      }
    }
    dict set state pins [$bterm getName] [lsort $shapes]
  }
  return $state
}

# Differences of two dicts by key
proc differences {start eco} {
  set found {}
  dict for {name value} $start {
    if {![dict exists $eco $name]} {
      lappend found "$name removed"
    } elseif {[dict get $eco $name] ne $value} {
      lappend found "$name was {$value}, is {[dict get $eco $name]}"
    }
  }
  dict for {name value} $eco {
    if {![dict exists $start $name]} { lappend found "$name added {$value}" }
  }
  return $found
}

# At most ten lines under an item
proc report_lines {lines} {
  foreach line [lrange $lines 0 9] {
    puts "  $line"
  }
  if {[llength $lines] > 10} { puts "  and [expr {[llength $lines] - 10}] more" }
}

proc report_counts {counts} {
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts "  $master $count"
  }
}

foreach level $levels {
  set name [dict get $blocks $level]

  # START DATABASE
  set block [read_block [dict get $inputs $level start] $name]
  set start [layout $block]
  odb::dbDatabase_destroy [$block getDataBase]
  if {![dict size [dict get $start blocks]]} { stop "no macros in the $level's start database" }

  # ECO DATABASE
  set block [read_block [dict get $inputs $level database] $name]

  # The fault moves the first macro by name one site east, in memory only.
  # A FIRM instance can't be moved, so its status is lifted for the move.
  if {$fault eq "moved_macro"} {
    set macros {}
    dict for {instance state} [dict get $start blocks] {
      if {[string match fake* [lindex $state 0]]} { lappend macros $instance }
    }
    set inst [$block findInst [lindex [lsort $macros] 0]]
    set rows [$block getRows]
    if {$inst eq "NULL" || ![llength $rows]} { stop "no macro or no rows to move it along" }
    set step [[[lindex $rows 0] getSite] getWidth]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $step}] $y
    $inst setPlacementStatus $status
    puts "$level.fault moved_macro [$inst getName] +$step"
  }

  # BANNED CELLS
  set insts [$block getInsts]
  if {![llength $insts]} { stop "no instances in the $level's ECO database" }
  set counts {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[dict exists $banned $master]} { dict incr counts $master }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  item $level banned_instances $total [expr {$total ? "fail" : "pass"}]
  report_counts $counts

  # BANNED CELLS IN THE NETLIST
  set netlist [dict get $inputs $level netlist]
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  if {![regexp -line "^module $name \\(" $text]} { stop "$netlist defines no module $name" }
  set counts {}
  set cells 0
  foreach {match type} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[^\s(]+)\s*\(} $text] {
    if {$type eq "module"} continue
    incr cells
    if {[dict exists $banned $type]} { dict incr counts $type }
  }
  unset text
  if {!$cells} { stop "no cell instances in $netlist" }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  item $level banned_netlist_instances $total [expr {$total ? "fail" : "pass"}]
  report_counts $counts

  # MACROS AND PARTITIONS
  # Master, location, orientation and placement status of every block instance
  set eco [layout $block]
  set changed [differences [dict get $start blocks] [dict get $eco blocks]]
  item $level block_instances [dict size [dict get $start blocks]] [expr {[llength $changed] ? "fail" : "pass"}]
  report_lines $changed

  # OUTLINE AND PINS
  foreach area {die core} {
    set box [dict get $eco $area]
    set verdict [expr {$box eq [dict get $start $area] ? "pass" : "fail"}]
    item $level ${area}_area_um [join [microns $block $box] ,] $verdict
    if {$verdict eq "fail"} { puts "  was [join [microns $block [dict get $start $area]] ,]" }
  }
  set changed [differences [dict get $start pins] [dict get $eco pins]]
  item $level pins [dict size [dict get $start pins]] [expr {[llength $changed] ? "fail" : "pass"}]
  report_lines $changed

  odb::dbDatabase_destroy [$block getDataBase]
}

# VERDICT
if {$failures} {
  puts "kit_eco fail"
  exit 1
}
puts "kit_eco pass"
