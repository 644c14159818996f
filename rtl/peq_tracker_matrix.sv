// Unitary matrix from the tracker angles through the sine and cosine tables.
module peq_tracker_matrix (
  input  logic        clk,
  input  logic        reset,
  input  logic [23:0] angle_phase,
  input  logic [9:0]  address_theta,  // a(theta)
  input  logic [23:0] angle_psi,
  input  logic [23:0] angle_chi,
  output logic [79:0] matrix
);

  // Reset values are the centre's: theta = pi/4 and every phase sum 0.
  localparam logic signed [9:0] THETA_ENTRY = 10'sd256;
  localparam logic signed [9:0] TABLE_PEAK = 10'sd511;
  localparam logic [9:0] THETA_ADDRESS = 10'd128;
  localparam logic [79:0] CENTRE_MATRIX = {10'd0, 10'd256, 10'd0, 10'd256, 10'd0, -10'sd256, 10'd0, 10'd256};

  function automatic logic [9:0] scale_round(input logic signed [9:0] left,
                                             input logic signed [9:0] right);
    logic signed [18:0] product;
    product = 19'(left) * 19'(right) + 19'sd256;
    return 10'(product >>> 9);
  endfunction

  // -round_9(x) is (255 - x) >>> 9, so the negation rides on the rounding constant.
  function automatic logic [9:0] scale_round_negated(input logic signed [9:0] left,
                                                     input logic signed [9:0] right);
    logic signed [18:0] product;
    product = 19'sd255 - 19'(left) * 19'(right);
    return 10'(product >>> 9);
  endfunction

  // TABLE ADDRESSES

  // Full-width sums, since the address bits take carries from every bit below.
  logic [23:0] phase_sum [4];

  assign phase_sum[0] = angle_phase + angle_psi + angle_chi;
  assign phase_sum[1] = angle_phase + angle_psi - angle_chi;
  assign phase_sum[2] = angle_phase - angle_psi + angle_chi;
  assign phase_sum[3] = angle_phase - angle_psi - angle_chi;

  // The address sums and the tables take a cycle each: together they are
  // about 1.8 ns at the slow corner. This is the loop's spare cycle.
  logic [9:0] table_address_theta;
  logic [9:0] table_address_sum [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      table_address_theta <= THETA_ADDRESS;
      for (int index = 0; index < 4; index++) begin
        table_address_sum[index] <= '0;
      end
    end else begin
      table_address_theta <= address_theta;
      for (int index = 0; index < 4; index++) begin
        table_address_sum[index] <= phase_sum[index][23:14];
      end
    end
  end

  // TABLES

  logic signed [9:0] table_sin_theta;
  logic signed [9:0] table_cos_theta;
  logic signed [9:0] table_sin_sum [4];
  logic signed [9:0] table_cos_sum [4];

  peq_theta_table u_table_theta (
    .address (table_address_theta),
    .sine    (table_sin_theta),
    .cosine  (table_cos_theta)
  );

  for (genvar e = 0; e < 4; e++) begin : g_sum
    peq_trig_table u_table_sum (
      .address (table_address_sum[e]),
      .sine    (table_sin_sum[e]),
      .cosine  (table_cos_sum[e])
    );
  end

  logic signed [9:0] lookup_sin_theta;
  logic signed [9:0] lookup_cos_theta;
  logic signed [9:0] lookup_sin_sum [4];
  logic signed [9:0] lookup_cos_sum [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_sin_theta <= THETA_ENTRY;
      lookup_cos_theta <= THETA_ENTRY;
      for (int index = 0; index < 4; index++) begin
        lookup_sin_sum[index] <= '0;
        lookup_cos_sum[index] <= TABLE_PEAK;
      end
    end else begin
      lookup_sin_theta <= table_sin_theta;
      lookup_cos_theta <= table_cos_theta;
      for (int index = 0; index < 4; index++) begin
        lookup_sin_sum[index] <= table_sin_sum[index];
        lookup_cos_sum[index] <= table_cos_sum[index];
      end
    end
  end

  // MATRIX ENTRIES

  always_ff @(posedge clk) begin
    if (reset) begin
      matrix <= CENTRE_MATRIX;
    end else begin
      matrix[9:0] <= scale_round(lookup_cos_theta, lookup_cos_sum[0]);
      matrix[19:10] <= scale_round(lookup_cos_theta, lookup_sin_sum[0]);
      matrix[29:20] <= scale_round_negated(lookup_sin_theta, lookup_cos_sum[1]);
      matrix[39:30] <= scale_round_negated(lookup_sin_theta, lookup_sin_sum[1]);
      matrix[49:40] <= scale_round(lookup_sin_theta, lookup_cos_sum[2]);
      matrix[59:50] <= scale_round(lookup_sin_theta, lookup_sin_sum[2]);
      matrix[69:60] <= scale_round(lookup_cos_theta, lookup_cos_sum[3]);
      matrix[79:70] <= scale_round(lookup_cos_theta, lookup_sin_sum[3]);
    end
  end

endmodule
