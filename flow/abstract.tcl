# Views of the placed lane for the top: the LEF once, the Liberty of one corner
# per session. The SDC is read without its driving cells, which
# write_timing_model would count into every arc.
set ::views_without_drivers 1
source flow/common.tcl
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
read_db $build/5_place.odb
read_timing $corner
read_constraints
estimate_parasitics -placement

write_timing_model -library_name ${design}_$role -cell_name $design $build/${design}_$role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
