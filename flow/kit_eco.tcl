source flow/common.tcl
source flow/corners.tcl
source flow/stacks.tcl
source flow/macro_shorts.tcl
set ::clock_tree_built 1

# Four sessions (KIT_STEP). "repair" reads the routed database
# KIT_DATABASE and writes kit_repair.odb, whose global routes can be judged
# before the detailed route; "route" writes kit_route.odb and the router's
# report from it; "mend" mends the shorts that the route left and writes
# 9_final.odb, .def and .v; "final" extracts and reports. Nothing is written
# to the routed database's own folder: BUILD_DIR ends up holding a level's
# final views.
set step $::env(KIT_STEP)
set inputs {repair KIT_DATABASE route kit_repair.odb mend kit_route.odb final 9_final.odb}
if {![dict exists $inputs $step]} {
  error "KIT_STEP must be repair, route, mend or final, not $step"
}
set kit $::env(KIT_DIR)
set database [expr {$step eq "repair" ? $::env(KIT_DATABASE) : "$build/[dict get $inputs $step]"}]
foreach file [list $database $kit/setRC.tcl $kit/rcx_patterns.rules $kit/banned_cells.txt \
    $kit/twins.txt $kit/decompositions.txt] {
  if {![file readable $file]} { error "missing $file" }
}
if {$step eq "repair" && [file normalize $build] eq [file normalize [file dirname $database]]} {
  error "BUILD_DIR is the routed database's own folder"
}
file mkdir $build/logs

# One thread count for the stage, the router's, since its result depends
# on it (flow/detail_route.tcl)
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 14}]
set start [clock seconds]
set times {}

proc lap {name} {
  global start times
  set now [clock seconds]
  dict set times $name [expr {$now - $start}]
  set start $now
  puts "kit_eco: $name took [dict get $times $name] s"
}

proc read_list {file} {
  set lines {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lappend lines $line
  }
  close $channel
  return $lines
}

# Banned instances by master
proc banned_instances {} {
  global block banned
  set counts {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $banned $master]} { dict incr counts $master }
  }
  return $counts
}

# A line of the session's report, written at once
proc note {line} {
  set channel [open $::report a]
  puts $channel $line
  close $channel
}

# Run times and peak memory of the session, at its end
proc note_session {} {
  global step times
  dict for {name seconds} $times {
    note "${step}_time_s.$name $seconds"
  }
  set channel [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $channel] -> kilobytes
  close $channel
  note "${step}_peak_memory_mb [expr {$kilobytes / 1024}]"
}

# The route and mend sessions read no libraries and no constraints. They
# take 0.8 GB, and the router alone peaked at 13.5 GB on the lane.
if {$step in {route mend}} {
  read_db $database
} else {
  # The new wire capacitance, from the kit folder in place of the platform's
  set rc_file $kit/setRC.tcl
  load_corners $database
}
set block [ord::get_db_block]
lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
set banned {}
foreach master [read_list $kit/banned_cells.txt] {
  dict set banned $master 1
}
if {$step eq "repair"} {
  # The multi-bit flip-flops have no view that the flow reads.
  set_dont_use [get_lib_cells -quiet [dict keys $banned]]
}
set report $build/reports/kit_eco.$step.txt
close [open $report w]
lap load

