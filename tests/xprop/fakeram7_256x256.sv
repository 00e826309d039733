module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  // The kit's model ORs a write into the old word, which would turn every first write into X
  // here, so this model writes plainly. Reads without ce_in still give X.
  always @(posedge clk)
    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++)
          memory[word] <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end

endmodule
