// Cycles in which the candidate clock-gate enables are high on a testbench run (make power-analysis)

module enable_duty;

  localparam int COUNT = 12;

  longint unsigned cycles;
  longint unsigned high [COUNT];
  logic [COUNT-1:0] enable;
  string names [COUNT] = '{
    "lane sample: window start or open, at the ports",
    "lane 0 datapath: start, open or last mix",
    "serializer issue",
    "kernel point valid",
    "kernel product valid",
    "kernel sum result",
    "averager stages: point or stage valid",
    "sum memory i0 read",
    "sum memory i0 write",
    "sum memory i1 read",
    "sum memory i1 write",
    "weight memory enable"
  };

  assign enable = {
    readout_tb.dut.u_weights.en,
    readout_tb.dut.u_sum_i1.wr_en,
    readout_tb.dut.u_sum_i1.rd_en,
    readout_tb.dut.u_sum_i0.wr_en,
    readout_tb.dut.u_sum_i0.rd_en,
    readout_tb.dut.u_averager.pt_valid | (|readout_tb.dut.u_averager.stage_valid[1:0]),
    readout_tb.dut.u_kernel.sum_result,
    readout_tb.dut.u_kernel.product_valid,
    readout_tb.dut.u_kernel.pt_valid,
    readout_tb.dut.u_serializer.issue,
    readout_tb.dut.g_lane[0].u_lane.start | readout_tb.dut.g_lane[0].u_lane.open | readout_tb.dut.g_lane[0].u_lane.mix_last,
    readout_tb.dut.u_window.start | readout_tb.dut.u_window.continuing
  };

  initial begin
    cycles = 0;
    foreach (high[i]) high[i] = 0;
  end

  always @(posedge readout_tb.dut.clk) begin
    if (readout_tb.dut.rst_n) begin
      cycles <= cycles + 1;
      foreach (high[i]) if (enable[i]) high[i] <= high[i] + 1;
    end
  end

  final begin
    foreach (high[i]) $display("enable\t%s\t%0d\t%0d\t%.1f", names[i], high[i], cycles, 100.0 * high[i] / cycles);
  end

endmodule

bind readout_tb enable_duty u_enable_duty ();
