// Window delay register file on one 64x64 1R1W macro.
module peq_window_ram #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [5:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_enable,
  input  logic [5:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  localparam logic [63:0] WRITE_MASK = {64{1'b1}} >> (64 - WIDTH);

  logic [63:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;               // bits above WIDTH are never written
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word = 64'(write_data);
  assign read_data = read_word[WIDTH-1:0];

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_word),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_word),
    .wmask_in  (WRITE_MASK)
  );

endmodule
