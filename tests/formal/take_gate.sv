// Both takers of a free segment, the writer and the refetch engine, wait for a nonzero count.
module take_gate_check (
  input logic [3:0] alloc_take,
  input logic [3:0] alloc_ready
);
  always_comb begin
    assert ((alloc_take & ~alloc_ready) == 4'd0);
  end
endmodule

bind residency_control take_gate_check u_take_gate_check (
  .alloc_take  (alloc_take),
  .alloc_ready (alloc_ready)
);
