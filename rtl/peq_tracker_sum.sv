// Tracker input register, acquisition count and four-lane projection sum.
module peq_tracker_sum (
  input  logic               clk,
  input  logic               reset,
  input  logic               lane_valid,         // lane 0 stands for all four
  input  logic [191:0]       lane_proj,
  input  logic [39:0]        lane_report,
  input  logic [3:0]         pilot_lanes,        // the group's pilot lane at t+7
  input  logic               pilot_enabled,      // its pilot test had pilots enabled, at t+7
  output logic               group_valid,
  output logic               group_acquire,      // the group is one of the acquisition
  output logic               acquiring,          // the last valid group was one
  output logic               acquisition_start,  // the last group was an acquisition's first
  output logic signed [13:0] projection_sum [4],
  output logic [9:0]         report
);

  // PILOT DELAY
  // From the pilot sequencer's output at t+7 to the lanes' projections at t+11.
  logic [3:0] pilot_delay [4];
  logic       enabled_delay [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 4; stage++) begin
        pilot_delay[stage] <= '0;
        enabled_delay[stage] <= 1'b0;
      end
    end else begin
      pilot_delay[0] <= pilot_lanes;
      enabled_delay[0] <= pilot_enabled;
      for (int stage = 1; stage < 4; stage++) begin
        pilot_delay[stage] <= pilot_delay[stage-1];
        enabled_delay[stage] <= enabled_delay[stage-1];
      end
    end
  end

  // INPUT REGISTER

  logic         input_valid;
  logic [191:0] input_proj;
  logic [39:0]  input_report;
  logic [3:0]   input_pilot;
  logic         input_enabled;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_proj <= '0;
      input_report <= '0;
      input_pilot <= '0;
      input_enabled <= 1'b0;
    end else begin
      input_valid <= lane_valid;
      input_proj <= lane_proj;
      input_report <= lane_report;
      input_pilot <= pilot_delay[3];
      input_enabled <= enabled_delay[3];
    end
  end

  // ACQUISITION COUNT
  // A valid group tested with pilots enabled after one tested with pilots
  // disabled starts an acquisition of ACQUISITION_PILOTS pilot symbols. Its
  // groups sum only the pilot lane's projections. A group tested with pilots
  // disabled ends it.
  localparam logic [8:0] ACQUISITION_PILOTS = 9'd256;  // one period of the pilot sequence

  logic       last_enabled;
  logic [8:0] acquisition_count;
  logic [8:0] acquisition_left;
  logic       acquisition_group;

  assign acquisition_left = last_enabled ? acquisition_count : ACQUISITION_PILOTS;
  assign acquisition_group = input_enabled && acquisition_left != 9'd0;

  // The first group of an acquisition restarts the tap engine's initial
  // writes (doc/plan.rst, Acquisition).
  always_ff @(posedge clk) begin
    if (reset) begin
      acquisition_start <= 1'b0;
    end else begin
      acquisition_start <= input_valid && input_enabled && !last_enabled;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_enabled <= 1'b0;
      acquisition_count <= '0;
      acquiring <= 1'b0;
    end else if (input_valid) begin
      last_enabled <= input_enabled;
      acquisition_count <= input_enabled ? acquisition_left - 9'(acquisition_group && input_pilot != 4'd0) : 9'd0;
      acquiring <= acquisition_group;
    end
  end

  // FOUR-LANE SUM

  logic signed [13:0] lane_sum [4];
  logic [3:0]         lane_taken;

  assign lane_taken = acquisition_group ? input_pilot : 4'b1111;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      lane_sum[m] = '0;
      for (int l = 0; l < 4; l++) begin
        lane_sum[m] = lane_sum[m] + (lane_taken[l] ? 14'(signed'(input_proj[48*l+12*m +: 12])) : 14'd0);
      end
    end
  end

  // Only the pilot lane reports, so the OR is that lane's report.
  logic [9:0] report_or;

  assign report_or = input_report[9:0] | input_report[19:10] | input_report[29:20] | input_report[39:30];

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      group_acquire <= 1'b0;
      for (int index = 0; index < 4; index++) begin
        projection_sum[index] <= '0;
      end
      report <= '0;
    end else begin
      group_valid <= input_valid;
      group_acquire <= input_valid && acquisition_group;
      for (int index = 0; index < 4; index++) begin
        projection_sum[index] <= lane_sum[index];
      end
      report <= report_or;
    end
  end

endmodule
