// Sample and history registers at the west end, wired out as the four lane windows.
module peq_input_stage #(
  parameter int TAPS = peq_pkg::TAPS
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       smp_valid,
  input  logic [191:0]               smp_data,
  output logic                       window_valid,
  output logic [3:0][24*TAPS-1:0]    window_data
);

  localparam int SAMPLE_BITS = 24;
  localparam int CENTRE = TAPS / 2;
  localparam int HISTORY_BITS = SAMPLE_BITS * CENTRE;
  localparam int STREAM_BITS = SAMPLE_BITS * (6 + TAPS);  // history start to the end of lane 3

  logic                         sample_clk;
  logic [191:0]                 sample_data;
  logic [HISTORY_BITS-1:0]      history;
  logic [STREAM_BITS-1:0]       stream;

  // VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= smp_valid;
    end
  end

  // SAMPLE AND HISTORY
  peq_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (smp_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  // The history takes the last samples of the group being replaced, so it
  // reads zero for the first group after reset only if the samples reset too.
  always_ff @(posedge sample_clk) begin
    if (reset) begin
      sample_data <= '0;
      history <= '0;
    end else begin
      sample_data <= smp_data;
      history <= sample_data[191 -: HISTORY_BITS];
    end
  end

  // WINDOWS
  assign stream = STREAM_BITS'({sample_data, history});

  for (genvar lane = 0; lane < 4; lane++) begin : g_window
    assign window_data[lane] = stream[2*SAMPLE_BITS*lane +: SAMPLE_BITS*TAPS];
  end

endmodule
