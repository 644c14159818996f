include = "signoff/peq_lane.limits.toml"
design = "designs/peq_lane.json"

[files]
synth = "build/lane/1_synth.v"
odb = "build/lane/9_final.odb"
gds = "build/lane/9_final.gds"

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
