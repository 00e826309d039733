module bfc_reset #(
  parameter int REGIONS = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic [REGIONS-1:0] rst
);

  logic rst_n_pin;

  // pin register
  always_ff @(posedge clk)
    rst_n_pin <= rst_n;

  // one copy per region, so no single net reaches every flop in one cycle
  always_ff @(posedge clk)
    rst <= {REGIONS{~rst_n_pin}};

endmodule
