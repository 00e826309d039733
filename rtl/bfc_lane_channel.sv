module bfc_lane_channel (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read_request,
  input  logic [8:0]   read_address,
  input  logic         write_valid,
  input  logic [8:0]   write_address,
  input  logic         complete,
  input  logic [8:0]   last_word,
  output logic [1:0]        sram_enable,
  output logic [1:0]        sram_write,
  output logic [1:0][7:0]   sram_address,
  input  logic [1:0][255:0] sram_read_data,
  output logic [255:0]      read_data,
  output logic              read_ok
);

  logic [1:0] read_enable;
  logic [7:0] read_row;
  logic [1:0] write_here;
  logic       read_active;
  logic       read_select;
  logic       read_hit;

  // lane address and chip enables
  always_ff @(posedge clk)
    if (rst)
      read_enable <= 2'b00;
    else
      read_enable <= {read_request & read_address[8], read_request & ~read_address[8]};

  always_ff @(posedge clk)
    read_row <= read_address[7:0];

  // sram pins, a write wins over a read
  for (genvar index = 0; index < 2; index++) begin : g_pins
    assign write_here[index]   = write_valid & write_address[8] == 1'(index);
    assign sram_enable[index]  = write_here[index] | read_enable[index];
    assign sram_write[index]   = write_here[index];
    assign sram_address[index] = write_here[index] ? write_address[7:0] : read_row;
  end

  // access checks as the sram samples the address
  always_ff @(posedge clk)
    if (rst) begin
      read_active <= 1'b0;
      read_hit    <= 1'b0;
    end else begin
      read_active <= |read_enable;
      read_hit    <= |(read_enable & ~write_here) & complete & ({read_enable[1], read_row} <= last_word);
    end

  always_ff @(posedge clk)
    read_select <= read_enable[1];

  // lane read data, 2:1 by sram
  logic data_clk;

  bfc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_active | rst),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk)
    read_data <= rst ? 256'd0 : read_select ? sram_read_data[1] : sram_read_data[0];

  always_ff @(posedge clk)
    if (rst)
      read_ok <= 1'b0;
    else
      read_ok <= read_hit;

endmodule
