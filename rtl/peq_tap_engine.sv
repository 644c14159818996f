// Tap integrators: initial taps, round-robin update and broadcast to the lanes.
module peq_tap_engine #(
  parameter int TAPS = peq_pkg::TAPS
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             restart,   // an acquisition's first group: initial writes again
  input  logic             adapt,
  input  logic [4:0]       tap_shift,
  input  logic [3:0][27:0] lane_acc,
  output logic             collect,
  output logic [4:0]       collect_index,
  output logic             broadcast_load,
  output logic [4:0]       broadcast_index,
  output logic [19:0]      broadcast_value,
  input  logic             tap_request,
  input  logic             tap_write,
  input  logic [4:0]       tap_index,
  input  logic [19:0]      tap_write_value,
  output logic             tap_done,
  output logic [19:0]      tap_read_value
);

  localparam int WORDS = 4 * TAPS;
  localparam int CENTRE = TAPS / 2;
  localparam logic [4:0] LAST_WORD = 5'(WORDS - 1);
  localparam logic [4:0] CENTRE_XX = 5'(CENTRE);
  localparam logic [4:0] CENTRE_YY = 5'(3 * TAPS + CENTRE);
  localparam logic signed [22:0] INTEGRATOR_MAX = {1'b0, {22{1'b1}}};
  localparam logic signed [22:0] INTEGRATOR_MIN = {1'b1, 22'b0};
  localparam logic signed [9:0] TAP_MAX = 10'sd511;
  localparam logic signed [9:0] UNITY_TAP = 10'sd256;

  logic                    initializing;
  logic [4:0]              word;
  logic signed [9:0]       initial_tap;
  logic [5:1]              visit_valid;
  logic [5:1][4:0]         visit_index;
  logic [3:0][27:0]        acc_input;
  logic signed [15:0]      sum_real;
  logic signed [15:0]      sum_imag;
  logic signed [19:0]      scaled_real;
  logic signed [19:0]      scaled_imag;
  logic signed [19:0]      step_real;
  logic signed [19:0]      step_imag;
  logic                    access_sum;
  logic                    load_sum;
  logic                    access_update;
  logic signed [22:0]      integrator_real;
  logic signed [22:0]      integrator_imag;
  logic signed [22:0]      update_real;
  logic signed [22:0]      update_imag;
  logic signed [9:0]       tap_real;
  logic signed [9:0]       tap_imag;
  logic [45:0]             read_data;
  logic                    write_enable;
  logic [4:0]              write_address;
  logic [45:0]             write_data;

  function automatic logic signed [22:0] saturate_integrator(input logic signed [23:0] value);
    if (value > 24'(INTEGRATOR_MAX)) begin
      return INTEGRATOR_MAX;
    end
    if (value < 24'(INTEGRATOR_MIN)) begin
      return INTEGRATOR_MIN;
    end
    return value[22:0];
  endfunction

  function automatic logic signed [9:0] round_tap(input logic signed [22:0] value);
    logic signed [23:0] rounded;
    rounded = (24'(value) + 24'sd4096) >>> 13;
    if (rounded > 24'(TAP_MAX)) begin
      return TAP_MAX;
    end
    return rounded[9:0];
  endfunction

  // ROUND ROBIN
  // After reset, and after a restart, the counter first walks all 32 words
  // for the initial writes, then cycles over the tap words.
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      initializing <= 1'b1;
      word <= '0;
    end else if (initializing) begin
      initializing <= word != 5'd31;
      word <= word + 5'd1;
    end else if (word == LAST_WORD) begin
      word <= '0;
    end else begin
      word <= word + 5'd1;
    end
  end

  // Unity at the centre taps of XX and YY, zero elsewhere
  assign initial_tap = ((word == CENTRE_XX) || (word == CENTRE_YY)) ? UNITY_TAP : '0;

  // COLLECT
  always_ff @(posedge clk) begin
    if (reset) begin
      collect <= 1'b0;
      collect_index <= '0;
    end else begin
      collect <= !initializing;
      collect_index <= word;
    end
  end

  // VISIT PIPELINE
  // Stage s is loaded s edges after the collect register: 3 drives the read
  // address, 5 holds the update.
  always_ff @(posedge clk) begin
    if (reset) begin
      visit_valid <= '0;
    end else begin
      visit_valid <= {visit_valid[4:1], collect};
    end
  end

  always_ff @(posedge clk) begin
    visit_index <= {visit_index[4:1], collect_index};
  end

  // ACCUMULATOR INPUT
  always_ff @(posedge clk) begin
    acc_input <= lane_acc;
  end

  // FOUR-LANE SUM
  assign sum_real = 16'(signed'(acc_input[0][13:0]))
                  + 16'(signed'(acc_input[1][13:0]))
                  + 16'(signed'(acc_input[2][13:0]))
                  + 16'(signed'(acc_input[3][13:0]));
  assign sum_imag = 16'(signed'(acc_input[0][27:14]))
                  + 16'(signed'(acc_input[1][27:14]))
                  + 16'(signed'(acc_input[2][27:14]))
                  + 16'(signed'(acc_input[3][27:14]));

  assign scaled_real = signed'({sum_real, 4'b0000}) >>> tap_shift;
  assign scaled_imag = signed'({sum_imag, 4'b0000}) >>> tap_shift;

  always_ff @(posedge clk) begin
    if (adapt) begin
      step_real <= scaled_real;
      step_imag <= scaled_imag;
    end else begin
      step_real <= '0;
      step_imag <= '0;
    end
  end

  // CONFIGURATION ACCESS
  // A waiting access is matched to the visit whose read address is being
  // presented, and it completes with that visit's broadcast. A restart
  // drops a matched access that has not completed, and no visit still in
  // flight during the initial writes is matched: the access stays waiting
  // for a visit after them.
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      access_sum <= 1'b0;
      load_sum <= 1'b0;
      access_update <= 1'b0;
    end else begin
      access_sum <= visit_valid[3] && !initializing && tap_request && (tap_index == visit_index[3]);
      load_sum <= visit_valid[3] && !initializing && tap_request && tap_write && (tap_index == visit_index[3]);
      access_update <= access_sum;
    end
  end

  // INTEGRATOR UPDATE
  assign integrator_real = signed'(read_data[22:0]);
  assign integrator_imag = signed'(read_data[45:23]);

  always_ff @(posedge clk) begin
    if (load_sum) begin
      update_real <= signed'({tap_write_value[9:0], 13'b0});
      update_imag <= signed'({tap_write_value[19:10], 13'b0});
    end else begin
      update_real <= saturate_integrator(24'(integrator_real) - 24'(step_real));
      update_imag <= saturate_integrator(24'(integrator_imag) - 24'(step_imag));
    end
  end

  // INTEGRATOR RAM
  assign write_enable = initializing || visit_valid[5];
  assign write_address = initializing ? word : visit_index[5];
  assign write_data = initializing ? {23'b0, initial_tap, 13'b0} : {update_imag, update_real};

  peq_tap_ram u_tap_ram (
    .clk           (clk),
    .read_enable   (visit_valid[3]),
    .read_address  (visit_index[3]),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // BROADCAST
  assign tap_real = round_tap(update_real);
  assign tap_imag = round_tap(update_imag);

  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_load <= 1'b0;
      tap_done <= 1'b0;
    end else begin
      broadcast_load <= initializing || visit_valid[5];
      tap_done <= access_update;
    end
  end

  always_ff @(posedge clk) begin
    if (initializing) begin
      broadcast_index <= word;
      broadcast_value <= {10'b0, initial_tap};
    end else begin
      broadcast_index <= visit_index[5];
      broadcast_value <= {tap_imag, tap_real};
    end
  end

  assign tap_read_value = broadcast_value;

endmodule
