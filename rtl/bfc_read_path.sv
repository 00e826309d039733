module bfc_read_path
  import bfc_pkg::*;
#(
  parameter int NUM_LANES = 3
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          fft_rd_en,
  input  logic [lane_code_bits(NUM_LANES)-1:0] fft_rd_lane,
  input  logic [8:0]                    fft_rd_addr,
  output logic                          fft_rd_valid,
  output logic [255:0]                  fft_rd_data,
  output logic [NUM_LANES-1:0]          fft_sym_ready,
  output logic [NUM_LANES-1:0]          read_request,
  output logic [8:0]                    read_address,
  input  logic [NUM_LANES-1:0][255:0]   lane_read_data,
  input  logic [NUM_LANES-1:0]          lane_read_ok,
  input  logic [NUM_LANES-1:0]          lane_complete,
  output logic [NUM_LANES-1:0]          read_drop_event,
  input  logic [NUM_LANES-1:0]          lane_tag_event,
  input  logic [NUM_LANES-1:0]          lane_broken_event,
  input  logic [NUM_LANES-1:0][4:0]     lane_symbol_count,
  input  logic [NUM_LANES-1:0]          lane_numerology_active,
  input  logic                          slot_tag,
  input  logic                          slot_subframe_tag
);

  localparam int LANE_BITS = lane_code_bits(NUM_LANES);
  localparam int STATUS_CODE = status_code(NUM_LANES);

  // request capture
  logic                 request_valid;
  logic [LANE_BITS-1:0] request_lane;

  always_ff @(posedge clk)
    if (rst)
      request_valid <= 1'b0;
    else
      request_valid <= fft_rd_en;

  always_ff @(posedge clk) begin
    request_lane <= fft_rd_lane;
    read_address <= fft_rd_addr;
  end

  // a lane number at or above NUM_LANES selects nothing, so it returns
  // valid low and is not counted as a drop
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_select
    assign read_request[lane] = request_valid & request_lane == LANE_BITS'(lane);
  end

  // A request with the status code (3 for two or three lanes, 4 for four) reads the status word whose
  // number is the address: word w below NUM_LANES is lane w's status. Other words select nothing, and
  // so do codes above the status code.
  logic [NUM_LANES-1:0] status_request;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_status_select
    assign status_request[lane] = request_valid & request_lane == LANE_BITS'(STATUS_CODE) &
                                  read_address == 9'(lane);
  end

  // subframe flag of the last tag out of the input stage and of the last tag taken by the lanes
  // The lanes take a tag at edge e + 21, after the readies of the symbols before it, so those keep
  // their own flag. No reset is needed, since no symbol becomes ready before the first tag after a
  // reset. Every lane takes a tag at the same edge, so lane 0's tag stands for all of them.
  logic tag_subframe;
  logic lane_subframe;

  always_ff @(posedge clk)
    if (slot_tag)
      tag_subframe <= slot_subframe_tag;

  always_ff @(posedge clk)
    if (lane_tag_event[0])
      lane_subframe <= tag_subframe;

  // status of each lane's finished symbol, taken when its fft_sym_ready rises
  logic [NUM_LANES-1:0][15:0] lane_status;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_status
    bfc_symbol_status u_status (
      .clk              (clk),
      .rst              (rst),
      .tag              (lane_tag_event[lane]),
      .subframe         (lane_subframe),
      .broken           (lane_broken_event[lane]),
      .rise             (lane_complete[lane] & ~fft_sym_ready[lane]),
      .symbol_count     (lane_symbol_count[lane]),
      .numerology_15khz (lane_numerology_active[lane]),
      .status           (lane_status[lane])
    );
  end

  // lane select while the lane channels read, and status select alongside
  logic [NUM_LANES-1:0] lane_hit [3];
  logic [NUM_LANES-1:0] status_hit [3];

  always_ff @(posedge clk)
    if (rst) begin
      status_hit[0] <= '0;
      status_hit[1] <= '0;
      status_hit[2] <= '0;
    end else begin
      status_hit[0] <= status_request;
      status_hit[1] <= status_hit[0];
      status_hit[2] <= status_hit[1];
    end

  always_ff @(posedge clk)
    if (rst) begin
      lane_hit[0] <= '0;
      lane_hit[1] <= '0;
      lane_hit[2] <= '0;
    end else begin
      lane_hit[0] <= read_request;
      lane_hit[1] <= lane_hit[0];
      lane_hit[2] <= lane_hit[1];
    end

  // east N:1 stage
  logic         east_active;
  logic         east_ok;
  logic [255:0] east_data;
  logic [255:0] east_select;

  // A status word is taken at edge t + 4, in bits [15:0], with the upper bits 0.
  assign east_active = |lane_hit[2] | |status_hit[2];

  always_comb begin
    east_select = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_hit[2][lane])
        east_select = east_select | lane_read_data[lane];
      if (status_hit[2][lane])
        east_select[15:0] = east_select[15:0] | lane_status[lane];
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      east_ok         <= 1'b0;
      read_drop_event <= '0;
    end else begin
      east_ok         <= |(lane_hit[2] & lane_read_ok) | |status_hit[2];
      read_drop_event <= lane_hit[2] & ~lane_read_ok;
    end

  logic east_clk;

  bfc_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (east_active | rst),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge east_clk)
    east_data <= rst ? 256'd0 : east_select;

  // output registers
  logic output_clk;

  bfc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (east_ok | rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk)
    fft_rd_data <= rst ? 256'd0 : east_data;

  always_ff @(posedge clk)
    if (rst) begin
      fft_rd_valid  <= 1'b0;
      fft_sym_ready <= '0;
    end else begin
      fft_rd_valid  <= east_ok;
      fft_sym_ready <= lane_complete;
    end

endmodule
