// Unitary stage of one lane, the tracker's 2x2 matrix applied to the FIR output.
module peq_lane_unitary (
  input  logic               clk,
  input  logic               reset,
  input  logic [79:0]        trk_matrix,
  input  logic signed [11:0] fir_out [4],
  input  logic               fir_valid,
  output logic signed [13:0] stage_out [4],
  output logic               stage_valid,
  output logic [79:0]        symbol_matrix
);

  localparam logic signed [23:0] HALF = 64;

  logic [79:0]        matrix;
  logic [79:0]        matrix_delayed [2];
  logic signed [9:0]  entry_real [4];
  logic signed [9:0]  entry_imag [4];
  logic signed [11:0] input_real [4];
  logic signed [11:0] input_imag [4];
  logic signed [21:0] product_rr [4];
  logic signed [21:0] product_ii [4];
  logic signed [21:0] product_ri [4];
  logic signed [21:0] product_ir [4];
  logic signed [23:0] sum [4];
  logic signed [16:0] rounded [4];
  logic               product_valid;

  function automatic logic signed [13:0] saturate_14(input logic signed [16:0] value);
    if (value > 8191) begin
      return 14'sh1fff;
    end
    if (value < -8192) begin
      return 14'sh2000;
    end
    return value[13:0];
  endfunction

  // MATRIX REGISTER
  // The back-rotation needs the matrix of the symbol's own products, three cycles later.
  always_ff @(posedge clk) begin
    matrix <= trk_matrix;
    matrix_delayed[0] <= matrix;
    matrix_delayed[1] <= matrix_delayed[0];
    symbol_matrix <= matrix_delayed[1];
  end

  // OPERANDS
  // Entry e (m11, m12, m21, m22) feeds output e/2 from input e mod 2
  for (genvar e = 0; e < 4; e++) begin : g_operand
    assign entry_real[e] = matrix[20*e +: 10];
    assign entry_imag[e] = matrix[20*e + 10 +: 10];
    assign input_real[e] = fir_out[2*(e % 2)];
    assign input_imag[e] = fir_out[2*(e % 2) + 1];
  end

  // PRODUCTS
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      product_rr[e] <= entry_real[e] * input_real[e];
      product_ii[e] <= entry_imag[e] * input_imag[e];
      product_ri[e] <= entry_real[e] * input_imag[e];
      product_ir[e] <= entry_imag[e] * input_real[e];
    end
  end

  // SUMS, ROUNDING AND SATURATION
  assign sum[0] = 24'(product_rr[0]) - 24'(product_ii[0]) + 24'(product_rr[1]) - 24'(product_ii[1]) + HALF;
  assign sum[1] = 24'(product_ri[0]) + 24'(product_ir[0]) + 24'(product_ri[1]) + 24'(product_ir[1]) + HALF;
  assign sum[2] = 24'(product_rr[2]) - 24'(product_ii[2]) + 24'(product_rr[3]) - 24'(product_ii[3]) + HALF;
  assign sum[3] = 24'(product_ri[2]) + 24'(product_ir[2]) + 24'(product_ri[3]) + 24'(product_ir[3]) + HALF;

  for (genvar c = 0; c < 4; c++) begin : g_round
    assign rounded[c] = 17'(sum[c] >>> 7);
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      stage_out[c] <= saturate_14(rounded[c]);
    end
  end

  // VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      product_valid <= fir_valid;
      stage_valid <= product_valid;
    end
  end

endmodule
