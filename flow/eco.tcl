source flow/common.tcl
source flow/corners.tcl
source flow/stacks.tcl
set ::clock_tree_built 1
load_corners $build/8_route.odb
run_hooks eco
set block [ord::get_db_block]

# ROUTED ECO
# The last slew, capacitance, setup and hold misses and the router's last
# markers, mended on the routed database against its own extracted
# parasitics. A database without slew, capacitance, setup or hold misses
# passes through unchanged.
#
# Earlier trials outside make showed what to avoid. R20 repaired the routed
# lane without routes in the session, so the new cells' nets had no guides
# and the router's first pass reported 1.44 million markers. R30 ran a full
# global route first, which gave every net new guides, and the router's first
# pass reported 562,484. R38 showed that the router, given a routed database
# in a new session, starts from the stored wires (107 markers on R32 without
# any change, against its 1). So this stage keeps the stored guides, locks
# the cells that it does not change, destroys only the wires of the nets that
# it touched and of the nets that the route left markers on, and records the
# markers before and after.
#
# The stage runs in two sessions (ECO_STEP): "measure" extracts the routed
# database and writes the figures before, and "mend" starts again from the
# database as routed, since the extraction drops the router's patches
# (flow/finish.tcl), and reads the first session's parasitics.
set step $::env(ECO_STEP)

# The copy takes the routed database's date, which is older than the
# stage's hash, so it is dated anew: make would otherwise run the stage
# again on every call.
proc pass_through {} {
  global build
  file copy -force $build/8_route.odb $build/8_eco.odb
  file mtime $build/8_eco.odb [clock seconds]
}

proc drv_count {} {
  set count 0
  foreach kind {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $kind -violators
    set text [sta::redirect_string_end]
    incr count [regexp -all {VIOLATED} $text]
  }
  return $count
}

proc extracted {} {
  global build platform_dir analysis_corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/8_eco.spef
  foreach corner $analysis_corners {
    read_spef -corner $corner $build/8_eco.spef
  }
}

# Markers in a router report, and the nets that they name
proc router_markers {report} {
  set count 0
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[string match "srcs:*" $line]} {
      foreach source [lrange $line 1 end] {
        if {[string match net:* $source]} {
          lappend nets [string map {\\ {}} [string range $source 4 end]]
        }
      }
    }
  }
  close $channel
  return [list $count [lsort -unique $nets]]
}

if {![grt::have_routes]} {
  error "8_route.odb holds no global routes"
}
lassign [router_markers $build/reports/8_route.drc.rpt] before_markers marker_nets
if {$step eq "measure"} {
  extracted
  set channel [open $build/reports/8_eco.before.txt w]
  puts $channel "drv [drv_count]"
  puts $channel "setup [slack_ps SS max]"
  puts $channel "hold [slack_ps FF min]"
  puts $channel "hold_ss [slack_ps SS min]"
  close $channel
  puts [read [open $build/reports/8_eco.before.txt]]
  exit
} elseif {$step ne "mend"} {
  error "ECO_STEP must be measure or mend, not $step"
}
foreach corner $analysis_corners {
  read_spef -corner $corner $build/8_eco.spef
}
set before {}
set channel [open $build/reports/8_eco.before.txt]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  if {![regexp {^(drv|setup|hold|hold_ss) (-?[0-9.]+)$} $line -> key value]} {
    error "8_eco.before.txt: unread line '$line'"
  }
  dict set before $key $value
}
close $channel
foreach key {drv setup hold hold_ss} {
  if {![dict exists $before $key]} { error "8_eco.before.txt: no $key" }
}
set before_drv [dict get $before drv]
set before_setup [dict get $before setup]
set before_hold [dict get $before hold]
set before_hold_ss [dict get $before hold_ss]
puts "before: $before_markers router markers, $before_drv slew and capacitance misses,\
  setup $before_setup ps, hold $before_hold ps at FF and $before_hold_ss ps at SS"

# Router markers start a new router session too, which routes the marked
# nets again. On the unchanged routed lane such a session ended at 107
# markers against the route's 1 (R38), and the result is then rejected
# below, but the top's short on M3 beside a supply via stack (R52) is a
# sign-off failure as it stands.
set repair [expr {$before_drv > 0 || $before_setup < 0 || $before_hold < 0 || $before_hold_ss < 0 || \
  $before_markers > 0}]
