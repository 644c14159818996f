// Slicer of one lane with pilot substitution, error and ambiguity report.
module peq_lane_slicer (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               format,           // 0 DP-QPSK, 1 DP-16QAM
  input  logic               plt_valid,
  input  logic [31:0]        plt_symbol,
  input  logic signed [13:0] stage_out [4],
  input  logic               stage_valid,
  output logic signed [7:0]  symbol [4],
  output logic signed [7:0]  error [4],
  output logic               symbol_valid,
  output logic [9:0]         report
);

  localparam logic signed [14:0] HALF = 8;

  logic               pilot;
  logic [31:0]        pilot_symbol;
  logic               pilot_clk;
  logic signed [7:0]  pilot_level [4];
  logic signed [14:0] biased [4];
  logic signed [10:0] scaled [4];
  logic signed [7:0]  decision [4];
  logic signed [7:0]  reference [4];
  logic signed [11:0] difference [4];
  logic [3:0]         direct_x;
  logic [3:0]         direct_y;
  logic [3:0]         swap_x;
  logic [3:0]         swap_y;
  logic               direct_found;
  logic               swap_found;
  logic [4:0]         direct_fields;     // valid, kY, kX
  logic [4:0]         swap_fields;
  logic [9:0]         report_next;

  function automatic logic signed [7:0] saturate_8(input logic signed [11:0] value);
    if (value > 127) begin
      return 8'sh7f;
    end
    if (value < -128) begin
      return 8'sh80;
    end
    return value[7:0];
  endfunction

  // Bit k is set when j^k times the pilot equals the decision
  function automatic logic [3:0] rotations(
    input logic signed [7:0] pilot_real,
    input logic signed [7:0] pilot_imag,
    input logic signed [7:0] decision_real,
    input logic signed [7:0] decision_imag
  );
    logic [3:0] match;
    match[0] = (pilot_real == decision_real) && (pilot_imag == decision_imag);
    match[1] = (pilot_real == decision_imag) && (pilot_imag == -decision_real);
    match[2] = (pilot_real == -decision_real) && (pilot_imag == -decision_imag);
    match[3] = (pilot_real == -decision_imag) && (pilot_imag == decision_real);
    return match;
  endfunction

  // Quarter turns k from the matches of k = 1 to 3
  function automatic logic [1:0] turns(input logic [3:1] match);
    return {match[2] | match[3], match[1] | match[3]};
  endfunction

  // PILOT INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      pilot <= 1'b0;
    end else begin
      pilot <= plt_valid;
    end
  end

  peq_clock_gate u_pilot_gate (
    .clk       (clk),
    .enable    (plt_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (pilot_clk)
  );

  always_ff @(posedge pilot_clk) begin
    pilot_symbol <= plt_symbol;
  end

  // DECISION
  // Levels are in output units, 16 times smaller than the stage output.
  for (genvar c = 0; c < 4; c++) begin : g_component
    assign pilot_level[c] = pilot_symbol[8*c +: 8];
    assign biased[c] = 15'(stage_out[c]) + HALF;
    assign scaled[c] = 11'(biased[c] >>> 4);

    always_comb begin
      if (!format) begin
        decision[c] = stage_out[c] < 0 ? -8'sd64 : 8'sd64;
      end else if (stage_out[c] < -1024) begin
        decision[c] = -8'sd96;
      end else if (stage_out[c] < 0) begin
        decision[c] = -8'sd32;
      end else if (stage_out[c] < 1024) begin
        decision[c] = 8'sd32;
      end else begin
        decision[c] = 8'sd96;
      end
    end

    assign reference[c] = pilot ? pilot_level[c] : decision[c];

    // The reference is a multiple of 16 in stage units, so the rounded error is the rounded output minus the level.
    assign difference[c] = 12'(scaled[c]) - 12'(reference[c]);
  end

  // AMBIGUITY REPORT
  assign direct_x = rotations(pilot_level[0], pilot_level[1], decision[0], decision[1]);
  assign direct_y = rotations(pilot_level[2], pilot_level[3], decision[2], decision[3]);
  assign swap_x = rotations(pilot_level[2], pilot_level[3], decision[0], decision[1]);
  assign swap_y = rotations(pilot_level[0], pilot_level[1], decision[2], decision[3]);
  assign direct_found = (|direct_x) && (|direct_y);
  assign swap_found = (|swap_x) && (|swap_y);

  assign direct_fields = direct_found ? {1'b1, turns(direct_y[3:1]), turns(direct_x[3:1])} : 5'b0;
  assign swap_fields = swap_found ? {1'b1, turns(swap_y[3:1]), turns(swap_x[3:1])} : 5'b0;
  assign report_next = (pilot && stage_valid) ? {swap_fields, direct_fields} : 10'b0;

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      symbol[c] <= saturate_8(12'(scaled[c]));
      error[c] <= saturate_8(difference[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_valid <= 1'b0;
      report <= '0;
    end else begin
      symbol_valid <= stage_valid;
      report <= report_next;
    end
  end

endmodule
