# Timing view of the routed top for one corner (CORNER), and at SS its
# abstract LEF, for the hand-off. The lanes are read as their own views.
set ::views_without_drivers 1
set ::clock_tree_built 1
source flow/common.tcl
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set out $::env(VIEWS_DIR)
file mkdir $out

read_db $build/9_final.odb
read_timing $corner
read_constraints
read_spef $build/9_final.spef

write_timing_model -library_name ${design}_$role -cell_name $design $out/${design}_$role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
