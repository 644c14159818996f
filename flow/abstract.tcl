# Views of the routed lane for the top: the LEF once, the Liberty of one corner
# per session, with the extracted parasitics and the built clock tree. The SDC
# is read without its driving cells, which write_timing_model would count into
# every arc.
set ::views_without_drivers 1
set ::clock_tree_built 1
source flow/common.tcl
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
read_db $build/9_final.odb
read_timing $corner
read_constraints
read_spef $build/9_final.spef

write_timing_model -library_name ${design}_$role -cell_name $design $build/${design}_$role.lib
# The blocked layers stop at M5. On M6 only the supply pins block the top's
# routes, as the lane has no other M6 shapes.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  set channel [open $build/$design.lef]
  set text [read $channel]
  close $channel
  set obstruction {    LAYER M6 ;\n     RECT [^\n]*;\n}
  if {[regsub $obstruction $text {} text] != 1} {
    error "no M6 obstruction in $build/$design.lef"
  }
  set channel [open $build/$design.lef w]
  puts -nonewline $channel $text
  close $channel
}
