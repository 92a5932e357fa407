// Window control and the kernel's weight reads, for the equivalence proof of the weight reads' tone count
//
// The kernel's results are left inside: they depend on the tone count only through the weight memory's pins,
// which are outputs here, and the multipliers would keep the proof from closing.

module weight_reads_unit
  import readout_pkg::*;
#(
  parameter int TONES = 8,
  parameter int POINTS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   adc_valid,
  input  logic                   adc_window,
  input  logic [6:0]             window_length_cfg,
  input  logic [3:0]             tone_count_cfg,
  input  logic [15:0]            shots_cfg,
  input  logic [TONES-1:0][31:0] threshold_cfg,
  input  logic                   pt_valid,
  input  logic [15:0]            pt_i,
  input  logic [15:0]            pt_q,
  input  point_tag_t             pt_tag,
  input  logic                   wq_valid,
  input  logic [$clog2(POINTS)+2:0] wq_addr,
  input  logic [31:0]            wq_data,
  input  logic [31:0]            wmem_rdata,
  output logic                   window_sample,
  output logic [TONES-1:0]       lane_start,
  output logic [TONES-1:0]       lane_window_last,
  output logic [TONES-1:0]       lane_point_first,
  output logic [TONES-1:0]       lane_point_last,
  output logic                   window_start,
  output logic                   window_parity,
  output logic                   weight_frame,
  output logic [$clog2(POINTS)-1:0] weight_point,
  output logic                   point_ready,
  output point_tag_t             frame_tag,
  output logic [6:0]             frame_window_length,
  output logic [15:0]            frame_shots,
  output logic                   ignored_strobe,
  output logic                   invalid_sample,
  output logic                   last_bank_invalid,
  output logic                   wq_ready,
  output logic                   wmem_en,
  output logic                   wmem_write,
  output logic [$clog2(POINTS)+2:0] wmem_addr,
  output logic [31:0]            wmem_wdata
);

  logic [3:0]  weight_tone_count;
  logic        res_valid;
  logic [2:0]  res_tone;
  logic        res_state;
  logic [31:0] res_integral;

  window_control #(
    .TONES  (TONES),
    .POINTS (POINTS)
  ) u_window (.*);

  kernel_unit #(
    .TONES  (TONES),
    .POINTS (POINTS)
  ) u_kernel (.*);

endmodule
