source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners $build/6_cts_tree.odb
set block [ord::get_db_block]

# MIRRORING
# The tree stage's last step, in a session of its own on the database that
# flow/cts.tcl wrote: in the tree's own session its result depended on the
# session, not only on the database (flow/cts.tcl).
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 6_cts
report_corners 6_cts

lassign [::clock_arrival::measure clk] name pins means
set channel [open $build/reports/6_cts.txt a]
foreach corner [dict keys $means] {
  set times {}
  dict for {pin corners} $pins {
    if {[dict exists $corners $corner]} { lappend times [dict get $corners $corner] }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $channel [format "insertion_ps.%s %.1f" $corner [expr {1e12 * [dict get $means $corner]}]]
  puts $channel [format "arrival_spread_ps.%s %.1f" $corner [expr {1e12 * ($high - $low)}]]
}
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} { incr clock_buffers }
}
puts $channel "clock_buffers $clock_buffers"
set tree [open $build/reports/6_cts_tree.txt]
puts -nonewline $channel [read $tree]
close $tree
close $channel
report_clock_skew -setup -digits 1 > $build/reports/6_cts.skew.txt
report_clock_skew -hold -digits 1 >> $build/reports/6_cts.skew.txt
puts [read [open $build/reports/6_cts.txt]]
write_db $build/6_cts.odb
