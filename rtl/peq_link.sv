// Configuration link between cfg_clk and clk, with its reset handshake.
module peq_link (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [31:0] cfg_out_data,
  input  logic        clk,
  input  logic        core_reset,
  output logic        decoder_reset,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  input  logic        response_valid,
  output logic        response_ready,
  input  logic [31:0] response_data,
  input  logic        scan_en
);

  // cfg_clk side
  logic        link_pin_reset;
  logic        link_request;
  logic        link_request_n;     // to clk
  logic [2:0]  link_hold;
  logic        core_request_seen;
  logic        link_end_reset;

  // clk side
  logic        core_request;
  logic        core_request_n;     // to cfg_clk
  logic [12:0] core_age;           // ones shift in while the request is up
  logic        link_request_seen;
  logic        core_end_reset;

  // RESET CROSSING
  // A reset of either domain is sent to the other domain as a request that
  // stays up for a fixed minimum time from its rise, even after a reset pulse
  // of one cycle. The hold times assume clk at 2.5 times cfg_clk. A clk request
  // lasts 14 clk cycles, which covers its capture in cfg_clk (three cycles with
  // a metastable first stage), the cleared cfg_clk pointers, and their return
  // through the pointer synchronizers (three clk cycles). A cfg_clk request
  // lasts six cfg_clk cycles for the same steps in the other direction. While
  // a side's request is up, or the other side's request is seen, its FIFO ends
  // are held in reset.
  peq_reset_sync u_link_pin_sync (
    .clk        (cfg_clk),
    .reset_n_in (cfg_rst_n),
    .reset      (link_pin_reset)
  );

  assign link_request = ~link_request_n;

  // The core side wins while both request. Dropping the link request then
  // also settles it from unknown state when only the core reset is applied.
  always_ff @(posedge cfg_clk) begin
    if (core_request_seen) begin
      link_hold <= '0;
    end else if (link_pin_reset && !link_request) begin
      link_hold <= 3'd5;
    end else if (link_hold != 3'd0) begin
      link_hold <= link_hold - 3'd1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    link_request_n <= core_request_seen | ~(link_pin_reset | (link_hold != 3'd0));
  end

  peq_reset_sync u_core_request_sync (
    .clk        (cfg_clk),
    .reset_n_in (core_request_n),
    .reset      (core_request_seen)
  );

  assign core_request = ~core_request_n;

  // The age is a shift register, not a counter, so that it settles from
  // unknown state while the core reset is held.
  always_ff @(posedge clk) begin
    if (core_request) begin
      core_age <= {core_age[11:0], 1'b1};
    end else begin
      core_age <= '0;
    end
  end

  always_ff @(posedge clk) begin
    core_request_n <= ~(core_reset | (core_request & ~core_age[12]));
  end

  peq_reset_sync u_link_request_sync (
    .clk        (clk),
    .reset_n_in (link_request_n),
    .reset      (link_request_seen)
  );

  // A side clears its pointers one cycle after it raises its request, so the
  // other side sees the request no later than the cleared pointers, and the
  // request blocks that side's ports at once.
  assign link_end_reset = link_request | core_request_seen;
  assign core_end_reset = core_request | link_request_seen;
  assign decoder_reset = core_end_reset;

  // FIFOS
  peq_link_fifo u_input_fifo (
    .write_clk   (cfg_clk),
    .write_reset (link_end_reset),
    .write_valid (cfg_in_valid),
    .write_ready (cfg_in_ready),
    .write_data  (cfg_in_data),
    .read_clk    (clk),
    .read_reset  (core_end_reset),
    .read_valid  (word_valid),
    .read_ready  (word_ready),
    .read_data   (word_data),
    .scan_en     (scan_en)
  );

  peq_link_fifo u_output_fifo (
    .write_clk   (clk),
    .write_reset (core_end_reset),
    .write_valid (response_valid),
    .write_ready (response_ready),
    .write_data  (response_data),
    .read_clk    (cfg_clk),
    .read_reset  (link_end_reset),
    .read_valid  (cfg_out_valid),
    .read_ready  (cfg_out_ready),
    .read_data   (cfg_out_data),
    .scan_en     (scan_en)
  );

endmodule
