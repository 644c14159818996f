# This hook runs at the global level of flow/kit_eco.tcl: its names stay
# clear of the script's own (start, times, delays, report and the rest).

# THE SAMPLE CLOCK'S BRANCH
# With the kit's scaled rules the 216 registers behind the sample clock's
# gate (u_input_stage.u_sample_gate.u_icg), the port registers of smp_*
# among them, arrive 45 to 50 ps after the mean of the clock's 2,193
# registers at SS, against the limit of 50 ps for port registers: the
# frozen top's sign-off read 40.8 ps, and its tree runs the branch through
# five balancing buffers (delaybuf_11_clk to delaybuf_15_clk) ahead of the
# gate. Here the gate takes its clock from the input of the last of them,
# and the balancing buffer keeps its other load. Read on R67's routed top
# ECO (OpenSTA, its SPEF): the branch 29.7 ps earlier at SS and 18.0 ps at
# FF, _7129_ from 50.3 ps to about 23.5 ps after the mean at SS, setup
# unchanged, and the worst hold at SS from +23.4 ps to +3.3 ps, on a scan
# path out of the branch (_6961_ to u_tracker/u_matrix/_14412_/SI).
#
# The move is made only where the branch is late. On the current tree the
# frozen top's sign-off reads the branch early: its 216 registers arrive
# 7.5 to 22.4 ps before the clock's mean at SS (R77), and the top ECO of
# R79, built with the move, read setup -17.5 ps at its global route, with the
# gate's enable check from smp_valid at -9.4 ps. The branch's latest
# register is measured after the repair, at SS on the estimate
# (::clock_arrival::measure, the SDC's helper), and the gate's clock moves
# only if that register arrives more than 30 ps after the clock's mean,
# which leaves 20 ps of the 50 ps limit for the estimate's error and the
# route.

set gate [$block findInst u_input_stage.u_sample_gate.u_icg]
if {$gate eq "NULL"} { error "no sample clock gate u_input_stage.u_sample_gate.u_icg" }

# The branch's registers, and the latest one's arrival after the clock's
# mean at SS, in ps
proc branch_registers {net registers} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      dict set registers [$inst getName] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set registers [branch_registers [$output getNet] $registers]
      }
    }
  }
  return $registers
}
set branch [branch_registers [[$gate findITerm GCLK] getNet] {}]
note "sample_gate_branch_registers [dict size $branch]"
lassign [::clock_arrival::measure clk] branch_clock branch_pins branch_means
if {![dict exists $branch_means SS]} { error "no clock arrival of clk at SS" }
set branch_late ""
dict for {branch_pin branch_corners} $branch_pins {
  set branch_cell [get_full_name [get_cells -of_objects $branch_pin]]
  if {![dict exists $branch $branch_cell] || ![dict exists $branch_corners SS]} continue
  set branch_after [expr {1e12 * ([dict get $branch_corners SS] - [dict get $branch_means SS])}]
  if {$branch_late eq "" || $branch_after > $branch_late} { set branch_late $branch_after }
}
if {$branch_late eq ""} { error "no clock arrival at SS for the sample clock's branch" }
note [format "sample_gate_branch_latest_ps.SS %.1f" $branch_late]
if {$branch_late <= 30} {
  note "sample_gate_moved 0"
} else {
  set gate_clock [$gate findITerm CLK]
  set balancing ""
  foreach iterm [[$gate_clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set balancing [$iterm getInst] }
  }
  if {$balancing eq "" || ![string match delaybuf_*_clk [$balancing getName]]} {
    error "the sample clock gate's clock does not come from a balancing buffer"
  }
  set balancing_input [[$balancing findITerm A] getNet]
  # The estimator records the nets of an edit made outside the resizer while
  # it watches the database, and the next repair then stops (EST-0104). It
  # stops watching at the end of a repair and starts again at the next
  # estimate: the edit goes between the two, after a hold repair that finds
  # nothing left by the rounds above.
  repair_timing -hold -hold_margin $margin
  global_route -start_incremental
  $gate_clock disconnect
  $gate_clock connect $balancing_input
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/kit_eco.congestion_sample_gate.rpt
  estimate_parasitics -global_routing
  note "sample_gate_clock_from [$balancing_input getName] (was [$balancing getName] output)"
  note "sample_gate_moved setup [slack_ps SS max] hold [slack_ps FF min] hold_SS [slack_ps SS min]"

  # Hold on the moved branch. The estimate reads less hold lost than the
  # extracted database did (above), so each endpoint that a register of the
  # branch reaches with less than 15 ps of hold at either corner, and that
  # has 100 ps of setup to spare, gets a delay cell, as in the repair's hold
  # delays (flow/kit_eco.tcl); the design then gets a full global route.
  set branch_delays 0
  # The path ends are read before any other query, which may free them.
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max 15 -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]]
  }
  foreach branch_end $ends {
    lassign $branch_end start_pin pin hold
    set start_cell [get_cells -quiet -of_objects $start_pin]
    if {$start_cell eq "" || ![dict exists $branch [get_full_name $start_cell]]} continue
    set end_setup [get_property $pin slack_max]
    puts "sample gate branch: [get_full_name $pin] hold $hold setup $end_setup"
    if {![string is double -strict $end_setup] || $end_setup < 100} continue
    incr branch_delays
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [list $pin] \
      -buffer_name kit_branch_delay_$branch_delays -net_name kit_branch_delay_net_$branch_delays
  }
  note "sample_gate_delay_cells $branch_delays"
  if {$branch_delays} {
    legalize
    global_route -congestion_iterations 50 -allow_congestion \
      -congestion_report_file $build/reports/kit_eco.congestion_sample_gate.rpt
    estimate_parasitics -global_routing
  }
  note "sample_gate_repaired setup [slack_ps SS max] hold [slack_ps FF min] hold_SS [slack_ps SS min]"
}

