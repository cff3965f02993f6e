// Two-flop synchronizer

module cte_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // Sample the pin twice
  // These flops carry no reset because they synchronize the reset pin itself.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
