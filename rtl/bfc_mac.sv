module bfc_mac #(
  parameter int WEIGHT_W = 10
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [2:0]                in_antenna,
  input  logic                      in_tag,
  input  logic                      in_apply,
  input  logic [31:0]               in_sample,
  input  logic [8*2*WEIGHT_W-1:0]   shadow_weights,
  output logic                      out_valid,
  output logic                      out_tag,
  output logic                      out_apply,
  output logic signed [29:0]        out_sum_i,
  output logic signed [29:0]        out_sum_q
);

  localparam int PRODUCT_W = 16 + WEIGHT_W;
  localparam int TERM_W = PRODUCT_W + 1;

  logic                      load;
  logic [2*WEIGHT_W-1:0]     active_weight [8];
  logic [2*WEIGHT_W-1:0]     selected_weight;

  logic signed [15:0]         copy_i;
  logic signed [15:0]         copy_q;
  logic signed [WEIGHT_W-1:0] copy_weight_i;
  logic signed [WEIGHT_W-1:0] copy_weight_q;
  logic                       copy_first;
  logic                       copy_last;
  logic                       copy_tag;
  logic                       copy_apply;

  logic signed [PRODUCT_W-1:0] product_ii;
  logic signed [PRODUCT_W-1:0] product_qq;
  logic signed [PRODUCT_W-1:0] product_iq;
  logic signed [PRODUCT_W-1:0] product_qi;
  logic                        product_first;
  logic                        product_last;
  logic                        product_tag;
  logic                        product_apply;

  logic signed [TERM_W-1:0] term_i;
  logic signed [TERM_W-1:0] term_q;
  logic                     term_first;
  logic                     term_last;
  logic                     term_tag;
  logic                     term_apply;

  logic held_tag;
  logic held_apply;

  // active weights
  // They change only with an applied tag, so their clock passes only then (or in the reset), and the
  // registers take no load condition of their own.
  assign load = in_valid & (in_antenna == 3'd0) & in_tag & in_apply;

  logic weight_clk;

  bfc_clock_gate u_weight_gate (
    .clk(clk),
    .enable(load | rst),
    .scan_en(scan_en),
    .gated_clk(weight_clk));

  always_ff @(posedge weight_clk) begin
    if (rst) begin
      for (int k = 0; k < 8; k++) begin
        active_weight[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        active_weight[k] <= shadow_weights[k*2*WEIGHT_W +: 2*WEIGHT_W];
      end
    end
  end

  // the applied tag's antenna 0 already takes the new weight
  assign selected_weight = load ? shadow_weights[2*WEIGHT_W-1:0] : active_weight[in_antenna];

  // lane copy
  always_ff @(posedge clk) begin
    copy_i <= in_sample[15:0];
    copy_q <= in_sample[31:16];
    copy_weight_i <= selected_weight[WEIGHT_W-1:0];
    copy_weight_q <= selected_weight[2*WEIGHT_W-1:WEIGHT_W];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_first <= 1'b0;
      copy_last <= 1'b0;
    end else begin
      copy_first <= in_valid & (in_antenna == 3'd0);
      copy_last <= in_valid & (in_antenna == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_tag <= 1'b0;
      copy_apply <= 1'b0;
    end else begin
      copy_tag <= in_tag;
      copy_apply <= in_apply;
    end
  end

  // partial products
  always_ff @(posedge clk) begin
    product_ii <= copy_i * copy_weight_i;
    product_qq <= copy_q * copy_weight_q;
    product_iq <= copy_i * copy_weight_q;
    product_qi <= copy_q * copy_weight_i;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_tag <= 1'b0;
      product_apply <= 1'b0;
    end else begin
      product_first <= copy_first;
      product_last <= copy_last;
      product_tag <= copy_tag;
      product_apply <= copy_apply;
    end
  end

  // complex product
  always_ff @(posedge clk) begin
    term_i <= product_ii - product_qq;
    term_q <= product_iq + product_qi;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      term_first <= 1'b0;
      term_last <= 1'b0;
      term_tag <= 1'b0;
      term_apply <= 1'b0;
    end else begin
      term_first <= product_first;
      term_last <= product_last;
      term_tag <= product_tag;
      term_apply <= product_apply;
    end
  end

  // accumulate
  always_ff @(posedge clk) begin
    out_sum_i <= term_first ? 30'(term_i) : out_sum_i + 30'(term_i);
    out_sum_q <= term_first ? 30'(term_q) : out_sum_q + 30'(term_q);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_tag <= 1'b0;
      held_apply <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (term_first) begin
        held_tag <= term_tag;
        held_apply <= term_apply;
      end
      out_valid <= term_last;
    end
  end

  assign out_tag = out_valid & held_tag;
  assign out_apply = out_valid & held_apply;

endmodule
