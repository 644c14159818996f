// Joint polarization and carrier phase tracker shared by the four lanes.
module peq_tracker (
  input  logic         clk,
  input  logic         reset,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   lane_valid,    // equal in all lanes, lane 0 is used
  // verilator lint_on UNUSEDSIGNAL
  input  logic [191:0] lane_proj,
  input  logic [39:0]  lane_report,
  input  logic [3:0]   pilot_lanes,   // from the pilot sequencer, t+7
  input  logic         pilot_enabled,
  input  logic         track_enable,
  input  logic [4:0]   step_phase,
  input  logic [4:0]   step_theta,
  input  logic [4:0]   step_psi,
  input  logic [4:0]   step_chi,
  input  logic [4:0]   leak_shift,
  input  logic [3:0]   amb_count,
  output logic [79:0]  matrix,
  output logic [23:0]  angle_phase,
  output logic [23:0]  angle_theta,
  output logic [23:0]  angle_psi,
  output logic [23:0]  angle_chi,
  output logic [15:0]  quarter_steps,
  output logic [14:0]  swap_steps,
  output logic         acquiring,     // holds the taps (doc/plan.rst, Acquisition)
  output logic         acquisition_start  // restarts the tap engine's initial writes
);

  // INPUT REGISTER AND LANE SUM

  logic               group_valid;
  logic               group_acquire;
  logic signed [13:0] projection_sum [4];
  logic [9:0]         report;
  logic               update_request;

  peq_tracker_sum u_sum (
    .clk            (clk),
    .reset          (reset),
    .lane_valid     (lane_valid[0]),
    .lane_proj      (lane_proj),
    .lane_report    (lane_report),
    .pilot_lanes    (pilot_lanes),
    .pilot_enabled  (pilot_enabled),
    .group_valid    (group_valid),
    .group_acquire  (group_acquire),
    .acquiring      (acquiring),
    .acquisition_start (acquisition_start),
    .projection_sum (projection_sum),
    .report         (report)
  );

  // The update and the ambiguity bookkeeping take track_enable here, once per group.
  assign update_request = group_valid && track_enable;

  // JACOBIAN AND STEP SHIFT

  logic               update;
  logic               update_acquire;
  logic [23:0]        increment_phase;
  logic [23:0]        increment_theta;
  logic [23:0]        increment_psi;
  logic [23:0]        increment_chi;
  logic               round_up_phase;
  logic               round_up_theta;
  logic               round_up_psi;
  logic               round_up_chi;
  logic signed [9:0]  sin_2psi;
  logic signed [9:0]  cos_2psi;
  logic signed [9:0]  coefficient_k1;
  logic signed [9:0]  coefficient_k2;
  logic signed [9:0]  coefficient_k3;
  logic signed [9:0]  coefficient_k4;
  logic [2:0]         exponent;

  peq_tracker_jacobian u_jacobian (
    .clk             (clk),
    .reset           (reset),
    .update_request  (update_request),
    .acquire         (group_acquire),
    .projection_sum  (projection_sum),
    .sin_2psi        (sin_2psi),
    .cos_2psi        (cos_2psi),
    .coefficient_k1  (coefficient_k1),
    .coefficient_k2  (coefficient_k2),
    .coefficient_k3  (coefficient_k3),
    .coefficient_k4  (coefficient_k4),
    .exponent        (exponent),
    .step_phase      (step_phase),
    .step_theta      (step_theta),
    .step_psi        (step_psi),
    .step_chi        (step_chi),
    .update          (update),
    .update_acquire  (update_acquire),
    .increment_phase (increment_phase),
    .increment_theta (increment_theta),
    .increment_psi   (increment_psi),
    .increment_chi   (increment_chi),
    .round_up_phase  (round_up_phase),
    .round_up_theta  (round_up_theta),
    .round_up_psi    (round_up_psi),
    .round_up_chi    (round_up_chi)
  );

  // AMBIGUITY
  // Acquisition groups count no report and take no step.

  logic       step_swap;
  logic [2:0] phase_offset;
  logic [2:0] psi_offset;

  peq_tracker_ambiguity u_ambiguity (
    .clk            (clk),
    .reset          (reset),
    .update_request (update_request && !group_acquire),
    .report         (report),
    .amb_count      (amb_count),
    .step_swap      (step_swap),
    .phase_offset   (phase_offset),
    .psi_offset     (psi_offset),
    .quarter_steps  (quarter_steps),
    .swap_steps     (swap_steps)
  );

  // ANGLES

  peq_tracker_angles u_angles (
    .clk             (clk),
    .reset           (reset),
    .update          (update),
    .increment_phase (increment_phase),
    .increment_theta (increment_theta),
    .increment_psi   (increment_psi),
    .increment_chi   (increment_chi),
    .round_up_phase  (round_up_phase),
    .round_up_theta  (round_up_theta),
    .round_up_psi    (round_up_psi),
    .round_up_chi    (round_up_chi),
    .step_swap       (step_swap),
    .phase_offset    (phase_offset),
    .psi_offset      (psi_offset),
    .leak_shift      (update_acquire ? 5'd0 : leak_shift),
    .angle_phase     (angle_phase),
    .angle_theta     (angle_theta),
    .angle_psi       (angle_psi),
    .angle_chi       (angle_chi)
  );

  // COEFFICIENTS

  peq_tracker_coefficients u_coefficients (
    .clk            (clk),
    .reset          (reset),
    .address_2theta (angle_theta[22:13]),
    .address_2psi   (angle_psi[22:13]),
    .sin_2psi       (sin_2psi),
    .cos_2psi       (cos_2psi),
    .coefficient_k1 (coefficient_k1),
    .coefficient_k2 (coefficient_k2),
    .coefficient_k3 (coefficient_k3),
    .coefficient_k4 (coefficient_k4),
    .exponent       (exponent)
  );

  // MATRIX

  peq_tracker_matrix u_matrix (
    .clk           (clk),
    .reset         (reset),
    .angle_phase   (angle_phase),
    .address_theta (angle_theta[23:14]),
    .angle_psi     (angle_psi),
    .angle_chi     (angle_chi),
    .matrix        (matrix)
  );

endmodule
