module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  // An unknown enable keeps the gate closed, as a latch that powers up at 0 would. An open gate on
  // an unknown enable would let the gated flops take their reset value from the first edges and
  // hide an enable that leaves out the reset.
  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
