// Projections of one lane's error on the four generators of the tracker.
module peq_lane_projection (
  input  logic              clk,
  input  logic              reset,
  input  logic signed [7:0] symbol [4],
  input  logic signed [7:0] error [4],
  input  logic [9:0]        report,
  input  logic              product_valid,     // symbol output register
  output logic              trk_valid,
  output logic [47:0]       trk_proj,
  output logic [9:0]        trk_report
);

  // Components are numbered X I, X Q, Y I, Y Q
  localparam int XR = 0;
  localparam int XI = 1;
  localparam int YR = 2;
  localparam int YI = 3;

  logic signed [15:0] own_x [2];              // error X against symbol X
  logic signed [15:0] own_y [2];
  logic signed [15:0] cross_x [2];            // error X against symbol Y
  logic signed [15:0] cross_y [2];
  logic signed [15:0] real_y [2];             // in-phase products for sigma 2
  logic signed [15:0] real_x [2];
  logic [9:0]         product_report;
  logic signed [17:0] projection [4];
  logic signed [13:0] shifted [4];

  function automatic logic signed [11:0] saturate_12(input logic signed [13:0] value);
    if (value > 2047) begin
      return 12'sh7ff;
    end
    if (value < -2048) begin
      return 12'sh800;
    end
    return value[11:0];
  endfunction

  // PRODUCTS
  always_ff @(posedge clk) begin
    own_x[0] <= error[XR] * symbol[XI];
    own_x[1] <= error[XI] * symbol[XR];
    own_y[0] <= error[YR] * symbol[YI];
    own_y[1] <= error[YI] * symbol[YR];
    cross_x[0] <= error[XR] * symbol[YI];
    cross_x[1] <= error[XI] * symbol[YR];
    cross_y[0] <= error[YR] * symbol[XI];
    cross_y[1] <= error[YI] * symbol[XR];
    real_y[0] <= error[YR] * symbol[XR];
    real_y[1] <= error[YI] * symbol[XI];
    real_x[0] <= error[XR] * symbol[YR];
    real_x[1] <= error[XI] * symbol[YI];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_report <= '0;
    end else begin
      product_report <= report;
    end
  end

  // SUMS
  assign projection[0] = 18'(own_x[0]) - 18'(own_x[1]) + 18'(own_y[0]) - 18'(own_y[1]);
  assign projection[1] = 18'(cross_x[0]) - 18'(cross_x[1]) + 18'(cross_y[0]) - 18'(cross_y[1]);
  assign projection[2] = 18'(real_y[0]) + 18'(real_y[1]) - 18'(real_x[0]) - 18'(real_x[1]);
  assign projection[3] = 18'(own_x[0]) - 18'(own_x[1]) - 18'(own_y[0]) + 18'(own_y[1]);

  for (genvar m = 0; m < 4; m++) begin : g_shift
    assign shifted[m] = 14'(projection[m] >>> 4);
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      trk_valid <= 1'b0;
      trk_proj <= '0;
      trk_report <= '0;
    end else begin
      trk_valid <= product_valid;
      trk_report <= product_report;
      for (int m = 0; m < 4; m++) begin
        trk_proj[12*m +: 12] <= product_valid ? saturate_12(shifted[m]) : 12'sd0;
      end
    end
  end

endmodule
