// ADC input registers, two copies of the sample per lane

module sample_capture #(
  parameter int TONES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [9:0]            adc_i,
  input  logic [9:0]            adc_q,
  input  logic                  adc_valid,
  input  logic                  window_sample,
  output logic [TONES-1:0][1:0][9:0] lane_i,
  output logic [TONES-1:0][1:0][9:0] lane_q
);

  // invalid samples read as zero
  logic [9:0] valid_i;
  logic [9:0] valid_q;

  assign valid_i = adc_valid ? adc_i : '0;
  assign valid_q = adc_valid ? adc_q : '0;

  // lane copies
  // Copy 0 feeds a lane's in-phase products and copy 1 its quadrature products. One copy per lane
  // drove 41 to 43 loads on the sign bits after placement, over the broadcast limit of 24.
  // The copies take only the samples of a window, so the mixers see no new operands between windows. Each
  // lane's copies have their own gate, which sits beside them.
  for (genvar t = 0; t < TONES; t++) begin : g_lane
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (window_sample),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_i[t] <= '0;
        lane_q[t] <= '0;
      end else begin
        lane_i[t] <= {2{valid_i}};
        lane_q[t] <= {2{valid_q}};
      end
    end
  end

endmodule
