`timescale 1ns/1ps

module peq_reset_tb;

  localparam int TAPS = peq_pkg::TAPS;

  // Register map
  localparam int unsigned SETTINGS_BASE = 'h000;
  localparam int unsigned SETTINGS_COUNT = 9;
  localparam int unsigned STATUS_BASE = 'h010;
  localparam int unsigned STATUS_COUNT = 7;
  localparam int unsigned IDENT_OFFSET = 6;
  localparam int unsigned TAP_BASE = 'h100;

  // Run lengths
  localparam int POWER_UP_CYCLES = 16;
  localparam int CORE_RESET_CYCLES = 12;
  localparam int LINK_RESET_CYCLES = 4;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int PAUSE_CYCLES = 20;
  localparam int LINK_PATIENCE = 400;
  localparam int READY_DELAY = 12;
  localparam real LIMIT_NS = 20000.0;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         smp_valid;
  logic [191:0] smp_data;
  logic         sym_valid;
  logic [127:0] sym_data;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         cfg_in_valid;
  logic         cfg_in_ready;
  logic [31:0]  cfg_in_data;
  logic         cfg_out_valid;
  logic         cfg_out_ready;
  logic [31:0]  cfg_out_data;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  peq_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Asynchronous to clk, so its edges wander over the clk cycle
  initial begin
    cfg_clk = 1'b0;
    #0.3;
    forever #1.25 cfg_clk = ~cfg_clk;
  end

  // FAILURES
  int    cycle;
  int    failures;
  string first_failure;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string reason);
    if (failures == 0) begin
      first_failure = reason;
    end
    if (failures < 10) begin
      $display("reset: %s (%0.3f ns)", reason, $realtime);
    end
    failures++;
  endtask

  // CONTROL OUTPUTS
  // Checked in the middle of each cycle of their own clock, from the end of
  // the power-up reset on. sym_data is zero after reset and then holds the
  // last valid symbols, so it is never unknown either. A signal is reported
  // when it turns unknown, and again only after it has been known.
  logic       checking;
  logic       expect_zero;              // from R to the first valid symbols
  int         symbols;
  int         recent_symbols;           // since the last reset ended
  logic [7:0] unknown;

  task automatic check_known(input int index, input logic is_unknown, input string name);
    if (is_unknown && !unknown[index]) begin
      fail($sformatf("%s unknown from cycle %0d, %0d valid symbol groups after the last reset", name, cycle, recent_symbols));
    end
    unknown[index] = is_unknown;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_known(0, $isunknown(sym_valid), "sym_valid");
      check_known(1, $isunknown(sym_data), "sym_data");
      check_known(2, $isunknown(scan_out), "scan_out");
      check_known(3, $isunknown(cfg_in_ready), "cfg_in_ready");
      check_known(4, $isunknown(cfg_out_valid), "cfg_out_valid");
      if (sym_valid === 1'b1) begin
        symbols++;
        recent_symbols++;
        expect_zero = 1'b0;
      end
    end
  end

  // The symbol register is behind clock gates, so a gate that stays closed
  // in reset leaves the symbols of before the reset.
  always @(negedge clk) begin
    if (expect_zero && sym_valid !== 1'b1 && sym_data !== '0) begin
      fail($sformatf("sym_data %h, not zero, after reset at cycle %0d", sym_data, cycle));
      expect_zero = 1'b0;
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      check_known(5, $isunknown(cfg_in_ready), "cfg_in_ready");
      check_known(6, $isunknown(cfg_out_valid), "cfg_out_valid");
      check_known(7, cfg_out_valid === 1'b1 && $isunknown(cfg_out_data), "cfg_out_data");
    end
  end

  // SAMPLES
  // DP-QPSK symbols of +-16 on the even T/2 positions, the mean of the two
  // neighbours on the odd ones, and one count of noise. One cycle in eight
  // is a gap with unknown data. While samples_dropped is set, smp_data is
  // unknown and smp_valid is dropped_valid. That is low in the power-up
  // reset, so that a bank behind a clock gate is clocked only by its
  // reset, and unknown in a core reset in traffic.
  logic            traffic;
  logic            samples_dropped;
  logic            dropped_valid;
  int              carry [2][2];

  function automatic int qpsk_level();
    return ($urandom % 2 == 0) ? 16 : -16;
  endfunction

  function automatic logic [191:0] sample_group();
    logic [191:0] group;
    int           level [5];
    int           value;

    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 2; c++) begin
        level[0] = carry[p][c];
        for (int m = 1; m < 5; m++) begin
          level[m] = qpsk_level();
        end
        carry[p][c] = level[4];

        for (int k = 0; k < 8; k++) begin
          value = (k % 2 == 0) ? level[k / 2] : (level[k / 2] + level[k / 2 + 1]) / 2;
          value = value + int'($urandom % 3) - 1;
          group[6 * (4 * k + 2 * p + c) +: 6] = 6'(value);
        end
      end
    end
    return group;
  endfunction

  always @(negedge clk) begin
    if (samples_dropped) begin
      smp_valid <= dropped_valid;
      smp_data <= 'x;
    end else if (traffic && $urandom % 8 != 0) begin
      smp_valid <= 1'b1;
      smp_data <= sample_group();
    end else begin
      smp_valid <= 1'b0;
      smp_data <= 'x;
    end
  end

  // LINK
  logic [31:0] responses [$];
  logic [31:0] read_values [$];

  // Taken at the rising edge, where the bench's own changes of
  // cfg_out_ready at the falling edge can't race it
  always @(posedge cfg_clk) begin
    if (cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1) begin
      responses.push_back(cfg_out_data);
    end
  end

  // The word is presented at once, so that a read can start in the cycle
  // in which a reset ends. Ready depends on cfg_clk registers only, so its
  // value in the middle of the cycle decides the transfer at the next
  // rising edge. Callers are never at a rising edge of cfg_clk.
  task automatic link_send(input logic [31:0] word);
    int waited;

    cfg_in_valid = 1'b1;
    cfg_in_data = word;
    waited = 0;
    while (cfg_in_ready !== 1'b1 && waited < LINK_PATIENCE) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_in_ready !== 1'b1) begin
      fail($sformatf("cfg_in_ready still low %0d cfg_clk cycles into a transfer at cycle %0d", waited, cycle));
    end

    @(negedge cfg_clk);
    cfg_in_valid = 1'b0;
    cfg_in_data = 'x;
  endtask

  task automatic link_read(input int unsigned address, input int unsigned count);
    logic [31:0] header;
    int          waited;

    header = {1'b1, 1'b1, 2'b00, 12'(address), 8'(count), 8'(address)};
    read_values = {};
    responses = {};
    link_send(header);

    waited = 0;
    while (responses.size() < count + 1 && waited < LINK_PATIENCE) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (responses.size() < count + 1) begin
      fail($sformatf("read of 0x%03h: %0d of %0d response words by cycle %0d", 12'(address), responses.size(), count + 1, cycle));
      return;
    end

    if (responses[0] !== header) begin
      fail($sformatf("read of 0x%03h: response header %h, expected %h", 12'(address), responses[0], header));
    end
    for (int k = 1; k <= count; k++) begin
      if ($isunknown(responses[k])) begin
        fail($sformatf("read of 0x%03h: response word %0d unknown (%h) at cycle %0d", 12'(address + k - 1), k, responses[k], cycle));
      end
      read_values.push_back(responses[k]);
    end
  endtask

  // Settings, status and every tap word
  task automatic read_registers(input string when);
    logic [31:0] ident;

    link_read(SETTINGS_BASE, SETTINGS_COUNT);

    link_read(STATUS_BASE, STATUS_COUNT);
    ident = (read_values.size() == STATUS_COUNT) ? read_values[IDENT_OFFSET] : 'x;
    if (ident !== 32'(TAPS)) begin
      fail($sformatf("IDENT read %h after %s", ident, when));
    end

    link_read(TAP_BASE, 4 * TAPS);
  endtask

  // RESETS
  // The core registers enter and leave reset on the fifth clk edge after
  // rst_n moves. Sample data is unknown from the fifth edge after the fall
  // to the fourth edge after the rise, all of which the block drops.
  task automatic core_reset_pulse(input logic valid);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    dropped_valid = valid;
    samples_dropped = 1'b1;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    recent_symbols = 0;
  endtask

  task automatic resume_samples();
    repeat (4) @(posedge clk);
    samples_dropped = 1'b0;
    expect_zero = 1'b1;
  endtask

  task automatic link_reset_pulse();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (LINK_RESET_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    recent_symbols = 0;
  endtask

  // Traffic for a while, then symbols must have come out
  task automatic run_traffic(input string when);
    int first;

    first = symbols;
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    if (symbols - first < TRAFFIC_CYCLES / 2) begin
      fail($sformatf("only %0d valid symbol groups in %0d cycles after %s", symbols - first, TRAFFIC_CYCLES, when));
    end
  endtask

  // SEQUENCE
  initial begin
    #(LIMIT_NS);
    fail($sformatf("time limit at cycle %0d", cycle));
    $display("RESET FAIL %s", first_failure);
    $finish_and_return(1);
  end

  initial begin
    cycle = 0;
    failures = 0;
    symbols = 0;
    recent_symbols = 0;
    unknown = '0;
    checking = 1'b0;
    traffic = 1'b0;
    samples_dropped = 1'b1;
    dropped_valid = 1'b0;
    expect_zero = 1'b0;
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 2; c++) begin
        carry[p][c] = 16;
      end
    end
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_data = 'x;
    cfg_out_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;

    // Power-up, both resets with every register unknown. cfg_out_ready is
    // low through the reset and for a while after, so that the output FIFO
    // is cleared by its reset alone.
    repeat (POWER_UP_CYCLES) @(negedge clk);
    checking = 1'b1;
    traffic = 1'b1;
    rst_n = 1'b1;
    fork
      resume_samples();
      begin
        #0.7;
        cfg_rst_n = 1'b1;
        read_registers("power-up reset");
      end
      begin
        #0.7;
        repeat (READY_DELAY) @(negedge cfg_clk);
        cfg_out_ready = 1'b1;
      end
      run_traffic("power-up reset");
    join

    // Core reset alone, in traffic, and a read as soon as it ends
    core_reset_pulse(1'bx);
    fork
      resume_samples();
      read_registers("core reset");
      run_traffic("core reset");
    join

    // Core reset alone after a pause, with every clock gate closed
    traffic = 1'b0;
    repeat (PAUSE_CYCLES) @(posedge clk);
    core_reset_pulse(1'b0);
    traffic = 1'b1;
    fork
      resume_samples();
      read_registers("core reset after a pause");
      run_traffic("core reset after a pause");
    join

    // Link reset alone, in traffic, with a response held in the output FIFO
    @(negedge cfg_clk);
    cfg_out_ready = 1'b0;
    link_send({1'b1, 1'b1, 2'b00, 12'(TAP_BASE), 8'(4 * TAPS), 8'h5a});
    repeat (8) @(negedge cfg_clk);
    link_reset_pulse();
    cfg_out_ready = 1'b1;
    fork
      read_registers("link reset");
      run_traffic("link reset");
    join

    if (failures == 0) begin
      $display("reset: %0d valid symbol groups checked, %0d cycles", symbols, cycle);
      $display("RESET PASS");
      $finish_and_return(0);
    end
    $display("RESET FAIL %s", first_failure);
    $finish_and_return(1);
  end

endmodule
