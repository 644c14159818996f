// Top level of the polarization equalizer: four lanes, tracker, tap engine, pilots and configuration.
module peq_top #(
  parameter int TAPS = peq_pkg::TAPS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic [191:0] smp_data,
  output logic         sym_valid,
  output logic [127:0] sym_data,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [31:0]  cfg_out_data,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,       // chain 16 is connected when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  // Reset stages
  logic                     reset_sync;
  logic                     lane_reset_n;       // stage A, lane rst_n
  logic                     reset;              // stage B, top logic

  // Windows and symbols
  logic                     window_valid;
  logic [3:0][24*TAPS-1:0]  window_data;
  logic [3:0]               lane_sym_valid;
  logic [3:0][31:0]         lane_sym_data;

  // Tracker
  logic [3:0]               lane_trk_valid;
  logic [3:0][47:0]         lane_trk_proj;
  logic [3:0][9:0]          lane_trk_report;
  logic [79:0]              matrix;
  logic [23:0]              angle_phase;
  logic [23:0]              angle_theta;
  logic [23:0]              angle_psi;
  logic [23:0]              angle_chi;
  logic [15:0]              quarter_steps;
  logic [14:0]              swap_steps;
  logic                     acquiring;
  logic                     acquisition_start;

  // Taps
  logic [3:0][27:0]         lane_tap_acc;
  logic                     tap_collect;
  logic [4:0]               tap_collect_index;
  logic                     tap_load;
  logic [4:0]               tap_load_index;
  logic [19:0]              tap_load_value;

  // Pilots
  logic [3:0]               pilot_valid;
  logic [31:0]              pilot_symbol;
  logic                     pilot_enabled;

  // Configuration
  logic                     decoder_reset;
  logic                     word_valid;
  logic                     word_ready;
  logic [31:0]              word_data;
  logic                     response_valid;
  logic                     response_ready;
  logic [31:0]              response_data;
  logic [3:0]               control;
  logic [12:0]              pilot_phase;
  logic [4:0]               step_phase;
  logic [4:0]               step_theta;
  logic [4:0]               step_psi;
  logic [4:0]               step_chi;
  logic [4:0]               leak_shift;
  logic [4:0]               tap_shift;
  logic [3:0]               amb_count;
  logic                     tap_request;
  logic                     tap_write;
  logic [4:0]               tap_index;
  logic [19:0]              tap_write_value;
  logic                     tap_done;
  logic [19:0]              tap_read_value;
  logic                     pilot_request;
  logic                     pilot_write;
  logic [7:0]               pilot_index;
  logic [31:0]              pilot_write_data;
  logic                     pilot_done;
  logic [31:0]              pilot_read_data;

  // RESET
  // The lanes register rst_n once more, so stage B of the top and the lanes'
  // own stage release every core register on the same edge.
  peq_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset_sync)
  );

  always_ff @(posedge clk) begin
    lane_reset_n <= !reset_sync;
    reset <= !lane_reset_n;
  end

  // INPUT STAGE
  peq_input_stage #(
    .TAPS (TAPS)
  ) u_input_stage (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .window_valid (window_valid),
    .window_data  (window_data)
  );

  // LANES
  peq_lane u_lane0 (
    .clk               (clk),
    .rst_n             (lane_reset_n),
    .win_valid         (window_valid),
    .win_data          (window_data[0]),
    .sym_valid         (lane_sym_valid[0]),
    .sym_data          (lane_sym_data[0]),
    .trk_matrix        (matrix),
    .trk_valid         (lane_trk_valid[0]),
    .trk_proj          (lane_trk_proj[0]),
    .trk_report        (lane_trk_report[0]),
    .tap_load          (tap_load),
    .tap_index         (tap_load_index),
    .tap_value         (tap_load_value),
    .tap_collect       (tap_collect),
    .tap_collect_index (tap_collect_index),
    .tap_acc           (lane_tap_acc[0]),
    .plt_valid         (pilot_valid[0]),
    .plt_symbol        (pilot_symbol),
    .ctl_format        (control[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0+:4]),
    .scan_out          (scan_out[0+:4])
  );

  peq_lane u_lane1 (
    .clk               (clk),
    .rst_n             (lane_reset_n),
    .win_valid         (window_valid),
    .win_data          (window_data[1]),
    .sym_valid         (lane_sym_valid[1]),
    .sym_data          (lane_sym_data[1]),
    .trk_matrix        (matrix),
    .trk_valid         (lane_trk_valid[1]),
    .trk_proj          (lane_trk_proj[1]),
    .trk_report        (lane_trk_report[1]),
    .tap_load          (tap_load),
    .tap_index         (tap_load_index),
    .tap_value         (tap_load_value),
    .tap_collect       (tap_collect),
    .tap_collect_index (tap_collect_index),
    .tap_acc           (lane_tap_acc[1]),
    .plt_valid         (pilot_valid[1]),
    .plt_symbol        (pilot_symbol),
    .ctl_format        (control[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4+:4]),
    .scan_out          (scan_out[4+:4])
  );

  peq_lane u_lane2 (
    .clk               (clk),
    .rst_n             (lane_reset_n),
    .win_valid         (window_valid),
    .win_data          (window_data[2]),
    .sym_valid         (lane_sym_valid[2]),
    .sym_data          (lane_sym_data[2]),
    .trk_matrix        (matrix),
    .trk_valid         (lane_trk_valid[2]),
    .trk_proj          (lane_trk_proj[2]),
    .trk_report        (lane_trk_report[2]),
    .tap_load          (tap_load),
    .tap_index         (tap_load_index),
    .tap_value         (tap_load_value),
    .tap_collect       (tap_collect),
    .tap_collect_index (tap_collect_index),
    .tap_acc           (lane_tap_acc[2]),
    .plt_valid         (pilot_valid[2]),
    .plt_symbol        (pilot_symbol),
    .ctl_format        (control[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[8+:4]),
    .scan_out          (scan_out[8+:4])
  );

  peq_lane u_lane3 (
    .clk               (clk),
    .rst_n             (lane_reset_n),
    .win_valid         (window_valid),
    .win_data          (window_data[3]),
    .sym_valid         (lane_sym_valid[3]),
    .sym_data          (lane_sym_data[3]),
    .trk_matrix        (matrix),
    .trk_valid         (lane_trk_valid[3]),
    .trk_proj          (lane_trk_proj[3]),
    .trk_report        (lane_trk_report[3]),
    .tap_load          (tap_load),
    .tap_index         (tap_load_index),
    .tap_value         (tap_load_value),
    .tap_collect       (tap_collect),
    .tap_collect_index (tap_collect_index),
    .tap_acc           (lane_tap_acc[3]),
    .plt_valid         (pilot_valid[3]),
    .plt_symbol        (pilot_symbol),
    .ctl_format        (control[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[12+:4]),
    .scan_out          (scan_out[12+:4])
  );

  // Chain 16 is stitched after synthesis, like the top segments of the others
  assign scan_out[16] = 1'b0;

  // OUTPUT STAGE
  peq_output_stage u_output_stage (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .lane_valid (lane_sym_valid),
    .lane_data  (lane_sym_data),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data)
  );

  // TRACKER
  peq_tracker u_tracker (
    .clk           (clk),
    .reset         (reset),
    .lane_valid    (lane_trk_valid),
    .lane_proj     (lane_trk_proj),
    .lane_report   (lane_trk_report),
    .pilot_lanes   (pilot_valid),
    .pilot_enabled (pilot_enabled),
    .track_enable  (control[3]),
    .step_phase    (step_phase),
    .step_theta    (step_theta),
    .step_psi      (step_psi),
    .step_chi      (step_chi),
    .leak_shift    (leak_shift),
    .amb_count     (amb_count),
    .matrix        (matrix),
    .angle_phase   (angle_phase),
    .angle_theta   (angle_theta),
    .angle_psi     (angle_psi),
    .angle_chi     (angle_chi),
    .quarter_steps (quarter_steps),
    .swap_steps    (swap_steps),
    .acquiring     (acquiring),
    .acquisition_start (acquisition_start)
  );

  // TAP ENGINE
  peq_tap_engine #(
    .TAPS (TAPS)
  ) u_tap_engine (
    .clk             (clk),
    .reset           (reset),
    .restart         (acquisition_start),
    .adapt           (control[2] && !acquiring),
    .tap_shift       (tap_shift),
    .lane_acc        (lane_tap_acc),
    .collect         (tap_collect),
    .collect_index   (tap_collect_index),
    .broadcast_load  (tap_load),
    .broadcast_index (tap_load_index),
    .broadcast_value (tap_load_value),
    .tap_request     (tap_request),
    .tap_write       (tap_write),
    .tap_index       (tap_index),
    .tap_write_value (tap_write_value),
    .tap_done        (tap_done),
    .tap_read_value  (tap_read_value)
  );

  // PILOT SEQUENCER
  peq_pilot_sequencer u_pilot_sequencer (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .group_valid      (window_valid),
    .pilot_enable     (control[1]),
    .pilot_phase      (pilot_phase),
    .plt_valid        (pilot_valid),
    .plt_symbol       (pilot_symbol),
    .plt_enabled      (pilot_enabled),
    .pilot_request    (pilot_request),
    .pilot_write      (pilot_write),
    .pilot_index      (pilot_index),
    .pilot_write_data (pilot_write_data),
    .pilot_done       (pilot_done),
    .pilot_read_data  (pilot_read_data)
  );

  // CONFIGURATION LINK
  peq_link u_link (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_in_data    (cfg_in_data),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_ready  (cfg_out_ready),
    .cfg_out_data   (cfg_out_data),
    .clk            (clk),
    .core_reset     (reset),
    .decoder_reset  (decoder_reset),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data),
    .scan_en        (scan_en)
  );

  // PACKET DECODER AND REGISTERS
  peq_config #(
    .TAPS (TAPS)
  ) u_config (
    .clk              (clk),
    .reset            (reset),
    .decoder_reset    (decoder_reset),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_data        (word_data),
    .response_valid   (response_valid),
    .response_ready   (response_ready),
    .response_data    (response_data),
    .control          (control),
    .pilot_phase      (pilot_phase),
    .step_phase       (step_phase),
    .step_theta       (step_theta),
    .step_psi         (step_psi),
    .step_chi         (step_chi),
    .leak_shift       (leak_shift),
    .tap_shift        (tap_shift),
    .amb_count        (amb_count),
    .angle_phase      (angle_phase),
    .angle_theta      (angle_theta),
    .angle_psi        (angle_psi),
    .angle_chi        (angle_chi),
    .quarter_steps    (quarter_steps),
    .swap_steps       (swap_steps),
    .tap_request      (tap_request),
    .tap_write        (tap_write),
    .tap_index        (tap_index),
    .tap_write_value  (tap_write_value),
    .tap_done         (tap_done),
    .tap_read_value   (tap_read_value),
    .pilot_request    (pilot_request),
    .pilot_write      (pilot_write),
    .pilot_index      (pilot_index),
    .pilot_write_data (pilot_write_data),
    .pilot_done       (pilot_done),
    .pilot_read_data  (pilot_read_data),
    .scan_en          (scan_en)
  );

endmodule
