// Tracker Jacobian products, sums and rounded step shifts.
module peq_tracker_jacobian (
  input  logic               clk,
  input  logic               reset,
  input  logic               update_request,     // valid group with tracking on
  input  logic               acquire,            // an acquisition group, with update_request
  input  logic signed [13:0] projection_sum [4],
  input  logic signed [9:0]  sin_2psi,
  input  logic signed [9:0]  cos_2psi,
  input  logic signed [9:0]  coefficient_k1,
  input  logic signed [9:0]  coefficient_k2,
  input  logic signed [9:0]  coefficient_k3,
  input  logic signed [9:0]  coefficient_k4,
  input  logic [2:0]         exponent,
  input  logic [4:0]         step_phase,
  input  logic [4:0]         step_theta,
  input  logic [4:0]         step_psi,
  input  logic [4:0]         step_chi,
  output logic               update,
  output logic               update_acquire,     // the update takes no leak
  output logic [23:0]        increment_phase,
  output logic [23:0]        increment_theta,
  output logic [23:0]        increment_psi,
  output logic [23:0]        increment_chi,
  output logic               round_up_phase,     // add one to the increment
  output logic               round_up_theta,
  output logic               round_up_psi,
  output logic               round_up_chi
);

  // Doubling the value makes round_k(J) equal to (2J >>> k + 1) >>> 1 for every
  // shift from 0 to 31, and -round_k(J) the same on the inverted bits. The last
  // +1 and >>> 1 leave as a round-up bit, which the angle adders take as a carry.
  function automatic logic [24:0] step_round(input logic signed [24:0] jacobian,
                                             input logic [4:0] shift,
                                             input logic negate);
    logic signed [25:0] doubled;
    doubled = {jacobian, 1'b0} ^ {26{negate}};
    return 25'(doubled >>> shift);
  endfunction

  // STEP SHIFTS
  // Acquisition groups take the fixed acquisition step in place of the
  // settings. The psi and chi steps carry 2^E of the cosecant and cotangent,
  // with E no larger than their shift, as a smaller shift.
  localparam logic [4:0] ACQUISITION_STEP = 5'd1;

  logic [4:0] shift_phase;
  logic [4:0] shift_theta;
  logic [4:0] shift_psi;
  logic [4:0] shift_chi;
  logic [2:0] exponent_psi;
  logic [2:0] exponent_chi;

  assign shift_phase = acquire ? ACQUISITION_STEP : step_phase;
  assign shift_theta = acquire ? ACQUISITION_STEP : step_theta;
  assign shift_psi = acquire ? ACQUISITION_STEP : step_psi;
  assign shift_chi = acquire ? ACQUISITION_STEP : step_chi;
  assign exponent_psi = (5'(exponent) > shift_psi) ? shift_psi[2:0] : exponent;
  assign exponent_chi = (5'(exponent) > shift_chi) ? shift_chi[2:0] : exponent;

  // PRODUCTS

  logic               product_update;
  logic               product_acquire;
  logic [4:0]         product_shift_phase;
  logic [4:0]         product_shift_theta;
  logic [4:0]         product_shift_psi;
  logic [4:0]         product_shift_chi;
  logic signed [13:0] phase_projection;
  logic signed [22:0] theta_term1;
  logic signed [22:0] theta_term2;
  logic signed [22:0] psi_term1;
  logic signed [22:0] psi_term2;
  logic signed [22:0] psi_term3;
  logic signed [22:0] chi_term1;
  logic signed [22:0] chi_term2;

  // Sums are at most 8192 and coefficients 511, so 23 bits hold every product.
  always_ff @(posedge clk) begin
    if (reset) begin
      product_update <= 1'b0;
      product_acquire <= 1'b0;
      product_shift_phase <= '0;
      product_shift_theta <= '0;
      product_shift_psi <= '0;
      product_shift_chi <= '0;
      phase_projection <= '0;
      theta_term1 <= '0;
      theta_term2 <= '0;
      psi_term1 <= '0;
      psi_term2 <= '0;
      psi_term3 <= '0;
      chi_term1 <= '0;
      chi_term2 <= '0;
    end else begin
      product_update <= update_request;
      product_acquire <= acquire;
      product_shift_phase <= shift_phase;
      product_shift_theta <= shift_theta;
      product_shift_psi <= shift_psi - 5'(exponent_psi);
      product_shift_chi <= shift_chi - 5'(exponent_chi);
      phase_projection <= projection_sum[0];
      theta_term1 <= 23'(sin_2psi) * 23'(projection_sum[1]);
      theta_term2 <= 23'(cos_2psi) * 23'(projection_sum[2]);
      psi_term1 <= 23'(projection_sum[3]) <<< (4'd9 - 4'(exponent_psi));
      psi_term2 <= 23'(coefficient_k3) * 23'(projection_sum[1]);
      psi_term3 <= 23'(coefficient_k4) * 23'(projection_sum[2]);
      chi_term1 <= 23'(coefficient_k1) * 23'(projection_sum[1]);
      chi_term2 <= 23'(coefficient_k2) * 23'(projection_sum[2]);
    end
  end

  // SUMS AND STEP SHIFT

  logic signed [24:0] jacobian_phase;
  logic signed [24:0] jacobian_theta;
  logic signed [24:0] jacobian_psi;
  logic signed [24:0] jacobian_chi;

  assign jacobian_phase = 25'(phase_projection) <<< 9;
  assign jacobian_theta = 25'(theta_term1) + 25'(theta_term2);
  assign jacobian_psi = 25'(psi_term1) - 25'(psi_term2) + 25'(psi_term3);
  assign jacobian_chi = 25'(chi_term1) - 25'(chi_term2);

  // theta update subtracts its step, so it is negated here
  always_ff @(posedge clk) begin
    if (reset) begin
      update <= 1'b0;
      update_acquire <= 1'b0;
      {increment_phase, round_up_phase} <= '0;
      {increment_theta, round_up_theta} <= '0;
      {increment_psi, round_up_psi} <= '0;
      {increment_chi, round_up_chi} <= '0;
    end else begin
      update <= product_update;
      update_acquire <= product_acquire;
      {increment_phase, round_up_phase} <= step_round(jacobian_phase, product_shift_phase, 1'b0);
      {increment_theta, round_up_theta} <= step_round(jacobian_theta, product_shift_theta, 1'b1);
      {increment_psi, round_up_psi} <= step_round(jacobian_psi, product_shift_psi, 1'b0);
      {increment_chi, round_up_chi} <= step_round(jacobian_chi, product_shift_chi, 1'b0);
    end
  end

endmodule
