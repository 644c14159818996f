source flow/common.tcl
source flow/abstract_keep.tcl

# THE FROZEN ABSTRACT
# A stage of the kit-update ECO between the mend (flow/kit_eco.tcl) and the
# routed ECO (flow/kit_hold.tcl), for a partition (KIT_ABSTRACT, its frozen
# LEF): the nets that have a wire on M1 to M4 outside the frozen abstract's
# obstruction are routed again with obstructions over the die outside it,
# for this route only (flow/abstract_keep.tcl). A level without
# KIT_ABSTRACT, or a route with no such wire, passes on as copies of
# kit_mend.odb, .def and .v. A route that leaves a router marker or such a
# wire stops the stage.
foreach suffix {odb def v} {
  if {![file readable $build/kit_mend.$suffix]} { error "missing $build/kit_mend.$suffix" }
}
set report $build/reports/kit_keep.txt
close [open $report w]
proc note {line} {
  set channel [open $::report a]
  puts $channel $line
  close $channel
}
proc pass_on {} {
  global build
  foreach suffix {odb def v} {
    file copy -force $build/kit_mend.$suffix $build/kit_keep.$suffix
    file mtime $build/kit_keep.$suffix [clock seconds]
  }
  puts [read [open $::report]]
  exit
}
if {![info exists ::env(KIT_ABSTRACT)]} {
  note "abstract none"
  pass_on
}
if {![file readable $::env(KIT_ABSTRACT)]} { error "missing $::env(KIT_ABSTRACT)" }
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 14}]
read_db $build/kit_mend.odb
set block [ord::get_db_block]
set kept [kept_boxes $::env(KIT_ABSTRACT)]
dict for {layer box} $kept {
  note "abstract_box.$layer [lmap value $box {expr {$value / double([$block getDbUnitsPerMicron])}}]"
}
set escapes [abstract_escapes $kept]
note "abstract_escapes [dict size $escapes]"
if {![dict size $escapes]} {
  pass_on
}

lassign $routing_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
foreach {layer adjustment} {M2 0.65 M3 0.50 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach name [dict keys $escapes] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/kit_keep.congestion.rpt
set keepouts [abstract_keepouts $kept $escapes]
note "abstract_keepouts [llength $keepouts]"
tee -file $build/logs/kit_keep_route.log [list detailed_route -output_drc $build/reports/kit_keep.drc.rpt \
  -drc_report_iter_step 5 -droute_end_iter 16 -verbose 1 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1]
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
set markers 0
set channel [open $build/reports/kit_keep.drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $channel
note "router_markers $markers"
if {$markers > 0} {
  error "kit keep: the route left $markers router markers"
}
set left [abstract_escapes $kept]
note "abstract_escapes_after [dict size $left]"
if {[dict size $left]} {
  error "kit keep: [dict size $left] nets still have wires outside the frozen abstract: [dict keys $left]"
}
global_connect
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_db $build/kit_keep.odb
write_def $build/kit_keep.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/kit_keep.v
puts [read [open $report]]
