// Jacobian coefficients from the angles, a side pipeline off the tracker loop.
module peq_tracker_coefficients (
  input  logic              clk,
  input  logic              reset,
  input  logic [9:0]        address_2theta,  // a(2 theta)
  input  logic [9:0]        address_2psi,    // a(2 psi)
  output logic signed [9:0] sin_2psi,
  output logic signed [9:0] cos_2psi,
  output logic signed [9:0] coefficient_k1,
  output logic signed [9:0] coefficient_k2,
  output logic signed [9:0] coefficient_k3,
  output logic signed [9:0] coefficient_k4,
  output logic [2:0]        exponent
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
  logic signed [9:0] table_cosecant;
  logic signed [9:0] table_cotangent;
  logic [2:0]        table_exponent;

  peq_trig_table u_table_2psi (
    .address (address_2psi),
    .sine    (table_sin_2psi),
    .cosine  (table_cos_2psi)
  );

  peq_inverse_table u_table_2theta (
    .address   (address_2theta),
    .cosecant  (table_cosecant),
    .cotangent (table_cotangent),
    .exponent  (table_exponent)
  );

  logic signed [9:0] lookup_sin_2psi;
  logic signed [9:0] lookup_cos_2psi;
  logic signed [9:0] lookup_cosecant;
  logic signed [9:0] lookup_cotangent;
  logic [2:0]        lookup_exponent;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_sin_2psi <= '0;
      lookup_cos_2psi <= TABLE_PEAK;
      lookup_cosecant <= TABLE_PEAK;
      lookup_cotangent <= '0;
      lookup_exponent <= '0;
    end else begin
      lookup_sin_2psi <= table_sin_2psi;
      lookup_cos_2psi <= table_cos_2psi;
      lookup_cosecant <= table_cosecant;
      lookup_cotangent <= table_cotangent;
      lookup_exponent <= table_exponent;
    end
  end

  // PRODUCTS

  always_ff @(posedge clk) begin
    if (reset) begin
      sin_2psi <= '0;
      cos_2psi <= TABLE_PEAK;
      coefficient_k1 <= CENTRE_K1;
      coefficient_k2 <= '0;
      coefficient_k3 <= '0;
      coefficient_k4 <= '0;
      exponent <= '0;
    end else begin
      sin_2psi <= lookup_sin_2psi;
      cos_2psi <= lookup_cos_2psi;
      coefficient_k1 <= scale_round(lookup_cosecant, lookup_cos_2psi);
      coefficient_k2 <= scale_round(lookup_cosecant, lookup_sin_2psi);
      coefficient_k3 <= scale_round(lookup_cotangent, lookup_cos_2psi);
      coefficient_k4 <= scale_round(lookup_cotangent, lookup_sin_2psi);
      exponent <= lookup_exponent;
    end
  end

endmodule
