// Back-rotation of one lane's error and the signs of the tap gradient.
module peq_lane_gradient (
  input  logic              clk,
  input  logic              reset,
  input  logic signed [7:0] error [4],
  input  logic [79:0]       symbol_matrix,
  input  logic              sum_valid,         // projection output register
  output logic [3:0]        negative,          // X I, X Q, Y I, Y Q of g
  output logic              sign_valid
);

  logic signed [9:0]  entry_real [4];
  logic signed [9:0]  entry_imag [4];
  logic signed [7:0]  error_real [4];
  logic signed [7:0]  error_imag [4];
  logic signed [17:0] product_rr [4];
  logic signed [17:0] product_ii [4];
  logic signed [17:0] product_ri [4];
  logic signed [17:0] product_ir [4];
  logic signed [19:0] back_real [2];
  logic signed [19:0] back_imag [2];
  logic signed [20:0] gradient [4];

  // OPERANDS
  // Conjugate entry e (m11, m12, m21, m22) takes error e/2 into b of polarization e mod 2
  for (genvar e = 0; e < 4; e++) begin : g_operand
    assign entry_real[e] = symbol_matrix[20*e +: 10];
    assign entry_imag[e] = symbol_matrix[20*e + 10 +: 10];
    assign error_real[e] = error[2*(e / 2)];
    assign error_imag[e] = error[2*(e / 2) + 1];
  end

  // PRODUCTS
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      product_rr[e] <= entry_real[e] * error_real[e];
      product_ii[e] <= entry_imag[e] * error_imag[e];
      product_ri[e] <= entry_real[e] * error_imag[e];
      product_ir[e] <= entry_imag[e] * error_real[e];
    end
  end

  // BACK-ROTATION SUMS
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      back_real[p] <= 20'(product_rr[p]) + 20'(product_ii[p]) + 20'(product_rr[p + 2]) + 20'(product_ii[p + 2]);
      back_imag[p] <= 20'(product_ri[p]) - 20'(product_ir[p]) + 20'(product_ri[p + 2]) - 20'(product_ir[p + 2]);
    end
  end

  // SIGNS
  // The fixed rotation is taken back here: g_X = b_X - b_Y, g_Y = b_X + b_Y.
  assign gradient[0] = 21'(back_real[0]) - 21'(back_real[1]);
  assign gradient[1] = 21'(back_imag[0]) - 21'(back_imag[1]);
  assign gradient[2] = 21'(back_real[0]) + 21'(back_real[1]);
  assign gradient[3] = 21'(back_imag[0]) + 21'(back_imag[1]);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      negative[c] <= gradient[c][20];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sign_valid <= 1'b0;
    end else begin
      sign_valid <= sum_valid;
    end
  end

endmodule
