// Clock gate wrapper around the kit's integrated clock-gating cell.
module peq_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  logic open_gate;

  // Held open in reset so that the gated bank sees its synchronous reset
  assign open_gate = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
