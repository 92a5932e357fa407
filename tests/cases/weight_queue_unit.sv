// Window control, the kernel's weight reads and the core's registers, for the property proof of the weight queue
//
// The ring-to-core FIFO is replaced by one register on clk, and the ring's limits are assumed on its input: the
// ring node serves at most one write per three ring_clk cycles (60 ns), which the FIFO's pointer synchronizers
// pass on at least WRITE_SPACING core edges apart, and it clamps tone_count to 1 to TONES.

module config_fifo (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  output logic        wr_ready,
  output logic        core_flush_seen,
  output logic        rd_valid,
  output logic [9:0]  rd_addr,
  output logic [31:0] rd_data
);

  assign wr_ready = 1'b1;
  assign core_flush_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= wr_addr;
    rd_data <= wr_data;
  end

endmodule

module weight_queue_unit
  import readout_pkg::*;
#(
  parameter int TONES = 6,
  parameter int POINTS = 32,
  parameter int WRITE_SPACING = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        adc_valid,
  input  logic        adc_window,
  input  logic        wr_valid,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  output logic        wmem_en,
  output logic        wmem_write,
  output logic [$clog2(POINTS)+2:0] wmem_addr,
  output logic [31:0] wmem_wdata
);

  logic scan_en;

  assign scan_en = 1'b0;

  // ring limits
  logic [3:0] edges_since_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_since_write <= 4'(WRITE_SPACING);
    end else if (wr_valid) begin
      edges_since_write <= 4'd1;
    end else if (edges_since_write != 4'd15) begin
      edges_since_write <= edges_since_write + 4'd1;
    end
  end

  always_comb begin
    if (wr_valid) begin
      assume (edges_since_write >= 4'(WRITE_SPACING));
    end
    if (wr_valid && wr_addr == 10'h012) begin
      assume (wr_data[3:0] >= 4'd1 && 32'(wr_data[3:0]) <= TONES);
    end
  end

  // configuration
  logic                   wr_ready;
  logic                   settings_clear;
  logic [15:0]            status_ignored_strobes;
  logic [15:0]            status_invalid_samples;
  logic [15:0]            status_overruns;
  logic [15:0]            status_weights_dropped;
  logic [TONES-1:0][23:0] phase_inc_cfg;
  logic [TONES-1:0][31:0] threshold_cfg;
  logic [6:0]             window_length_cfg;
  logic [15:0]            shots_cfg;
  logic [3:0]             tone_count_cfg;
  logic                   wq_valid;
  logic [$clog2(POINTS)+2:0] wq_addr;
  logic [31:0]            wq_data;
  logic                   wq_ready;
  logic                   ignored_strobe;
  logic                   invalid_sample;

  config_registers #(
    .TONES  (TONES),
    .POINTS (POINTS)
  ) u_config (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (clk),
    .ring_rst_n (rst_n),
    .overrun    (1'b0),
    .*
  );

  // window control
  logic [TONES-1:0] lane_start;
  logic [TONES-1:0] lane_window_last;
  logic [TONES-1:0] lane_point_first;
  logic [TONES-1:0] lane_point_last;
  logic             window_sample;
  logic             window_start;
  logic             window_parity;
  logic             weight_frame;
  logic [$clog2(POINTS)-1:0] weight_point;
  logic [3:0]       weight_tone_count;
  logic             point_ready;
  point_tag_t       frame_tag;
  logic [6:0]       frame_window_length;
  logic [15:0]      frame_shots;
  logic             last_bank_invalid;

  window_control #(
    .TONES  (TONES),
    .POINTS (POINTS)
  ) u_window (.*);

  // kernel
  // The points feed only the kernel's arithmetic, which has no part in the weight memory's schedule.
  logic        res_valid;
  logic [2:0]  res_tone;
  logic        res_state;
  logic [31:0] res_integral;

  kernel_unit #(
    .TONES  (TONES),
    .POINTS (POINTS)
  ) u_kernel (
    .pt_valid   (1'b0),
    .pt_i       (16'd0),
    .pt_q       (16'd0),
    .pt_tag     ('0),
    .wmem_rdata (32'd0),
    .*
  );

endmodule
