source flow/common.tcl
source flow/corners.tcl
load_corners $build/5_place.odb
run_hooks cts
set block [ord::get_db_block]

# MEMORY CLOCKS
# The tree builder would put the memories on a macro tree of their own,
# clocked apart from the flops. Their clock pins leave the net for the build,
# and each rejoins the leaf net of the nearest flop on its old net afterwards.
# Partitions stay on the tree, which balances them with the insertion delay
# of their timing views.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::partitions} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "CLOCK"} continue
    set flops {}
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isSequential] && ![[[$load getInst] getMaster] isBlock]} {
        lappend flops [$load getInst]
      }
    }
    lappend macro_clocks [list $iterm $flops]
    $iterm disconnect
  }
}
puts "memory clock pins held out: [llength $macro_clocks]"

# CLOCK TREE
# LVT buffers, with wires estimated on M5 (read_constraints). No dummy loads:
# with two corners loaded, the builder picks one from the fast library, which
# has no physical cell behind it (CTS-0118).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
detailed_placement

# A buffer that drives only sinks stands at their centre. The builder puts
# some branch points over a register file, and legalization then pushed the
# buffer to the far side of it: the routed lane of R47 had a window-gate
# buffer 24 um from its nine flip-flops, whose clock pins read 72.7 ps of
# slew at TT against 60 ps. The level's $sink_buffer_distance (um) sets
# how far a buffer may stand; 0 moves none. Loads count as sinks unless
# they are tree buffers (clkbuf*), so the builder's delay buffers count too.
proc sink_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match clkbuf* [[$iterm getInst] getName]]} { return {} }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { return {} }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
set units [$block getDbUnitsPerMicron]
set limit [expr {[info exists sink_buffer_distance] ? $sink_buffer_distance : 10}]
set moved 0
foreach inst [$block getInsts] {
  if {$limit <= 0 || ![string match clkbuf* [$inst getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set centre [sink_centre [$output getNet]]
  if {![llength $centre]} continue
  lassign $centre x y
  set box [$inst getBBox]
  set width [$box getDX]
  set height [$box getDY]
  set distance [expr {abs([$box xMin] + $width / 2 - $x) + abs([$box yMin] + $height / 2 - $y)}]
  if {$distance > $limit * $units} {
    $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
    $inst setPlacementStatus PLACED
    incr moved
    puts "moved [$inst getName] [format %.1f [expr {double($distance) / $units}]] um to its sinks"
  }
}
puts "sink buffers moved: $moved"
detailed_placement

proc distance {iterm inst} {
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {abs($center_x - $x) + abs($center_y - $y)}]
}

# Each memory's clock pins hang on one buffer of their own: a register
# file's two clock pins are 25 fF each, and on a leaf net beside its flops
# they slowed that leaf to 65 to 75 ps at TT, over the 60 ps clock slew
# limit (R17, 16 flops on the two leaves beside the register files).
set macro_leaves {}
foreach entry $macro_clocks {
  lassign $entry iterm flops
  set inst [$iterm getInst]
  if {![dict exists $macro_leaves $inst]} {
    set nearest [lindex [lsort -real -index 0 [lmap flop $flops {list [distance $iterm $flop] $flop}]] 0 1]
    dict set macro_leaves $inst [[$nearest findITerm CLK] getNet]
  }
  set leaf [dict get $macro_leaves $inst]
  $iterm connect $leaf
  puts "[$inst getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
}
set count 0
dict for {inst leaf} $macro_leaves {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $leaf} {
      lappend pins [get_pins "[string map {\[ \\\[ \] \\\]} [$inst getName]]/[[$iterm getMTerm] getName]"]
    }
  }
  incr count
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
    -buffer_name clkbuf_macro_$count -net_name clknet_macro_$count
}
puts "memory clock buffers: $count"
detailed_placement

# The tree stays as built: no repair from here on may resize its buffers or
# change their threshold (nor the clock gates', which are dont_use for
# repair, flow/platform.tcl). At R44's global route the setup repair swapped
# the window gate's branch (three buffers and the gate) to SLVT, which moved
# its registers' capture edge earlier and left win_data[14] at -2.4 ps
# through port hold cells that then had 52 ps of hold slack at FF. The
# gates themselves can't be dont_touch, since repair then can't buffer
# their enable nets (RSZ-3006). The buffers join the supplies first, because
# global_connect passes over dont_touch cells (R47: the 396 tree buffers of
# the final lane had no supply pin connected).
global_connect
set kept 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "clock buffers kept as built: $kept"

# PORT BUDGETS
# The SDC again, now against the tree's mean arrival at the registers
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# REPAIR
# Setup at SS, then hold at FF with a margin for the top's flat timing, then
# setup again for the paths that the hold buffers lengthened
set hold_margin_ps 10
repair_timing -setup -setup_margin 10 -repair_tns 100
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin_ps
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
repair_timing -setup -setup_margin 10 -repair_tns 100

# DETAILED PLACEMENT
# The mirroring and the stage's reports follow in a session of their own
# (flow/cts_mirror.tcl): in this session, on the same database, the
# mirroring flipped 16,911 cells of the top in one run and 16,910 in
# another (u_tracker/_11316_ S or FS), and the runs went apart from there.
# A new session that reads the written database flipped 16,910 in each of
# nine runs, at one and six threads and with address randomization off.
detailed_placement
write_db $build/6_cts_tree.odb
set channel [open $build/reports/6_cts_tree.txt w]
puts $channel "hold_buffers $hold_buffers"
close $channel
