# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
# Scan enable is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# PORT LOADS AND DRIVERS
# The partition's timing views are written without the driving cell.
set_load 5 [all_inputs]
set_load 5 [all_outputs]
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]

# PORT BUDGETS
# Every input is taken by a register at the edge and every output leaves a
# register, so each crossing is register to register in the top. The top's
# side of it (its register, wire and buffers) takes 700 ps, the lane's 300.
set_input_delay {*}$core -max 700 $data_inputs
set_input_delay {*}$core -min 0 $data_inputs
# win_valid has no register behind it: it is the window clock gate's
# enable, which the gate latches on a clock about 130 ps ahead of the
# registers' mean, with about 55 ps of setup at SS. The lane takes 400 ps of
# this crossing and the top 600 (R72: at 700 ps the check read -52.5 ps
# at global route, with the enable logic at its shortest).
set_input_delay {*}$core -max 600 [get_ports win_valid]
set_output_delay {*}$core -max 700 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
