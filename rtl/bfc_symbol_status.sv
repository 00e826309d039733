// Status of a lane's finished symbol, for the read port's status words.
//
// The running counts follow the lane's symbol timing: tags counts the tagged samples it takes,
// broken counts the symbols it discards, from the last ready on. At the edge at which the lane's
// fft_sym_ready rises, the finished symbol's index, its numerology and both counts are taken, and
// held until the next rise. The symbol timing's counters cannot move in the three cycles between
// the symbol's last useful sample and that rise, since its next sample comes at least eight
// cycles after the last.
module bfc_symbol_status (
  input  logic        clk,
  input  logic        rst,
  input  logic        tag,
  input  logic        subframe,
  input  logic        broken,
  input  logic        rise,
  input  logic [4:0]  symbol_count,
  input  logic        numerology_15khz,
  output logic [15:0] status
);

  logic [3:0] tags;
  logic [2:0] broken_count;

  always_ff @(posedge clk)
    if (rst)
      tags <= 4'd0;
    else if (tag)
      tags <= tags + 4'd1;

  always_ff @(posedge clk)
    if (rst | rise)
      broken_count <= 3'd0;
    else if (broken & broken_count != 3'd7)
      broken_count <= broken_count + 3'd1;

  // seen, broken count, tag count, half subframe, numerology and symbol index
  logic        held_seen;
  logic [2:0]  held_broken;
  logic [3:0]  held_tags;
  logic        held_second;
  logic        held_numerology;
  logic [4:0]  held_symbol;

  always_ff @(posedge clk)
    if (rst) begin
      held_seen       <= 1'b0;
      held_broken     <= 3'd0;
      held_tags       <= 4'd0;
      held_second     <= 1'b0;
      held_numerology <= 1'b0;
      held_symbol     <= 5'd0;
    end else if (rise) begin
      held_seen       <= 1'b1;
      held_broken     <= broken_count;
      held_tags       <= tags;
      held_second     <= ~subframe;
      held_numerology <= numerology_15khz;
      held_symbol     <= symbol_count - 5'd1;
    end

  assign status = {held_seen, held_broken, held_tags, 1'b0, held_second, held_numerology, held_symbol};

endmodule
