// Pilot report runs and the quarter-turn and swap step decisions.
module peq_tracker_ambiguity (
  input  logic        clk,
  input  logic        reset,
  input  logic        update_request,  // valid group with tracking on
  input  logic [9:0]  report,
  input  logic [3:0]  amb_count,
  output logic        step_swap,
  output logic [2:0]  phase_offset,    // added to phi[23:21]
  output logic [2:0]  psi_offset,      // added to psi[23:21] after the swap
  output logic [15:0] quarter_steps,
  output logic [14:0] swap_steps
);

  // REPORT FIELDS

  logic       direct_valid;
  logic [3:0] direct_report;
  logic       swap_valid;
  logic [3:0] swap_report;

  assign direct_valid = report[4];
  assign direct_report = report[3:0];
  assign swap_valid = report[9];
  assign swap_report = report[8:5];

  // RUN COUNTERS

  logic [3:0] direct_count;
  logic [3:0] swap_count;
  logic [3:0] direct_last;
  logic [3:0] swap_last;
  logic       counting;
  logic       aligned;
  logic [3:0] direct_run;
  logic [3:0] swap_run;
  logic       direct_reached;
  logic       swap_reached;

  // A pilot whose reports are both invalid looks like no pilot, so it is not counted.
  assign counting = update_request && (direct_valid || swap_valid) && amb_count != 4'd0;
  assign aligned = direct_valid && direct_report == 4'd0;

  // Runs stop at AMB_COUNT, which is below 16, so they need no saturation.
  always_comb begin
    if (aligned || !direct_valid) begin
      direct_run = 4'd0;
    end else if (direct_report == direct_last) begin
      direct_run = direct_count + 4'd1;
    end else begin
      direct_run = 4'd1;
    end

    if (aligned || !swap_valid) begin
      swap_run = 4'd0;
    end else if (swap_report == swap_last) begin
      swap_run = swap_count + 4'd1;
    end else begin
      swap_run = 4'd1;
    end
  end

  assign direct_reached = direct_run >= amb_count;
  assign swap_reached = !direct_reached && swap_run >= amb_count;

  logic       command_direct;
  logic       command_swap;
  logic [3:0] command_report;

  always_ff @(posedge clk) begin
    if (reset) begin
      direct_count <= '0;
      swap_count <= '0;
      direct_last <= '0;
      swap_last <= '0;
      command_direct <= 1'b0;
      command_swap <= 1'b0;
      command_report <= '0;
    end else if (counting) begin
      direct_count <= (direct_reached || swap_reached) ? 4'd0 : direct_run;
      swap_count <= (direct_reached || swap_reached) ? 4'd0 : swap_run;
      direct_last <= direct_valid ? direct_report : direct_last;
      swap_last <= swap_valid ? swap_report : swap_last;
      command_direct <= direct_reached;
      command_swap <= swap_reached;
      command_report <= direct_reached ? direct_report : (swap_reached ? swap_report : 4'd0);
    end else begin
      command_direct <= 1'b0;
      command_swap <= 1'b0;
      command_report <= '0;
    end
  end

  // STEP OFFSETS

  // The swap negates psi after the correction, so its offset changes sign.
  logic [1:0] command_kx;
  logic [1:0] command_ky;
  logic       step_direct;

  assign command_kx = command_report[1:0];
  assign command_ky = command_report[3:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      step_direct <= 1'b0;
      step_swap <= 1'b0;
      phase_offset <= '0;
      psi_offset <= '0;
    end else begin
      step_direct <= command_direct;
      step_swap <= command_swap;
      phase_offset <= (command_swap ? 3'd2 : 3'd0) - 3'(command_kx) - 3'(command_ky);
      psi_offset <= command_swap ? 3'(command_kx) - 3'(command_ky) : 3'(command_ky) - 3'(command_kx);
    end
  end

  // STEP COUNTS

  always_ff @(posedge clk) begin
    if (reset) begin
      quarter_steps <= '0;
      swap_steps <= '0;
    end else begin
      quarter_steps <= quarter_steps + 16'(step_direct);
      swap_steps <= swap_steps + 15'(step_swap);
    end
  end

endmodule
