module bfc_resampler (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_tag,
  input  logic               in_apply,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic [15:0]        pending_nco_increment,
  input  logic               pending_numerology_15khz,
  output logic               out_valid,
  output logic               out_tag,
  output logic               out_apply,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  logic        load;
  logic [15:0] active_increment;
  logic        active_15khz;
  logic [15:0] restart_increment;
  logic        at_15khz;
  logic        skip;
  logic        produce;

  logic [3:0] rotate_pipe;
  logic [3:0] emit_pipe;
  logic [3:0] tag_pipe;
  logic [3:0] apply_pipe;

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [16:0] rotated_i;
  logic signed [16:0] rotated_q;
  logic signed [15:0] filtered_i;
  logic signed [15:0] filtered_q;

  // settings taken with the applied tag
  assign load = in_valid & in_tag & in_apply;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_increment <= '0;
      active_15khz <= 1'b0;
    end else if (load) begin
      active_increment <= pending_nco_increment;
      active_15khz <= pending_numerology_15khz;
    end
  end

  assign restart_increment = load ? pending_nco_increment : active_increment;
  assign at_15khz = load ? pending_numerology_15khz : active_15khz;

  // decimation phase, restarted by the tag
  assign produce = !at_15khz | in_tag | !skip;

  always_ff @(posedge clk) begin
    if (rst) begin
      skip <= 1'b0;
    end else if (in_valid & at_15khz) begin
      skip <= produce;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate_pipe <= '0;
      emit_pipe <= '0;
      tag_pipe <= '0;
      apply_pipe <= '0;
      out_valid <= 1'b0;
      out_tag <= 1'b0;
      out_apply <= 1'b0;
    end else begin
      rotate_pipe <= {rotate_pipe[2:0], in_valid & at_15khz};
      emit_pipe <= {emit_pipe[2:0], in_valid & produce};
      tag_pipe <= {tag_pipe[2:0], in_valid & in_tag};
      apply_pipe <= {apply_pipe[2:0], in_valid & in_apply};
      out_valid <= emit_pipe[3];
      out_tag <= tag_pipe[3];
      out_apply <= apply_pipe[3];
    end
  end

  // rotation
  bfc_nco u_nco (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_15khz(at_15khz),
    .in_restart(in_tag),
    .increment(active_increment),
    .restart_increment(restart_increment),
    .in_i(in_i),
    .in_q(in_q),
    .product_enable(rotate_pipe[0]),
    .sum_enable(rotate_pipe[1]),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .out_i(rotated_i),
    .out_q(rotated_q)
  );

  // decimating filter
  bfc_halfband u_halfband (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .shift_enable(rotate_pipe[2]),
    .product_enable(rotate_pipe[2] & emit_pipe[2]),
    .in_i(rotated_i),
    .in_q(rotated_q),
    .out_i(filtered_i),
    .out_q(filtered_q)
  );

  // the bypass reads the rotator's input register four cycles after it loaded, which
  // needs no delay line because inputs come at least eight cycles apart
  always_ff @(posedge clk) begin
    out_i <= rotate_pipe[3] ? filtered_i : sample_i;
    out_q <= rotate_pipe[3] ? filtered_q : sample_q;
  end

endmodule
