// Clock gate cell model

// This stands in for the Liberty function of the kit cell: the latch IQ is
// transparent while CLK is low and GCLK is CLK & IQ.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg latched;

  // Hold the enable while the clock is high
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

endmodule
