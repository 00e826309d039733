`timescale 1ns / 1ps

module xprop_tb;

  import bfc_pkg::*;

  // A derivative level's top module sets its own lane count, which XPROP_LANES repeats.
`ifndef XPROP_LANES
`define XPROP_LANES 3
`endif
  localparam int LANES = `XPROP_LANES;
  localparam int LANE_BITS = lane_code_bits(LANES);
  localparam int SETTLE_CYCLES = 4;
  localparam logic [31:0] ID_VALUE = 32'h4246_4331;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic ant_valid = 1'b0;
  logic [255:0] ant_data = '0;
  logic slot_strobe = 1'b0;
  logic slot_subframe = 1'b0;
  logic fft_rd_en = 1'b0;
  logic [LANE_BITS-1:0] fft_rd_lane = '0;
  logic [8:0] fft_rd_addr = '0;
  logic fft_rd_valid;
  logic [255:0] fft_rd_data;
  logic [LANES-1:0] fft_sym_ready;

  logic ring_in_valid = 1'b0;
  logic [1:0] ring_in_resp = '0;
  logic [RING_HOP_W-1:0] ring_in_hop = '0;
  logic ring_in_write = 1'b0;
  logic [RING_ADDR_W-1:0] ring_in_addr = '0;
  logic [RING_DATA_W-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [1:0] ring_out_resp;
  logic [RING_HOP_W-1:0] ring_out_hop;
  logic ring_out_write;
  logic [RING_ADDR_W-1:0] ring_out_addr;
  logic [RING_DATA_W-1:0] ring_out_data;

  logic scan_en = 1'b0;
  logic [scan_chains(LANES)-1:0] scan_in = '0;
  logic [scan_chains(LANES)-1:0] scan_out;

`ifdef XPROP_TOP
  `XPROP_TOP dut (
`else
  bfc #(
    .NUM_LANES (LANES)
  ) dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ant_valid      (ant_valid),
    .ant_data       (ant_data),
    .slot_strobe    (slot_strobe),
    .slot_subframe  (slot_subframe),
    .fft_rd_en      (fft_rd_en),
    .fft_rd_lane    (fft_rd_lane),
    .fft_rd_addr    (fft_rd_addr),
    .fft_rd_valid   (fft_rd_valid),
    .fft_rd_data    (fft_rd_data),
    .fft_sym_ready  (fft_sym_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_resp   (ring_in_resp),
    .ring_in_hop    (ring_in_hop),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_resp  (ring_out_resp),
    .ring_out_hop   (ring_out_hop),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  bind ICGx1_ASAP7_75t_R clock_gate_watch u_watch (.CLK(CLK), .enable_latch(enable_latch));

  always #0.5 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  // output watch
  // Outputs are sampled at the falling edge, half a cycle after the registers that drive them.
  logic core_watch = 1'b0;
  logic ring_watch = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int unknown_count = 0;

  task automatic unknown(input string name, input time at);
    unknown_count++;
    if (unknown_count <= 20)
      $error("xprop: %s is unknown at %0t ps", name, at);
  endtask

  always @(negedge clk)
    if (core_watch) begin
      core_samples++;
      if ($isunknown(fft_rd_valid))
        unknown("fft_rd_valid", $time);
      if ($isunknown(fft_sym_ready))
        unknown("fft_sym_ready", $time);
      if ($isunknown(fft_rd_data))
        unknown("fft_rd_data", $time);
      if ($isunknown(scan_out))
        unknown("scan_out", $time);
    end

  always @(negedge ring_clk)
    if (ring_watch) begin
      ring_samples++;
      if ($isunknown(ring_out_valid))
        unknown("ring_out_valid", $time);
      if ($isunknown(ring_out_resp))
        unknown("ring_out_resp", $time);
      if ($isunknown(ring_out_hop))
        unknown("ring_out_hop", $time);
      if ($isunknown(ring_out_write))
        unknown("ring_out_write", $time);
      if ($isunknown(ring_out_addr))
        unknown("ring_out_addr", $time);
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        unknown("ring_out_data in a valid frame", $time);
    end

  // resets
  task automatic core_reset(input int cycles);
    core_watch = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    repeat (SETTLE_CYCLES)
      @(posedge clk);
    core_watch = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    ring_watch = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    repeat (SETTLE_CYCLES)
      @(posedge ring_clk);
    ring_watch = 1'b1;
  endtask

  // ring access
  int ring_errors = 0;

  task automatic ring_frame(input logic [1:0] resp, input logic [3:0] hop, input logic write,
                            input logic [9:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    {ring_in_valid, ring_in_resp, ring_in_hop, ring_in_write, ring_in_addr, ring_in_data} =
      {1'b1, resp, hop, write, address, data};
    @(negedge ring_clk);
    {ring_in_valid, ring_in_resp, ring_in_hop, ring_in_write, ring_in_addr, ring_in_data} = '0;
  endtask

  // The node refuses a request until the previous core access has returned to idle on both sides
  // of the crossing, so every access is followed by eight idle ring cycles.
  task automatic ring_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    logic answered;
    answered = 1'b0;
    value = 'x;
    fork
      ring_frame(RESP_REQUEST, 4'd0, write, address, data);
      begin
        for (int cycle = 0; cycle < 64 && !answered; cycle++) begin
          @(posedge ring_clk);
          #0.1;
          if (ring_out_valid === 1'b1 && ring_out_resp !== RESP_REQUEST && ring_out_addr === address) begin
            answered = 1'b1;
            value = ring_out_data;
            if (ring_out_resp !== RESP_OK) begin
              ring_errors++;
              $error("xprop: ring %s of 0x%03h answered %b", write ? "write" : "read", address, ring_out_resp);
            end
          end
        end
      end
    join
    if (!answered) begin
      ring_errors++;
      $error("xprop: no ring response for 0x%03h", address);
    end
    repeat (8)
      @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] value;
    ring_access(1'b1, address, data, value);
  endtask

  // west port
  task automatic send_vector(input logic strobe, input logic subframe, input logic [255:0] data);
    @(negedge clk);
    ant_valid = 1'b1;
    ant_data = data;
    slot_strobe = strobe;
    slot_subframe = subframe;
    @(negedge clk);
    ant_valid = 1'b0;
    slot_strobe = 1'b0;
    slot_subframe = 1'b0;
    repeat (6)
      @(negedge clk);
  endtask

  // east port
  int valid_reads = 0;
  logic [255:0] last_data;

  task automatic fft_read(input logic [LANE_BITS-1:0] lane, input logic [8:0] address);
    @(negedge clk);
    fft_rd_en = 1'b1;
    fft_rd_lane = lane;
    fft_rd_addr = address;
    @(negedge clk);
    fft_rd_en = 1'b0;
    repeat (5)
      @(negedge clk);
    if (fft_rd_valid === 1'b1) begin
      valid_reads++;
      last_data = fft_rd_data;
    end
  endtask

  localparam logic [9:0] LANE0 = 10'h100;
  logic [31:0] value;
  logic [255:0] vector;
  int ready_wait;

  // the first core reset is as short as the interface allows, so that every gate latch must be known
  // from a reset of that width
  initial begin
    fork
      core_reset(4);
      ring_reset(8);
    join

    // idle with inputs at rest
    repeat (200)
      @(negedge clk);

    // ring accesses
    ring_access(1'b0, 10'h000, 32'd0, value);
    if (value !== ID_VALUE)
      $error("xprop: ID read 0x%08h", value);
    ring_access(1'b0, 10'h012, 32'd0, value);
    ring_write(LANE0 + 10'h00, 32'h0000_0100);
    ring_write(LANE0 + 10'h08, 32'h0000_1000);
    ring_write(LANE0 + 10'h0B, 32'd1);
    ring_write(LANE0 + 10'h0C, 32'd0);
    ring_write(LANE0 + 10'h0E, 32'd1);
    ring_write(LANE0 + 10'h0F, 32'd1);
    ring_access(1'b0, LANE0 + 10'h0F, 32'd0, value);

    // passing frames
    ring_frame(RESP_REQUEST, 4'd2, 1'b0, 10'h010, 32'd0);
    ring_frame(RESP_OK, 4'd0, 1'b1, 10'h011, 32'h1234_5678);

    // one symbol of one word on lane 0, then an overrun
    vector = '0;
    vector[31:0] = {16'h0800, 16'h1000};
    send_vector(1'b1, 1'b1, vector);
    for (int index = 1; index < 8; index++)
      send_vector(1'b0, 1'b0, vector);
    @(negedge clk);
    ant_valid = 1'b1;
    @(negedge clk);
    @(negedge clk);
    ant_valid = 1'b0;

    ready_wait = 0;
    while (fft_sym_ready[0] !== 1'b1 && ready_wait < 100) begin
      @(negedge clk);
      ready_wait++;
    end
    if (fft_sym_ready[0] !== 1'b1)
      $error("xprop: lane 0 never became ready, so no valid read was seen");

    // reads: the finished word, past the grid, idle lanes, the status word, a missing lane
    fft_read(LANE_BITS'(0), 9'd0);
    fft_read(LANE_BITS'(0), 9'd5);
    fft_read(LANE_BITS'(1), 9'd0);
    fft_read(LANE_BITS'(LANES - 1), 9'd300);
    fft_read(LANE_BITS'(status_code(LANES)), 9'd0);
    if (status_code(LANES) + 1 < 2 ** LANE_BITS)
      fft_read(LANE_BITS'(status_code(LANES) + 1), 9'd0);
    fft_read(LANE_BITS'(0), 9'd0);
    repeat (20)
      @(negedge clk);

    ring_access(1'b0, 10'h010, 32'd0, value);
    ring_access(1'b0, 10'h011, 32'd0, value);
    ring_access(1'b0, LANE0 + 10'h11, 32'd0, value);

    // core reset in mid traffic, then a vector and a read
    fork
      core_reset(6);
      send_vector(1'b1, 1'b1, vector);
    join
    send_vector(1'b0, 1'b0, vector);
    fft_read(LANE_BITS'(0), 9'd0);
    fft_read(LANE_BITS'(1), 9'd1);

    // ring reset alone, then a read of a core register
    ring_reset(6);
    ring_access(1'b0, 10'h011, 32'd0, value);
    repeat (50)
      @(negedge clk);

    $display("xprop: read clk outputs fft_rd_valid, fft_sym_ready, fft_rd_data, scan_out at %0d falling edges", core_samples);
    $display("xprop: read ring_clk outputs ring_out_valid, resp, hop, write, addr at %0d falling edges, ring_out_data only in valid frames", ring_samples);
    $display("xprop: not read during reset and the first %0d cycles after it", SETTLE_CYCLES);
    $display("xprop: %0d valid reads, last data 0x%08h in slot 0", valid_reads, last_data[31:0]);
    if (valid_reads == 0)
      $error("xprop: no read returned valid, so the loaded read data was never seen");
    if (unknown_count == 0 && ring_errors == 0)
      $display("xprop: PASS, no unknown output");
    else
      $error("xprop: FAIL, %0d unknown samples, %0d ring errors", unknown_count, ring_errors);
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "xprop: the bench did not finish");
  end

endmodule