if {$step eq "repair"} {
  if {![grt::have_routes]} {
    error "$database holds no global routes"
  }

  # FILL AND ACCESS POINTS
  # The access points that the router stored with the database would give
  # the global router the old masters' points on the swapped cells (on the
  # lane, a route that reached 8 of a net's 10 pins stopped the repair,
  # RSZ-0074). Without them it takes every pin at its shapes, as at the
  # global route stage, and the router finds new points in its own session.
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }

  # THE DESIGN AS ROUTED
  # Every cell's master and place, and every signal net's pins with them.
  # The outline, the ports and the macros must come out unchanged.
  proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_state $inst]]
    }
    return [lsort $pins]
  }
  proc fixed_shapes {} {
    global block
    set die [$block getDieArea]
    set shapes [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach bterm [$block getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend shapes [list [$inst getName] {*}[cell_state $inst] [$inst getPlacementStatus]]
      }
    }
    return $shapes
  }
  set old_cells {}
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [cell_state $inst]
  }
  set old_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set old_nets [$net getName] [net_pins $net]
  }
  set old_shapes [fixed_shapes]

  # The global router leaves out every net with wires and counts the wires
  # as blockages, so the wires are detached here and destroyed at the end.
  set wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    $wire detach
    dict set wires [$net getName] $wire
  }

  set before [banned_instances]
  set twins {}
  foreach line [read_list $kit/twins.txt] {
    lassign $line banned_master twin
    dict set twins $banned_master [[ord::get_db] findMaster $twin]
  }
  set decompositions {}
  foreach line [read_list $kit/decompositions.txt] {
    set pins {}
    foreach connection [lrange $line 2 end] {
      lappend pins {*}[split $connection =]
    }
    dict lappend decompositions [lindex $line 0] [list [[ord::get_db] findMaster [lindex $line 1]] $pins]
  }
  set kinds {twin_combinational 0 twin_sequential 0 decomposed 0 other 0}
  dict for {master count} $before {
    if {[dict exists $decompositions $master]} {
      set kind decomposed
    } elseif {![dict exists $twins $master]} {
      set kind other
    } elseif {[[[ord::get_db] findMaster $master] isSequential]} {
      set kind twin_sequential
    } else {
      set kind twin_combinational
    }
    dict incr kinds $kind $count
    note "banned_before $master $count"
  }
  dict for {kind count} $kinds {
    note "banned_before.$kind $count"
  }
  if {[dict get $kinds other]} {
    error "[dict get $kinds other] banned instances have neither a twin nor a decomposition"
  }

  # The router markers as routed: those of the level's routed ECO stage, or
  # of its route where that stage rejected its mend
  set markers unknown
  set eco_report [file dirname $database]/reports/8_eco.txt
  if {[file readable $eco_report]} {
    set eco {}
    foreach line [read_list $eco_report] {
      if {[llength $line] == 2} { dict set eco {*}$line }
    }
    set key router_violations
    if {[dict exists $eco eco_rejected] && [dict get $eco eco_rejected]} {
      set key before_router_violations
    }
    if {[dict exists $eco $key]} { set markers [dict get $eco $key] }
  }
  note "router_markers_before $markers"
  lap read

  # TWINS
  set swaps {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set twin [dict get $twins $master]
    $inst swapMaster $twin
    dict incr swaps "$master [$twin getName]"
  }
  dict for {pair count} $swaps {
    note "swapped $pair $count"
  }
  lap swap

  # DECOMPOSITIONS
  # The new cells stand side by side from the old cell's place, in its row
  # and orientation, for the legalization to spread. Their names and those
  # of their internal nets extend the old cell's name.
  set targets {}
  foreach inst [$block getInsts] {
    if {[dict exists $decompositions [[$inst getMaster] getName]]} {
      lappend targets $inst
    }
  }
  set decomposed {}
  foreach inst $targets {
    set name [$inst getName]
    set old_master [$inst getMaster]
    set master [$old_master getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set index 0
    foreach cell [dict get $decompositions $master] {
      lassign $cell new_master pins
      set new_name ${name}_kit$index
      if {[$block findInst $new_name] ne "NULL"} { error "instance $new_name exists" }
      set new [odb::dbInst_create $block $new_master $new_name]
      $new setOrient $orient
      $new setLocation $x $y
      $new setPlacementStatus PLACED
      set x [expr {$x + [$new_master getWidth]}]
      foreach {pin net_name} $pins {
        if {![dict exists $nets $net_name]} {
          # A pin of the old cell that was left unconnected
          if {[$old_master findMTerm $net_name] ne "NULL"} continue
          set internal ${name}_kit_$net_name
          if {[$block findNet $internal] ne "NULL"} { error "net $internal exists" }
          dict set nets $net_name [odb::dbNet_create $block $internal]
        }
        [$new findITerm $pin] connect [dict get $nets $net_name]
      }
      incr index
    }
    dict incr decomposed $master
  }
  dict for {master count} $decomposed {
    note "decomposed $master $count [llength [dict get $decompositions $master]]"
  }
  lap decompose

  # CELLS OUT OF REACH
  # A repair buffer can land outside every row, over a partition or in the
  # die's margin above the core, where the legalizer finds no site within
  # its window (DPL-0036: the top ECO's wire3641 on a cfg_out path, at the
  # top edge above lane 2 and 43 um from the column's rows). Such a cell
  # moves onto the nearest standard cell of its nets, and the legalizer then
  # places it beside that cell. This runs only after a failed legalization.
  proc pull_in_stranded {} {
    global block
    set spans {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set moved 0
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set inside 0
      if {[dict exists $spans [$box yMin]]} {
        foreach span [dict get $spans [$box yMin]] {
          lassign $span low high
          if {[$box xMin] >= $low && [$box xMax] <= $high} {
            set inside 1
            break
          }
        }
      }
      if {$inside} continue
      lassign [$inst getLocation] x y
      set best {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || [[$peer getMaster] isBlock]} continue
          lassign [$peer getLocation] peer_x peer_y
          set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $peer_x $peer_y]
          }
        }
      }
      if {$best eq ""} continue
      $inst setLocation [lindex $best 1] [lindex $best 2]
      note "stranded [$inst getName] from $x $y to [lindex $best 1] [lindex $best 2]"
      incr moved
    }
    return $moved
  }

  # LEGALIZATION
  # Cells that kept their master and place are locked, so that only new,
  # swapped and resized cells move; their own status returns afterwards.
  proc legalize {} {
    global block old_cells
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set status [$inst getPlacementStatus]
      if {$status ni {PLACED FIRM} || ![dict exists $old_cells $name] || \
          [dict get $old_cells $name] ne [cell_state $inst]} continue
      lappend locked $inst $status
      $inst setPlacementStatus LOCKED
    }
    set failed [catch {detailed_placement} message]
    if {$failed && [pull_in_stranded]} {
      set failed [catch {detailed_placement} message]
    }
    foreach {inst status} $locked {
      $inst setPlacementStatus $status
    }
    if {$failed} {
      error $message
    }
    check_placement -verbose
  }
  legalize
  lap legalize

  # GLOBAL ROUTE
  # The replaced design is routed in full once, as at the global route
  # stage. An incremental route from the stored guides left nets whose
  # routes missed pins (74 pins on the lane, mostly scan enables), which
  # stops the repair (RSZ-0074). The nets that keep their wires keep them,
  # whatever their new guides. Overflow goes to the report, for the router
  # to resolve, instead of stopping the tool.
  foreach {layer adjustment} {M2 0.65 M3 0.50 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $build/reports/kit_eco.congestion_replaced.rpt
  estimate_parasitics -global_routing
  note "replaced_setup_wns_ps.SS [slack_ps SS max]"
  note "replaced_hold_wns_ps.FF [slack_ps FF min]"
  lap global_route

  # REPAIR
  # Every banned master is dont_use (above), and the slew and capacitance
  # margins are the level's at global route. A round judged on its own
  # estimates loses slack once its nets are routed again (on the lane,
  # +5.0 ps before the end of the first incremental route and +3.7 ps after
  # it), so up to two more rounds start from the new routes.
  set margin 5
  lassign $repair_margins place_margin route_margin
  proc repair_rounds {pass} {
    global margin route_margin build
    for {set round 1} {1} {incr round} {
      global_route -start_incremental
      if {$round == 1} {
        repair_design -slew_margin $route_margin -cap_margin $route_margin
      }
      repair_timing -setup -setup_margin $margin -repair_tns 100
      repair_timing -hold -hold_margin $margin
      legalize
      global_route -end_incremental -allow_congestion \
        -congestion_report_file $build/reports/kit_eco.congestion.rpt
      estimate_parasitics -global_routing
      note "grt_round $pass.$round setup [slack_ps SS max] hold [slack_ps FF min]"
      if {$round == 3 || ([slack_ps SS max] >= $margin && [slack_ps FF min] >= 0 && [slack_ps SS min] >= 0)} break
    }
  }
  repair_rounds 1

  # HOLD DELAYS
  # Delay cells ahead of the hold misses that repair_timing leaves
  # (RSZ-0064), where the endpoint has 100 ps of setup slack to spare, as at
  # the global route stage (flow/global_route.tcl): on the lane, the
  # swapped input path into _0824_/D read -7.6 ps at FF. insert_buffer
  # stops the tool inside an incremental route, so the delay cells' nets
  # get theirs from another full route, and the repair runs again on it.
  set delays 0
  for {set round 0} {$round < 3} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} break
    foreach pin [lmap path $paths {$path pin}] {
      set setup [get_property $pin slack_max]
      # slack_max is in the SDC's unit, ps
      if {![string is double -strict $setup] || $setup < 100} continue
      incr delays
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [list $pin] \
        -buffer_name kit_hold_delay_$delays -net_name kit_hold_delay_net_$delays
    }
  }
  note "hold_delay_cells $delays"
  if {$delays} {
    legalize
    global_route -congestion_iterations 50 -allow_congestion \
      -congestion_report_file $build/reports/kit_eco.congestion.rpt
    estimate_parasitics -global_routing
    note "grt_delays setup [slack_ps SS max] hold [slack_ps FF min]"
    repair_rounds 2
  }
  lap repair

  # The level's own steps on the repaired design (flow/hooks)
  run_hooks kit_repair

  # GLOBAL ROUTE TIMING
  set overflow 0
  if {[file exists $build/reports/kit_eco.congestion.rpt]} {
    set congestion [open $build/reports/kit_eco.congestion.rpt]
    set overflow [regexp -all -line {^\s*violation type:} [read $congestion]]
    close $congestion
  }
  note "grt_overflow $overflow"
  note "grt_setup_wns_ps.SS [slack_ps SS max]"
  note "grt_setup_tns_ps.SS [tns_ps SS max]"
  note "grt_hold_wns_ps.FF [slack_ps FF min]"
  note "grt_hold_wns_ps.SS [slack_ps SS min]"
  note "grt_utilization_pct [format %.1f [utilization_pct]]"
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/kit_eco.grt.paths.txt

  set remaining [banned_instances]
  if {[dict size $remaining]} {
    error "banned instances remain after the repair: $remaining"
  }
  if {[fixed_shapes] ne $old_shapes} {
    error "the outline, a port or a macro has changed"
  }

  # WIRES
  # Every signal net is routed again from its new guide, and the nets whose
  # pins changed, were added, lost or moved are counted. Nets that kept
  # their wires left pins without an access point (DRT-1231: R50 on
  # u_unitary/_36373_/SE, R53 on u_fir/_39382_/D), and a second route in
  # the same session after that stop stayed at 1,395 markers from its
  # fourth to its sixteenth iteration (R53). Four fifths of the lane's nets
  # change anyway.
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]} {
      incr changed
    }
  }
  dict for {name wire} $wires {
    odb::dbWire_destroy $wire
  }
  set cells_changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_cells $name] || [dict get $old_cells $name] ne [cell_state $inst]} {
      incr cells_changed
    }
  }
  note "changed_cells $cells_changed"
  note "changed_nets $changed"
  write_db $build/kit_repair.odb
  lap wires
  note_session
  puts [read [open $report]]
  exit
}