set changed {}
set nets {}
if {$repair} {
  # The cells as they stand
  set old {}
  foreach inst [$block getInsts] {
    dict set old [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  lassign $routing_layers bottom_layer top_layer
  set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
  foreach {layer adjustment} {M2 0.65 M3 0.50 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  if {$before_drv > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {$before_setup < 0} {
    repair_timing -setup -setup_margin 5 -repair_tns 100
  }
  # The setup repair can remove hold buffers, so hold is repaired after it
  # too: on the lane of R73 it removed 16 buffers on win_data paths, hold
  # at FF went from +5.3 ps to +1.9 ps by this stage's extraction, and
  # sign-off read -0.23 ps on win_data[28] to _0805_/D.
  if {$before_hold < 0 || $before_hold_ss < 0 || $before_setup < 0} {
    repair_timing -hold -hold_margin 5
  }

  # New and resized cells are legalized; the others are locked meanwhile.
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $old [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # SHORTS TO A SUPPLY STACK
  # Where the router could only short a net to a supply via stack (R52:
  # u_tracker/u_matrix/g_sum[1].u_table_sum/_0453_ across the M3 landing of
  # an M2-to-M7 stack on the rail between its pins' rows), the cells beside
  # the stack move out of its column, one row either side
  # (flow/stacks.tcl). The shorted nets are among the marked nets below.
  set stacks [short_stacks $build/reports/8_route.drc.rpt]
  set moved [move_out_of [lmap stack $stacks {lrange $stack 1 end}]]
  puts "eco: [llength $stacks] shorts to supply stacks, [llength $moved] cells moved out of their columns"
  check_placement -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old $name] || \
        [dict get $old $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }

  # The wires of every net on a changed cell, and of every net that the
  # route left a marker on, are routed again from their stored guides.
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  # Nets named by an earlier session's stop for a pin without an access point
  set access_file $build/reports/8_eco.access.txt
  if {[file exists $access_file]} {
    set channel [open $access_file]
    lappend marker_nets {*}[split [string trim [read $channel]] \n]
    close $channel
  }
  foreach name $marker_nets {
    # A name as the router's report gives it, or with the database's escapes
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $name $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed] new, resized or moved cells, [dict size $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $build/reports/8_eco.congestion.rpt

  # The detailed route stage's settings and thread count. A pin without an
  # access point (DRT-1231) stops the router, also on nets that the ECO did
  # not touch (56 pins on R32, R42); those nets' wires are destroyed too and
  # the route runs again, at most three times.
  set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 14}]
  lassign $routing_layers bottom_layer top_layer
  set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
  set log $build/logs/eco_route.log
  # tee takes its command as a list, without substitution (R49: the
  # router's report went to a file named with a literal $build).
  if {[catch {tee -file $log [list detailed_route -output_drc $build/reports/8_eco.drc.rpt \
      -drc_report_iter_step 5 -droute_end_iter 16 -verbose 1 \
      -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1]} message]} {
    # A pin without an access point (DRT-1231) stops the router, also on a
    # net that the ECO did not touch. A second route in the same session
    # then stayed at its markers (R51: 217 from the third iteration on), so
    # the pins' nets are listed for the next session, which routes them
    # again from the database as routed (the Makefile runs up to three).
    set pins {}
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $channel
    if {![llength $pins]} {
      error "eco route: $message"
    }
    set channel [open $access_file a]
    foreach pin [lsort -unique $pins] {
      # A name as the router prints it, or with the database's escapes
      set cut [string last / $pin]
      set name [string range $pin 0 [expr {$cut - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} [string map {\\ {}} $name]]]
      }
      if {$inst eq "NULL"} { error "eco route: no instance for pin $pin" }
      set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
      if {$net ne "NULL"} { puts $channel [$net getName] }
    }
    close $channel
    error "eco route: [llength [lsort -unique $pins]] pins without an access point, listed for the next session"
  }
  lassign [router_markers $build/reports/8_eco.drc.rpt] after_markers
  if {$after_markers > $before_markers} {
    # A new router session on a routed lane finds about a hundred markers
    # that the routing session did not have (R38: 107 unchanged; R40: 104
    # after the first pass of the mend). Such a result is not kept: the
    # routed database passes on unchanged, with its misses for sign-off,
    # and the stage report's figures are those of the rejected mend.
    puts "eco: rejected, $after_markers router markers against $before_markers"
    set rejected 1
    pass_through
  } else {
    set rejected 0
    write_db $build/8_eco.odb
    extracted
  }
} else {
  set rejected 0
  # Nothing to mend: the routed database as it is
  set after_markers $before_markers
  pass_through
}

# REPORTS
report_stage 8_eco
report_corners 8_eco
set channel [open $build/reports/8_eco.txt a]
puts $channel "before_router_violations $before_markers"
puts $channel "before_drv $before_drv"
puts $channel "before_setup_wns_ps.SS $before_setup"
puts $channel "before_hold_wns_ps.FF $before_hold"
puts $channel "before_hold_wns_ps.SS $before_hold_ss"
puts $channel "eco_cells [llength $changed]"
puts $channel "eco_nets [dict size $nets]"
puts $channel "drv [drv_count]"
puts $channel "router_violations $after_markers"
puts $channel "eco_rejected $rejected"
close $channel
puts [read [open $build/reports/8_eco.txt]]
