// Two-port memory on the 512x32.sv macro, port A reads and port B writes. A level's file list takes this file or its 256-word twin.

module sram_2p #(
  parameter int ADDRESS_BITS = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [ADDRESS_BITS-1:0] rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [ADDRESS_BITS-1:0] wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_capture
);

  logic        read_enable;
  logic        write_enable;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [31:0] write_data;
  logic [31:0] macro_data;
  logic [31:0] port_b_data_unused;

  // The enables reset synchronously, so that a reset asserted at any time never changes them inside the macro's setup and hold window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_enable <= rd_en;
      write_enable <= wr_en;
    end
  end

  // addresses and data, clocked only with a request
  logic read_clock;
  logic write_clock;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge read_clock) begin
    read_address <= rd_addr;
  end

  always_ff @(posedge write_clock) begin
    write_address <= wr_addr;
    write_data <= wr_data;
  end

  // The macro does not arbitrate between its ports, so its users must never read and write one word on one edge.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       ('0),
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
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_data_unused),
    .B_BM        ('1),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // The macro's clock-to-output takes most of a cycle at the slow corner, so its data is registered here before any logic.
  // The macro's output changes only after a read, so the register is clocked only in the cycle after each read,
  // which rd_capture marks.
  logic capture_clock;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (rd_capture),
    .test_enable (scan_en),
    .gclk        (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    rd_data <= macro_data;
  end

endmodule
