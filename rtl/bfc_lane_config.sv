module bfc_lane_config import bfc_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [4:0] offset,
  input  logic [25:0] write_data,
  output logic write_refused,
  output logic read_refused,
  output logic [25:0] read_data,
  input  logic slot_tag,
  input  logic slot_subframe_tag,
  output logic apply,
  output logic [8*2*WEIGHT_W-1:0] shadow_weights,
  output lane_config_t pending,
  input  logic short_symbol_event,
  input  logic numerology_active,
  input  logic complete);

  localparam logic [4:0] SCALE = 5'h08;
  localparam logic [4:0] NCO_INCREMENT = 5'h09;
  localparam logic [4:0] NUMEROLOGY = 5'h0A;
  localparam logic [4:0] GRID_WORDS = 5'h0B;
  localparam logic [4:0] PREFIX_FIRST = 5'h0C;
  localparam logic [4:0] PREFIX_NORMAL = 5'h0D;
  localparam logic [4:0] SYMBOLS = 5'h0E;
  localparam logic [4:0] COMMIT = 5'h0F;
  localparam logic [4:0] SHORT_SYMBOLS = 5'h10;
  localparam logic [4:0] LANE_STATUS = 5'h11;

  lane_config_t shadow;
  logic armed;
  logic [15:0] short_symbols;
  logic [7:0] apply_count;
  logic shadow_offset;
  logic bad_grid_words;
  logic bad_symbols;
  logic write_accepted;
  logic eligible;

  // refusal
  assign shadow_offset = offset <= SYMBOLS;
  assign bad_grid_words = write_data[9:0] == 10'd0 || write_data[9:0] > 10'd512;
  assign bad_symbols = write_data[4:0] == 5'd0;
  assign read_refused = offset > LANE_STATUS;
  always_comb begin
    write_refused = read_refused;
    if (offset == LANE_STATUS) begin
      write_refused = 1'b1;
    end
    if (armed && shadow_offset) begin
      write_refused = 1'b1;
    end
    if (offset == GRID_WORDS && bad_grid_words) begin
      write_refused = 1'b1;
    end
    if (offset == SYMBOLS && bad_symbols) begin
      write_refused = 1'b1;
    end
  end
  assign write_accepted = write_enable && !write_refused;

  // set clocks
  // The shadow set changes only with an accepted write and the pending set only with an apply, so each
  // is clocked only then (or in the reset), and neither repeats that condition. The armed flag and the
  // counters stay on the free clock.
  logic shadow_clk;
  logic pending_clk;

  bfc_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(write_accepted | rst),
    .scan_en(scan_en),
    .gated_clk(shadow_clk));

  bfc_clock_gate u_pending_gate (
    .clk(clk),
    .enable(apply | rst),
    .scan_en(scan_en),
    .gated_clk(pending_clk));

  // shadow set
  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow_weights <= '0;
      shadow <= LANE_CONFIG_RESET;
    end else begin
      case (offset)
        SCALE: shadow.scale <= write_data[15:0];
        NCO_INCREMENT: shadow.nco_increment <= write_data[15:0];
        NUMEROLOGY: shadow.numerology_15khz <= write_data[0];
        GRID_WORDS: shadow.grid_words <= write_data[9:0];
        PREFIX_FIRST: shadow.prefix_first <= write_data[11:0];
        PREFIX_NORMAL: shadow.prefix_normal <= write_data[11:0];
        SYMBOLS: shadow.symbols <= write_data[4:0];
        default: begin
          // constant slices: a variable part-select comes out of netlist writers with a negative base, which one simulator gets wrong
          for (int weight = 0; weight < 8; weight++) begin
            if (offset == 5'(weight)) begin
              shadow_weights[weight*2*WEIGHT_W +: 2*WEIGHT_W] <= {write_data[16 +: WEIGHT_W], write_data[0 +: WEIGHT_W]};
            end
          end
        end
      endcase
    end
  end

  // commit and apply
  assign eligible = slot_subframe_tag || (!pending.numerology_15khz && !shadow.numerology_15khz);
  assign apply = slot_tag && armed && eligible;

  // a commit write in the cycle of an apply still wins, after the copy below
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (write_accepted && offset == COMMIT) begin
      armed <= write_data[0];
    end else if (apply) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      pending <= LANE_CONFIG_RESET;
    end else begin
      pending <= shadow;
    end
  end

  bfc_ctrl_counter u_short_symbols (
    .clk(clk),
    .rst(rst),
    .clear(write_accepted && offset == SHORT_SYMBOLS),
    .count(short_symbol_event),
    .value(short_symbols));

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_count <= '0;
    end else if (apply) begin
      apply_count <= apply_count + 8'd1;
    end
  end

  // read back
  always_comb begin
    read_data = '0;
    case (offset)
      SCALE: read_data[15:0] = shadow.scale;
      NCO_INCREMENT: read_data[15:0] = shadow.nco_increment;
      NUMEROLOGY: read_data[0] = shadow.numerology_15khz;
      GRID_WORDS: read_data[9:0] = shadow.grid_words;
      PREFIX_FIRST: read_data[11:0] = shadow.prefix_first;
      PREFIX_NORMAL: read_data[11:0] = shadow.prefix_normal;
      SYMBOLS: read_data[4:0] = shadow.symbols;
      COMMIT: read_data[0] = armed;
      SHORT_SYMBOLS: read_data[15:0] = short_symbols;
      LANE_STATUS: begin
        read_data[1:0] = {complete, numerology_active};
        read_data[15:8] = apply_count;
      end
      default: begin
        if (offset < SCALE) begin
          read_data[0 +: WEIGHT_W] = shadow_weights[offset[2:0]*2*WEIGHT_W +: WEIGHT_W];
          read_data[16 +: WEIGHT_W] = shadow_weights[offset[2:0]*2*WEIGHT_W+WEIGHT_W +: WEIGHT_W];
        end
      end
    endcase
  end

endmodule
