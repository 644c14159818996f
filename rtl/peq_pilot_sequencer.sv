// Pilot schedule and pilot table, shared with configuration access.
module peq_pilot_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        group_valid,
  input  logic        pilot_enable,
  input  logic [12:0] pilot_phase,
  output logic [3:0]  plt_valid,
  output logic [31:0] plt_symbol,
  output logic        plt_enabled,     // the group was tested with pilots enabled, with plt_valid
  input  logic        pilot_request,
  input  logic        pilot_write,
  input  logic [7:0]  pilot_index,
  input  logic [31:0] pilot_write_data,
  output logic        pilot_done,
  output logic [31:0] pilot_read_data
);

  logic [4:1]  valid_delay;      // group valid after edges t+1 to t+4
  logic [10:0] group_count;
  logic [10:0] table_offset;     // groups since table word 0, modulo 2048
  logic        pilot_read;       // RAM takes it at t+6
  logic        enabled_read;     // pilot_enable as the test at t+5 took it
  logic        enabled_return;
  logic [7:0]  pilot_address;
  logic [1:0]  pilot_lane;
  logic [3:0]  returning_lanes;
  logic        config_issue;
  logic        config_pending;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_read_data;
  logic        capture;
  logic        capture_clk;
  logic [31:0] read_data;

  // GROUP COUNT
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[3:1], group_valid};
    end
  end

  // PILOT SCHEDULE
  // The count holds the number of valid groups ahead of the one in
  // valid_delay[4]. Test, word and lane of a group come from one value of
  // the phase in one cycle, so a write in traffic never splits a group.
  assign table_offset = group_count - pilot_phase[12:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      group_count <= '0;
      pilot_read <= 1'b0;
      enabled_read <= 1'b0;
    end else begin
      group_count <= group_count + 11'(valid_delay[4]);
      pilot_read <= valid_delay[4] && pilot_enable && (table_offset[2:0] == 3'd0);
      enabled_read <= pilot_enable;
    end
  end

  always_ff @(posedge clk) begin
    pilot_address <= table_offset[10:3];
    pilot_lane <= pilot_phase[1:0];
  end

  // RAM ACCESS
  // Pilot reads have priority. A configuration access waits while one is
  // issued, and is not issued again before the decoder has seen its done.
  assign config_issue = pilot_request && !pilot_read && !config_pending && !pilot_done;
  assign ram_enable = pilot_read || config_issue;
  assign ram_write = config_issue && pilot_write;
  assign ram_address = pilot_read ? pilot_address : pilot_index;

  peq_pilot_ram u_pilot_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (pilot_write_data),
    .read_data    (ram_read_data)
  );

  // RETURN
  always_ff @(posedge clk) begin
    if (reset) begin
      returning_lanes <= '0;
      enabled_return <= 1'b0;
      config_pending <= 1'b0;
      plt_valid <= '0;
      plt_enabled <= 1'b0;
      pilot_done <= 1'b0;
    end else begin
      returning_lanes <= pilot_read ? 4'b0001 << pilot_lane : 4'b0000;
      enabled_return <= enabled_read;
      config_pending <= config_issue;
      plt_valid <= returning_lanes;
      plt_enabled <= enabled_return;
      pilot_done <= config_pending;
    end
  end

  // READ DATA
  // The RAM output is valid only in the cycle after a read, so it is
  // captured then. Pilots and configuration reads share the register, which
  // has no reset, so its gate need not open during reset.
  assign capture = (|returning_lanes) || (config_pending && !pilot_write);

  peq_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= ram_read_data;
  end

  assign plt_symbol = read_data;
  assign pilot_read_data = read_data;

endmodule
