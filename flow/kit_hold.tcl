source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1

# ROUTED ECO OF THE KIT UPDATE
# The kit-update ECO's last slew, capacitance, setup and hold misses,
# mended on its routed and mended database (kit_keep.odb, with its DEF and
# netlist, from flow/kit_keep.tcl) against its own extraction under the
# kit's scaled rules, as the frozen levels' routed ECO does (flow/eco.tcl).
# The repair at global route judges hold on the estimate with a margin of
# 5 ps, and the top ECO of R80 read hold -1.0 ps at FF after its route, at
# the pilot RAM's addr_in[5] (+5.2 ps at global route). A database without
# a miss passes on unchanged: its three files are copied.
#
# Two sessions (HOLD_STEP), since the extraction drops the router's
# patches: "measure" extracts and writes the figures before, and "repair"
# starts again from the database as routed and reads that extraction.
set step $::env(HOLD_STEP)
if {$step ni {measure repair}} {
  error "HOLD_STEP must be measure or repair, not $step"
}
set kit $::env(KIT_DIR)
foreach file [list $build/kit_keep.odb $build/kit_keep.def $build/kit_keep.v $kit/setRC.tcl \
    $kit/rcx_patterns.rules $kit/banned_cells.txt] {
  if {![file readable $file]} { error "missing $file" }
}
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 14}]
set rc_file $kit/setRC.tcl
load_corners $build/kit_keep.odb
run_hooks kit_hold
set block [ord::get_db_block]
set banned {}
set channel [open $kit/banned_cells.txt]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} continue
  dict set banned $line 1
}
close $channel
set_dont_use [get_lib_cells -quiet [dict keys $banned]]
set before_file $build/reports/kit_hold.before.txt

# Slew and capacitance misses at any corner, as flow/eco.tcl counts them
proc drv_misses {} {
  set count 0
  foreach kind {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $kind -violators
    set text [sta::redirect_string_end]
    incr count [regexp -all {VIOLATED} $text]
  }
  return $count
}
set report $build/reports/kit_hold.txt

if {$step eq "measure"} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $build/kit_hold.spef
  foreach corner $analysis_corners {
    read_spef -corner $corner $build/kit_hold.spef
  }
  set channel [open $before_file w]
  puts $channel "drv [drv_misses]"
  puts $channel "setup [slack_ps SS max]"
  puts $channel "hold [slack_ps FF min]"
  puts $channel "hold_ss [slack_ps SS min]"
  close $channel
  puts [read [open $before_file]]
  exit
}

foreach corner $analysis_corners {
  read_spef -corner $corner $build/kit_hold.spef
}
set before {}
set channel [open $before_file]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  if {![regexp {^(drv|setup|hold|hold_ss) (-?[0-9.]+)$} $line -> key value]} {
    error "kit_hold.before.txt: unread line '$line'"
  }
  dict set before $key $value
}
close $channel
foreach key {drv setup hold hold_ss} {
  if {![dict exists $before $key]} { error "kit_hold.before.txt: no $key" }
}
close [open $report w]
proc note {line} {
  set channel [open $::report a]
  puts $channel $line
  close $channel
}
note "before_drv [dict get $before drv]"
note "before_setup_wns_ps.SS [dict get $before setup]"
note "before_hold_wns_ps.FF [dict get $before hold]"
note "before_hold_wns_ps.SS [dict get $before hold_ss]"

set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
if {[dict get $before drv] == 0 && [dict get $before setup] >= 0 && [dict get $before hold] >= 0 && [dict get $before hold_ss] >= 0} {
  foreach suffix {odb def v} {
    file copy -force $build/kit_keep.$suffix $build/9_final.$suffix
    file mtime $build/9_final.$suffix [clock seconds]
  }
  note "eco_cells 0"
  note "eco_nets 0"
  note "router_markers 0"
  puts [read [open $report]]
  exit
}

# The fill leaves, and the cells as they stand are recorded.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers} {
    odb::dbInst_destroy $inst
  }
}
# A cell's pins and the nets on them
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set old {}
foreach inst [$block getInsts] {
  dict set old [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [connections $inst]]
}

