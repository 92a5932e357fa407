// Ring-to-core FIFO with the scan enable held low, for the property proof of its flush

module fifo_unit (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  output logic        wr_ready,
  output logic        core_flush_seen,
  output logic        rd_valid,
  output logic [9:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic scan_en;

  assign scan_en = 1'b0;

  config_fifo u_fifo (.*);

endmodule
