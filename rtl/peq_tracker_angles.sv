// Tracker angle integrators with the leak and the ambiguity steps.
module peq_tracker_angles (
  input  logic        clk,
  input  logic        reset,
  input  logic        update,
  input  logic [23:0] increment_phase,
  input  logic [23:0] increment_theta,
  input  logic [23:0] increment_psi,
  input  logic [23:0] increment_chi,
  input  logic        round_up_phase,
  input  logic        round_up_theta,
  input  logic        round_up_psi,
  input  logic        round_up_chi,
  input  logic        step_swap,
  input  logic [2:0]  phase_offset,
  input  logic [2:0]  psi_offset,
  input  logic [4:0]  leak_shift,
  output logic [23:0] angle_phase,
  output logic [23:0] angle_theta,
  output logic [23:0] angle_psi,
  output logic [23:0] angle_chi
);

  localparam logic [23:0] THETA_CENTRE = 24'h200000;  // pi/4
  localparam logic [23:0] THETA_MIRROR = 24'h400001;  // pi/2 and the carry of one negation
  localparam logic [23:0] LEAK_STEP_MAX = 24'h00007F;
  localparam logic [23:0] LEAK_STEP_MIN = 24'hFFFF80;

  // The leak's step saturates at -128 and +127 LSB, so that an angle far
  // from the centre moves no faster than the sign-error taps can follow.
  function automatic logic [23:0] leak(input logic [23:0] distance, input logic [4:0] shift);
    logic [23:0] shifted;
    if (shift == 5'd0) begin
      return '0;
    end
    shifted = 24'(signed'(distance) >>> shift);
    if (shifted[23:7] == {17{shifted[23]}}) begin
      return shifted;
    end
    return shifted[23] ? LEAK_STEP_MIN : LEAK_STEP_MAX;
  endfunction

  // LEAK

  logic [23:0] theta_leak;
  logic [23:0] psi_leak;
  logic [23:0] chi_leak;

  assign theta_leak = leak(angle_theta - THETA_CENTRE, leak_shift);
  assign psi_leak = leak(angle_psi, leak_shift);
  assign chi_leak = leak(angle_chi, leak_shift);

  // INTEGRATORS

  // The swap sets theta to pi/2 - theta and psi to -psi after the update. Both
  // negations are folded into the adder operands (-x = ~x + 1), so that each
  // update stays one carry chain. The round-up bit is negated with its step.
  logic [23:0] mirror;
  logic [23:0] theta_carry;
  logic [23:0] psi_carry;
  logic [23:0] phase_next;
  logic [23:0] theta_next;
  logic [23:0] psi_next;
  logic [23:0] chi_next;

  // FOLD
  // Adding pi to psi or to chi, and pi to phi with it, changes no matrix
  // entry. Each update takes psi and chi that lie outside [-pi/2, pi/2)
  // before it back by pi, so that the leak pulls toward the nearest
  // equivalent centre after ambiguity steps and long drifts.
  //
  // theta is folded into [0, pi/2) before the update by its quadrant
  // (doc/plan.rst, Update): quadrants 1 and 3 negate it (-theta, or
  // pi - theta in quadrant 1) and add pi/2 to psi and -pi/2 to chi,
  // quadrants 1 and 2 add pi to theta and to phi. The matrix stays the same,
  // and the leak cannot drag theta across a singular point toward the
  // centre.
  logic        fold_psi;
  logic        fold_chi;
  logic        negate_theta;
  logic        turn_theta;
  logic [2:0]  phase_offset_folded;
  logic [2:0]  psi_offset_folded;
  logic [1:0]  chi_offset_folded;
  logic [23:0] theta_constant;

  assign fold_psi = angle_psi[23] ^ angle_psi[22];
  assign fold_chi = angle_chi[23] ^ angle_chi[22];
  assign negate_theta = angle_theta[22];
  assign turn_theta = angle_theta[23] ^ angle_theta[22];
  assign phase_offset_folded = {phase_offset[2] ^ fold_psi ^ fold_chi ^ turn_theta, phase_offset[1:0]};
  // psi's offsets are added after the swap's negation, so the fold's pi/2
  // is taken as -pi/2 in a swap.
  assign psi_offset_folded = {psi_offset[2] ^ fold_psi, psi_offset[1:0]}
                           + (negate_theta ? (step_swap ? 3'd6 : 3'd2) : 3'd0);
  assign chi_offset_folded = {step_swap ^ fold_chi, step_swap} + {2{negate_theta}};

  assign mirror = {24{step_swap}};
  assign theta_carry = 24'(round_up_theta ^ step_swap);
  assign psi_carry = 24'(round_up_psi ^ step_swap);

  assign phase_next = angle_phase + increment_phase + 24'(round_up_phase) + {phase_offset_folded, 21'd0};

  // The folded theta is (theta ^ {24{negate}}) + negate + turn * 2^23. The
  // swap takes its complement, ~x = -x - 1, so the operand is theta XOR
  // (negate ^ swap), and the constant carries +-negate, turn * 2^23 (its own
  // negative) and the swap's pi/2 and carries of the other operands.
  assign theta_constant = {turn_theta, 23'd0}
                        + (step_swap ? (negate_theta ? 24'h400000 : THETA_MIRROR)
                                     : (negate_theta ? 24'd2 : 24'd1));

  assign theta_next = (angle_theta ^ {24{negate_theta ^ step_swap}})
                    + (increment_theta ^ mirror)
                    + (theta_leak ^ ~mirror)
                    + theta_carry
                    + theta_constant;

  assign psi_next = (angle_psi ^ mirror)
                  + (increment_psi ^ mirror)
                  + (psi_leak ^ ~mirror)
                  + psi_carry
                  + {psi_offset_folded, 21'd1};

  assign chi_next = angle_chi + increment_chi + 24'(round_up_chi) - chi_leak + {chi_offset_folded, 22'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      angle_phase <= '0;
      angle_theta <= THETA_CENTRE;
      angle_psi <= '0;
      angle_chi <= '0;
    end else if (update) begin
      angle_phase <= phase_next;
      angle_theta <= theta_next;
      angle_psi <= psi_next;
      angle_chi <= chi_next;
    end
  end

endmodule
