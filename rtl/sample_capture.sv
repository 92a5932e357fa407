// ADC input registers, one copy of the sample per lane

module sample_capture #(
  parameter int TONES = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [9:0]            adc_i,
  input  logic [9:0]            adc_q,
  input  logic                  adc_valid,
  output logic [TONES-1:0][9:0] lane_i,
  output logic [TONES-1:0][9:0] lane_q
);

  // invalid samples read as zero
  logic [9:0] valid_i;
  logic [9:0] valid_q;

  assign valid_i = adc_valid ? adc_i : '0;
  assign valid_q = adc_valid ? adc_q : '0;

  // lane copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_i <= '0;
      lane_q <= '0;
    end else begin
      lane_i <= {TONES{valid_i}};
      lane_q <= {TONES{valid_q}};
    end
  end

endmodule
