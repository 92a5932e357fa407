// Scan shift through every chain of the gate netlist

`timescale 1ns / 1ps

// the level under test, readout unless TOP names another
`ifndef TOP
`define TOP readout
`endif

module scan_shift_tb;

  // chains, and cycles shifted beyond the longest
  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 256;

  logic        clk;
  logic        ring_clk;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        drain_valid;
  logic [63:0] drain_data;
  logic        res_valid;
  logic [2:0]  res_tone;
  logic        res_state;
  logic [31:0] res_integral;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  // In shift mode the resets are bypassed and held released at the pins, and every clock gate is open.
  `TOP dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .adc_i          (10'd0),
    .adc_q          (10'd0),
    .adc_valid      (1'b0),
    .adc_window     (1'b0),
    .res_valid      (res_valid),
    .res_tone       (res_tone),
    .res_state      (res_state),
    .res_integral   (res_integral),
    .drain_valid    (drain_valid),
    .drain_data     (drain_data),
    .drain_ready    (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // chain lengths from the netlist
  int length [CHAINS];
  int scan_flops;
  int chained;
  int longest;

  initial begin
    chained = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain])) begin
        $display("FAIL scan-shift: no length given for chain %0d", chain);
        $fatal(1);
      end
      chained += length[chain];
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("FAIL scan-shift: no scan flop count given");
      $fatal(1);
    end
  end

  // 40 ns on both clocks
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #20;
      clk = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  // Each chain gets its own 16-bit LFSR sequence, held for the comparison at the far end.
  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][$];
  int          compared [CHAINS];
  int          errors [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hace1 ^ (16'(chain) << 4);
      compared[chain] = 0;
      errors[chain] = 0;
    end
    scan_in = '0;
    #1;

    // Inputs change and outputs are read on the falling edge. The output after cycle k holds the bit sent
    // in cycle k - length.
    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: cycle %0d gave %b, sent %b in cycle %0d", chain, cycle, scan_out[chain],
                       sent[chain][cycle - length[chain]], cycle - length[chain]);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
    end

    // verdict
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flops, %0d bits out, %0d wrong", chain, length[chain], compared[chain], errors[chain]);
        if (errors[chain] != 0 || length[chain] == 0) failed++;
      end
      if (failed != 0 || chained != scan_flops) begin
        $display("FAIL scan-shift: %0d of %0d chains lost the pattern, %0d of %0d scan flops on a chain", failed, CHAINS,
                 chained, scan_flops);
        $fatal(1);
      end
      $display("PASS scan-shift: %0d chains, %0d scan flops, every pattern intact", CHAINS, scan_flops);
      $finish;
    end
  end

endmodule
