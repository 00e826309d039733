module bfc_control import bfc_pkg::*; #(parameter int NUM_LANES = 3) (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic [1:0] ring_in_resp,
  input  logic [3:0] ring_in_hop,
  input  logic ring_in_write,
  input  logic [9:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [1:0] ring_out_resp,
  output logic [3:0] ring_out_hop,
  output logic ring_out_write,
  output logic [9:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic slot_tag,
  input  logic slot_subframe_tag,
  output logic [NUM_LANES-1:0] lane_apply,
  output logic [NUM_LANES*160-1:0] lane_shadow_weights,
  output lane_config_t [NUM_LANES-1:0] lane_pending,
  input  logic overrun_event,
  input  logic [NUM_LANES-1:0] read_drop_event,
  input  logic [NUM_LANES-1:0] short_symbol_event,
  input  logic [NUM_LANES-1:0] lane_numerology_active,
  input  logic [NUM_LANES-1:0] lane_complete);

  logic access_req;
  logic access_write;
  logic [RING_ADDR_W-1:0] access_addr;
  logic [RING_DATA_W-1:0] access_data;
  logic access_ack;
  logic access_error;
  logic [RING_DATA_W-1:0] access_rdata;
  logic core_reset_hold;

  bfc_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_resp(ring_in_resp),
    .ring_in_hop(ring_in_hop),
    .ring_in_write(ring_in_write),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_resp(ring_out_resp),
    .ring_out_hop(ring_out_hop),
    .ring_out_write(ring_out_write),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .access_req(access_req),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_data(access_data),
    .access_ack(access_ack),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .core_reset(core_reset_hold));

  bfc_core_regs #(.NUM_LANES(NUM_LANES)) u_core_regs (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .access_req(access_req),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_data(access_data),
    .access_ack(access_ack),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .core_reset_hold(core_reset_hold),
    .slot_tag(slot_tag),
    .slot_subframe_tag(slot_subframe_tag),
    .lane_apply(lane_apply),
    .lane_shadow_weights(lane_shadow_weights),
    .lane_pending(lane_pending),
    .overrun_event(overrun_event),
    .read_drop_event(read_drop_event),
    .short_symbol_event(short_symbol_event),
    .lane_numerology_active(lane_numerology_active),
    .lane_complete(lane_complete));

endmodule
