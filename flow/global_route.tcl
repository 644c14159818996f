source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners $build/6_cts.odb
run_hooks global_route

# LAYERS
# M1 carries only the cells' pins, and nothing is routed above the level's top
# layer. Clock wires stay on M4 and above, as the tree was estimated on M5.
# M2 and M3 give up most of their room to pin access: at 0.5 and 0.3 the
# lane's routes used M2 at 55% and M5 and M6 at 10% and 3%, and the router's
# first pass left 12,298 violations, 5,358 of them end-of-line spacing on M2.
lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
set layer_adjustments {M2 0.65 M3 0.50 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $build/reports/7_grt.congestion.rpt \
  -verbose

# TIMING
# The SDC again, so that the port budgets' reference follows routed clocks
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# Delay cells ahead of the hold misses that repair_timing leaves (RSZ-0064),
# such as a scan path from a gated branch of the tree to a free one, or an
# input into a gated branch that the tree reaches late. A miss whose endpoint
# lacks the setup slack for the cell is left to the report. Returns the
# count. insert_buffer stops the tool (signal 8) while an incremental global
# route is open, so this runs outside one (shown on R40's tree-stage
# database at input win_data[47] to _0824_/D). Until R40 no run had
# inserted a delay cell here.
proc insert_hold_delays {} {
  set count 0
  for {set round 0} {$round < 3} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} break
    # The endpoints first: a slack query or an inserted cell brings the
    # timing up to date, after which the other paths found are gone
    # (signal 11 in sta::Path::vertex, R40).
    set pins [lmap path $paths {$path pin}]
    foreach pin $pins {
      set setup [get_property $pin slack_max]
      # slack_max is in the SDC's unit, ps
      if {![string is double -strict $setup] || $setup < 100} continue
      incr count
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [list $pin] \
        -buffer_name hold_delay_$count -net_name hold_delay_net_$count
    }
  }
  puts "hold delay cells $count"
  return $count
}

# SLEW
# Slew and capacitance again on the global routes, with margin for the
# detailed route: the placement's estimate left the routed lane of R16 with
# 74 pins over the 0.32 ns limit at SS (worst 0.468 ns), and a margin of 15%
# here still left 14 in R19 (worst 0.429 ns). The margins are the level's
# $repair_margins (placement, global route).
lassign $repair_margins place_margin route_margin
global_route -start_incremental
repair_design -slew_margin $route_margin -cap_margin $route_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_grt.congestion_slew.rpt
estimate_parasitics -global_routing

# REPAIR
# Only where the routes cost slack: setup at SS with a margin for the
# detailed route, hold at both corners with the tree's margin, then the
# moved nets routed again. A second round starts from the new routes: on the
# lane the first reached 0 ps against its own estimates and -67.3 ps once the
# repaired nets were routed, and a second round closed it. The routed lane of
# R19 came out 4.4 ps under its global-route slack. The setup margin is the
# level's $grt_setup_margin.
set setup_margin $grt_setup_margin
set repaired 0
set before [llength [[ord::get_db_block] getInsts]]
for {set round 0} {$round < 2} {incr round} {
  if {[slack_ps SS max] >= $setup_margin && [slack_ps FF min] >= 0 && [slack_ps SS min] >= 0} break
  incr repaired
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/7_grt.congestion_incremental.rpt
  estimate_parasitics -global_routing
  # The delay cells' new nets get their routes from a full global route.
  if {[insert_hold_delays] > 0} {
    detailed_placement
    global_route -congestion_iterations 50 -congestion_report_file $build/reports/7_grt.congestion_delays.rpt
    estimate_parasitics -global_routing
  }
  puts "round $repaired: setup [slack_ps SS max] ps, hold [slack_ps FF min] ps at FF, [slack_ps SS min] ps at SS"
}
puts "repair added [expr {[llength [[ord::get_db_block] getInsts]] - $before}] cells"

# Slew and capacitance once more: the timing rounds' resizing left the lane
# of R27 with 14 pins over the limit in this stage's own estimate (0.50 ns
# on the reset net), all of which a repair at this point removes (16
# buffers in 8 nets).
global_route -start_incremental
repair_design -slew_margin $route_margin -cap_margin $route_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_grt.congestion_final.rpt
estimate_parasitics -global_routing

# Hold once more where the slew repair and its legalization cost it: on the
# top of R51, a scan input behind the sample clock's late leaf went from
# +10.1 ps to -9.3 ps at FF (_7102_/SI), and -10.4 ps once extracted.
if {[slack_ps FF min] < 0 || [slack_ps SS min] < 0} {
  global_route -start_incremental
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/7_grt.congestion_hold.rpt
  estimate_parasitics -global_routing
  if {[insert_hold_delays] > 0} {
    detailed_placement
    global_route -congestion_iterations 50 -congestion_report_file $build/reports/7_grt.congestion_delays.rpt
    estimate_parasitics -global_routing
  }
  puts "hold after the slew repair: [slack_ps FF min] ps at FF, [slack_ps SS min] ps at SS"
}
check_placement -verbose

# REPORTS
report_stage 7_grt
report_corners 7_grt
set channel [open $build/reports/7_grt.txt a]
puts $channel "repair_rounds $repaired"
close $channel
puts [read [open $build/reports/7_grt.txt]]
write_db $build/7_grt.odb
