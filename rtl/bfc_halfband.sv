module bfc_halfband (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               shift_enable,
  input  logic               product_enable,
  input  logic signed [16:0] in_i,
  input  logic signed [16:0] in_q,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic shift_clk;
  logic product_clk;

  logic signed [16:0] newest [2];
  logic signed [15:0] filtered [2];

  bfc_clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift_enable | rst),
    .scan_en(scan_en),
    .gated_clk(shift_clk)
  );

  bfc_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_enable | rst),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  assign newest[0] = in_i;
  assign newest[1] = in_q;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic signed [16:0] history [10];
    logic signed [17:0] outer_pair;
    logic signed [17:0] inner_pair;
    logic signed [17:0] near_pair;
    logic signed [25:0] outer;
    logic signed [27:0] inner;
    logic signed [28:0] near;
    logic signed [31:0] total;
    logic signed [18:0] shifted;

    // delay line
    always_ff @(posedge shift_clk) begin
      if (rst) begin
        for (int j = 0; j < 10; j++) begin
          history[j] <= '0;
        end
      end else begin
        history[0] <= newest[c];
        for (int j = 1; j < 10; j++) begin
          history[j] <= history[j-1];
        end
      end
    end

    // symmetric pairs times the odd parts of 1320, 4920 and 19984
    assign outer_pair = newest[c] + history[9];
    assign inner_pair = history[1] + history[7];
    assign near_pair = history[3] + history[5];

    always_ff @(posedge product_clk) begin
      outer <= 26'(outer_pair) * 26'sd165;
      inner <= 28'(inner_pair) * 28'sd615;
      near <= 29'(near_pair) * 29'sd1249;
    end

    // the center tap is read from the delay line after its shift, where it holds until
    // the next input at 15 kHz, at least eight cycles later
    assign total = 32'(outer) - 32'(inner) + (32'(near) <<< 1) + (32'(history[5]) <<< 12) + 32'sd4096;
    assign shifted = 19'(total >>> 13);

    // saturate
    always_comb begin
      if (shifted > 19'sd32767) begin
        filtered[c] = 16'sd32767;
      end else if (shifted < -19'sd32768) begin
        filtered[c] = -16'sd32768;
      end else begin
        filtered[c] = shifted[15:0];
      end
    end
  end

  assign out_i = filtered[0];
  assign out_q = filtered[1];

endmodule
