# SHORTS AT A MACRO'S EDGE: THE KIT-UPDATE ROUTE'S MEND
# Procedures for the kit-update ECO's mend (flow/kit_eco.tcl) of shorts that
# its route leaves inside a macro's outline. They stand apart from
# flow/stacks.tcl, which the frozen levels' stages read, so that these
# stages do not depend on them.

# The number of markers in a router report
proc router_report_markers {report} {
  set markers 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $channel
  return $markers
}

# The macro (an instance of a block master) whose outline holds the point
# x y in database units, or ""
proc inside_macro {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return $inst
    }
  }
  return ""
}

# Shorts in a router report between one signal net and either a macro or a
# supply net, with the marker inside the macro's outline:
# {net layer x1 y1 x2 y2 macro} with the marker's box in database units, one
# for each net, layer and box.
proc macro_shorts {report} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set shorts {}
  set type {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      unset -nocomplain signal
      continue
    }
    if {$type ne "Short"} continue
    if {[string match "srcs:*" $line]} {
      set signals {}
      set others 0
      foreach source [lrange $line 1 end] {
        set name [string map {\\ {}} [string range $source 4 end]]
        if {[string match net:* $source] && $name ni {VDD VSS}} {
          lappend signals $name
        } else {
          incr others
        }
      }
      if {[llength $signals] == 1 && $others == 1} {
        set signal [lindex $signals 0]
      }
      continue
    }
    if {[info exists signal] && \
        [regexp {^bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}] x1 y1 x2 y2
      set macro [inside_macro [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      if {$macro ne ""} {
        set short [list $signal $layer $x1 $y1 $x2 $y2 [$macro getName]]
        if {$short ni $shorts} {
          lappend shorts $short
          puts "stacks: short of $signal on $layer inside macro [$macro getName] at\
            [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] um"
        }
      }
      unset signal
    }
  }
  close $channel
  return $shorts
}

# For each short {net layer x1 y1 x2 y2 macro}: an obstruction on the
# routing layer above the marker's, over the marker's span across that
# layer's tracks and along the macro's whole outline, so that no wire on
# that layer can drop to the marker's layer there. Returns the obstructions,
# which the caller destroys after its route.
proc macro_edge_keepouts {shorts} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set keepouts {}
  foreach short $shorts {
    lassign $short net layer x1 y1 x2 y2 macro
    set upper [[[$tech findLayer $layer] getUpperLayer] getUpperLayer]
    if {$upper eq "NULL" || [$upper getType] ne "ROUTING"} {
      error "stacks: no routing layer above $layer"
    }
    set box [[$block findInst $macro] getBBox]
    if {[$upper getDirection] eq "VERTICAL"} {
      set keepout [list $x1 [$box yMin] $x2 [$box yMax]]
    } else {
      set keepout [list [$box xMin] $y1 [$box xMax] $y2]
    }
    lappend keepouts [odb::dbObstruction_create $block $upper {*}$keepout]
    puts "stacks: obstruction on [$upper getName] at\
      [lmap value $keepout {expr {$value / double([$block getDbUnitsPerMicron])}}] um"
  }
  return $keepouts
}
