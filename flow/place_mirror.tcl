source flow/common.tcl
load_stage $build/5_place_legal.odb

# MIRRORING
# The placement stage's last step, in a session of its own on the database
# that flow/place.tcl wrote (flow/cts.tcl gives the reason).
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 5_place
write_db $build/5_place.odb
