// Core configuration registers
//
// Register writes arrive from the ring through the ring-to-core FIFO, one per cycle, and update the
// staging copies that the units read. Weight writes go into a 4-entry queue that the kernel unit empties
// in free slots, and a weight write that finds the queue full is dropped and counted. The status
// counters are copied to the ring domain through a toggle handshake that repeats every few ring cycles.

module config_registers #(
  parameter int TONES = 6,
  parameter int POINTS = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,

  // ring side
  input  logic        wr_valid,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  output logic        wr_ready,
  output logic        settings_clear,
  output logic [15:0] status_ignored_strobes,
  output logic [15:0] status_invalid_samples,
  output logic [15:0] status_overruns,
  output logic [15:0] status_weights_dropped,

  // settings
  output logic [TONES-1:0][23:0] phase_inc_cfg,
  output logic [TONES-1:0][31:0] threshold_cfg,
  output logic [6:0]             window_length_cfg,
  output logic [15:0]            shots_cfg,
  output logic [3:0]             tone_count_cfg,

  // weight queue
  output logic        wq_valid,
  output logic [$clog2(POINTS)+2:0] wq_addr,
  output logic [31:0] wq_data,
  input  logic        wq_ready,

  // events
  input  logic ignored_strobe,
  input  logic invalid_sample,
  input  logic overrun
);

  logic        rd_valid;
  logic [9:0]  rd_addr;
  logic [31:0] rd_data;

  logic [TONES-1:0] phase_clk;
  logic [TONES-1:0] threshold_clk;
  logic             shots_clk;

  logic                  weight_write;
  logic                  weight_push;
  logic                  weight_pop;
  logic                  weight_drop;
  logic [3:0][$clog2(POINTS)+34:0] weight_entry;
  logic [3:0]            weight_entry_clk;
  logic [1:0]            weight_head;
  logic [1:0]            weight_tail;
  logic [2:0]            weight_count;

  logic [3:0]       event_pulse;
  logic [3:0][15:0] counter;
  logic [3:0]       counter_clk;

  logic             status_request;
  logic             status_ack_seen;
  logic             status_load;
  logic [3:0][15:0] status_hold;
  logic             status_hold_clk;
  logic             status_request_seen;
  logic             status_ack;
  logic             status_copy_clk;

  // crossing from the ring
  config_fifo u_fifo (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_ready        (wr_ready),
    .core_flush_seen (settings_clear),
    .rd_valid        (rd_valid),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data)
  );

  // Gates in front of registers with a reset are open during the reset. A simulator applies an
  // asynchronous reset only on an edge, so a register behind a closed gate would keep its start
  // value when the reset is low from the first instant.

  // staging copies, per tone
  for (genvar t = 0; t < TONES; t++) begin : g_tone
    logic [23:0] phase_inc;
    logic [31:0] threshold;

    clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (!rst_n || (rd_valid && rd_addr == 10'(t))),
      .test_enable (scan_en),
      .gclk        (phase_clk[t])
    );

    always_ff @(posedge phase_clk[t] or negedge rst_n) begin
      if (!rst_n) begin
        phase_inc <= '0;
      end else begin
        phase_inc <= rd_data[23:0];
      end
    end

    assign phase_inc_cfg[t] = phase_inc;

    clock_gate u_threshold_gate (
      .clk         (clk),
      .enable      (!rst_n || (rd_valid && rd_addr == 10'(8 + t))),
      .test_enable (scan_en),
      .gclk        (threshold_clk[t])
    );

    always_ff @(posedge threshold_clk[t] or negedge rst_n) begin
      if (!rst_n) begin
        threshold <= '0;
      end else begin
        threshold <= rd_data;
      end
    end

    assign threshold_cfg[t] = threshold;
  end

  // staging copies, bank settings
  clock_gate u_shots_gate (
    .clk         (clk),
    .enable      (!rst_n || (rd_valid && rd_addr == 10'h011)),
    .test_enable (scan_en),
    .gclk        (shots_clk)
  );

  always_ff @(posedge shots_clk or negedge rst_n) begin
    if (!rst_n) begin
      shots_cfg <= 16'd1;
    end else begin
      shots_cfg <= rd_data[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_length_cfg <= 7'(POINTS);
      tone_count_cfg <= 4'(TONES);
    end else if (rd_valid && rd_addr == 10'h010) begin
      window_length_cfg <= rd_data[6:0];
    end else if (rd_valid && rd_addr == 10'h012) begin
      tone_count_cfg <= rd_data[3:0];
    end
  end

  // weight queue
  // A weight beyond the deepest window has no word in the memory, and its write is served without effect.
  assign weight_write = rd_valid && rd_addr[9] && 7'(rd_addr[5:0]) < 7'(POINTS);
  assign weight_drop = weight_write && weight_count == 3'd4;
  assign weight_push = weight_write && weight_count != 3'd4;
  assign weight_pop = wq_valid && wq_ready;

  for (genvar i = 0; i < 4; i++) begin : g_weight
    logic [$clog2(POINTS)+34:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (weight_push && weight_tail == i),
      .test_enable (scan_en),
      .gclk        (weight_entry_clk[i])
    );

    always_ff @(posedge weight_entry_clk[i]) begin
      stored <= {rd_addr[8:6], rd_addr[$clog2(POINTS)-1:0], rd_data};
    end

    assign weight_entry[i] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_head <= '0;
      weight_tail <= '0;
      weight_count <= '0;
    end else begin
      if (weight_push) begin
        weight_tail <= weight_tail + 2'd1;
      end
      if (weight_pop) begin
        weight_head <= weight_head + 2'd1;
      end
      if (weight_push && !weight_pop) begin
        weight_count <= weight_count + 3'd1;
      end
      if (weight_pop && !weight_push) begin
        weight_count <= weight_count - 3'd1;
      end
    end
  end

  assign wq_valid = weight_count != 3'd0;
  assign wq_addr = weight_entry[weight_head][$clog2(POINTS)+34:32];
  assign wq_data = weight_entry[weight_head][31:0];

  // status counters, saturating
  assign event_pulse = {weight_drop, overrun, invalid_sample, ignored_strobe};

  for (genvar k = 0; k < 4; k++) begin : g_counter
    logic [15:0] count;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (event_pulse[k] && count != 16'hFFFF)),
      .test_enable (scan_en),
      .gclk        (counter_clk[k])
    );

    always_ff @(posedge counter_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 16'd1;
      end
    end

    assign counter[k] = count;
  end

  // Status to the ring: the core takes a snapshot and toggles the request once the last one is
  // acknowledged, and the ring copies the snapshot when it sees the toggle. A round trip takes about
  // six ring cycles.
  assign status_load = status_ack_seen == status_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (status_load) begin
      status_request <= !status_request;
    end
  end

  clock_gate u_status_hold_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gclk        (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_hold <= '0;
    end else begin
      status_hold <= counter;
    end
  end

  sync_cell u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_seen)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_seen;
    end
  end

  sync_cell u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  // The ring copies are not reset by the ring reset, since the counters they show run on in the
  // core. They are cleared while the core's flush is seen, which also covers a copy taken while
  // the core reset cleared the snapshot.
  clock_gate u_status_copy_gate (
    .clk         (ring_clk),
    .enable      (settings_clear || status_request_seen != status_ack),
    .test_enable (scan_en),
    .gclk        (status_copy_clk)
  );

  always_ff @(posedge status_copy_clk) begin
    if (settings_clear) begin
      status_ignored_strobes <= '0;
      status_invalid_samples <= '0;
      status_overruns <= '0;
      status_weights_dropped <= '0;
    end else begin
      status_ignored_strobes <= status_hold[0];
      status_invalid_samples <= status_hold[1];
      status_overruns <= status_hold[2];
      status_weights_dropped <= status_hold[3];
    end
  end

endmodule
