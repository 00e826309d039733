module bfc_symbol_timing
  import bfc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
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
  output logic        numerology_15khz
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    PREFIX = 2'd1,
    USEFUL = 2'd2
  } phase_t;

  logic [9:0]  grid_words;
  logic [11:0] prefix_first;
  logic [11:0] prefix_normal;
  logic [4:0]  symbols;

  phase_t      phase;
  logic [11:0] count;
  logic [4:0]  symbol;

  // active set, swapped in by the tagged sample that carries apply
  logic        swap;
  logic [9:0]  grid_words_now;
  logic [11:0] prefix_first_now;
  logic [11:0] prefix_normal_now;
  logic [4:0]  symbols_now;

  assign swap              = in_valid & in_tag & in_apply;
  assign grid_words_now    = swap ? pending_grid_words : grid_words;
  assign prefix_first_now  = swap ? pending_prefix_first : prefix_first;
  assign prefix_normal_now = swap ? pending_prefix_normal : prefix_normal;
  assign symbols_now       = swap ? pending_symbols : symbols;

  always_ff @(posedge clk)
    if (rst) begin
      numerology_15khz <= LANE_CONFIG_RESET.numerology_15khz;
      grid_words       <= LANE_CONFIG_RESET.grid_words;
      prefix_first     <= LANE_CONFIG_RESET.prefix_first;
      prefix_normal    <= LANE_CONFIG_RESET.prefix_normal;
      symbols          <= LANE_CONFIG_RESET.symbols;
    end else if (swap) begin
      numerology_15khz <= pending_numerology_15khz;
      grid_words       <= pending_grid_words;
      prefix_first     <= pending_prefix_first;
      prefix_normal    <= pending_prefix_normal;
      symbols          <= pending_symbols;
    end

  // position of the incoming sample
  // a tag restarts the half subframe at sample 0, in the first prefix
  // or, with no first prefix, in symbol 0
  phase_t      phase_in;
  logic [11:0] count_in;
  logic [4:0]  symbol_in;

  always_comb
    if (in_tag) begin
      phase_in  = prefix_first_now == 12'd0 ? USEFUL : PREFIX;
      count_in  = 12'd0;
      symbol_in = 5'd0;
    end else begin
      phase_in  = phase;
      count_in  = count;
      symbol_in = symbol;
    end

  logic [11:0] prefix_length;
  logic [8:0]  last_word;
  logic        prefix_end;
  logic        symbol_end;
  logic        slot_end;

  assign prefix_length = symbol_in == 5'd0 ? prefix_first_now : prefix_normal_now;
  assign last_word     = 9'(grid_words_now - 10'd1);
  assign prefix_end    = count_in + 12'd1 == prefix_length;
  assign symbol_end    = count_in[11:3] == last_word & count_in[2:0] == 3'd7;
  assign slot_end      = symbol_in + 5'd1 == symbols_now;

  // counters
  always_ff @(posedge clk)
    if (rst) begin
      phase  <= IDLE;
      count  <= 12'd0;
      symbol <= 5'd0;
    end else if (in_valid) begin
      symbol <= symbol_in;
      count  <= count_in + 12'd1;
      phase  <= phase_in;
      case (phase_in)
        PREFIX:
          if (prefix_end) begin
            count <= 12'd0;
            phase <= USEFUL;
          end
        USEFUL:
          if (symbol_end) begin
            count  <= 12'd0;
            symbol <= symbol_in + 5'd1;
            if (slot_end)
              phase <= IDLE;
            else if (prefix_normal_now != 12'd0)
              phase <= PREFIX;
          end
        default:
          count <= 12'd0;
      endcase
    end

  // output register
  always_ff @(posedge clk)
    if (rst) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      out_broken <= 1'b0;
    end else begin
      out_valid  <= in_valid & phase_in == USEFUL;
      out_last   <= in_valid & phase_in == USEFUL & symbol_end;
      out_broken <= in_valid & in_tag & phase == USEFUL & count != 12'd0;
    end

  always_ff @(posedge clk) begin
    out_sample <= {in_q, in_i};
    out_word   <= count_in[11:3];
    out_slot   <= count_in[2:0];
  end

endmodule
