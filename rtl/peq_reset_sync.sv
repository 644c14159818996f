// Reset synchronizer that turns an active-low reset into an active-high one.
module peq_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // plain flops, the kit's scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

endmodule