# SUPPLY STACKS
# After the repair, cells leave the columns of every rail-to-M7 stack whose
# rail a net would cross under the stack's M3 landing, as before the frozen
# top's route, and the moved cells' nets get new guides (flow/stack_keepout.tcl).
source flow/stack_keepout.tcl
lassign [stacks_before_route $build/reports/kit_eco.stacks.txt -allow_congestion \
  -congestion_report_file $build/reports/kit_eco.congestion_stacks.rpt] stack_before stack_rounds stack_moved stack_after
estimate_parasitics -global_routing
note "stack_crossings_before $stack_before"
note "stack_cells_moved $stack_moved"
note "stack_crossings_after $stack_after"

# CLOCK GUIDES
# The global route of the repair gives every net a new guide, the clock
# nets too. On R65's top ECO one leaf net of the port registers' tree,
# clknet_leaf_5_u_input_stage.sample_clk, came out of it with a guide 1.7
# times as long as the routed database's, its detailed route grew from
# 59.7 um to 103.5 um with unchanged pins, and the port registers' skew
# read 53.0 ps at SS against 50 ps. A clock net whose pins, with their
# cells' masters, places and orientations, are still those of the routed
# database gets that database's guides back, so that the detailed route
# lays its tree as the frozen top's route did; a clock net whose pins
# changed keeps its new guide. The wires themselves are destroyed with
# the others (flow/kit_eco.tcl, WIRES), as a kept wire left pins without
# an access point (DRT-1231).
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(KIT_DATABASE)
set routed_block [[$routed_db getChip] getBlock]
set guide_tech [[ord::get_db] getTech]
set clock_restored 0
set clock_new 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set name [$net getName]
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_pins $net]} {
    incr clock_new
    continue
  }
  set routed_net [$routed_block findNet $name]
  if {$routed_net eq "NULL" || ![llength [$routed_net getGuides]]} {
    error "clock net $name has no guide in $::env(KIT_DATABASE)"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide [$routed_net getGuides] {
    set guide_copy [odb::dbGuide_create $net [$guide_tech findLayer [[$guide getLayer] getName]] \
      [$guide_tech findLayer [[$guide getViaLayer] getName]] [$guide getBox] [$guide isCongested]]
    $guide_copy setIsJumper [$guide isJumper]
    $guide_copy setIsConnectedToTerm [$guide isConnectedToTerm]
  }
  incr clock_restored
}
odb::dbDatabase_destroy $routed_db
note "clock_nets_routed_guides $clock_restored"
note "clock_nets_new_guides $clock_new"
