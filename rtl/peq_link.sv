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
  logic [4:0]  link_age;           // ones shift in while the request is up
  logic        core_request_seen;
  logic        input_valid;
  logic        input_ready;

  // clk side
  logic        core_request;
  logic        core_request_n;     // to cfg_clk
  logic [4:0]  core_age;
  logic        link_request_seen;
  logic        head_valid;
  logic        head_ready;

  // RESET CROSSING
  // A reset of either domain is sent to the other domain as a request that
  // stays up for six cycles of its own clock from its rise, even after a
  // reset pulse of one cycle, and as long as the reset lasts. The hold times
  // assume clk at 2.5 times cfg_clk. Six clk cycles put two cfg_clk edges
  // inside the core request, so it is caught with a metastable first stage.
  // Six cfg_clk cycles cover the link request's capture in clk, the cleared
  // clk pointers and their return through the pointer synchronizers.
  //
  // The ages are shift registers, not counters, so that they settle from
  // unknown state while their reset is held.
  peq_reset_sync u_link_pin_sync (
    .clk        (cfg_clk),
    .reset_n_in (cfg_rst_n),
    .reset      (link_pin_reset)
  );

  assign link_request = ~link_request_n;

  always_ff @(posedge cfg_clk) begin
    if (link_request) begin
      link_age <= {link_age[3:0], 1'b1};
    end else begin
      link_age <= '0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    link_request_n <= ~(link_pin_reset | (link_request & ~link_age[4]));
  end

  peq_reset_sync u_link_request_sync (
    .clk        (clk),
    .reset_n_in (link_request_n),
    .reset      (link_request_seen)
  );

  assign core_request = ~core_request_n;

  always_ff @(posedge clk) begin
    if (core_request) begin
      core_age <= {core_age[3:0], 1'b1};
    end else begin
      core_age <= '0;
    end
  end

  always_ff @(posedge clk) begin
    core_request_n <= ~(core_reset | (core_request & ~core_age[4]));
  end

  peq_reset_sync u_core_request_sync (
    .clk        (cfg_clk),
    .reset_n_in (core_request_n),
    .reset      (core_request_seen)
  );

  // CORE RESET
  // A core reset resets the decoder but neither FIFO, so no accepted word is
  // lost. The head word waits for the decoder, and the input port is closed
  // while the cfg_clk side sees the request.
  assign decoder_reset = core_reset | link_request_seen;
  assign word_valid = head_valid & ~decoder_reset;
  assign head_ready = word_ready & ~decoder_reset;

  assign input_valid = cfg_in_valid & ~core_request_seen;
  assign cfg_in_ready = input_ready & ~core_request_seen;

  // FIFOS
  // A link reset clears both ends of both FIFOs. A side clears its pointers
  // one cycle after it raises its request, so the clk side sees the request
  // no later than the cleared pointers.
  peq_link_fifo u_input_fifo (
    .write_clk   (cfg_clk),
    .write_reset (link_request),
    .write_valid (input_valid),
    .write_ready (input_ready),
    .write_data  (cfg_in_data),
    .read_clk    (clk),
    .read_reset  (link_request_seen),
    .read_valid  (head_valid),
    .read_ready  (head_ready),
    .read_data   (word_data),
    .scan_en     (scan_en)
  );

  peq_link_fifo u_output_fifo (
    .write_clk   (clk),
    .write_reset (link_request_seen),
    .write_valid (response_valid),
    .write_ready (response_ready),
    .write_data  (response_data),
    .read_clk    (cfg_clk),
    .read_reset  (link_request),
    .read_valid  (cfg_out_valid),
    .read_ready  (cfg_out_ready),
    .read_data   (cfg_out_data),
    .scan_en     (scan_en)
  );

endmodule
