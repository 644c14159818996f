// Lane copy of the FIR taps, loaded from the tap engine's broadcast.
module peq_lane_taps #(
  parameter int TAPS = peq_pkg::TAPS
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        tap_load,
  input  logic [4:0]  tap_index,
  input  logic [19:0] tap_value,
  output logic [19:0] taps [4*TAPS]
);

  localparam int WORDS = 4*TAPS;
  localparam int CENTRE = TAPS/2;

  // Unity at the centre taps of the XX and YY branches
  localparam logic [19:0] UNITY = 20'd256;

  logic        load;
  logic [4:0]  index;
  logic [19:0] value;

  // BROADCAST INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      load <= 1'b0;
    end else begin
      load <= tap_load;
    end
  end

  always_ff @(posedge clk) begin
    index <= tap_index;
    value <= tap_value;
  end

  // TAP REGISTERS
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic        select;
    logic        word_clk;
    logic [19:0] word;

    assign select = load && (index == 5'(w));

    peq_clock_gate u_gate (
      .clk       (clk),
      .enable    (select),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (reset) begin
        word <= (w == CENTRE || w == 3*TAPS + CENTRE) ? UNITY : '0;
      end else begin
        word <= value;
      end
    end

    assign taps[w] = word;
  end

endmodule
