# From the tree on, setup is repaired and judged at SS and hold at FF, in one
# session. The macros' typical view serves both.
set analysis_corners {SS FF}

proc load_corners {odb} {
  global macros platform_dir analysis_corners
  read_db $odb
  define_corners {*}$analysis_corners
  source $platform_dir/liberty_suppressions.tcl
  foreach corner $analysis_corners {
    set role [dict get {SS slow TT typical FF fast} $corner]
    set libraries [concat [cell_libraries $corner] [macro_files lib $macros]]
    foreach block $::partitions {
      lappend libraries $::env(PARTITION_DIR)/${block}_$role.lib
    }
    foreach library $libraries {
      read_liberty -corner $corner $library
    }
  }
  set_dont_use $::repair_dont_use_cells
  read_constraints
}

proc slack_ps {corner side} {
  set scene [sta::find_scene $corner]
  return [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene $side]}]]
}

proc tns_ps {corner side} {
  set scene [sta::find_scene $corner]
  return [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
}

# Setup at SS and hold at FF, appended to a stage's report
proc report_corners {stage} {
  global build
  set channel [open $build/reports/$stage.txt a]
  puts $channel "setup_wns_ps.SS [slack_ps SS max]"
  puts $channel "setup_tns_ps.SS [tns_ps SS max]"
  puts $channel "hold_wns_ps.FF [slack_ps FF min]"
  puts $channel "hold_tns_ps.FF [tns_ps FF min]"
  puts $channel "hold_wns_ps.SS [slack_ps SS min]"
  close $channel
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/$stage.hold.txt
}
