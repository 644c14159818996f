# SETUP REPAIR OF THE ROUTED TOP
# The stage's setup repair stopped on the top of R92 (RSZ-0074, no global
# route joining all ten loads of u_table_2theta/_0274_, the net of the hold
# buffer _1294_), so the top's repair keeps every buffer. Removing a hold
# buffer also costs hold, which the stage repairs after it.
#
# The repair estimates the nets that it touches from global routes, and on
# R92 it saw the worst path (to u_tracker/_10127_/D, through the 17-load
# net of wire1138) as met, where the extraction after the route read
# -2.9 ps, twice. Before the repair, while the timing is still that of the
# extracted routes, every combinational cell on a path with less than
# 10 ps of setup slack takes its SLVT twin. A cell that abuts a tap cell
# keeps its master, since an SLVT O2A1O1Ixp5 beside one failed the
# placement check on R92 (overlap and padding). Flip-flops, hold buffers,
# clock gates and the clock tree's fixed cells keep theirs too.
proc slvt_on_critical_paths {} {
  set block [ord::get_db_block]
  set swapped 0
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lappend taps [$inst getBBox]
    }
  }
  set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 10]
  foreach end $paths {
    set started 0
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set master [get_property $inst ref_name]
      if {[regexp {^(SDF|DFF)} $master]} {
        set started 1
        continue
      }
      if {!$started || [regexp {^(HB|ICG)} $master]} continue
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base]} continue
      set twin [[ord::get_db] findMaster ${base}SL]
      set cell [$block findInst [get_full_name $inst]]
      if {$twin eq "NULL" || [$cell isDoNotTouch] || [beside_tap $cell $taps]} continue
      $cell swapMaster $twin
      incr swapped
    }
  }
  puts "eco: [llength $paths] paths under 10 ps of setup slack, $swapped cells to SLVT"
}

proc beside_tap {cell taps} {
  set box [$cell getBBox]
  foreach tap $taps {
    if {[$tap yMin] == [$box yMin] && [$tap xMax] >= [$box xMin] && [$tap xMin] <= [$box xMax]} {
      return 1
    }
  }
  return 0
}

rename repair_timing repair_timing_all_moves
proc repair_timing {args} {
  if {"-setup" in $args} {
    slvt_on_critical_paths
    lappend args -skip_buffer_removal
  }
  uplevel 1 [list repair_timing_all_moves {*}$args]
}
