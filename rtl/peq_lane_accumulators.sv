// Sign-error tap gradient accumulators of one lane, collected by the tap engine.
module peq_lane_accumulators #(
  parameter int TAPS = peq_pkg::TAPS
) (
  input  logic                clk,
  input  logic                reset,
  input  logic [3:0]          negative,        // X I, X Q, Y I, Y Q of g
  input  logic                sign_valid,
  input  logic [24*TAPS-1:0]  window,          // the symbol's own window
  input  logic                tap_collect,
  input  logic [4:0]          tap_collect_index,
  output logic [27:0]         tap_acc
);

  localparam int WORDS = 4*TAPS;

  logic               collect;
  logic [4:0]         index;
  logic               collect_word [WORDS];
  logic               collect_any;
  logic signed [7:0]  term_real [WORDS];
  logic signed [7:0]  term_imag [WORDS];
  logic signed [13:0] accumulator_real [WORDS];
  logic signed [13:0] accumulator_imag [WORDS];
  logic [27:0]        selected;

  // COLLECT INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      collect <= 1'b0;
    end else begin
      collect <= tap_collect;
    end
  end

  always_ff @(posedge clk) begin
    index <= tap_collect_index;
  end

  // TERMS
  // Word w = (2p+q)*TAPS + j takes sgn(g_p) times the conjugate of sample j of input q
  for (genvar w = 0; w < WORDS; w++) begin : g_term
    localparam int SAMPLE = w % TAPS;
    localparam int INPUT = (w / TAPS) % 2;
    localparam int OUTPUT = w / (2*TAPS);

    logic signed [7:0] sample_real;
    logic signed [7:0] sample_imag;
    logic              negative_real;
    logic              negative_imag;

    assign sample_real = 8'(signed'(window[24*SAMPLE + 12*INPUT +: 6]));
    assign sample_imag = 8'(signed'(window[24*SAMPLE + 12*INPUT + 6 +: 6]));
    assign negative_real = negative[2*OUTPUT];
    assign negative_imag = negative[2*OUTPUT + 1];

    assign term_real[w] = (negative_real ? -sample_real : sample_real) + (negative_imag ? -sample_imag : sample_imag);
    assign term_imag[w] = (negative_imag ? -sample_real : sample_real) + (negative_real ? sample_imag : -sample_imag);

    assign collect_word[w] = collect && (index == 5'(w));
  end

  // ACCUMULATORS
  // A term that arrives with the collect goes into the cleared accumulator.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (reset) begin
        accumulator_real[w] <= '0;
        accumulator_imag[w] <= '0;
      end else begin
        accumulator_real[w] <= (collect_word[w] ? 14'sd0 : accumulator_real[w]) + (sign_valid ? 14'(term_real[w]) : 14'sd0);
        accumulator_imag[w] <= (collect_word[w] ? 14'sd0 : accumulator_imag[w]) + (sign_valid ? 14'(term_imag[w]) : 14'sd0);
      end
    end
  end

  // COLLECTED ACCUMULATOR
  always_comb begin
    selected = '0;
    collect_any = 1'b0;
    for (int w = 0; w < WORDS; w++) begin
      if (collect_word[w]) begin
        selected = {accumulator_imag[w], accumulator_real[w]};
        collect_any = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tap_acc <= '0;
    end else if (collect_any) begin
      tap_acc <= selected;
    end
  end

endmodule
