module bfc_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         ant_valid,
  input  logic [255:0] ant_data,
  input  logic         slot_strobe,
  input  logic         slot_subframe,
  output logic         sample_valid,
  output logic [2:0]   sample_antenna,
  output logic [31:0]  sample,
  output logic         slot_tag,
  output logic         slot_subframe_tag,
  output logic         overrun_event
);

  logic         accept_open;
  logic         accept;
  logic         sequence_valid;
  logic [2:0]   antenna;
  logic [255:0] ant_vec;
  logic         vec_tag;
  logic         vec_subframe;
  logic         strobe_pending;
  logic         subframe_pending;

  // acceptance
  // accept_open is precomputed one cycle ahead so that the 256-bit load
  // enable is a single gate behind the west input pins
  assign accept = ant_valid & accept_open & ~rst;

  always_ff @(posedge clk)
    if (rst)
      accept_open <= 1'b1;
    else
      accept_open <= ~accept & (~sequence_valid | antenna[2] & antenna[1]);

  always_ff @(posedge clk)
    if (rst)
      overrun_event <= 1'b0;
    else
      overrun_event <= ant_valid & ~accept_open;

  // west capture register
  always_ff @(posedge clk)
    if (accept)
      ant_vec <= ant_data;

  // slot strobe
  always_ff @(posedge clk)
    if (rst) begin
      strobe_pending   <= 1'b0;
      subframe_pending <= 1'b0;
    end else if (accept) begin
      strobe_pending   <= 1'b0;
      subframe_pending <= 1'b0;
    end else if (slot_strobe) begin
      strobe_pending   <= 1'b1;
      subframe_pending <= subframe_pending | slot_subframe;
    end

  always_ff @(posedge clk)
    if (accept) begin
      vec_tag      <= strobe_pending | slot_strobe;
      vec_subframe <= subframe_pending | slot_strobe & slot_subframe;
    end

  // antenna sequencer
  always_ff @(posedge clk)
    if (rst) begin
      sequence_valid <= 1'b0;
      antenna        <= 3'd0;
    end else if (accept) begin
      sequence_valid <= 1'b1;
      antenna        <= 3'd0;
    end else if (sequence_valid) begin
      sequence_valid <= antenna != 3'd7;
      antenna        <= antenna + 3'd1;
    end

  // shared sample register
  always_ff @(posedge clk)
    if (rst) begin
      sample_valid      <= 1'b0;
      slot_tag          <= 1'b0;
      slot_subframe_tag <= 1'b0;
    end else begin
      sample_valid      <= sequence_valid;
      slot_tag          <= sequence_valid & antenna == 3'd0 & vec_tag;
      slot_subframe_tag <= sequence_valid & antenna == 3'd0 & vec_tag & vec_subframe;
    end

  always_ff @(posedge clk) begin
    sample_antenna <= antenna;
    sample         <= ant_vec[32*antenna +: 32];
  end

endmodule
