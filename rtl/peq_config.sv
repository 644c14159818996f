// Configuration packet decoder and register block.
module peq_config #(
  parameter int TAPS = peq_pkg::TAPS
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        decoder_reset,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_data,
  output logic        response_valid,
  input  logic        response_ready,
  output logic [31:0] response_data,
  output logic [3:0]  control,
  output logic [12:0] pilot_phase,
  output logic [4:0]  step_phase,
  output logic [4:0]  step_theta,
  output logic [4:0]  step_psi,
  output logic [4:0]  step_chi,
  output logic [4:0]  leak_shift,
  output logic [4:0]  tap_shift,
  output logic [3:0]  amb_count,
  input  logic [23:0] angle_phase,
  input  logic [23:0] angle_theta,
  input  logic [23:0] angle_psi,
  input  logic [23:0] angle_chi,
  input  logic [15:0] quarter_steps,
  input  logic [14:0] swap_steps,
  output logic        tap_request,
  output logic        tap_write,
  output logic [4:0]  tap_index,
  output logic [19:0] tap_write_value,
  input  logic        tap_done,
  input  logic [19:0] tap_read_value,
  output logic        pilot_request,
  output logic        pilot_write,
  output logic [7:0]  pilot_index,
  output logic [31:0] pilot_write_data,
  input  logic        pilot_done,
  input  logic [31:0] pilot_read_data,
  input  logic        scan_en
);

  localparam logic [12:0] SETTINGS_LAST = 13'h008;
  localparam logic [11:0] STATUS_FIRST  = 12'h010;
  localparam logic [12:0] STATUS_LAST   = 13'h016;
  localparam logic [11:0] TAP_FIRST     = 12'h100;
  localparam logic [12:0] TAP_LAST      = 13'(256 + 4 * TAPS - 1);
  localparam logic [11:0] PILOT_FIRST   = 12'h200;
  localparam logic [12:0] PILOT_LAST    = 13'h3ff;

  // Input word
  logic [31:0] word;
  logic        consume;

  // Header fields
  logic        header_read;
  logic [11:0] header_address;
  logic [7:0]  header_count;
  logic [12:0] header_last;
  logic        header_good;

  // Packet state
  logic        writing;
  logic        reading;
  logic [11:0] address;
  logic [7:0]  remaining;
  logic        address_pilot;
  logic        address_tap;
  logic        address_register;
  logic [19:0] access_data;
  logic [15:0] pilot_staging;        // X half of the next pilot

  // Steps of one cycle
  logic        slot_free;
  logic        header_word;
  logic        write_word;
  logic        dropped_word;
  logic        setting_write;
  logic        staging_write;
  logic        access_write;
  logic        read_step;
  logic        register_read;
  logic        access_read;
  logic        tap_finish;
  logic        pilot_finish;
  logic        advance;
  logic        response_load;
  logic [30:0] register_value;

  logic [7:0]  header_errors;
  logic [7:0]  data_errors;
  logic        settings_clk;

  // INPUT WORD
  // The link's head register is the decoder's input register. A word stays
  // there until it is consumed, so a core reset of the decoder loses none.
  assign slot_free = ~response_valid | response_ready;
  assign consume = word_valid & ~reading & ~tap_request & ~pilot_request & slot_free;
  assign word_ready = consume;
  assign word = word_data;

  // HEADER CHECK
  // A packet must stay inside one region, so its first and last address are
  // checked against the same bounds.
  assign header_read = word[30];
  assign header_address = word[27:16];
  assign header_count = word[15:8];
  assign header_last = {1'b0, header_address} + {5'd0, header_count} - 13'd1;

  always_comb begin
    header_good = 1'b0;
    if (header_last <= SETTINGS_LAST) begin
      header_good = 1'b1;
    end
    if (header_address >= STATUS_FIRST && header_last <= STATUS_LAST) begin
      header_good = header_read;
    end
    if (header_address >= TAP_FIRST && header_last <= TAP_LAST) begin
      header_good = 1'b1;
    end
    if (header_address >= PILOT_FIRST && header_last <= PILOT_LAST) begin
      header_good = 1'b1;
    end
    if (word[29:28] != 2'b00 || header_count == 8'd0) begin
      header_good = 1'b0;
    end
  end

  // STEP DECODE
  assign address_pilot = address[9];
  assign address_tap = ~address[9] & address[8];
  assign address_register = ~address[9] & ~address[8];

  assign header_word = consume & word[31];
  assign write_word = consume & ~word[31] & writing;
  assign dropped_word = consume & ~word[31] & ~writing;
  assign setting_write = write_word & address_register;
  assign staging_write = write_word & address_pilot & ~address[0];
  assign access_write = write_word & (address_tap | (address_pilot & address[0]));

  assign read_step = reading & ~tap_request & ~pilot_request & slot_free;
  assign register_read = read_step & address_register;
  assign access_read = read_step & ~address_register;

  assign tap_finish = tap_request & tap_done;
  assign pilot_finish = pilot_request & pilot_done;

  assign advance = setting_write | staging_write | register_read | tap_finish | pilot_finish;
  assign response_load = (header_word & header_good & header_read) | register_read | (reading & (tap_finish | pilot_finish));

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (decoder_reset) begin
      writing <= 1'b0;
      reading <= 1'b0;
    end else if (header_word) begin
      writing <= header_good & ~header_read;
      reading <= header_good & header_read;
    end else if (advance && remaining == 8'd1) begin
      writing <= 1'b0;
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_word) begin
      address <= header_address;
      remaining <= header_count;
    end else if (advance) begin
      address <= address + 12'd1;
      remaining <= remaining - 8'd1;
    end
  end

  // TAP AND PILOT ACCESS
  // The decoder holds the request until done, so its address and data stay
  // in the packet registers for the whole access.
  always_ff @(posedge clk) begin
    if (decoder_reset) begin
      tap_request <= 1'b0;
      pilot_request <= 1'b0;
    end else begin
      if (tap_finish) begin
        tap_request <= 1'b0;
      end else if ((access_write || access_read) && address_tap) begin
        tap_request <= 1'b1;
      end
      if (pilot_finish) begin
        pilot_request <= 1'b0;
      end else if ((access_write || access_read) && address_pilot) begin
        pilot_request <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_write) begin
      access_data <= word[19:0];
    end
  end

  assign tap_write = ~reading;
  assign tap_index = address[4:0];
  assign tap_write_value = access_data;
  assign pilot_write = ~reading;
  assign pilot_index = address[8:1];
  assign pilot_write_data = {access_data[15:0], pilot_staging};

  // RESPONSE
  always_comb begin
    register_value = '0;
    case (address[4:0])
      5'h00: register_value[3:0] = control;
      5'h01: register_value[12:0] = pilot_phase;
      5'h02: register_value[4:0] = step_phase;
      5'h03: register_value[4:0] = step_theta;
      5'h04: register_value[4:0] = step_psi;
      5'h05: register_value[4:0] = step_chi;
      5'h06: register_value[4:0] = leak_shift;
      5'h07: register_value[4:0] = tap_shift;
      5'h08: register_value[3:0] = amb_count;
      5'h10: register_value[23:0] = angle_phase;
      5'h11: register_value[23:0] = angle_theta;
      5'h12: register_value[23:0] = angle_psi;
      5'h13: register_value[23:0] = angle_chi;
      5'h14: register_value = {swap_steps, quarter_steps};
      5'h15: register_value[15:0] = {data_errors, header_errors};
      5'h16: register_value[3:0] = 4'(TAPS);
      default: register_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (decoder_reset) begin
      response_valid <= 1'b0;
    end else if (response_load) begin
      response_valid <= 1'b1;
    end else if (response_ready) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_word) begin
      response_data <= word;
    end else if (register_read) begin
      response_data <= {1'b0, register_value};
    end else if (tap_finish) begin
      response_data <= {12'd0, tap_read_value};
    end else if (pilot_finish) begin
      response_data <= {16'd0, address[0] ? pilot_read_data[31:16] : pilot_read_data[15:0]};
    end
  end

  // LINK ERRORS
  always_ff @(posedge clk) begin
    if (decoder_reset) begin
      header_errors <= '0;
      data_errors <= '0;
    end else begin
      if (header_word && !header_good && header_errors != 8'hff) begin
        header_errors <= header_errors + 8'd1;
      end
      if (dropped_word && data_errors != 8'hff) begin
        data_errors <= data_errors + 8'd1;
      end
    end
  end

  // SETTINGS
  peq_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (setting_write | staging_write),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (reset) begin
      control <= 4'hc;
      pilot_phase <= 13'd0;
      step_phase <= 5'd6;
      step_theta <= 5'd10;
      step_psi <= 5'd10;
      step_chi <= 5'd10;
      leak_shift <= 5'd12;
      tap_shift <= 5'd2;
      amb_count <= 4'd8;
      pilot_staging <= '0;
    end else begin
      if (setting_write && address[3:0] == 4'h0) begin
        control <= word[3:0];
      end
      if (setting_write && address[3:0] == 4'h1) begin
        pilot_phase <= word[12:0];
      end
      if (setting_write && address[3:0] == 4'h2) begin
        step_phase <= word[4:0];
      end
      if (setting_write && address[3:0] == 4'h3) begin
        step_theta <= word[4:0];
      end
      if (setting_write && address[3:0] == 4'h4) begin
        step_psi <= word[4:0];
      end
      if (setting_write && address[3:0] == 4'h5) begin
        step_chi <= word[4:0];
      end
      if (setting_write && address[3:0] == 4'h6) begin
        leak_shift <= word[4:0];
      end
      if (setting_write && address[3:0] == 4'h7) begin
        tap_shift <= word[4:0];
      end
      if (setting_write && address[3:0] == 4'h8) begin
        amb_count <= word[3:0];
      end
      if (staging_write) begin
        pilot_staging <= word[15:0];
      end
    end
  end

endmodule
