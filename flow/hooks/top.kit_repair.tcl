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
