// Whenever the drain issues a header, its read point is zero and no read is under way. The header's branch
// therefore never changes the read point, and a drain whose header leaves it alone behaves the same.

module drain_header_check (
  input logic       rst_n,
  input logic       header_issue,
  input logic       reading,
  input logic [5:0] read_point
);

  always_comb begin
    if (rst_n && header_issue) begin
      assert (read_point == '0 && !reading);
    end
  end

endmodule

bind drain_control drain_header_check u_header_check (.*);
