// Butterfly FIR of one lane with the fixed rotation and rounding to 12 bits.
module peq_lane_fir #(
  parameter int TAPS = peq_pkg::TAPS
) (
  input  logic                clk,
  input  logic                reset,
  input  logic [24*TAPS-1:0]  window,
  input  logic                window_valid,
  input  logic [19:0]         taps [4*TAPS],
  output logic signed [11:0]  fir_out [4],
  output logic                fir_valid
);

  localparam int WORDS = 4*TAPS;

  // A complex product component lies in -32736 .. 32768: the imaginary part
  // reaches +32768 with tap and sample both at (-512, -512) and (-32, -32).
  // It takes 17 bits, a branch sum of TAPS of them $clog2(TAPS) more.
  localparam int PRODUCT_WIDTH = 17;
  localparam int BRANCH_WIDTH = PRODUCT_WIDTH + $clog2(TAPS);
  localparam int POLARIZATION_WIDTH = BRANCH_WIDTH + 1;
  localparam int SUM_WIDTH = POLARIZATION_WIDTH + 1;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 4;
  localparam logic signed [SUM_WIDTH-1:0] HALF = 8;

  logic signed [9:0]                    tap_real [WORDS];
  logic signed [9:0]                    tap_imag [WORDS];
  logic signed [5:0]                    sample_real [WORDS];
  logic signed [5:0]                    sample_imag [WORDS];
  logic signed [15:0]                   product_rr [WORDS];
  logic signed [15:0]                   product_ii [WORDS];
  logic signed [15:0]                   product_ri [WORDS];
  logic signed [15:0]                   product_ir [WORDS];
  logic signed [PRODUCT_WIDTH-1:0]      complex_real [WORDS];
  logic signed [PRODUCT_WIDTH-1:0]      complex_imag [WORDS];
  logic signed [BRANCH_WIDTH-1:0]       branch_real_sum [4];
  logic signed [BRANCH_WIDTH-1:0]       branch_imag_sum [4];
  logic signed [BRANCH_WIDTH-1:0]       branch_real [4];
  logic signed [BRANCH_WIDTH-1:0]       branch_imag [4];
  logic signed [POLARIZATION_WIDTH-1:0] polarization_real [2];
  logic signed [POLARIZATION_WIDTH-1:0] polarization_imag [2];
  logic signed [SUM_WIDTH-1:0]          rotated [4];
  logic signed [ROUNDED_WIDTH-1:0]      rounded [4];
  logic                                 product_valid;
  logic                                 complex_valid;
  logic                                 branch_valid;
  logic                                 polarization_valid;

  function automatic logic signed [11:0] saturate_12(input logic signed [ROUNDED_WIDTH-1:0] value);
    if (value > 2047) begin
      return 12'sh7ff;
    end
    if (value < -2048) begin
      return 12'sh800;
    end
    return value[11:0];
  endfunction

  // OPERANDS
  // Word w = b*TAPS + j multiplies sample j of input polarization b mod 2
  for (genvar w = 0; w < WORDS; w++) begin : g_operand
    localparam int SAMPLE = w % TAPS;
    localparam int INPUT = (w / TAPS) % 2;

    assign tap_real[w] = taps[w][9:0];
    assign tap_imag[w] = taps[w][19:10];
    assign sample_real[w] = window[24*SAMPLE + 12*INPUT +: 6];
    assign sample_imag[w] = window[24*SAMPLE + 12*INPUT + 6 +: 6];
  end

  // PRODUCTS
  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      product_rr[w] <= tap_real[w] * sample_real[w];
      product_ii[w] <= tap_imag[w] * sample_imag[w];
      product_ri[w] <= tap_real[w] * sample_imag[w];
      product_ir[w] <= tap_imag[w] * sample_real[w];
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      complex_real[w] <= PRODUCT_WIDTH'(product_rr[w]) - PRODUCT_WIDTH'(product_ii[w]);
      complex_imag[w] <= PRODUCT_WIDTH'(product_ri[w]) + PRODUCT_WIDTH'(product_ir[w]);
    end
  end

  // BRANCH SUMS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      branch_real_sum[b] = '0;
      branch_imag_sum[b] = '0;
      for (int j = 0; j < TAPS; j++) begin
        branch_real_sum[b] = branch_real_sum[b] + BRANCH_WIDTH'(complex_real[b*TAPS + j]);
        branch_imag_sum[b] = branch_imag_sum[b] + BRANCH_WIDTH'(complex_imag[b*TAPS + j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      branch_real[b] <= branch_real_sum[b];
      branch_imag[b] <= branch_imag_sum[b];
    end
  end

  // POLARIZATION SUMS
  always_ff @(posedge clk) begin
    polarization_real[0] <= branch_real[0] + branch_real[1];
    polarization_imag[0] <= branch_imag[0] + branch_imag[1];
    polarization_real[1] <= branch_real[2] + branch_real[3];
    polarization_imag[1] <= branch_imag[2] + branch_imag[3];
  end

  // FIXED ROTATION AND ROUNDING
  assign rotated[0] = polarization_real[0] + polarization_real[1];
  assign rotated[1] = polarization_imag[0] + polarization_imag[1];
  assign rotated[2] = polarization_real[1] - polarization_real[0];
  assign rotated[3] = polarization_imag[1] - polarization_imag[0];

  for (genvar c = 0; c < 4; c++) begin : g_round
    logic signed [SUM_WIDTH-1:0] biased;

    assign biased = rotated[c] + HALF;
    assign rounded[c] = ROUNDED_WIDTH'(biased >>> 4);
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      fir_out[c] <= saturate_12(rounded[c]);
    end
  end

  // VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      complex_valid <= 1'b0;
      branch_valid <= 1'b0;
      polarization_valid <= 1'b0;
      fir_valid <= 1'b0;
    end else begin
      product_valid <= window_valid;
      complex_valid <= product_valid;
      branch_valid <= complex_valid;
      polarization_valid <= branch_valid;
      fir_valid <= polarization_valid;
    end
  end

endmodule
