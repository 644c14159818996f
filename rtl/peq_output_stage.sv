// Symbol register at the east end.
module peq_output_stage (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][31:0] lane_data,
  output logic             sym_valid,
  output logic [127:0]     sym_data
);

  // VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= lane_valid[0];
    end
  end

  // SYMBOLS
  // Each lane's field loads on that lane's own valid, so no valid wire has
  // to fan out across the whole bank.
  for (genvar lane = 0; lane < 4; lane++) begin : g_symbol
    logic        symbol_clk;
    logic [31:0] symbol;

    peq_clock_gate u_symbol_gate (
      .clk       (clk),
      .enable    (lane_valid[lane]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (symbol_clk)
    );

    always_ff @(posedge symbol_clk) begin
      if (reset) begin
        symbol <= '0;
      end else begin
        symbol <= lane_data[lane];
      end
    end

    assign sym_data[32*lane +: 32] = symbol;
  end

endmodule
