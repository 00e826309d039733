module bfc_requant (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_tag,
  input  logic               in_apply,
  input  logic signed [29:0] in_i,
  input  logic signed [29:0] in_q,
  input  logic [15:0]        pending_scale,
  output logic               out_valid,
  output logic               out_tag,
  output logic               out_apply,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic        load;
  logic [15:0] active_scale;
  logic [15:0] scale;

  logic signed [29:0] sum [2];
  logic signed [21:0] scaled [2];
  logic signed [15:0] saturated [2];

  logic [2:0] valid_pipe;
  logic [2:0] tag_pipe;
  logic [2:0] apply_pipe;

  // stage clocks
  // The beam sum is valid once in eight cycles, and each stage is used only in the cycle after its
  // valid, so each stage loads only with its valid (or the reset).
  logic product_clk;
  logic scaled_clk;
  logic saturated_clk;

  bfc_clock_gate u_product_gate (
    .clk(clk),
    .enable(in_valid | rst),
    .scan_en(scan_en),
    .gated_clk(product_clk));

  bfc_clock_gate u_scaled_gate (
    .clk(clk),
    .enable(valid_pipe[0] | rst),
    .scan_en(scan_en),
    .gated_clk(scaled_clk));

  bfc_clock_gate u_saturated_gate (
    .clk(clk),
    .enable(valid_pipe[1] | rst),
    .scan_en(scan_en),
    .gated_clk(saturated_clk));

  // scale taken with the applied tag
  assign load = in_valid & in_tag & in_apply;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_scale <= '0;
    end else if (load) begin
      active_scale <= pending_scale;
    end
  end

  // the select leaves out valid and tag to shorten the multiply stage, since an apply
  // only comes with a tag and the product of an idle cycle is never used
  assign scale = in_apply ? pending_scale : active_scale;

  assign sum[0] = in_i;
  assign sum[1] = in_q;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic signed [35:0] product_low;
    logic signed [35:0] product_middle;
    logic signed [33:0] product_high;
    logic signed [29:0] low_part;
    logic signed [35:0] middle_part;
    logic signed [33:0] high_part;

    // scale in parts of 6, 6 and 4 bits
    assign product_low = sum[c] * $signed({1'b0, scale[5:0]});
    assign product_middle = sum[c] * $signed({1'b0, scale[11:6]});
    assign product_high = sum[c] * $signed({1'b0, scale[15:12]});

    always_ff @(posedge product_clk) begin
      low_part <= 30'(product_low >>> 6);
      middle_part <= product_middle;
      high_part <= product_high;
    end

    // sum of the parts, rounded half up at bit 23 of the full product
    always_ff @(posedge scaled_clk) begin
      scaled[c] <= 22'((40'(low_part) + 40'(middle_part) + (40'(high_part) <<< 6) + 40'sd131072) >>> 18);
    end

    // saturate
    always_ff @(posedge saturated_clk) begin
      if (scaled[c] > 22'sd32767) begin
        saturated[c] <= 16'sd32767;
      end else if (scaled[c] < -22'sd32768) begin
        saturated[c] <= -16'sd32768;
      end else begin
        saturated[c] <= scaled[c][15:0];
      end
    end
  end

  assign out_i = saturated[0];
  assign out_q = saturated[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      tag_pipe <= '0;
      apply_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
      tag_pipe <= {tag_pipe[1:0], in_valid & in_tag};
      apply_pipe <= {apply_pipe[1:0], in_valid & in_apply};
    end
  end

  assign out_valid = valid_pipe[2];
  assign out_tag = tag_pipe[2];
  assign out_apply = apply_pipe[2];

endmodule
