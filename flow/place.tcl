source flow/common.tcl
load_stage $build/4_global.odb
run_hooks place

# PORT BUFFERS
# A buffer behind each input and ahead of each output, so that repair can
# build the scan enable's tree and delay the inputs that miss hold. The cell
# is named: left to choose, the command took the delay cell HB3xp67 for 163
# of the lane's 202 inputs, and one of them drove its whole 15 fF wire in
# 164 ps, the lane's one setup miss (R35, input trk_matrix[43]). Hold delay
# is then repair's, behind the buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# REPAIR
# Slew, capacitance and fanout first, with the scan nets now stitched. The
# margins leave room for routed wires, which are longer than the estimate.
estimate_parasitics -placement
lassign $repair_margins place_margin
repair_design -slew_margin $place_margin -cap_margin $place_margin

# Setup repair before the tree, so that placement shows what is left. The
# margin covers what legalization takes back (20 ps on the first lane).
repair_timing -setup -setup_margin 20 -repair_tns 100

# DETAILED PLACEMENT
# The mirroring and the stage's report follow in a session of their own
# (flow/place_mirror.tcl), as at the tree stage (flow/cts.tcl), whose
# mirroring after a legalization in the same session gave one cell more or
# less from run to run.
detailed_placement
write_db $build/5_place_legal.odb
