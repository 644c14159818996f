// Dual-clock FIFO of eight 32-bit words with Gray-coded pointers.
module peq_link_fifo (
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_reset,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [31:0] read_data,
  input  logic        scan_en
);

  localparam int DEPTH = 8;

  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_synced;     // in read_clk
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_synced;      // in write_clk
  logic        full;
  logic        empty;
  logic        push;
  logic        pop;
  logic [31:0] storage [DEPTH];
  logic        head_valid;
  logic [31:0] head_data;

  // WRITE SIDE
  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_ready = ~write_reset & ~full;
  assign push = write_valid & write_ready;
  assign write_pointer_next = write_pointer + 4'(push);

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Storage words, one clock gate each
  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic        word_clk;
    logic [31:0] word_value;

    peq_clock_gate u_gate (
      .clk       (write_clk),
      .enable    (push && write_pointer[2:0] == 3'(word)),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_value <= write_data;
    end

    assign storage[word] = word_value;
  end

  // CROSSINGS
  peq_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  peq_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // READ SIDE
  assign empty = read_gray == write_gray_synced;
  assign pop = ~read_reset & ~empty & (~head_valid | read_ready);
  assign read_pointer_next = read_pointer + 4'(pop);

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // HEAD REGISTER
  // The head word is taken into a read-side register, so that the only paths
  // across the boundary end on it. The storage word has been stable for at
  // least one read clock when its write pointer leaves the synchronizer.
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      head_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= 1'b1;
    end else if (read_ready) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (pop) begin
      head_data <= storage[read_pointer[2:0]];
    end
  end

  assign read_valid = head_valid & ~read_reset;
  assign read_data = head_data;

endmodule
