proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set build [setting BUILD build]
set lane_database [setting TARGETS_LANE_DB $build/lane/9_final.odb]
set top_database [setting TARGETS_TOP_DB $build/top/9_final.odb]
set partition peq_lane
set lane_copies 4

source flow/platform.tcl

set failures 0

proc target {name value limit verdict} {
  puts "target $name $value $limit $verdict"
  if {$verdict eq "fail"} { incr ::failures }
}

proc within {value range} {
  lassign $range low high
  return [expr {$value >= $low && $value <= $high ? "pass" : "fail"}]
}

proc stop {reason} {
  puts "error: $reason"
  puts "targets fail"
  exit 1
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Fill, decaps and taps have no function and are left out of cell counts.
proc is_filler {master} {
  return [expr {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}]
}

proc is_logic_cell {master} {
  return [expr {![$master isBlock] && ![is_filler $master] && [$master getName] ne $::tap_cell}]
}

# INPUTS
foreach file [list $lane_database $top_database] {
  if {![file readable $file]} { stop "missing $file" }
}
read_db $top_database
set top [ord::get_db_block]
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $lane_database
set lane [[$lane_db getChip] getBlock]
if {[$top getName] ne "peq_top" || [$lane getName] ne $partition} {
  stop "the databases hold [$lane getName] and [$top getName], not $partition and peq_top"
}

# LANE UTILIZATION
# Cells, taps and macros over the core, without fill and decaps
set utilization_range {52.0 56.0}
set core [$lane getCoreArea]
set core_area [expr {[microns $lane [$core dx]] * [microns $lane [$core dy]]}]
set used 0.0
foreach inst [$lane getInsts] {
  if {[is_filler [$inst getMaster]]} continue
  set box [$inst getBBox]
  set used [expr {$used + [microns $lane [$box getDX]] * [microns $lane [$box getDY]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
target lane_utilization_pct [format %.1f $utilization] [join $utilization_range ..] [within $utilization $utilization_range]

# CHANNELS
# Two lanes that face each other across a gap, with no third lane in it. A
# gap that holds cells or macros is a placement region, not a plain channel:
# its width is reported with what it holds.
set channel_limit 12.0
set lanes {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq $partition} { lappend lanes $inst }
}
if {[llength $lanes] != $lane_copies} { stop "[llength $lanes] instances of $partition in the top, not $lane_copies" }
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set plain_channels 0
foreach first $lanes {
  foreach second [lrange $lanes [expr {[lsearch $lanes $first] + 1}] end] {
    lassign [box_of $first] ax0 ay0 ax1 ay1
    lassign [box_of $second] bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 < $x1 && $y1 > $y0} {
      stop "[$first getName] and [$second getName] overlap"
    } elseif {$x0 < $x1} {
      set gap [list $x0 $y1 $x1 $y0]
      set width [expr {$y0 - $y1}]
    } elseif {$y0 < $y1} {
      set gap [list $x1 $y0 $x0 $y1]
      set width [expr {$x0 - $x1}]
    } else {
      continue
    }
    set blocked 0
    foreach other $lanes {
      if {[overlaps [box_of $other] $gap]} { set blocked 1 }
    }
    if {$blocked} continue

    set cells 0
    set macros 0
    foreach inst [$top getInsts] {
      set master [$inst getMaster]
      if {![overlaps [box_of $inst] $gap]} continue
      if {[$master isBlock]} {
        incr macros
      } elseif {[is_logic_cell $master]} {
        incr cells
      }
    }
    set name channel.[$first getName].[$second getName]
    set width [format %.3f [microns $top $width]]
    if {$cells == 0 && $macros == 0} {
      incr plain_channels
      target ${name}_um $width <=$channel_limit [expr {$width <= $channel_limit ? "pass" : "fail"}]
    } else {
      target ${name}_um $width <=$channel_limit report
      target ${name}_cells $cells - report
      target ${name}_macros $macros - report
    }
  }
}
target plain_channels $plain_channels - report

# DIE ASPECT
# About twice as wide as tall
set aspect_range {1.8 2.2}
set die [$top getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
target die_aspect [format %.3f $aspect] [join $aspect_range ..] [within $aspect $aspect_range]

# CELL USE
# SLVT share by cell count. The later kit update bans every combinational
# xp33 drive and every SLVT sequential cell, which are counted here by type.
set slvt_limit 35.0
set slvt_library [lsearch -inline [cell_libraries TT SLVT] *SEQ*]
set stream [open $slvt_library]
set slvt_sequential {}
foreach {match name} [regexp -all -inline {cell \((\S+)\)} [read $stream]] {
  lappend slvt_sequential $name
}
close $stream
if {![llength $slvt_sequential]} { stop "no cells in $slvt_library" }

proc count_cells {block} {
  set counts [dict create cells 0 slvt 0 xp33 {} slvt_sequential {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} continue
    set name [$master getName]
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
    if {[regexp {^(\w+xp33)_ASAP7_75t_} $name -> type]} {
      dict update counts xp33 types { dict incr types $type }
    }
    if {$name in $::slvt_sequential} {
      dict update counts slvt_sequential types { dict incr types $name }
    }
  }
  return $counts
}

# The total counts each lane copy.
proc total {lane_count top_count} {
  return [expr {$::lane_copies * $lane_count + $top_count}]
}

set counts [dict create lane [count_cells $lane] top [count_cells $top]]
foreach level {lane top} {
  if {[dict get $counts $level cells] == 0} { stop "no cells in the $level" }
  dict set counts $level slvt_pct [expr {100.0 * [dict get $counts $level slvt] / [dict get $counts $level cells]}]
}
set slvt_total [total [dict get $counts lane slvt] [dict get $counts top slvt]]
set cells_total [total [dict get $counts lane cells] [dict get $counts top cells]]
dict set counts total slvt_pct [expr {100.0 * $slvt_total / $cells_total}]
foreach level {lane top total} {
  set share [dict get $counts $level slvt_pct]
  target slvt_pct.$level [format %.1f $share] <=$slvt_limit [expr {$share <= $slvt_limit ? "pass" : "fail"}]
}

foreach group {xp33 slvt_sequential} {
  set types [lsort -unique [concat [dict keys [dict get $counts lane $group]] [dict keys [dict get $counts top $group]]]]
  set sums [dict create lane 0 top 0]
  foreach type $types {
    foreach level {lane top} {
      set count 0
      if {[dict exists $counts $level $group $type]} {
        set count [dict get $counts $level $group $type]
      }
      dict set found $level $count
      dict incr sums $level $count
      target $group.$type.$level $count - report
    }
    target $group.$type.total [total [dict get $found lane] [dict get $found top]] - report
  }
  target $group.lane [dict get $sums lane] - report
  target $group.top [dict get $sums top] - report
  target $group.total [total [dict get $sums lane] [dict get $sums top]] - report
}

# VERDICT
if {$failures} {
  puts "targets fail"
  exit 1
}
puts "targets pass"
