// Delay line that returns each lane window when its symbol's error is ready.
module peq_window_delay #(
  parameter int TAPS = peq_pkg::TAPS
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 write_enable,
  input  logic [24*TAPS-1:0]   write_window,
  input  logic                 read_enable,
  output logic [24*TAPS-1:0]   read_window
);

  // Ten cycles from the write edge to the read edge
  localparam logic [5:0] DELAY = 6'd10;

  logic [5:0]          write_address;
  logic [5:0]          read_address;
  logic [12*TAPS-1:0]  write_x;
  logic [12*TAPS-1:0]  write_y;
  logic [12*TAPS-1:0]  read_x;
  logic [12*TAPS-1:0]  read_y;

  // ADDRESSES
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 6'd1;
    end
  end

  assign read_address = write_address - DELAY;

  // POLARIZATION SPLIT
  for (genvar j = 0; j < TAPS; j++) begin : g_sample
    assign write_x[12*j +: 12] = write_window[24*j +: 12];
    assign write_y[12*j +: 12] = write_window[24*j + 12 +: 12];
    assign read_window[24*j +: 12] = read_x[12*j +: 12];
    assign read_window[24*j + 12 +: 12] = read_y[12*j +: 12];
  end

  // MACROS
  peq_window_ram #(
    .WIDTH (12*TAPS)
  ) u_ram_x (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_x),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_x)
  );

  peq_window_ram #(
    .WIDTH (12*TAPS)
  ) u_ram_y (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_y),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_y)
  );

endmodule
