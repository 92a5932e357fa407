// Single-port memory on the 256x32.sv macro with registered inputs and read data. A level's file list takes this file or its 512-word twin.

module sram_1p #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        en,
  input  logic        write,
  input  logic [ADDRESS_BITS-1:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        rd_capture
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [ADDRESS_BITS-1:0] address;
  logic [31:0] write_data;
  logic [31:0] macro_data;

  // The enables reset synchronously, so that a reset asserted at any time never changes them inside the macro's setup and hold window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      memory_enable <= en;
      write_enable <= en & write;
      read_enable <= en & !write;
    end
  end

  // address and data, clocked only with a request
  logic request_clock;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (scan_en),
    .gclk        (request_clock)
  );

  always_ff @(posedge request_clock) begin
    address <= addr;
    write_data <= wdata;
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // The macro's clock-to-output takes most of a cycle at the slow corner, so its data is registered here before any logic.
  // The register is clocked only in the cycles that rd_capture marks, one cycle after the reads whose data are used.
  logic capture_clock;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (rd_capture),
    .test_enable (scan_en),
    .gclk        (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    rdata <= macro_data;
  end

endmodule
