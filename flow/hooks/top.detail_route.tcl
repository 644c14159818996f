# SUPPLY STACKS
# Before the route, cells leave the columns of every rail-to-M7 stack whose
# rail a net would cross under the stack's M3 landing, and the moved cells'
# nets get new guides (flow/stack_keepout.tcl).
source flow/stack_keepout.tcl
stacks_before_route $build/reports/8_route.stacks.txt \
  -congestion_report_file $build/reports/8_route.congestion_stacks.rpt
