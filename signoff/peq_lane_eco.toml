include = "signoff/peq_lane.limits.toml"
design = "designs/peq_lane.json"
name = "peq_lane_eco"

# The kit-update ECO of the signed-off lane (flow/kit_eco.tcl), judged
# against the frozen synthesis netlist and the signed-off routed database.
[files]
synth = "build/lane/1_synth.v"
odb = "build/lane_kit/9_final.odb"
gds = "build/lane_kit/9_final.gds"

[frozen]
start = "build/lane/9_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the kit-update ECO keeps the lane's outline and pins, so that the top's partition slots take the ECO lane unchanged"

# The kit's cell LEF and GDS without the banned masters (flow/kit_views.py),
# so that no banned master has a layout here. The Liberty stays the kit's:
# equiv and size read the frozen synthesis netlist, which holds banned
# cells, and with the reduced Liberty neither could map 17 of its cell
# types (R53). The corners take the updated extraction rules, 12% more
# capacitance on M1 to M5 (flow/kit_update.py).
[platform]
lef = [
  "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
  "build/kit/views/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/kit/views/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/kit/views/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = [
  "build/kit/views/gds/asap7sc7p5t_28_L_220121a.gds",
  "build/kit/views/gds/asap7sc7p5t_28_R_220121a.gds",
  "build/kit/views/gds/asap7sc7p5t_28_SL_220121a.gds"]

[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/peq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peq_lane.shift.sdc"]

# Port budgets of the partition, from its register-to-register crossings
# (doc/plan.rst, Sizing): the top's side takes 700 ps of each 1000 ps cycle,
# and 600 ps of win_valid's, which ends on the window gate's enable (the
# first matching entry binds).
[[timing.port]]
name = "win_valid"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched by the flow after placement"

# The bench runs the lane inside the whole design, whose other memories need
# their models here too.
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]
