// Readout block: demodulator, kernel integrator and shot averager

module readout
  import readout_pkg::*;
#(
  parameter int TONES = 6,
  parameter int POINTS = 64,
  parameter logic [3:0] RING_NODE = 4'd1
) (
  // west: ADC and window strobe
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  adc_i,
  input  logic [9:0]  adc_q,
  input  logic        adc_valid,
  input  logic        adc_window,

  // east: results to the feedback controller
  output logic        res_valid,
  output logic [2:0]  res_tone,
  output logic        res_state,
  output logic [31:0] res_integral,

  // east: trace drain to the host link
  output logic        drain_valid,
  output logic [63:0] drain_data,
  input  logic        drain_ready,

  // north: register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // south: scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int POINT_BITS = $clog2(POINTS);
  localparam int ADDRESS_BITS = POINT_BITS + 3;

  logic core_rst_n;
  logic ring_side_rst_n;

  logic                   window_sample;
  logic [TONES-1:0][1:0][9:0] lane_i;
  logic [TONES-1:0][1:0][9:0] lane_q;
  logic [TONES-1:0]       lane_start;
  logic [TONES-1:0]       lane_window_last;
  logic [TONES-1:0]       lane_point_first;
  logic [TONES-1:0]       lane_point_last;
  logic [TONES-1:0][15:0] point_i;
  logic [TONES-1:0][15:0] point_q;

  logic       window_start;
  logic       window_parity;
  logic       weight_frame;
  logic [POINT_BITS-1:0] weight_point;
  logic [3:0] weight_tone_count;
  logic       point_ready;
  point_tag_t frame_tag;
  logic       ignored_strobe;
  logic       invalid_sample;
  logic       last_bank_invalid;

  logic [6:0]  frame_window_length;
  logic [15:0] frame_shots;

  logic        pt_issue;
  logic        pt_valid;
  logic [15:0] pt_i;
  logic [15:0] pt_q;
  point_tag_t  pt_tag;
  logic        bank_last_issue;

  logic [TONES-1:0][23:0] phase_inc_cfg;
  logic [TONES-1:0][31:0] threshold_cfg;
  logic [6:0]             window_length_cfg;
  logic [15:0]            shots_cfg;
  logic [3:0]             tone_count_cfg;

  logic        wq_valid;
  logic [ADDRESS_BITS-1:0] wq_addr;
  logic [31:0] wq_data;
  logic        wq_ready;

  logic        wmem_en;
  logic        wmem_write;
  logic [ADDRESS_BITS-1:0] wmem_addr;
  logic [31:0] wmem_wdata;
  logic [31:0] wmem_rdata;

  logic [1:0]       sum_rd_en;
  logic [1:0][ADDRESS_BITS-1:0] sum_rd_addr;
  logic [1:0][31:0] sum_rd_i;
  logic [1:0][31:0] sum_rd_q;
  logic [1:0]       sum_wr_en;
  logic [1:0][ADDRESS_BITS-1:0] sum_wr_addr;
  logic [1:0][31:0] sum_wr_i;
  logic [1:0][31:0] sum_wr_q;
  logic             sum_read_due;
  logic             drain_read_due;
  logic             sum_rd_capture;

  logic        drain_busy;
  logic        drain_rd_en;
  logic [ADDRESS_BITS-1:0] drain_rd_addr;
  logic        bank_done;
  logic        done_bank;
  logic [15:0] done_sequence;
  logic [15:0] done_shots;
  logic [6:0]  done_window_length;
  logic [3:0]  done_tone_count;
  logic        overrun;

  logic        ring_wr_valid;
  logic [9:0]  ring_wr_addr;
  logic [31:0] ring_wr_data;
  logic        ring_wr_ready;
  logic        settings_clear;
  logic [15:0] status_ignored_strobes;
  logic [15:0] status_invalid_samples;
  logic [15:0] status_overruns;
  logic [15:0] status_weights_dropped;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_side_rst_n)
  );

  // sample path
  sample_capture #(
    .TONES (TONES)
  ) u_capture (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .adc_valid     (adc_valid),
    .window_sample (window_sample),
    .lane_i        (lane_i),
    .lane_q        (lane_q)
  );

  window_control #(
    .TONES  (TONES),
    .POINTS (POINTS)
  ) u_window (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .adc_valid           (adc_valid),
    .adc_window          (adc_window),
    .window_sample       (window_sample),
    .window_length_cfg   (window_length_cfg),
    .tone_count_cfg      (tone_count_cfg),
    .shots_cfg           (shots_cfg),
    .lane_start          (lane_start),
    .lane_window_last    (lane_window_last),
    .lane_point_first    (lane_point_first),
    .lane_point_last     (lane_point_last),
    .window_start        (window_start),
    .window_parity       (window_parity),
    .weight_frame        (weight_frame),
    .weight_point        (weight_point),
    .weight_tone_count   (weight_tone_count),
    .point_ready         (point_ready),
    .frame_tag           (frame_tag),
    .frame_window_length (frame_window_length),
    .frame_shots         (frame_shots),
    .ignored_strobe      (ignored_strobe),
    .invalid_sample      (invalid_sample),
    .last_bank_invalid   (last_bank_invalid)
  );

  for (genvar t = 0; t < TONES; t++) begin : g_lane
    tone_lane u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .sample_i      (lane_i[t]),
      .sample_q      (lane_q[t]),
      .start         (lane_start[t]),
      .window_last   (lane_window_last[t]),
      .point_first   (lane_point_first[t]),
      .point_last    (lane_point_last[t]),
      .phase_inc_cfg (phase_inc_cfg[t]),
      .point_i       (point_i[t]),
      .point_q       (point_q[t])
    );
  end

  point_serializer #(
    .TONES (TONES)
  ) u_serializer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .point_i         (point_i),
    .point_q         (point_q),
    .point_ready     (point_ready),
    .frame_tag       (frame_tag),
    .pt_issue        (pt_issue),
    .pt_valid        (pt_valid),
    .pt_i            (pt_i),
    .pt_q            (pt_q),
    .pt_tag          (pt_tag),
    .bank_last_issue (bank_last_issue)
  );

  // kernel and weights
  kernel_unit #(
    .TONES  (TONES),
    .POINTS (POINTS)
  ) u_kernel (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .pt_valid          (pt_valid),
    .pt_i              (pt_i),
    .pt_q              (pt_q),
    .pt_tag            (pt_tag),
    .weight_frame      (weight_frame),
    .weight_point      (weight_point),
    .weight_tone_count (weight_tone_count),
    .window_start      (window_start),
    .window_parity     (window_parity),
    .threshold_cfg     (threshold_cfg),
    .wq_valid          (wq_valid),
    .wq_addr           (wq_addr),
    .wq_data           (wq_data),
    .wq_ready          (wq_ready),
    .wmem_en           (wmem_en),
    .wmem_write        (wmem_write),
    .wmem_addr         (wmem_addr),
    .wmem_wdata        (wmem_wdata),
    .wmem_rdata        (wmem_rdata),
    .res_valid         (res_valid),
    .res_tone          (res_tone),
    .res_state         (res_state),
    .res_integral      (res_integral)
  );

  // A point is issued in the cycle after its weight leaves the macro.
  sram_1p #(
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_weights (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en         (wmem_en),
    .write      (wmem_write),
    .addr       (wmem_addr),
    .wdata      (wmem_wdata),
    .rdata      (wmem_rdata),
    .rd_capture (pt_issue)
  );

  // averager, drain and sums
  averager #(
    .POINTS (POINTS)
  ) u_averager (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .pt_valid            (pt_valid),
    .pt_i                (pt_i),
    .pt_q                (pt_q),
    .pt_tag              (pt_tag),
    .bank_last_issue     (bank_last_issue),
    .frame_shots         (frame_shots),
    .frame_window_length (frame_window_length),
    .frame_tone_count    (frame_tag.tone_count),
    .drain_busy          (drain_busy),
    .drain_rd_en         (drain_rd_en),
    .drain_rd_addr       (drain_rd_addr),
    .sum_rd_en           (sum_rd_en),
    .sum_rd_addr         (sum_rd_addr),
    .sum_rd_i            (sum_rd_i),
    .sum_rd_q            (sum_rd_q),
    .sum_wr_en           (sum_wr_en),
    .sum_wr_addr         (sum_wr_addr),
    .sum_wr_i            (sum_wr_i),
    .sum_wr_q            (sum_wr_q),
    .sum_read_due        (sum_read_due),
    .bank_done           (bank_done),
    .done_bank           (done_bank),
    .done_sequence       (done_sequence),
    .done_shots          (done_shots),
    .done_window_length  (done_window_length),
    .done_tone_count     (done_tone_count),
    .overrun             (overrun)
  );

  drain_control #(
    .POINTS (POINTS)
  ) u_drain (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .bank_done          (bank_done),
    .done_bank          (done_bank),
    .done_sequence      (done_sequence),
    .done_shots         (done_shots),
    .done_window_length (done_window_length),
    .done_tone_count    (done_tone_count),
    .last_bank_invalid  (last_bank_invalid),
    .drain_busy         (drain_busy),
    .drain_rd_en        (drain_rd_en),
    .drain_rd_addr      (drain_rd_addr),
    .drain_read_due     (drain_read_due),
    .sum_rd_i           (sum_rd_i),
    .sum_rd_q           (sum_rd_q),
    .drain_ready        (drain_ready),
    .drain_valid        (drain_valid),
    .drain_data         (drain_data)
  );

  // Both users read a sum memory two cycles ahead of their second stage, which takes the read data.
  assign sum_rd_capture = sum_read_due | drain_read_due;

  sram_2p #(
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_sum_i0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rd_en      (sum_rd_en[0]),
    .rd_addr    (sum_rd_addr[0]),
    .rd_data    (sum_rd_i[0]),
    .wr_en      (sum_wr_en[0]),
    .wr_addr    (sum_wr_addr[0]),
    .wr_data    (sum_wr_i[0]),
    .rd_capture (sum_rd_capture)
  );

  sram_2p #(
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_sum_q0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rd_en      (sum_rd_en[0]),
    .rd_addr    (sum_rd_addr[0]),
    .rd_data    (sum_rd_q[0]),
    .wr_en      (sum_wr_en[0]),
    .wr_addr    (sum_wr_addr[0]),
    .wr_data    (sum_wr_q[0]),
    .rd_capture (sum_rd_capture)
  );

  sram_2p #(
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_sum_i1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rd_en      (sum_rd_en[1]),
    .rd_addr    (sum_rd_addr[1]),
    .rd_data    (sum_rd_i[1]),
    .wr_en      (sum_wr_en[1]),
    .wr_addr    (sum_wr_addr[1]),
    .wr_data    (sum_wr_i[1]),
    .rd_capture (sum_rd_capture)
  );

  sram_2p #(
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_sum_q1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rd_en      (sum_rd_en[1]),
    .rd_addr    (sum_rd_addr[1]),
    .rd_data    (sum_rd_q[1]),
    .wr_en      (sum_wr_en[1]),
    .wr_addr    (sum_wr_addr[1]),
    .wr_data    (sum_wr_q[1]),
    .rd_capture (sum_rd_capture)
  );

  // register ring and configuration
  ring_node #(
    .TONES  (TONES),
    .POINTS (POINTS),
    .NODE   (RING_NODE)
  ) u_ring (
    .ring_clk               (ring_clk),
    .rst_n                  (ring_side_rst_n),
    .scan_en                (scan_en),
    .ring_in_valid          (ring_in_valid),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_data          (ring_out_data),
    .wr_valid               (ring_wr_valid),
    .wr_addr                (ring_wr_addr),
    .wr_data                (ring_wr_data),
    .wr_ready               (ring_wr_ready),
    .settings_clear         (settings_clear),
    .status_ignored_strobes (status_ignored_strobes),
    .status_invalid_samples (status_invalid_samples),
    .status_overruns        (status_overruns),
    .status_weights_dropped (status_weights_dropped)
  );

  config_registers #(
    .TONES  (TONES),
    .POINTS (POINTS)
  ) u_config (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_side_rst_n),
    .scan_en                (scan_en),
    .wr_valid               (ring_wr_valid),
    .wr_addr                (ring_wr_addr),
    .wr_data                (ring_wr_data),
    .wr_ready               (ring_wr_ready),
    .settings_clear         (settings_clear),
    .status_ignored_strobes (status_ignored_strobes),
    .status_invalid_samples (status_invalid_samples),
    .status_overruns        (status_overruns),
    .status_weights_dropped (status_weights_dropped),
    .phase_inc_cfg          (phase_inc_cfg),
    .threshold_cfg          (threshold_cfg),
    .window_length_cfg      (window_length_cfg),
    .shots_cfg              (shots_cfg),
    .tone_count_cfg         (tone_count_cfg),
    .wq_valid               (wq_valid),
    .wq_addr                (wq_addr),
    .wq_data                (wq_data),
    .wq_ready               (wq_ready),
    .ignored_strobe         (ignored_strobe),
    .invalid_sample         (invalid_sample),
    .overrun                (overrun)
  );

endmodule
