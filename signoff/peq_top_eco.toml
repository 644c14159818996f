include = ["signoff/peq_top.limits.toml", "signoff/peq_top.bumps.toml"]
design = "designs/peq_top.json"
name = "peq_top_eco"
patience = 4

# The kit-update ECO of the signed-off top (flow/kit_eco.tcl) on the ECO
# lane's views, judged against the frozen synthesis netlist and the
# signed-off routed database.
[files]
synth = "build/top/1_synth.v"
odb = "build/top_kit/9_final.odb"
gds = "build/top_kit/9_final.gds"

[frozen]
start = "build/top/9_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the kit-update ECO keeps the top's outline, pins and lane slots"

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
sdc = ["constraints/peq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peq_top.shift.sdc"]

# Scan ports in the functional mode, where scan_en is held low and the
# chains only capture: a short budget, 200 ps, since each scan_in[4l+c]
# runs straight to lane l's chain (constraints/peq_top.func.sdc). For each key the
# first matching entry binds. The included limits' "*" entry for func sets
# only driver and load_ff, so it binds those, and this entry binds input_ns
# and output_ns; the sdc check's "unmatched" item (0 tighter limits bind
# nothing) found it in use (--only sdc -v on the routed top of R34).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[macro]]
name = "peq_lane"
lef = "build/lane_kit/peq_lane.lef"
report = "build/signoff/peq_lane_eco/report.json"
gds = "build/lane_kit/9_final.gds"
lib = { slow = "build/lane_kit/peq_lane_slow.lib", fast = "build/lane_kit/peq_lane_fast.lib", typical = "build/lane_kit/peq_lane_typical.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched by the flow after placement"

[[fault]]
patch = "tests/faults/reset_tap_init.patch"
command = "make check-reset"
says = "sym_data unknown"

# CROSSINGS
# The link runs on cfg_clk and the core on clk (doc/plan.rst, Clocking).
[[crossing]]
scheme = "synchroniser"
from = ["u_link.core_request", "u_link.link_request", "u_link.u_input_fifo.read_gray[*]_reg", "u_link.u_input_fifo.write_gray[*]_reg", "u_link.u_output_fifo.read_gray[*]_reg", "u_link.u_output_fifo.write_gray[*]_reg"]
reason = "Gray-coded FIFO pointers and the reset request toggles, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage"]
modes = ["func"]
reason = "core reset pin, sampled on clk by its two-flip-flop synchronizer, which applies and releases the reset"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_link.u_link_pin_sync.first_stage"]
modes = ["func"]
reason = "link reset pin, sampled on cfg_clk by its two-flip-flop synchronizer, which applies and releases the reset"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_output_fifo.g_word*"]
to = ["cfg_out_data"]
reason = "output FIFO words, written on clk and read on cfg_clk only at a read pointer behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_input_fifo.g_word*"]
reason = "input FIFO words, written on cfg_clk and read into the head register on clk only at a read pointer behind the synchronized write pointer"
