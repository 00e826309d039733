module bfc_lane
  import bfc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       sample_valid,
  input  logic [2:0]                 sample_antenna,
  input  logic [31:0]                sample,
  input  logic                       sample_tag,
  input  logic                       apply,
  input  logic [8*2*WEIGHT_W-1:0]    shadow_weights,
  input  lane_config_t               pending,
  input  logic                       read_request,
  input  logic [8:0]                 read_address,
  output logic [255:0]               read_data,
  output logic                       read_ok,
  output logic                       complete,
  output logic                       short_symbol_event,
  output logic                       numerology_15khz,
  output logic                       tag_event,
  output logic [4:0]                 symbol_count
);

  // beam sum
  logic               mac_valid;
  logic               mac_tag;
  logic               mac_apply;
  logic signed [29:0] mac_sum_i;
  logic signed [29:0] mac_sum_q;

  bfc_mac #(
    .WEIGHT_W (WEIGHT_W)
  ) u_mac (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (sample_valid),
    .in_antenna     (sample_antenna),
    .in_tag         (sample_tag),
    .in_apply       (apply),
    .in_sample      (sample),
    .shadow_weights (shadow_weights),
    .out_valid      (mac_valid),
    .out_tag        (mac_tag),
    .out_apply      (mac_apply),
    .out_sum_i      (mac_sum_i),
    .out_sum_q      (mac_sum_q)
  );

  // requantizer
  logic               requant_valid;
  logic               requant_tag;
  logic               requant_apply;
  logic signed [15:0] requant_i;
  logic signed [15:0] requant_q;

  bfc_requant u_requant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (mac_valid),
    .in_tag        (mac_tag),
    .in_apply      (mac_apply),
    .in_i          (mac_sum_i),
    .in_q          (mac_sum_q),
    .pending_scale (pending.scale),
    .out_valid     (requant_valid),
    .out_tag       (requant_tag),
    .out_apply     (requant_apply),
    .out_i         (requant_i),
    .out_q         (requant_q)
  );

  // resampler
  logic               resampler_valid;
  logic               resampler_tag;
  logic               resampler_apply;
  logic signed [15:0] resampler_i;
  logic signed [15:0] resampler_q;

  bfc_resampler u_resampler (
    .clk                      (clk),
    .rst                      (rst),
    .scan_en                  (scan_en),
    .in_valid                 (requant_valid),
    .in_tag                   (requant_tag),
    .in_apply                 (requant_apply),
    .in_i                     (requant_i),
    .in_q                     (requant_q),
    .pending_nco_increment    (pending.nco_increment),
    .pending_numerology_15khz (pending.numerology_15khz),
    .out_valid                (resampler_valid),
    .out_tag                  (resampler_tag),
    .out_apply                (resampler_apply),
    .out_i                    (resampler_i),
    .out_q                    (resampler_q)
  );

  // symbol timing
  logic        timing_valid;
  logic [31:0] timing_sample;
  logic [8:0]  timing_word;
  logic [2:0]  timing_slot;
  logic        timing_last;

  bfc_symbol_timing u_symbol_timing (
    .clk                      (clk),
    .rst                      (rst),
    .scan_en                  (scan_en),
    .in_valid                 (resampler_valid),
    .in_tag                   (resampler_tag),
    .in_apply                 (resampler_apply),
    .in_i                     (resampler_i),
    .in_q                     (resampler_q),
    .pending_numerology_15khz (pending.numerology_15khz),
    .pending_grid_words       (pending.grid_words),
    .pending_prefix_first     (pending.prefix_first),
    .pending_prefix_normal    (pending.prefix_normal),
    .pending_symbols          (pending.symbols),
    .out_valid                (timing_valid),
    .out_sample               (timing_sample),
    .out_word                 (timing_word),
    .out_slot                 (timing_slot),
    .out_last                 (timing_last),
    .out_broken               (short_symbol_event),
    .numerology_15khz         (numerology_15khz),
    .symbol_count             (symbol_count)
  );

  // a tagged sample taken by symbol timing
  assign tag_event = resampler_valid & resampler_tag;

  // word assembly
  logic         write_valid;
  logic [8:0]   write_address;
  logic [255:0] write_data;
  logic [8:0]   last_word;

  bfc_word_assembly u_word_assembly (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (timing_valid),
    .in_sample     (timing_sample),
    .in_word       (timing_word),
    .in_slot       (timing_slot),
    .in_last       (timing_last),
    .in_broken     (short_symbol_event),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .complete      (complete),
    .last_word     (last_word)
  );

  // read channel between the two srams
  logic [1:0]        sram_enable;
  logic [1:0]        sram_write;
  logic [1:0][7:0]   sram_address;
  logic [1:0][255:0] sram_read_data;

  bfc_lane_channel u_channel (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .read_request   (read_request),
    .read_address   (read_address),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .complete       (complete),
    .last_word      (last_word),
    .sram_enable    (sram_enable),
    .sram_write     (sram_write),
    .sram_address   (sram_address),
    .sram_read_data (sram_read_data),
    .read_data      (read_data),
    .read_ok        (read_ok)
  );

  // symbol buffer, words 0 to 255 in sram 0
  for (genvar index = 0; index < 2; index++) begin : g_sram
    bfc_sram u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (sram_enable[index]),
      .write      (sram_write[index]),
      .address    (sram_address[index]),
      .write_data (write_data),
      .read_data  (sram_read_data[index])
    );
  end

endmodule
