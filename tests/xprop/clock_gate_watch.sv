module clock_gate_watch (
  input logic CLK,
  input logic enable_latch
);

  always @(posedge CLK)
    if (xprop_tb.core_watch && $isunknown(enable_latch))
      $error("xprop: clock gate %m has an unknown enable at %0t ps", $time);

endmodule
