// The ring side stays busy while its reset is asserted and for the first EDGES ring_clk edges after it ends.
// The read pointer's synchronizer has four stages, so with EDGES at 4 a synchronizer stage without reset has
// been overwritten before the full flag that it feeds can make wr_ready rise.

module fifo_flush_check #(
  parameter int EDGES = 4
) (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic ring_busy
);

  logic       reset_seen;
  logic [3:0] edges;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      edges <= '0;
    end else begin
      edges <= edges == 4'd15 ? edges : edges + 4'd1;
    end
  end

  always_comb begin
    if (!ring_rst_n || (reset_seen && edges < 4'(EDGES))) begin
      assert (ring_busy);
    end
  end

endmodule

bind config_fifo fifo_flush_check u_flush_check (.*);
