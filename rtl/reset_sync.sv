// Reset synchronizer: asserted at once, released on the second clock edge

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // scan bypass
  assign rst_out_n = scan_mode ? rst_in_n : stage[1];

endmodule
