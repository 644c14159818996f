source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
read_db $build/$stage.odb
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set failures {}
set passed {}

proc um {value} {
  return [expr {$value / double($::units)}]
}

# UTILIZATION
# A partition counts cells, taps and macros over its core; the top counts its
# own cells over the area that the lanes and macros leave free.
lassign $utilization_window low high
if {$partitions eq ""} {
  set utilization [utilization_pct]
} else {
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set free [expr {$free - double([$box getDX]) * [$box getDY]}]
    } else {
      set used [expr {$used + double([$box getDX]) * [$box getDY]}]
    }
  }
  set utilization [expr {100.0 * $used / $free}]
}
if {$utilization < $low || $utilization > $high} {
  lappend failures [format "utilization %.1f%% outside %s..%s%%" $utilization $low $high]
} else {
  lappend passed [format "utilization %.1f%%" $utilization]
}

# KEEP-OUTS
# No cell within a macro's halo
set macros_found {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros_found $inst
  } else {
    lappend cells $inst
  }
}
set intruders 0
foreach macro $macros_found {
  set box [$macro getBBox]
  set halo [expr {int($macro_halo * $units)}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      incr intruders
      if {$intruders <= 3} {
        lappend failures "[$cell getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  lappend passed "keep-outs of [llength $macros_found] macros clear"
}

# MACRO ORIENTATION
# Lane register files in the settings' order; at the top, every instance by name
switch $level {
  lane {
    set expected {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros_found] orientation $macro_orientations {
      lappend expected $inst $orientation
    }
  }
  top {
    set expected {}
    foreach inst $macros_found {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[dict exists $lane_places $name]} {
        lappend expected $inst [lindex [dict get $lane_places $name] 2]
      } elseif {$master eq "fakeregfile_32x46"} {
        lappend expected $inst $tap_ram_orientation
      } else {
        lappend expected $inst $pilot_ram_orientation
      }
    }
  }
}
set wrong 0
foreach {inst orientation} $expected {
  if {[$inst getOrient] ne $orientation} {
    incr wrong
    lappend failures "[$inst getName] is [$inst getOrient], not $orientation"
  }
}
if {$wrong == 0} {
  lappend passed "[expr {[llength $expected] / 2}] macro orientations"
}

# PIN SIDES
# Each port on its group's edge, within the group's span; the top's spans are
# written in terms of the outline.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {$partitions ne ""} {
  set lane_master [[ord::get_db] findMaster [lindex $partitions 0]]
  set lane_width [um [$lane_master getWidth]]
  set lane_height [um [$lane_master getHeight]]
}
set grouped {}
foreach {patterns edge from to} $pin_groups {
  set from [expr $from]
  set to [expr $to]
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name] || [dict exists $grouped $name]} continue
      dict set grouped $name [list $edge $from $to]
    }
  }
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $grouped $name]} {
    incr misplaced
    lappend failures "port $name belongs to no pin group"
    continue
  }
  lassign [dict get $grouped $name] edge from to
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    bottom { set on [expr {[$box yMin] == [$die yMin]}]; set along [expr {double($x - [$die xMin]) / [$die dx]}] }
    top    { set on [expr {[$box yMax] == [$die yMax]}]; set along [expr {double($x - [$die xMin]) / [$die dx]}] }
    left   { set on [expr {[$box xMin] == [$die xMin]}]; set along [expr {double($y - [$die yMin]) / [$die dy]}] }
    right  { set on [expr {[$box xMax] == [$die xMax]}]; set along [expr {double($y - [$die yMin]) / [$die dy]}] }
  }
  if {!$on || $along < $from - 0.01 || $along > $to + 0.01} {
    incr misplaced
    if {$misplaced <= 5} {
      lappend failures [format "port %s at %.2f of the %s edge, not on it within %s..%s" $name $along $edge $from $to]
    }
  }
}
if {$misplaced == 0} {
  lappend passed "[llength [$block getBTerms]] ports on their edges"
}

# ROUTING LAYERS
# The flow's top layer is at most the specification's, and no signal pin lies
# above it. The lane stops at M5 and leaves M6 to its supply straps and the
# top's routes.
set limits [open signoff/$design.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> locked_layer
close $limits
set top_layer [lindex $routing_layers 1]
set tech [ord::get_db_tech]
set layer_above [expr {[[$tech findLayer $top_layer] getRoutingLevel] > [[$tech findLayer $locked_layer] getRoutingLevel]}]
if {$layer_above} {
  lappend failures "routing layers end at $top_layer, above the specification's $locked_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr above }
    }
  }
}
if {$above} {
  lappend failures "$above signal pin shapes above $top_layer"
} elseif {!$layer_above} {
  lappend passed "routing M1..$top_layer, within M1..$locked_layer"
}

# SCAN CHAINS
# Each chain runs from scan_in[c] through scan flops of one clock to its tail,
# and every scan flop lies on exactly one chain. Repair may have put buffers
# between two links.
proc next_links {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal]} continue
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list tail $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend nets [[output_iterm_of $inst] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list tail $bterm] }
    }
  }
  return $found
}

proc output_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set visited {}
set chained 0
foreach {port chains} $scan_domains {
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {1} {
      set links [next_links $net]
      if {[llength $links] != 1} {
        lappend failures "scan chain $chain has [llength $links] links after $length flops"
        break
      }
      lassign [lindex $links 0] kind next
      if {$kind eq "tail"} {
        set ended 1
        break
      }
      if {[dict exists $visited $next]} {
        lappend failures "scan chain $chain meets [$next getName] twice"
        break
      }
      dict set visited $next $chain
      if {[clock_port $next] ne $port} {
        lappend failures "scan chain $chain ($port) holds [$next getName] on [clock_port $next]"
      }
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {!$ended || $length == 0} {
      lappend failures "scan chain $chain ends after $length flops without reaching its tail"
    }
    incr chained $length
  }
}
if {$chained != $scan_flops} {
  lappend failures "[expr {$scan_flops - $chained}] of $scan_flops scan flops lie on no chain"
} else {
  lappend passed "$scan_flops scan flops on [llength [concat {*}[dict values $scan_domains]]] chains"
}

foreach line $passed {
  puts "pass $line"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "FLOORPLAN CHECK FAIL ($design $stage)"
  exit 1
}
puts "FLOORPLAN CHECK PASS ($design $stage)"
