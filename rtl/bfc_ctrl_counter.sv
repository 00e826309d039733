module bfc_ctrl_counter #(parameter int WIDTH = 16) (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic count,
  output logic [WIDTH-1:0] value);

  // an event in the cycle of a clear is kept, so the count restarts at one
  always_ff @(posedge clk) begin
    if (rst) begin
      value <= '0;
    end else if (clear) begin
      value <= WIDTH'(count);
    end else if (count && value != '1) begin
      value <= value + 1'b1;
    end
  end

endmodule