# DETAILED ROUTE
# The detailed route stage's settings, on the repair's guides. The routed
# database and the router's report are the mend's inputs.
if {$step eq "route"} {
  if {![grt::have_routes]} {
    error "kit_repair.odb holds no global routes"
  }
  # tee expands its command as a list, without substitution.
  tee -file $build/logs/kit_route_detail.log [list detailed_route -output_drc $build/reports/kit_eco.drc.rpt \
    -drc_report_iter_step 5 -droute_end_iter 16 -verbose 1 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1]
  note "router_markers_route [router_report_markers $build/reports/kit_eco.drc.rpt]"
  write_db $build/kit_route.odb
  lap route
  note_session
  puts [read [open $report]]
  exit
}

# ROUTED MEND
# Two kinds of short that the route can leave, mended in one incremental
# route from new guides:
# - Shorts to a supply via stack: the cells beside the stack move out of its
#   columns, one row either side, and the nets on them and the shorted nets
#   are routed again, as in the frozen levels' routed ECO (flow/eco.tcl,
#   flow/stacks.tcl). Release 1.0's top ECO, built from an empty folder,
#   ended its route with one such short (at 217.809, 78.300 um).
# - Shorts inside a macro's outline, against the macro's obstruction or its
#   own supply bars (flow/stacks.tcl, macro_shorts): the shorted nets are
#   routed again with an obstruction, for this route only, on the layer
#   above the marker over the marker's tracks along the macro. The lane's
#   kit-update route at 148a8f6 dropped u_window_delay.read_address[5]
#   from an M5 track at x = 51.900 um, over register file u_ram_y's M4
#   obstruction, to M4 at its pin edge (2 markers), and a mend that routed
#   the net again from new guides left the same short (R76).
# A mend that leaves more markers than the route stops the stage.
if {$step eq "mend"} {
  set drc_report $build/reports/kit_eco.drc.rpt
  set markers [router_report_markers $drc_report]
  note "router_markers_route $markers"
  set edges [macro_shorts $drc_report]
  set stacks {}
  foreach stack [short_stacks $drc_report] {
    lassign $stack name x1 y1 x2 y2
    if {[inside_macro [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] eq ""} {
      lappend stacks $stack
    }
  }
  note "stack_shorts [llength $stacks]"
  note "macro_shorts [llength $edges]"
  if {[llength $stacks] || [llength $edges]} {
    foreach {layer adjustment} {M2 0.65 M3 0.50 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set moved [move_out_of [lmap stack $stacks {lrange $stack 1 end}]]
    check_placement -verbose
    set nets {}
    foreach short [concat $stacks $edges] {
      set net [find_net_escaped [lindex $short 0]]
      dict set nets [$net getName] $net
    }
    foreach name $moved {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
      }
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $build/reports/kit_eco.congestion_mend.rpt
    set keepouts [macro_edge_keepouts $edges]
    note "stack_mend_cells [llength $moved]"
    note "mend_nets [dict size $nets]"
    note "macro_keepouts [llength $keepouts]"
    tee -file $build/logs/kit_route_mend.log [list detailed_route -output_drc $build/reports/kit_eco.mend.drc.rpt \
      -drc_report_iter_step 5 -droute_end_iter 16 -verbose 1 \
      -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1]
    foreach keepout $keepouts {
      odb::dbObstruction_destroy $keepout
    }
    set mended [router_report_markers $build/reports/kit_eco.mend.drc.rpt]
    if {$mended > $markers} {
      error "kit eco: the mend left $mended router markers against the route's $markers"
    }
    set markers $mended
    lap mend
  }
  note "router_markers_after $markers"

  # FILL
  # As in flow/finish.tcl
  set fillers {}
  foreach flavour {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  set remaining [banned_instances]
  if {[dict size $remaining]} {
    error "banned instances remain after the route: $remaining"
  }

  # OUTPUTS
  write_db $build/9_final.odb
  write_def $build/9_final.def
  write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/9_final.v
  lap fill
  note_session
  puts [read [open $report]]
  exit
}

# EXTRACTION
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/9_final.spef
foreach corner $analysis_corners {
  read_spef -corner $corner $build/9_final.spef
}
lap extraction

# REPORTS
# The fill leaves this session's copy before cells are counted, as in the
# final stage.
set remaining [banned_instances]
if {[dict size $remaining]} {
  error "banned instances remain: $remaining"
}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
report_stage 9_final
report_corners 9_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/9_final.drv.txt
note "banned_after 0"
note [string trimright [read [open $build/reports/9_final.txt]]]
lap reports
note_session

# The stage's report: the three sessions' in order
set channel [open $build/reports/kit_eco.txt w]
foreach session {repair route mend final} {
  puts -nonewline $channel [read [open $build/reports/kit_eco.$session.txt]]
}
close $channel
puts [read [open $build/reports/kit_eco.txt]]
