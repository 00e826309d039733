module bfc_word_assembly (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [31:0]  in_sample,
  input  logic [8:0]   in_word,
  input  logic [2:0]   in_slot,
  input  logic         in_last,
  input  logic         in_broken,
  output logic         write_valid,
  output logic [8:0]   write_address,
  output logic [255:0] write_data,
  output logic         complete,
  output logic [8:0]   last_word
);

  logic write_last;
  logic write_first;

  // word register, one clock gate per sample slot
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        slot_clk;
    logic [31:0] slot_data;

    bfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_valid & in_slot == 3'(slot) | rst),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk)
      slot_data <= rst ? 32'd0 : in_sample;

    assign write_data[32*slot +: 32] = slot_data;
  end

  // write request, driven to the sram pins for one cycle
  always_ff @(posedge clk)
    if (rst) begin
      write_valid <= 1'b0;
      write_last  <= 1'b0;
      write_first <= 1'b0;
    end else begin
      write_valid <= in_valid & in_slot == 3'd7;
      write_last  <= in_valid & in_slot == 3'd7 & in_last;
      write_first <= in_valid & in_slot == 3'd7 & in_word == 9'd0;
    end

  always_ff @(posedge clk)
    write_address <= in_word;

  // symbol complete
  // word 0 is flagged a cycle early, because write_address also drives the far sram pins
  always_ff @(posedge clk)
    if (rst | in_broken)
      complete <= 1'b0;
    else if (write_valid & write_last)
      complete <= 1'b1;
    else if (write_first)
      complete <= 1'b0;

  always_ff @(posedge clk)
    if (write_valid & write_last)
      last_word <= write_address;

endmodule
