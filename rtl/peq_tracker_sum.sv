// Tracker input register and four-lane projection sum.
module peq_tracker_sum (
  input  logic               clk,
  input  logic               reset,
  input  logic               lane_valid,         // lane 0 stands for all four
  input  logic [191:0]       lane_proj,
  input  logic [39:0]        lane_report,
  output logic               group_valid,
  output logic signed [13:0] projection_sum [4],
  output logic [9:0]         report
);

  // INPUT REGISTER

  logic         input_valid;
  logic [191:0] input_proj;
  logic [39:0]  input_report;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_proj <= '0;
      input_report <= '0;
    end else begin
      input_valid <= lane_valid;
      input_proj <= lane_proj;
      input_report <= lane_report;
    end
  end

  // FOUR-LANE SUM

  logic signed [13:0] lane_sum [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      lane_sum[m] = '0;
      for (int l = 0; l < 4; l++) begin
        lane_sum[m] = lane_sum[m] + 14'(signed'(input_proj[48*l+12*m +: 12]));
      end
    end
  end

  // Only the pilot lane reports, so the OR is that lane's report.
  logic [9:0] report_or;

  assign report_or = input_report[9:0] | input_report[19:10] | input_report[29:20] | input_report[39:30];

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      for (int index = 0; index < 4; index++) begin
        projection_sum[index] <= '0;
      end
      report <= '0;
    end else begin
      group_valid <= input_valid;
      for (int index = 0; index < 4; index++) begin
        projection_sum[index] <= lane_sum[index];
      end
      report <= report_or;
    end
  end

endmodule
