{
  "top": "peq_lane",
  "files": [
    "rtl/peq_pkg.sv",
    "rtl/peq_clock_gate.sv",
    "rtl/peq_window_ram.sv",
    "rtl/peq_window_delay.sv",
    "rtl/peq_lane.sv",
    "rtl/peq_lane_accumulators.sv",
    "rtl/peq_lane_fir.sv",
    "rtl/peq_lane_gradient.sv",
    "rtl/peq_lane_projection.sv",
    "rtl/peq_lane_slicer.sv",
    "rtl/peq_lane_taps.sv",
    "rtl/peq_lane_unitary.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "peq_tb",
    "files": [
      "rtl/peq_config.sv",
      "rtl/peq_input_stage.sv",
      "rtl/peq_link.sv",
      "rtl/peq_link_fifo.sv",
      "rtl/peq_output_stage.sv",
      "rtl/peq_pilot_ram.sv",
      "rtl/peq_pilot_sequencer.sv",
      "rtl/peq_reset_sync.sv",
      "rtl/peq_sync.sv",
      "rtl/peq_tap_engine.sv",
      "rtl/peq_tap_ram.sv",
      "rtl/peq_top.sv",
      "rtl/peq_tracker.sv",
      "rtl/peq_tracker_ambiguity.sv",
      "rtl/peq_tracker_angles.sv",
      "rtl/peq_tracker_coefficients.sv",
      "rtl/peq_tracker_jacobian.sv",
      "rtl/peq_tracker_matrix.sv",
      "rtl/peq_tracker_sum.sv",
      "rtl/peq_theta_table.sv",
      "rtl/peq_inverse_table.sv",
      "rtl/peq_trig_table.sv",
      "model/peq_model_pkg.sv",
      "tb/peq_tb_pkg.sv",
      "tb/peq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=rotation",
      "+test=slips",
      "+test=taps",
      "+test=config",
      "+test=core_reset",
      "+test=link_reset",
      "+test=gaps",
      "+test=collisions",
      "+test=fullscale",
      "+test=pilots"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/peq_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane.tcl",
    "sdc": [
      "constraints/peq_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "C. B. Czegledi, E. Agrell, M. Karlsson, Symbol-by-Symbol Joint Polarization and Phase Tracking in Coherent Receivers, OFC 2015",
      "M. Morsy-Osman et al., Training Symbol-Based Channel Estimation for Coherent M-QAM Receivers, 2012"
    ]
  }
}
