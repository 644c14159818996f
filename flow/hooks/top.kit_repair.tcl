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
set tech [[ord::get_db] getTech]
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
    set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] \
      [$tech findLayer [[$guide getViaLayer] getName]] [$guide getBox] [$guide isCongested]]
    $copy setIsJumper [$guide isJumper]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
  }
  incr clock_restored
}
odb::dbDatabase_destroy $routed_db
note "clock_nets_routed_guides $clock_restored"
note "clock_nets_new_guides $clock_new"
