// Lane partition that equalizes one symbol of every cycle.
module peq_lane #(
  parameter int TAPS = peq_pkg::TAPS
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                win_valid,
  input  logic [24*TAPS-1:0]  win_data,
  output logic                sym_valid,
  output logic [31:0]         sym_data,
  input  logic [79:0]         trk_matrix,
  output logic                trk_valid,
  output logic [47:0]         trk_proj,
  output logic [9:0]          trk_report,
  input  logic                tap_load,
  input  logic [4:0]          tap_index,
  input  logic [19:0]         tap_value,
  input  logic                tap_collect,
  input  logic [4:0]          tap_collect_index,
  output logic [27:0]         tap_acc,
  input  logic                plt_valid,
  input  logic [31:0]         plt_symbol,
  input  logic                ctl_format,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          scan_in,         // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]          scan_out
);

  logic                reset;
  logic                format;
  logic                window_clk;
  logic                window_valid;
  logic [24*TAPS-1:0]  window;
  logic [19:0]         taps [4*TAPS];
  logic signed [11:0]  fir_out [4];
  logic                fir_valid;
  logic signed [13:0]  stage_out [4];
  logic                stage_valid;
  logic [79:0]         symbol_matrix;
  logic signed [7:0]   symbol [4];
  logic signed [7:0]   error [4];
  logic                symbol_valid;
  logic [9:0]          report;
  logic                symbol_clk;
  logic [3:0]          negative;
  logic                sign_valid;
  logic [24*TAPS-1:0]  delayed_window;

  // RESET AND SETTINGS
  // Second stage of the core reset, after the first stage in the top
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      format <= 1'b0;
    end else begin
      format <= ctl_format;
    end
  end

  // WINDOW REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= win_valid;
    end
  end

  peq_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (win_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= win_data;
  end

  // DATA PATH
  peq_lane_taps #(
    .TAPS (TAPS)
  ) u_taps (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .tap_load  (tap_load),
    .tap_index (tap_index),
    .tap_value (tap_value),
    .taps      (taps)
  );

  peq_lane_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk          (clk),
    .reset        (reset),
    .window       (window),
    .window_valid (window_valid),
    .taps         (taps),
    .fir_out      (fir_out),
    .fir_valid    (fir_valid)
  );

  peq_lane_unitary u_unitary (
    .clk           (clk),
    .reset         (reset),
    .trk_matrix    (trk_matrix),
    .fir_out       (fir_out),
    .fir_valid     (fir_valid),
    .stage_out     (stage_out),
    .stage_valid   (stage_valid),
    .symbol_matrix (symbol_matrix)
  );

  peq_lane_slicer u_slicer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .format       (format),
    .plt_valid    (plt_valid),
    .plt_symbol   (plt_symbol),
    .stage_out    (stage_out),
    .stage_valid  (stage_valid),
    .symbol       (symbol),
    .error        (error),
    .symbol_valid (symbol_valid),
    .report       (report)
  );

  // SYMBOL OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= symbol_valid;
    end
  end

  peq_clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    (symbol_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    if (reset) begin
      sym_data <= '0;
    end else begin
      sym_data <= {symbol[3], symbol[2], symbol[1], symbol[0]};
    end
  end

  // TRACKER SHARE
  peq_lane_projection u_projection (
    .clk           (clk),
    .reset         (reset),
    .symbol        (symbol),
    .error         (error),
    .report        (report),
    .product_valid (sym_valid),
    .trk_valid     (trk_valid),
    .trk_proj      (trk_proj),
    .trk_report    (trk_report)
  );

  // TAP GRADIENTS
  peq_lane_gradient u_gradient (
    .clk           (clk),
    .reset         (reset),
    .error         (error),
    .symbol_matrix (symbol_matrix),
    .sum_valid     (trk_valid),
    .negative      (negative),
    .sign_valid    (sign_valid)
  );

  // The read is taken with the signs, so the window arrives with them.
  peq_window_delay #(
    .TAPS (TAPS)
  ) u_window_delay (
    .clk          (clk),
    .reset        (reset),
    .write_enable (window_valid),
    .write_window (window),
    .read_enable  (trk_valid),
    .read_window  (delayed_window)
  );

  peq_lane_accumulators #(
    .TAPS (TAPS)
  ) u_accumulators (
    .clk               (clk),
    .reset             (reset),
    .negative          (negative),
    .sign_valid        (sign_valid),
    .window            (delayed_window),
    .tap_collect       (tap_collect),
    .tap_collect_index (tap_collect_index),
    .tap_acc           (tap_acc)
  );

  // SCAN
  assign scan_out = '0;

endmodule
