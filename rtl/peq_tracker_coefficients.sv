// Jacobian coefficients from the angles, a side pipeline off the tracker loop.
module peq_tracker_coefficients (
  input  logic              clk,
  input  logic              reset,
  input  logic [9:0]        address_2theta,  // a(2 theta)
  input  logic [9:0]        address_2psi,    // a(2 psi)
  output logic signed [9:0] sin_2psi,
  output logic signed [9:0] cos_2psi,
  output logic signed [9:0] cos_2theta,
  output logic signed [9:0] coefficient_k1,
  output logic signed [9:0] coefficient_k2
);

  // Reset values are the centre's: 2 psi = 0 and 2 theta = pi/2.
  localparam logic signed [9:0] TABLE_PEAK = 10'sd511;
  localparam logic signed [9:0] CENTRE_K1 = 10'sd510;

  function automatic logic signed [9:0] scale_round(input logic signed [9:0] left,
                                                    input logic signed [9:0] right);
    logic signed [18:0] product;
    product = 19'(left) * 19'(right) + 19'sd256;
    return 10'(product >>> 9);
  endfunction

  // TABLES

  logic signed [9:0] table_sin_2psi;
  logic signed [9:0] table_cos_2psi;
  logic signed [9:0] table_sin_2theta;
  logic signed [9:0] table_cos_2theta;

  peq_trig_table u_table_2psi (
    .address (address_2psi),
    .sine    (table_sin_2psi),
    .cosine  (table_cos_2psi)
  );

  peq_trig_table u_table_2theta (
    .address (address_2theta),
    .sine    (table_sin_2theta),
    .cosine  (table_cos_2theta)
  );

  logic signed [9:0] lookup_sin_2psi;
  logic signed [9:0] lookup_cos_2psi;
  logic signed [9:0] lookup_sin_2theta;
  logic signed [9:0] lookup_cos_2theta;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_sin_2psi <= '0;
      lookup_cos_2psi <= TABLE_PEAK;
      lookup_sin_2theta <= TABLE_PEAK;
      lookup_cos_2theta <= '0;
    end else begin
      lookup_sin_2psi <= table_sin_2psi;
      lookup_cos_2psi <= table_cos_2psi;
      lookup_sin_2theta <= table_sin_2theta;
      lookup_cos_2theta <= table_cos_2theta;
    end
  end

  // PRODUCTS

  always_ff @(posedge clk) begin
    if (reset) begin
      sin_2psi <= '0;
      cos_2psi <= TABLE_PEAK;
      cos_2theta <= '0;
      coefficient_k1 <= CENTRE_K1;
      coefficient_k2 <= '0;
    end else begin
      sin_2psi <= lookup_sin_2psi;
      cos_2psi <= lookup_cos_2psi;
      cos_2theta <= lookup_cos_2theta;
      coefficient_k1 <= scale_round(lookup_sin_2theta, lookup_cos_2psi);
      coefficient_k2 <= scale_round(lookup_sin_2theta, lookup_sin_2psi);
    end
  end

endmodule
