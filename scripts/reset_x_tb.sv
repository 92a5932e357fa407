// Outputs of the readout block after both resets, in four states

`timescale 1ns / 1ps

// the level under test, readout unless TOP names another
`ifndef TOP
`define TOP readout
`endif

module reset_x_tb;

  localparam real CORE_HALF_NS = 4.35;
  localparam real RING_HALF_NS = 10.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  CHECK_CYCLES = 200;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        res_valid;
  logic [2:0]  res_tone;
  logic        res_state;
  logic [31:0] res_integral;
  logic        drain_valid;
  logic [63:0] drain_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [7:0]  scan_out;

  // No traffic: the inputs are idle and known, so an unknown output comes from the block's own state.
  `TOP dut (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .drain_ready    (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // clocks, 115 MHz and 50 MHz, with the ring clock's edges off the core clock's
  initial begin
    clk = 1'b0;
    forever #(CORE_HALF_NS) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // outputs, control first
  // The scan outputs show the last flop of each chain, which may have no reset. The specification gives them
  // a value in shift only, where the scan shift simulation checks them, so here they are reported alone.
  typedef enum {CONTROL, DATA, SCAN} kind_t;

  typedef struct {
    string       name;
    logic [63:0] value;
    kind_t       kind;
  } port_t;

  function automatic void sample(ref port_t ports[$]);
    ports = {};
    ports.push_back('{"res_valid", 64'(res_valid), CONTROL});
    ports.push_back('{"drain_valid", 64'(drain_valid), CONTROL});
    ports.push_back('{"ring_out_valid", 64'(ring_out_valid), CONTROL});
    ports.push_back('{"res_tone", 64'(res_tone), DATA});
    ports.push_back('{"res_state", 64'(res_state), DATA});
    ports.push_back('{"res_integral", 64'(res_integral), DATA});
    ports.push_back('{"drain_data", drain_data, DATA});
    ports.push_back('{"ring_out_data", 64'(ring_out_data), DATA});
    ports.push_back('{"scan_out", 64'(scan_out), SCAN});
  endfunction

  int          unknown_cycles [string];
  int          first_unknown [string];
  logic [63:0] first_value [string];
  kind_t       kind_of [string];

  // Both resets are asserted from the start, released a few cycles apart, and every output is read on each
  // falling core edge from the release of the later one on.
  initial begin
    port_t ports[$];
    int control_failures;
    int data_failures;
    int scan_unknown;

    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;

    // The registers start unknown, so a simulation that shows no unknown output here cannot judge.
    if (!$isunknown(res_valid) && !$isunknown(drain_valid) && !$isunknown(ring_out_valid)) begin
      $display("FAIL reset-x: the control outputs are known before any reset, so the simulation is not in four states");
      $fatal(1);
    end

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      sample(ports);
      foreach (ports[index]) begin
        string name;
        name = ports[index].name;
        kind_of[name] = ports[index].kind;
        if ($isunknown(ports[index].value)) begin
          if (!unknown_cycles.exists(name)) begin
            unknown_cycles[name] = 0;
            first_unknown[name] = cycle;
            first_value[name] = ports[index].value;
          end
          unknown_cycles[name]++;
        end
      end
    end

    // verdict
    control_failures = 0;
    data_failures = 0;
    scan_unknown = 0;
    foreach (unknown_cycles[name]) begin
      $display("%s unknown in %0d of %0d cycles, first in cycle %0d after the release (%h)", name,
               unknown_cycles[name], CHECK_CYCLES, first_unknown[name], first_value[name]);
      case (kind_of[name])
        CONTROL: control_failures++;
        DATA:    data_failures++;
        SCAN:    scan_unknown++;
      endcase
    end
    if (control_failures + data_failures != 0) begin
      $display("FAIL reset-x: %0d control and %0d data outputs unknown after reset", control_failures, data_failures);
      $fatal(1);
    end
    $display("PASS reset-x: no control or data output unknown in %0d core cycles after both resets%s", CHECK_CYCLES,
             scan_unknown ? ", scan_out unknown in functional mode" : "");
    $finish;
  end

endmodule
