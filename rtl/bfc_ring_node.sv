module bfc_ring_node import bfc_pkg::*; (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in_valid,
  input  logic [1:0] ring_in_resp,
  input  logic [RING_HOP_W-1:0] ring_in_hop,
  input  logic ring_in_write,
  input  logic [RING_ADDR_W-1:0] ring_in_addr,
  input  logic [RING_DATA_W-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic [1:0] ring_out_resp,
  output logic [RING_HOP_W-1:0] ring_out_hop,
  output logic ring_out_write,
  output logic [RING_ADDR_W-1:0] ring_out_addr,
  output logic [RING_DATA_W-1:0] ring_out_data,
  output logic access_req,
  output logic access_write,
  output logic [RING_ADDR_W-1:0] access_addr,
  output logic [RING_DATA_W-1:0] access_data,
  input  logic access_ack,
  input  logic access_error,
  input  logic [RING_DATA_W-1:0] access_rdata,
  input  logic core_reset);

  localparam logic [31:0] NODE_ID = 32'h4246_4331;

  logic ring_rst_pin;
  logic ring_rst_stage;
  logic ring_rst;
  logic ack_seen;
  logic core_in_reset;
  logic core_reset_seen;
  logic status_read;
  logic request;
  logic for_node;
  logic local_access;
  logic core_access;
  logic passing;
  logic busy;
  logic start;
  logic complete;
  logic give_up;
  logic [1:0] release_wait;
  logic response_pending;
  logic response_error;
  logic [RING_DATA_W-1:0] response_data;
  logic [RING_DATA_W-1:0] local_data;

  // ring reset, pin register and second stage
  always_ff @(posedge ring_clk) begin
    ring_rst_pin <= ring_rst_n;
    ring_rst_stage <= ring_rst_pin;
  end
  assign ring_rst = !ring_rst_stage;

  // crossings from the core
  bfc_sync u_ack_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(access_ack),
    .q(ack_seen));

  // not reset, so node status is right in the first cycle after a ring reset
  bfc_sync u_core_reset_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d(core_reset),
    .q(core_in_reset));

  // frame decode
  assign request = ring_in_valid && ring_in_resp == RESP_REQUEST;
  assign for_node = request && ring_in_hop == '0;
  assign local_access = for_node && ring_in_addr[RING_ADDR_W-1:1] == '0;
  assign core_access = for_node && !local_access;
  assign passing = ring_in_valid && !for_node;
  assign local_data = ring_in_addr[0] ? {30'd0, core_reset_seen, core_in_reset} : NODE_ID;
  assign status_read = local_access && ring_in_addr[0] && !ring_in_write;

  // sticky core reset flag, set by a ring reset because the node can't tell whether the core was
  // reset meanwhile
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      core_reset_seen <= 1'b1;
    end else if (core_in_reset) begin
      core_reset_seen <= 1'b1;
    end else if (status_read) begin
      core_reset_seen <= 1'b0;
    end
  end

  // core access
  assign busy = access_req || response_pending || ack_seen || release_wait != 2'd0;
  assign start = core_access && !busy && !core_in_reset;
  assign complete = access_req && ack_seen;
  assign give_up = access_req && !ack_seen && core_in_reset;

  always_ff @(posedge ring_clk) begin
    if (start) begin
      access_write <= ring_in_write;
      access_addr <= ring_in_addr;
      access_data <= ring_in_data;
    end
  end

  // after req falls the node waits two more cycles, so an ack already in the synchronizer
  // is seen before the next access can start
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      access_req <= 1'b0;
      release_wait <= 2'd0;
    end else if (start) begin
      access_req <= 1'b1;
    end else if (complete || give_up) begin
      access_req <= 1'b0;
      release_wait <= 2'd2;
    end else if (release_wait != 2'd0) begin
      release_wait <= release_wait - 2'd1;
    end
  end

  // pending response
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      response_pending <= 1'b0;
    end else if (complete || give_up) begin
      response_pending <= 1'b1;
    end else if (!ring_in_valid) begin
      response_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (complete || give_up) begin
      response_error <= give_up || access_error;
    end
    if (complete && !access_error && !access_write) begin
      response_data <= access_rdata;
    end else if (complete || give_up) begin
      response_data <= access_data;
    end
  end

  // output slot
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_resp <= RESP_REQUEST;
      ring_out_hop <= '0;
      ring_out_write <= 1'b0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else if (passing) begin
      ring_out_valid <= 1'b1;
      ring_out_resp <= ring_in_resp;
      ring_out_hop <= request ? ring_in_hop - 1'b1 : ring_in_hop;
      ring_out_write <= ring_in_write;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
    end else if (local_access) begin
      ring_out_valid <= 1'b1;
      ring_out_resp <= ring_in_write ? RESP_ERROR : RESP_OK;
      ring_out_hop <= ring_in_hop;
      ring_out_write <= ring_in_write;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_write ? ring_in_data : local_data;
    end else if (core_access) begin
      ring_out_valid <= !start;
      ring_out_resp <= RESP_ERROR;
      ring_out_hop <= ring_in_hop;
      ring_out_write <= ring_in_write;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
    end else if (response_pending) begin
      ring_out_valid <= 1'b1;
      ring_out_resp <= response_error ? RESP_ERROR : RESP_OK;
      ring_out_hop <= '0;
      ring_out_write <= access_write;
      ring_out_addr <= access_addr;
      ring_out_data <= response_data;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

endmodule
