// Ring-to-core FIFO of register writes
//
// Four entries of address and value are written on ring_clk and read on clk through Gray pointers.
// Either reset empties both sides: its flush request is synchronized into the other domain and held
// until acknowledged, and while any flush is under way the ring side takes nothing, the core side pops
// nothing and both pointers are held at zero. The pointers cross through two more stages than the flush
// requests, so each side sees the other's flush before the other's cleared pointer.

module config_fifo (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ring side
  input  logic        wr_valid,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  output logic        wr_ready,
  output logic        core_flush_seen,

  // core side
  output logic        rd_valid,
  output logic [9:0]  rd_addr,
  output logic [31:0] rd_data
);

  localparam int FLUSH_STAGES = 2;
  localparam int POINTER_STAGES = FLUSH_STAGES + 2;
  localparam logic [1:0] SETTLE = 2'(POINTER_STAGES - FLUSH_STAGES + 1);

  logic [3:0][41:0] entry;
  logic [3:0]       entry_clk;

  logic       push;
  logic       full;
  logic       ring_busy;
  logic       ring_flushing;
  logic [1:0] ring_settle;
  logic [2:0] wr_count;
  logic [2:0] wr_count_next;
  logic [2:0] wr_gray;
  logic [2:0] rd_gray_seen;
  logic       ring_flush;
  logic       core_flush_ack;
  logic       ring_flush_ack_seen;

  logic        pop;
  logic        empty;
  logic        core_busy;
  logic        core_flushing;
  logic [1:0]  core_settle;
  logic [2:0]  rd_count;
  logic [2:0]  rd_count_next;
  logic [2:0]  rd_gray;
  logic [2:0]  wr_gray_seen;
  logic        core_flush;
  logic        ring_flush_ack;
  logic        ring_flush_seen;
  logic        core_flush_ack_seen;
  logic        head_clk;
  logic [41:0] head;

  // ring side: flush handshake
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_flush <= 1'b1;
    end else if (ring_flush_ack_seen) begin
      ring_flush <= 1'b0;
    end
  end

  // The acknowledgement of the other side's flush, and the chain that brings its request, run
  // through this side's reset. A reset here would end the other side's flush early, before its
  // cleared pointer has arrived.
  always_ff @(posedge ring_clk) begin
    core_flush_ack <= core_flush_seen;
  end

  // A second reset in the middle of a handshake can be acknowledged by the old acknowledgement, so a
  // flush of the other side can look finished here before its cleared pointer has arrived. The ring
  // side therefore stays busy until the pointer synchronizer has caught up.
  assign ring_flushing = ring_flush | ring_flush_ack_seen | core_flush_seen | core_flush_ack;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_settle <= SETTLE;
    end else if (ring_flushing) begin
      ring_settle <= SETTLE;
    end else if (ring_settle != 2'd0) begin
      ring_settle <= ring_settle - 2'd1;
    end
  end

  assign ring_busy = ring_flushing || ring_settle != 2'd0;

  // ring side: write pointer
  assign full = wr_gray == {~rd_gray_seen[2:1], rd_gray_seen[0]};
  assign wr_ready = !ring_busy && !full;
  assign push = wr_valid && wr_ready;
  assign wr_count_next = wr_count + 3'd1;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      wr_count <= '0;
      wr_gray <= '0;
    end else if (ring_busy) begin
      wr_count <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_count <= wr_count_next;
      wr_gray <= wr_count_next ^ (wr_count_next >> 1);
    end
  end

  // entries, one clock gate each
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [41:0] stored;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (push && wr_count[1:0] == i),
      .test_enable (scan_en),
      .gclk        (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= {wr_addr, wr_data};
    end

    assign entry[i] = stored;
  end

  // core side: flush handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_flush <= 1'b1;
    end else if (core_flush_ack_seen) begin
      core_flush <= 1'b0;
    end
  end

  // acknowledgement without reset, as on the ring side
  always_ff @(posedge clk) begin
    ring_flush_ack <= ring_flush_seen;
  end

  // settling time, as on the ring side
  assign core_flushing = core_flush | core_flush_ack_seen | ring_flush_seen | ring_flush_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_settle <= SETTLE;
    end else if (core_flushing) begin
      core_settle <= SETTLE;
    end else if (core_settle != 2'd0) begin
      core_settle <= core_settle - 2'd1;
    end
  end

  assign core_busy = core_flushing || core_settle != 2'd0;

  // core side: read pointer
  assign empty = rd_gray == wr_gray_seen;
  assign pop = !empty && !core_busy;
  assign rd_count_next = rd_count + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_count <= '0;
      rd_gray <= '0;
    end else if (core_busy) begin
      rd_count <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_count <= rd_count_next;
      rd_gray <= rd_count_next ^ (rd_count_next >> 1);
    end
  end

  // core side: output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= pop;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= entry[rd_count[1:0]];
  end

  assign rd_addr = head[41:32];
  assign rd_data = head[31:0];

  // crossings into the ring domain
  for (genvar b = 0; b < 3; b++) begin : g_rd_gray_sync
    sync_cell #(
      .STAGES (POINTER_STAGES)
    ) u_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n),
      .d     (rd_gray[b]),
      .q     (rd_gray_seen[b])
    );
  end

  sync_cell #(
    .STAGES (FLUSH_STAGES)
  ) u_ring_flush_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ring_flush_ack),
    .q     (ring_flush_ack_seen)
  );

  // This chain runs through a ring reset, like the acknowledgement. At power-up it also shows the
  // core's flush before the ring reset ends, so the ring node's setting copies are cleared in time.
  sync_cell #(
    .STAGES (FLUSH_STAGES)
  ) u_core_flush_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_flush),
    .q     (core_flush_seen)
  );

  // crossings into the core domain
  for (genvar b = 0; b < 3; b++) begin : g_wr_gray_sync
    sync_cell #(
      .STAGES (POINTER_STAGES)
    ) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_gray[b]),
      .q     (wr_gray_seen[b])
    );
  end

  // runs through a core reset, as on the ring side
  sync_cell #(
    .STAGES (FLUSH_STAGES)
  ) u_ring_flush_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_flush),
    .q     (ring_flush_seen)
  );

  sync_cell #(
    .STAGES (FLUSH_STAGES)
  ) u_core_flush_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_flush_ack),
    .q     (core_flush_ack_seen)
  );

endmodule
