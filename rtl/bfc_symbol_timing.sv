module bfc_symbol_timing
  import bfc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_tag,
  input  logic        in_apply,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        pending_numerology_15khz,
  input  logic [9:0]  pending_grid_words,
  input  logic [11:0] pending_prefix_first,
  input  logic [11:0] pending_prefix_normal,
  input  logic [4:0]  pending_symbols,
  output logic        out_valid,
  output logic [31:0] out_sample,
  output logic [8:0]  out_word,
  output logic [2:0]  out_slot,
  output logic        out_last,
  output logic        out_broken,
  output logic        numerology_15khz,
  output logic [4:0]  symbol_count
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    PREFIX = 2'd1,
    USEFUL = 2'd2
  } phase_t;

  logic [8:0]  last_word;
  logic [11:0] prefix_first;
  logic [11:0] prefix_normal;
  logic [4:0]  symbols;

  phase_t      phase;
  logic [11:0] count;
  logic [4:0]  symbol;

  // symbols ended since the tag, for the read port's status words
  assign symbol_count = symbol;

  // active set, swapped in by the tagged sample that carries apply
  logic        swap;
  logic [11:0] prefix_first_now;

  assign swap             = in_valid & in_tag & in_apply;
  assign prefix_first_now = swap ? pending_prefix_first : prefix_first;

  // The active set changes only with a swap, and the counters and the sample registers only with an
  // input sample, which comes once in 8 cycles at 30 kHz and once in 16 at 15 kHz: each group is
  // clocked only then (or in the reset), and its registers do not test that condition again. The
  // output flags stay on the free clock.
  logic set_clk;
  logic sample_clk;

  bfc_clock_gate u_set_gate (
    .clk(clk),
    .enable(swap | rst),
    .scan_en(scan_en),
    .gated_clk(set_clk));

  bfc_clock_gate u_sample_gate (
    .clk(clk),
    .enable(in_valid | rst),
    .scan_en(scan_en),
    .gated_clk(sample_clk));

  always_ff @(posedge set_clk)
    if (rst) begin
      numerology_15khz <= LANE_CONFIG_RESET.numerology_15khz;
      last_word        <= 9'(LANE_CONFIG_RESET.grid_words - 10'd1);
      prefix_first     <= LANE_CONFIG_RESET.prefix_first;
      prefix_normal    <= LANE_CONFIG_RESET.prefix_normal;
      symbols          <= LANE_CONFIG_RESET.symbols;
    end else begin
      numerology_15khz <= pending_numerology_15khz;
      last_word        <= 9'(pending_grid_words - 10'd1);
      prefix_first     <= pending_prefix_first;
      prefix_normal    <= pending_prefix_normal;
      symbols          <= pending_symbols;
    end

  // position of an untagged sample
  logic [11:0] count_next;
  logic [11:0] prefix_length;
  logic        prefix_end;
  logic        symbol_end;
  logic        slot_end;

  assign count_next    = count + 12'd1;
  assign prefix_length = symbol == 5'd0 ? prefix_first : prefix_normal;
  assign prefix_end    = count_next == prefix_length;
  assign symbol_end    = count[11:3] == last_word & count[2:0] == 3'd7;
  assign slot_end      = symbol + 5'd1 == symbols;

  // a tagged sample is sample 0 of the half subframe, in the first prefix
  // or, with no first prefix, in symbol 0
  logic tag_useful;
  logic tag_prefix_end;

  assign tag_useful     = prefix_first_now == 12'd0;
  assign tag_prefix_end = prefix_first_now == 12'd1;

  // counters
  always_ff @(posedge sample_clk)
    if (rst) begin
      phase  <= IDLE;
      count  <= 12'd0;
      symbol <= 5'd0;
    end else if (in_tag) begin
      symbol <= 5'd0;
      phase  <= tag_useful | tag_prefix_end ? USEFUL : PREFIX;
      count  <= tag_prefix_end ? 12'd0 : 12'd1;
    end else begin
      case (phase)
        PREFIX:
          if (prefix_end) begin
            phase <= USEFUL;
            count <= 12'd0;
          end else begin
            count <= count_next;
          end
        USEFUL:
          if (symbol_end) begin
            count  <= 12'd0;
            symbol <= symbol + 5'd1;
            if (slot_end)
              phase <= IDLE;
            else if (prefix_normal != 12'd0)
              phase <= PREFIX;
          end else begin
            count <= count_next;
          end
        default:
          phase <= IDLE;
      endcase
    end

  // output register
  always_ff @(posedge clk)
    if (rst) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      out_broken <= 1'b0;
    end else begin
      out_valid  <= in_valid & (in_tag ? tag_useful : phase == USEFUL);
      out_last   <= in_valid & ~in_tag & phase == USEFUL & symbol_end;
      out_broken <= in_valid & in_tag & phase == USEFUL & count != 12'd0;
    end

  always_ff @(posedge sample_clk) begin
    out_sample <= {in_q, in_i};
    out_word   <= in_tag ? 9'd0 : count[11:3];
    out_slot   <= in_tag ? 3'd0 : count[2:0];
  end

endmodule
