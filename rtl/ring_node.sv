// Register ring node
//
// Every ring word passes through two registers, so it leaves exactly two ring_clk cycles after it
// arrives, and the node counts valid words modulo 3 to find each frame's header. A frame for this node
// that no other node has served is served here: a read has its two value words replaced by the register's
// value at the header, and a write is taken if the ring-to-core FIFO can accept it at the header. A
// taken write is clamped and pushed into the FIFO on its last word, unless a flush closed the FIFO in
// between, and the node keeps its own copies of the settings for read-back.

module ring_node #(
  parameter int TONES = 6,
  parameter int POINTS = 64,
  parameter logic [3:0] NODE = 4'd1
) (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // writes to the core
  output logic        wr_valid,
  output logic [9:0]  wr_addr,
  output logic [31:0] wr_data,
  input  logic        wr_ready,

  // read-back from the core
  input  logic        settings_clear,
  input  logic [15:0] status_ignored_strobes,
  input  logic [15:0] status_invalid_samples,
  input  logic [15:0] status_overruns,
  input  logic [15:0] status_weights_dropped
);

  // The high byte tells the window depth: 0x52 for 64 points, 0x53 for 32.
  localparam logic [15:0] BLOCK_ID = (POINTS == 64 ? 16'h5200 : 16'h5300) + 16'(TONES);

  logic        in_valid;
  logic [15:0] in_data;
  logic [1:0]  position;

  logic       header;
  logic       hit;
  logic       header_read;
  logic       header_write;
  logic [9:0] header_addr;
  logic       header_writable;
  logic       frame_read;
  logic       frame_push;
  logic       frame_lost;
  logic [9:0] frame_addr;

  logic [31:0] read_value;
  logic [31:0] lookup;
  logic        read_value_clk;
  logic [15:0] low_word;
  logic        low_word_clk;
  logic [31:0] value;
  logic        store;

  logic        discard;
  logic [15:0] writes_discarded;
  logic        discarded_clk;

  logic [TONES-1:0][23:0] phase_copy;
  logic [TONES-1:0][31:0] threshold_copy;
  logic [TONES-1:0]       phase_clk;
  logic [TONES-1:0]       threshold_clk;
  logic [6:0]             window_length_copy;
  logic [15:0]            shots_copy;
  logic                   shots_clk;
  logic [3:0]             tone_count_copy;

  // input register
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  // word position in the frame
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_valid) begin
      position <= position == 2'd2 ? 2'd0 : position + 2'd1;
    end
  end

  // header decode
  assign header = in_valid && position == 2'd0;
  assign hit = !in_data[15] && in_data[13:10] == NODE;
  assign header_read = header && hit && in_data[14];
  assign header_write = header && hit && !in_data[14];
  assign header_addr = in_data[9:0];

  always_comb begin
    header_writable = header_addr[9];
    if (header_addr[9:4] == '0 && 32'(header_addr[2:0]) < TONES) begin
      header_writable = 1'b1;
    end
    if (header_addr == 10'h010 || header_addr == 10'h011 || header_addr == 10'h012) begin
      header_writable = 1'b1;
    end
  end

  // Frame state, decided at the header. Only a flush can take wr_ready away from a taken write, since
  // nothing else fills the FIFO, and a flush that opens and closes again before the last word must still
  // cost the write, so the write is dropped and marked to be counted at its last word.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_read <= 1'b0;
      frame_push <= 1'b0;
      frame_lost <= 1'b0;
      frame_addr <= '0;
    end else if (header) begin
      frame_read <= header_read;
      frame_push <= header_write && header_writable && wr_ready;
      frame_lost <= 1'b0;
      frame_addr <= header_addr;
    end else if (frame_push && !wr_ready) begin
      frame_push <= 1'b0;
      frame_lost <= 1'b1;
    end
  end

  // read-back value at the header
  always_comb begin
    lookup = '0;
    for (int t = 0; t < TONES; t++) begin
      if (header_addr == 10'(t)) begin
        lookup = {8'd0, phase_copy[t]};
      end
      if (header_addr == 10'(8 + t)) begin
        lookup = threshold_copy[t];
      end
    end
    case (header_addr)
      10'h010: lookup = {25'd0, window_length_copy};
      10'h011: lookup = {16'd0, shots_copy};
      10'h012: lookup = {28'd0, tone_count_copy};
      10'h018: lookup = {16'd0, BLOCK_ID};
      10'h019: lookup = {16'd0, status_ignored_strobes};
      10'h01A: lookup = {16'd0, status_invalid_samples};
      10'h01B: lookup = {16'd0, status_overruns};
      10'h01C: lookup = {16'd0, status_weights_dropped};
      10'h01D: lookup = {16'd0, writes_discarded};
      default: ;
    endcase
  end

  clock_gate u_read_value_gate (
    .clk         (ring_clk),
    .enable      (header_read),
    .test_enable (scan_en),
    .gclk        (read_value_clk)
  );

  always_ff @(posedge read_value_clk) begin
    read_value <= lookup;
  end

  // output register
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= in_valid;
      if (header_read || (header_write && wr_ready)) begin
        ring_out_data <= {1'b1, in_data[14:0]};
      end else if (in_valid && position == 2'd1 && frame_read) begin
        ring_out_data <= read_value[15:0];
      end else if (in_valid && position == 2'd2 && frame_read) begin
        ring_out_data <= read_value[31:16];
      end else begin
        ring_out_data <= in_data;
      end
    end
  end

  // low half of a write
  clock_gate u_low_word_gate (
    .clk         (ring_clk),
    .enable      (in_valid && position == 2'd1 && frame_push),
    .test_enable (scan_en),
    .gclk        (low_word_clk)
  );

  always_ff @(posedge low_word_clk) begin
    low_word <= in_data;
  end

  // write on the last word, clamped
  assign value = {in_data, low_word};

  always_comb begin
    wr_data = value;
    if (frame_addr[9:3] == 7'd0) begin
      wr_data = {8'd0, value[23:0]};
    end
    if (frame_addr == 10'h010) begin
      wr_data = {25'd0, value[6:0]};
      if (value[6:0] < 7'd2) begin
        wr_data = 32'd2;
      end
      if (value[6:0] > 7'(POINTS)) begin
        wr_data = 32'(POINTS);
      end
    end
    if (frame_addr == 10'h011) begin
      wr_data = {16'd0, value[15:0]};
      if (value[15:0] == 16'd0) begin
        wr_data = 32'd1;
      end
    end
    if (frame_addr == 10'h012) begin
      wr_data = {28'd0, value[3:0]};
      if (value[3:0] == 4'd0) begin
        wr_data = 32'd1;
      end
      if (32'(value[3:0]) > TONES) begin
        wr_data = 32'(TONES);
      end
    end
  end

  assign wr_valid = in_valid && position == 2'd2 && frame_push;
  assign wr_addr = frame_addr;
  assign store = wr_valid && wr_ready;

  // discarded writes, gate open during the reset as for every gated register with a reset
  assign discard = (header_write && !wr_ready) || (wr_valid && !wr_ready)
                   || (in_valid && position == 2'd2 && frame_lost);

  clock_gate u_discarded_gate (
    .clk         (ring_clk),
    .enable      (!rst_n || (discard && writes_discarded != 16'hFFFF)),
    .test_enable (scan_en),
    .gclk        (discarded_clk)
  );

  always_ff @(posedge discarded_clk or negedge rst_n) begin
    if (!rst_n) begin
      writes_discarded <= '0;
    end else begin
      writes_discarded <= writes_discarded + 16'd1;
    end
  end

  // Setting copies are not reset by the ring reset: the core runs on with its settings, so read-back
  // keeps showing them. They return to reset values while the core's flush is seen here.
  for (genvar t = 0; t < TONES; t++) begin : g_copy
    logic [23:0] phase_inc;
    logic [31:0] threshold;

    clock_gate u_phase_gate (
      .clk         (ring_clk),
      .enable      (settings_clear || (store && frame_addr == 10'(t))),
      .test_enable (scan_en),
      .gclk        (phase_clk[t])
    );

    always_ff @(posedge phase_clk[t]) begin
      phase_inc <= settings_clear ? 24'd0 : wr_data[23:0];
    end

    assign phase_copy[t] = phase_inc;

    clock_gate u_threshold_gate (
      .clk         (ring_clk),
      .enable      (settings_clear || (store && frame_addr == 10'(8 + t))),
      .test_enable (scan_en),
      .gclk        (threshold_clk[t])
    );

    always_ff @(posedge threshold_clk[t]) begin
      threshold <= settings_clear ? 32'd0 : wr_data;
    end

    assign threshold_copy[t] = threshold;
  end

  clock_gate u_shots_gate (
    .clk         (ring_clk),
    .enable      (settings_clear || (store && frame_addr == 10'h011)),
    .test_enable (scan_en),
    .gclk        (shots_clk)
  );

  always_ff @(posedge shots_clk) begin
    shots_copy <= settings_clear ? 16'd1 : wr_data[15:0];
  end

  always_ff @(posedge ring_clk) begin
    if (settings_clear) begin
      window_length_copy <= 7'(POINTS);
      tone_count_copy <= 4'(TONES);
    end else if (store && frame_addr == 10'h010) begin
      window_length_copy <= wr_data[6:0];
    end else if (store && frame_addr == 10'h012) begin
      tone_count_copy <= wr_data[3:0];
    end
  end

endmodule
