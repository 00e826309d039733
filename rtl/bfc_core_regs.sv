module bfc_core_regs import bfc_pkg::*; #(parameter int NUM_LANES = 3) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic access_req,
  input  logic access_write,
  input  logic [RING_ADDR_W-1:0] access_addr,
  // the ring node echoes write data itself, so only the register bits cross
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RING_DATA_W-1:0] access_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic access_ack,
  output logic access_error,
  output logic [RING_DATA_W-1:0] access_rdata,
  output logic core_reset_hold,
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

  logic req_seen;
  logic [4:0] reset_stretch;
  logic capture;
  logic command_valid;
  logic command_write;
  logic [RING_ADDR_W-1:0] command_addr;
  logic [25:0] command_data;
  logic global_space;
  logic lane_space;
  logic [1:0] lane_index;
  logic lane_exists;
  logic [4:0] lane_offset;
  logic [NUM_LANES-1:0] lane_write;
  logic [NUM_LANES-1:0] lane_write_refused;
  logic [NUM_LANES-1:0] lane_read_refused;
  logic [25:0] lane_read_data [NUM_LANES];
  logic [15:0] overrun_count;
  logic [15:0] read_drop_count;
  logic refused;
  logic [25:0] read_value;
  logic [25:0] return_data;

  // not reset, so req_seen is true in the first cycle after a core reset
  bfc_sync u_req_sync (
    .clk(clk),
    .rst(1'b0),
    .d(access_req),
    .q(req_seen));

  // The reset indication for the ring is held 32 cycles after reset, longer than three ring cycles,
  // so the ring sees every reset however short. It is then held until req falls, so a request cut
  // off by the reset is answered with an error and never runs a second time.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_stretch <= '1;
    end else if (reset_stretch != '0) begin
      reset_stretch <= reset_stretch - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    core_reset_hold <= rst || reset_stretch != '0 || (core_reset_hold && req_seen);
  end

  // request capture
  assign capture = req_seen && !access_ack && !command_valid && !core_reset_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      command_write <= access_write;
      command_addr <= access_addr;
      command_data <= access_data[25:0];
    end
  end

  // decode
  assign global_space = command_addr[9:2] == 8'h04;
  assign lane_space = command_addr[9:7] == 3'b010;
  assign lane_index = command_addr[6:5];
  assign lane_offset = command_addr[4:0];
  assign lane_exists = lane_space && 32'(lane_index) < NUM_LANES;

  // lane sets
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    assign lane_write[lane] = command_valid && command_write && lane_exists && lane_index == 2'(lane);

    bfc_lane_config u_lane_config (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .write_enable(lane_write[lane]),
      .offset(lane_offset),
      .write_data(command_data),
      .write_refused(lane_write_refused[lane]),
      .read_refused(lane_read_refused[lane]),
      .read_data(lane_read_data[lane]),
      .slot_tag(slot_tag),
      .slot_subframe_tag(slot_subframe_tag),
      .apply(lane_apply[lane]),
      .shadow_weights(lane_shadow_weights[lane*160 +: 160]),
      .pending(lane_pending[lane]),
      .short_symbol_event(short_symbol_event[lane]),
      .numerology_active(lane_numerology_active[lane]),
      .complete(lane_complete[lane]));
  end

  // global counters
  bfc_ctrl_counter u_overrun_count (
    .clk(clk),
    .rst(rst),
    .clear(command_valid && command_write && global_space && command_addr[1:0] == 2'd0),
    .count(overrun_event),
    .value(overrun_count));

  bfc_ctrl_counter u_read_drop_count (
    .clk(clk),
    .rst(rst),
    .clear(command_valid && command_write && global_space && command_addr[1:0] == 2'd1),
    .count(|read_drop_event),
    .value(read_drop_count));

  // refusal and read mux
  always_comb begin
    refused = 1'b1;
    read_value = '0;
    if (global_space) begin
      case (command_addr[1:0])
        2'd0: begin
          refused = 1'b0;
          read_value[15:0] = overrun_count;
        end
        2'd1: begin
          refused = 1'b0;
          read_value[15:0] = read_drop_count;
        end
        2'd2: begin
          refused = command_write;
          read_value = 26'(NUM_LANES);
        end
        default: begin
          refused = 1'b1;
        end
      endcase
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_exists && lane_index == 2'(lane)) begin
        refused = command_write ? lane_write_refused[lane] : lane_read_refused[lane];
        read_value = lane_read_data[lane];
      end
    end
  end

  // return registers
  // error and read data have no reset and load only for a new request, so a core reset
  // during the ring's wait for ack never changes what the ring captures
  always_ff @(posedge clk) begin
    if (command_valid) begin
      access_error <= refused;
    end
    if (command_valid && !command_write) begin
      return_data <= read_value;
    end
  end
  assign access_rdata = RING_DATA_W'(return_data);

  always_ff @(posedge clk) begin
    if (rst) begin
      access_ack <= 1'b0;
    end else if (command_valid) begin
      access_ack <= 1'b1;
    end else if (!req_seen) begin
      access_ack <= 1'b0;
    end
  end

endmodule