# Repair on the stored guides, as in flow/eco.tcl
lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
foreach {layer adjustment} {M2 0.65 M3 0.50 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# Slew and capacitance are repaired with the frozen stage's margins, before
# the setup repair and again after it, since its changes (and a level's
# hook, such as the top's SLVT twins, flow/hooks/top.eco.tcl) load nets
# anew. Hold is repaired last, since both repairs move it.
repair_design -slew_margin 10 -cap_margin 10
if {[dict get $before setup] < 0 || [dict get $before drv] > 0} {
  # No pin swaps: the repair judges the extracted parasitics, whose
  # networks end on the pins as routed, so a swapped pin is timed on a
  # network that no longer matches it.
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 5
note "drv_estimated_after [drv_misses]"

# New and resized cells are legalized; the others are locked meanwhile.
# A resized cell keeps its name, so its master is compared too: locked, an
# upsized u_tracker/_05078_ overlapped its neighbour and the placement
# check stopped the stage (DPL-0033, the top ECO of R88).
set locked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  set name [$inst getName]
  if {![dict exists $old $name] || $status ni {PLACED FIRM}} continue
  if {[lindex [dict get $old $name] 0] ne [[$inst getMaster] getName]} continue
  lappend locked $inst $status
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
check_placement -verbose

# A master's size and pin shapes, by pin and layer
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

# The wires of every net on a new or moved cell, on one whose pins changed
# nets, or on one that took a master of other pin shapes, are routed
# again. A cell that took its Vt twin in place (the kit's flavours share size and pin shapes and differ
# in their Vt layers) keeps its wires, so that its nets keep the
# parasitics of the extraction that the stage judged them on.
set changed {}
set nets {}
set twins_in_place 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[dict exists $old $name]} {
    lassign [dict get $old $name] old_master location orient pins
    if {$location eq [$inst getLocation] && $orient eq [$inst getOrient] && $pins eq [connections $inst]} {
      if {$old_master eq [$master getName]} continue
      if {[pin_shapes [$db findMaster $old_master]] eq [pin_shapes $master]} {
        lappend changed $name
        incr twins_in_place
        continue
      }
    }
  }
  lappend changed $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
# Nets named by an earlier session's stop for a pin without an access point
set access_file $build/reports/kit_hold.access.txt
if {[file exists $access_file]} {
  set channel [open $access_file]
  foreach name [split [read $channel] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "kit hold: no net $name from $access_file" }
    dict set nets $name $net
  }
  close $channel
}
foreach name $changed {
  set master [[[$block findInst $name] getMaster] getName]
  if {[dict exists $banned $master]} { error "kit hold: banned master $master on $name" }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "eco_cells [llength $changed]"
note "eco_twins_in_place $twins_in_place"
note "eco_nets [dict size $nets]"
global_route -end_incremental -congestion_report_file $build/reports/kit_hold.congestion.rpt
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
# A pin without an access point (DRT-1231) stops the router, also on a
# net that the repair did not touch (R95: _7456_/SE). As in flow/eco.tcl,
# the pins' nets are listed for the next session, which routes them again
# from the database as routed (the Makefile runs up to three).
if {[catch {tee -file $build/logs/kit_hold_route.log [list detailed_route -output_drc $build/reports/kit_hold.drc.rpt \
    -drc_report_iter_step 5 -droute_end_iter 16 -verbose 1 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1]} message]} {
  set pins {}
  set channel [open $build/logs/kit_hold_route.log]
  foreach line [split [read $channel] \n] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  if {![llength $pins]} {
    error "kit hold route: $message"
  }
  set channel [open $access_file a]
  foreach pin [lsort -unique $pins] {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} { error "kit hold route: no instance for pin $pin" }
    set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    if {$net ne "NULL"} { puts $channel [$net getName] }
  }
  close $channel
  error "kit hold route: [llength [lsort -unique $pins]] pins without an access point, listed for the next session"
}
set markers 0
set channel [open $build/reports/kit_hold.drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $channel
note "router_markers $markers"
if {$markers > 0} {
  error "kit hold: the route left $markers router markers"
}

# FILL AND OUTPUTS, as in flow/finish.tcl
filler_placement $fillers
global_connect
check_placement -verbose
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/9_final.v
puts [read [open $report]]
