module bfc
  import bfc_pkg::*;
#(
  parameter int NUM_LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ant_valid,
  input  logic [255:0]           ant_data,
  input  logic                   slot_strobe,
  input  logic                   slot_subframe,
  input  logic                   fft_rd_en,
  input  logic [lane_code_bits(NUM_LANES)-1:0] fft_rd_lane,
  input  logic [8:0]             fft_rd_addr,
  output logic                   fft_rd_valid,
  output logic [255:0]           fft_rd_data,
  output logic [NUM_LANES-1:0]   fft_sym_ready,
  input  logic                   ring_in_valid,
  input  logic [1:0]             ring_in_resp,
  input  logic [RING_HOP_W-1:0]  ring_in_hop,
  input  logic                   ring_in_write,
  input  logic [RING_ADDR_W-1:0] ring_in_addr,
  input  logic [RING_DATA_W-1:0] ring_in_data,
  output logic                   ring_out_valid,
  output logic [1:0]             ring_out_resp,
  output logic [RING_HOP_W-1:0]  ring_out_hop,
  output logic                   ring_out_write,
  output logic [RING_ADDR_W-1:0] ring_out_addr,
  output logic [RING_DATA_W-1:0] ring_out_data,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [scan_chains(NUM_LANES)-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [scan_chains(NUM_LANES)-1:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // core reset regions
  localparam int REGION_INPUT = 0;
  localparam int REGION_READ  = 1;
  localparam int REGION_REGS  = 2;
  localparam int REGION_LANE  = 3;

  logic [NUM_LANES+2:0] rst;

  bfc_reset #(
    .REGIONS (NUM_LANES + 3)
  ) u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // antenna input and sequencer
  logic        sample_valid;
  logic [2:0]  sample_antenna;
  logic [31:0] sample;
  logic        slot_tag;
  logic        slot_subframe_tag;
  logic        overrun_event;

  bfc_input u_input (
    .clk               (clk),
    .rst               (rst[REGION_INPUT]),
    .ant_valid         (ant_valid),
    .ant_data          (ant_data),
    .slot_strobe       (slot_strobe),
    .slot_subframe     (slot_subframe),
    .sample_valid      (sample_valid),
    .sample_antenna    (sample_antenna),
    .sample            (sample),
    .slot_tag          (slot_tag),
    .slot_subframe_tag (slot_subframe_tag),
    .overrun_event     (overrun_event)
  );

  // ring node and registers
  logic [NUM_LANES-1:0]        lane_apply;
  logic [NUM_LANES*160-1:0]    lane_shadow_weights;
  lane_config_t [NUM_LANES-1:0] lane_pending;
  logic [NUM_LANES-1:0]        read_drop_event;
  logic [NUM_LANES-1:0]        short_symbol_event;
  logic [NUM_LANES-1:0]        lane_numerology_active;
  logic [NUM_LANES-1:0]        lane_complete;

  bfc_control #(
    .NUM_LANES (NUM_LANES)
  ) u_control (
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .ring_in_valid          (ring_in_valid),
    .ring_in_resp           (ring_in_resp),
    .ring_in_hop            (ring_in_hop),
    .ring_in_write          (ring_in_write),
    .ring_in_addr           (ring_in_addr),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_resp          (ring_out_resp),
    .ring_out_hop           (ring_out_hop),
    .ring_out_write         (ring_out_write),
    .ring_out_addr          (ring_out_addr),
    .ring_out_data          (ring_out_data),
    .clk                    (clk),
    .rst                    (rst[REGION_REGS]),
    .scan_en                (scan_en),
    .slot_tag               (slot_tag),
    .slot_subframe_tag      (slot_subframe_tag),
    .lane_apply             (lane_apply),
    .lane_shadow_weights    (lane_shadow_weights),
    .lane_pending           (lane_pending),
    .overrun_event          (overrun_event),
    .read_drop_event        (read_drop_event),
    .short_symbol_event     (short_symbol_event),
    .lane_numerology_active (lane_numerology_active),
    .lane_complete          (lane_complete)
  );

  // beam lanes
  logic [NUM_LANES-1:0]        read_request;
  logic [8:0]                  read_address;
  logic [NUM_LANES-1:0][255:0] lane_read_data;
  logic [NUM_LANES-1:0]        lane_read_ok;
  logic [NUM_LANES-1:0]        lane_tag_event;
  logic [NUM_LANES-1:0][4:0]   lane_symbol_count;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    bfc_lane u_lane (
      .clk                (clk),
      .rst                (rst[REGION_LANE + lane]),
      .scan_en            (scan_en),
      .sample_valid       (sample_valid),
      .sample_antenna     (sample_antenna),
      .sample             (sample),
      .sample_tag         (slot_tag),
      .apply              (lane_apply[lane]),
      .shadow_weights     (lane_shadow_weights[160*lane +: 160]),
      .pending            (lane_pending[lane]),
      .read_request       (read_request[lane]),
      .read_address       (read_address),
      .read_data          (lane_read_data[lane]),
      .read_ok            (lane_read_ok[lane]),
      .complete           (lane_complete[lane]),
      .short_symbol_event (short_symbol_event[lane]),
      .numerology_15khz   (lane_numerology_active[lane]),
      .tag_event          (lane_tag_event[lane]),
      .symbol_count       (lane_symbol_count[lane])
    );
  end

  // east read port
  bfc_read_path #(
    .NUM_LANES (NUM_LANES)
  ) u_read_path (
    .clk             (clk),
    .rst             (rst[REGION_READ]),
    .scan_en         (scan_en),
    .fft_rd_en       (fft_rd_en),
    .fft_rd_lane     (fft_rd_lane),
    .fft_rd_addr     (fft_rd_addr),
    .fft_rd_valid    (fft_rd_valid),
    .fft_rd_data     (fft_rd_data),
    .fft_sym_ready   (fft_sym_ready),
    .read_request    (read_request),
    .read_address    (read_address),
    .lane_read_data  (lane_read_data),
    .lane_read_ok    (lane_read_ok),
    .lane_complete   (lane_complete),
    .read_drop_event (read_drop_event),
    .lane_tag_event         (lane_tag_event),
    .lane_broken_event      (short_symbol_event),
    .lane_symbol_count      (lane_symbol_count),
    .lane_numerology_active (lane_numerology_active),
    .slot_tag               (slot_tag),
    .slot_subframe_tag      (slot_subframe_tag)
  );

endmodule
