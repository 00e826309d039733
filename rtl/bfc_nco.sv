module bfc_nco (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_15khz,
  input  logic               in_restart,
  input  logic [15:0]        increment,
  input  logic [15:0]        restart_increment,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               product_enable,
  input  logic               sum_enable,
  output logic signed [15:0] sample_i,
  output logic signed [15:0] sample_q,
  output logic signed [16:0] out_i,
  output logic signed [16:0] out_q
);

  logic sample_clk;
  logic phase_clk;
  logic product_clk;
  logic sum_clk;

  logic [15:0] phase;
  logic [9:0]  angle;
  logic [14:0] table_sine;
  logic [14:0] table_cosine;
  logic [14:0] start_sine;
  logic [14:0] start_cosine;

  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  logic signed [30:0] product_ic;
  logic signed [30:0] product_qs;
  logic signed [30:0] product_is;
  logic signed [30:0] product_qc;

  logic signed [30:0] term_ic;
  logic signed [30:0] term_qs;
  logic signed [30:0] term_is;
  logic signed [30:0] term_qc;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  bfc_clock_gate u_sample_gate (
    .clk(clk),
    .enable(in_valid | rst),
    .scan_en(scan_en),
    .gated_clk(sample_clk)
  );

  bfc_clock_gate u_phase_gate (
    .clk(clk),
    .enable((in_valid & in_15khz) | rst),
    .scan_en(scan_en),
    .gated_clk(phase_clk)
  );

  bfc_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_enable | rst),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  bfc_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_enable | rst),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  // phase accumulator, holding the phase of the next input
  always_ff @(posedge phase_clk) begin
    phase <= in_restart ? restart_increment : phase + increment;
  end

  // quarter-wave table
  assign angle = phase[15:6];

  bfc_sine_table u_table (
    .index(angle[7:0]),
    .sine(table_sine),
    .cosine(table_cosine)
  );

  // the restart takes the phase 0 entry last, so that the tag drives no table input
  bfc_sine_table u_start (
    .index(8'd0),
    .sine(start_sine),
    .cosine(start_cosine)
  );

  always_ff @(posedge phase_clk) begin
    if (in_restart) begin
      sine_magnitude <= start_sine;
      cosine_magnitude <= start_cosine;
      sine_negative <= 1'b0;
      cosine_negative <= 1'b0;
    end else begin
      sine_magnitude <= angle[8] ? table_cosine : table_sine;
      cosine_magnitude <= angle[8] ? table_sine : table_cosine;
      sine_negative <= angle[9];
      cosine_negative <= angle[9] ^ angle[8];
    end
  end

  // input sample, held until the next input
  always_ff @(posedge sample_clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
  end

  // rotate products
  always_ff @(posedge product_clk) begin
    product_ic <= sample_i * $signed({1'b0, cosine_magnitude});
    product_qs <= sample_q * $signed({1'b0, sine_magnitude});
    product_is <= sample_i * $signed({1'b0, sine_magnitude});
    product_qc <= sample_q * $signed({1'b0, cosine_magnitude});
  end

  // the signs are read from the table registers a cycle late, which is safe because
  // the next input at 15 kHz comes at least eight cycles after this one
  assign term_ic = cosine_negative ? ~product_ic : product_ic;
  assign term_qs = sine_negative ? product_qs : ~product_qs;
  assign term_is = sine_negative ? ~product_is : product_is;
  assign term_qc = cosine_negative ? ~product_qc : product_qc;

  // ones' complement terms take their missing one with the rounding constant
  assign sum_i = 32'(term_ic) + 32'(term_qs) + 32'(cosine_negative) + 32'(!sine_negative) + 32'sd16384;
  assign sum_q = 32'(term_is) + 32'(term_qc) + 32'(sine_negative) + 32'(cosine_negative) + 32'sd16384;

  always_ff @(posedge sum_clk) begin
    out_i <= 17'(sum_i >>> 15);
    out_q <= 17'(sum_q >>> 15);
  end

endmodule
