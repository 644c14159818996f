`timescale 1ns/1ps

module scan_tb;

`include "chains.svh"

  localparam int WALK = 32;
  localparam int MARGIN = 64;

  // Every chain is loaded, then unloaded with a second full load behind it.
  localparam int SHIFTS = 2 * LONGEST + 2 * WALK + MARGIN;

  // CLOCKS AND SCAN PORTS
  logic clk = 0;
  logic cfg_clk = 0;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

`ifdef SCAN_TOP
  peq_top dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  peq_lane dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // PATTERNS
  // A walking one, a walking zero, then a 32-bit LFSR with its own seed on
  // each chain, so that no two chains carry the same sequence.
  bit stimulus [CHAINS][SHIFTS];
  logic observed [CHAINS][SHIFTS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] lfsr;
      lfsr = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int shift = 0; shift < SHIFTS; shift++) begin
        if (shift < WALK) begin
          stimulus[chain][shift] = shift == WALK / 2;
        end else if (shift < 2 * WALK) begin
          stimulus[chain][shift] = shift != WALK + WALK / 2;
        end else begin
          stimulus[chain][shift] = lfsr[0];
          lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        end
      end
    end
  end

  // CHECKS
  function automatic bit carries(int chain, int source, int lag, bit invert);
    for (int shift = lag; shift < SHIFTS; shift++) begin
      if (observed[chain][shift] !== (stimulus[source][shift - lag] ^ invert)) return 0;
    end
    return 1;
  endfunction

  function automatic string diagnose(int chain);
    int length = chain_length(chain);
    int wrong = length;
    logic level = observed[chain][length];
    bit stuck = 1;

    for (int shift = length; shift < SHIFTS; shift++) begin
      if (observed[chain][shift] !== level) stuck = 0;
    end
    if (stuck) return $sformatf("broken, scan_out stays %b from shift %0d on", level, length);

    for (int lag = 0; lag < SHIFTS - MARGIN; lag++) begin
      for (int source = 0; source < CHAINS; source++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (!carries(chain, source, lag, invert[0])) continue;
          if (source != chain) return $sformatf("crossed, carries chain %0d's pattern after %0d shifts", source, lag);
          if (lag < length) return $sformatf("short, the pattern emerges after %0d shifts, not %0d", lag, length);
          if (lag > length) return $sformatf("long, the pattern emerges after %0d shifts, not %0d", lag, length);
          return $sformatf("the pattern emerges after %0d shifts with the wrong polarity", lag);
        end
      end
    end

    while (wrong < SHIFTS - 1 && observed[chain][wrong] === (stimulus[chain][wrong - length] ^ length[0])) begin
      wrong++;
    end
    return $sformatf("broken, no pattern emerges (first wrong bit at shift %0d)", wrong);
  endfunction

  // SHIFT
  // Scan inputs change on the falling edge; outputs are sampled 1 ns before
  // the rising edge, so a chain of n flops returns bit k at sample k + n.
  initial begin
    int failures;
    string first_failure;

    failures = 0;
    $display("scan: %0d chains, %0d shifts at 100 MHz", CHAINS, SHIFTS);
    @(negedge clk);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][shift];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
      end
      @(negedge clk);
    end

    // Each stage inverts, so an odd chain returns the complement.
    for (int chain = 0; chain < CHAINS; chain++) begin
      string reason;
      if (carries(chain, chain, chain_length(chain), chain_length(chain) % 2)) begin
        $display("chain %0d: %0d flops, pass", chain, chain_length(chain));
        continue;
      end
      reason = diagnose(chain);
      $display("chain %0d: %0d flops, %s", chain, chain_length(chain), reason);
      if (failures == 0) first_failure = $sformatf("chain %0d: %s", chain, reason);
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else if (failures == 1) begin
      $display("SCAN FAIL %s", first_failure);
    end else begin
      $display("SCAN FAIL %s (and %0d more chains)", first_failure, failures - 1);
    end
    $finish;
  end

endmodule
