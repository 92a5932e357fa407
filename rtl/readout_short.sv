// Readout block for windows of up to 32 points, at six tone lanes

module readout_short (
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

  readout #(
    .TONES  (6),
    .POINTS (32)
  ) u_readout (
    .clk            (clk),
    .rst_n          (rst_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .adc_valid      (adc_valid),
    .adc_window     (adc_window),
    .res_valid      (res_valid),
    .res_tone       (res_tone),
    .res_state      (res_state),
    .res_integral   (res_integral),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .drain_ready    (drain_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
