// No weight write finds the weight queue full.

module weight_queue_check (
  input logic       weight_write,
  input logic [2:0] weight_count
);

  always_comb begin
    assert (!(weight_write && weight_count == 3'd4));
  end

endmodule

bind config_registers weight_queue_check u_weight_queue_check (.*);
