`timescale 1ns / 1ps

// the case files of a patched copy lie in that copy, named by the bench's define
`ifndef CASE_DIR
`define CASE_DIR "tests/cases/"
`endif

module bfc_tb;

  // A build for another lane count defines BENCH_LANES and runs that count's own case files. A level
  // with a top of its own names it in BENCH_TOP, and that top takes no parameter.
`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 3;
`endif
  localparam int LANE_BITS = LANES < 4 ? 2 : 3;
  localparam int STATUS_CODE = LANES < 4 ? 3 : 4;
  localparam int SCAN_CHAINS = LANES < 4 ? 11 : 13;
  localparam int DEPTH = 20000;
  localparam int MAX_ERRORS = 10;

  localparam logic [3:0] KIND_END = 4'd0;
  localparam logic [3:0] KIND_WEST = 4'd1;
  localparam logic [3:0] KIND_READ = 4'd2;
  localparam logic [3:0] KIND_READY = 4'd3;
  localparam logic [3:0] KIND_RING = 4'd4;
  localparam logic [3:0] KIND_CORE_RESET = 4'd5;
  localparam logic [3:0] KIND_SYNC = 4'd6;
  localparam logic [3:0] KIND_MEASURE = 4'd7;
  localparam logic [3:0] KIND_HOLD = 4'd8;

  // A four-lane case file packs the lane code in three bits, so the fields above it in read and hold
  // records sit one bit higher.
  localparam int READ_ADDR = LANE_BITS;
  localparam int READ_VALID = LANE_BITS + 9;
  localparam int READ_TIMED = LANE_BITS + 10;
  localparam int HOLD_ADDR = 2 + LANE_BITS;
  localparam int HOLD_COUNT = 11 + LANE_BITS;

  localparam logic [3:0] ITEM_FRAME = 4'd0;
  localparam logic [3:0] ITEM_IDLE = 4'd1;
  localparam logic [3:0] ITEM_RING_RESET = 4'd2;

  localparam logic [3:0] EXPECT_PASS = 4'd0;
  localparam logic [3:0] EXPECT_LOCAL = 4'd1;
  localparam logic [3:0] EXPECT_CORE = 4'd2;
  localparam logic [3:0] EXPECT_DROP = 4'd3;
  localparam logic [3:0] EXPECT_BUSY = 4'd4;
  localparam logic [3:0] EXPECT_CUT = 4'd5;
  localparam logic [3:0] EXPECT_NONE = 4'd15;

  localparam logic [1:0] RESP_ERROR = 2'b10;
  localparam logic [1:0] RESP_OK = 2'b01;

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
  logic [3:0] ring_in_hop = '0;
  logic ring_in_write = 1'b0;
  logic [9:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [1:0] ring_out_resp;
  logic [3:0] ring_out_hop;
  logic ring_out_write;
  logic [9:0] ring_out_addr;
  logic [31:0] ring_out_data;

  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

`ifdef BENCH_TOP
  `BENCH_TOP dut (
`elsif BENCH_LANES
  bfc #(.NUM_LANES(LANES)) dut (
`else
  bfc dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ant_valid(ant_valid),
    .ant_data(ant_data),
    .slot_strobe(slot_strobe),
    .slot_subframe(slot_subframe),
    .fft_rd_en(fft_rd_en),
    .fft_rd_lane(fft_rd_lane),
    .fft_rd_addr(fft_rd_addr),
    .fft_rd_valid(fft_rd_valid),
    .fft_rd_data(fft_rd_data),
    .fft_sym_ready(fft_sym_ready),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [319:0] program_memory [DEPTH];
  string test_name;
  real period_ns = 1.0;
  int errors = 0;
  int checked_reads = 0;
  int checked_valid = 0;
  int checked_responses = 0;
  int checked_vectors = 0;
  bit finished = 1'b0;
  bit ending = 1'b0;

  int core_edge = 0;
  int ring_edge = 0;
  int pointer = 0;
  int base = 0;
  int last_sync = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns, core edge %0d (cycle %0d after record %0d), ring edge %0d: %s", $realtime, core_edge,
             core_edge - base, last_sync, ring_edge, message);
    if (errors >= MAX_ERRORS && !ending)
      finish_run();
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.35;
    forever #5.0 ring_clk = ~ring_clk;
  end

  logic [7:0] core_reset_history = '0;
  always @(posedge clk) begin
    core_edge <= core_edge + 1;
    core_reset_history <= {core_reset_history[6:0], rst_n};
  end

  logic [2:0] ring_reset_history = '0;
  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
    ring_reset_history <= {ring_reset_history[1:0], ring_rst_n};
  end

  // program
  int hold_remaining = 0;
  logic [27:0] hold_misc;
  logic [255:0] hold_data;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({`CASE_DIR, test_name, ".hex"}, program_memory);
    if (program_memory[0] === 'x || program_memory[0] == '0) begin
      $display("ERROR cannot read %s%s.hex", `CASE_DIR, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // a hang in the design must end the run
  initial begin
    #2ms;
    fail("watchdog expired");
    if (!ending)
      finish_run();
  end

  // ring master
  logic [319:0] ring_items[$];
  logic [3:0] sent_expect = EXPECT_NONE;
  logic [49:0] sent_frame;
  logic [49:0] sent_expected;
  logic [31:0] sent_mask;
  bit sent_nowait;
  logic [3:0] sent_capture;
  bit awaiting = 1'b0;
  bit awaiting_blocks = 1'b0;
  logic [49:0] awaiting_expected;
  logic [31:0] awaiting_mask;
  logic [3:0] awaiting_capture;
  int awaiting_cycles = 0;
  int idle_count = 0;
  int quiet_edges = 2;
  realtime ring_fall_time = 0.0;

  // core side expectations
  typedef struct {
    int edge_number;
    bit valid;
    logic [255:0] data;
    bit status;
    bit own;
    int lane;
  } read_expect_t;

  typedef struct {
    int edge_number;
    logic [LANES-1:0] level;
  } ready_expect_t;

  read_expect_t read_expects[$];
  ready_expect_t ready_expects[$];
  logic [LANES-1:0] expected_ready = '0;
  logic [LANES-1:0] previous_ready = '0;
  logic [255:0] held_data = '0;

  // measurements
  int marker_edge [4] = '{default: -1};
  bit latency_armed [4] = '{default: 1'b0};
  int latency_lane [4];
  int latency_marker [4];
  int latency_expected [4];
  string latency_name [4];
  int read_request_edge = -1;
  bit read_latency_armed = 1'b0;
  int read_latency_expected = 0;
  bit window_open = 1'b0;
  bit window_done = 1'b0;
  int window_start = 0;
  int window_end = 0;
  int window_vectors = 0;
  logic [31:0] captured [16];
  bit captured_valid [16] = '{default: 1'b0};

  // half subframe bit, followed from the west port
  int tag_edges[$];
  bit tag_seconds[$];
  int last_accept = -1;
  bit strobe_held = 1'b0;
  bit subframe_held = 1'b0;
  int word_edge [LANES] = '{default: 0};
  bit word_second [LANES] = '{default: 1'b0};
  bit word_seen [LANES] = '{default: 1'b0};
  int older_edge [LANES] = '{default: 0};
  bit older_second [LANES] = '{default: 1'b0};
  bit older_seen [LANES] = '{default: 1'b0};
  bit unread [LANES] = '{default: 1'b0};
  int unread_rise [LANES];
  bit asked [LANES] = '{default: 1'b0};
  int status_turn = 0;
  int checked_status = 0;
  int checked_second = 0;
  int own_status_reads = 0;
  int reset_symbols = 0;

  task automatic set_word(input int lane, input int edge_number, input bit second, input bit seen);
    older_edge[lane] = word_edge[lane];
    older_second[lane] = word_second[lane];
    older_seen[lane] = word_seen[lane];
    word_edge[lane] = edge_number;
    word_second[lane] = second;
    word_seen[lane] = seen;
  endtask

  // The inputs still hold the values sampled at this edge. Inputs count only with rst_n high two edges
  // before, and the reset clears the lanes, the held strobe and the acceptance history.
  task automatic follow_tags();
    if (!core_reset_history[2]) begin
      if (core_reset_history[3])
        for (int lane = 0; lane < LANES; lane++) begin
          reset_symbols += int'(unread[lane]);
          unread[lane] = 1'b0;
          set_word(lane, core_edge, 1'b0, 1'b0);
        end
      tag_edges.delete();
      tag_seconds.delete();
      last_accept = -1;
      strobe_held = 1'b0;
      subframe_held = 1'b0;
      return;
    end
    if (slot_strobe) begin
      strobe_held = 1'b1;
      subframe_held |= slot_subframe;
    end
    if (ant_valid && (last_accept < 0 || core_edge - last_accept >= 8)) begin
      last_accept = core_edge;
      if (strobe_held) begin
        tag_edges.push_back(core_edge);
        tag_seconds.push_back(!subframe_held);
        if (tag_edges.size() > 4) begin
          void'(tag_edges.pop_front());
          void'(tag_seconds.pop_front());
        end
      end
      strobe_held = 1'b0;
      subframe_held = 1'b0;
    end
  endtask

  // The last useful sample of a ready symbol was captured 24 edges before the rise, and a tag after its
  // first sample would have broken it, so the latest tag up to that capture began its half subframe.
  task automatic take_rise(input int lane);
    int found;
    found = -1;
    for (int index = 0; index < tag_edges.size(); index++)
      if (tag_edges[index] <= core_edge - 24)
        found = index;
    if (found < 0) begin
      fail($sformatf("lane %0d ready with no tag since reset", lane));
      return;
    end
    if (unread[lane])
      fail($sformatf("lane %0d: status of the symbol ready at edge %0d never read", lane, unread_rise[lane]));
    set_word(lane, core_edge, tag_seconds[found], 1'b1);
    unread[lane] = 1'b1;
    unread_rise[lane] = core_edge;
  endtask

  // a status read sampled at edge t returns the word as it stands after edge t + 3
  task automatic check_status_word(input int lane, input bit own);
    int request;
    int taken;
    bit second;
    bit seen;
    request = core_edge - 5;
    if (request + 3 >= word_edge[lane]) begin
      taken = word_edge[lane];
      second = word_second[lane];
      seen = word_seen[lane];
    end else begin
      taken = older_edge[lane];
      second = older_second[lane];
      seen = older_seen[lane];
    end
    if (fft_rd_data[6] !== second || fft_rd_data[15] !== seen)
      fail($sformatf("lane %0d status %h: SECOND %b, expected %b with SEEN %b", lane, fft_rd_data[15:0],
                     fft_rd_data[6], second, seen));
    if (own && (fft_rd_data[255:16] !== '0 || fft_rd_data[7] !== 1'b0))
      fail($sformatf("lane %0d status %h has bits outside its fields", lane, fft_rd_data));
    checked_status++;
    checked_second += int'(second);
    if (unread[lane] && taken == unread_rise[lane])
      unread[lane] = 1'b0;
  endtask

  // A lane whose ready symbol has not had its status read gets a status read at the next edge that the
  // program leaves free. The model does not know of these reads, which no count or output but
  // fft_rd_valid and fft_rd_data shows.
  task automatic ask_status();
    read_expect_t entry;
    int lane;
    if (fft_rd_en || rst_n !== 1'b1 || !(&core_reset_history[2:0]))
      return;
    for (int offset = 0; offset < LANES; offset++) begin
      lane = (status_turn + offset) % LANES;
      if (unread[lane] && !asked[lane]) begin
        fft_rd_en = 1'b1;
        fft_rd_lane = LANE_BITS'(STATUS_CODE);
        fft_rd_addr = 9'(lane);
        entry.edge_number = core_edge + 6;
        entry.valid = 1'b1;
        entry.data = '0;
        entry.status = 1'b1;
        entry.own = 1'b1;
        entry.lane = lane;
        read_expects.push_back(entry);
        asked[lane] = 1'b1;
        status_turn = lane + 1;
        own_status_reads++;
        return;
      end
    end
  endtask

  function automatic bit status_wanted();
    for (int lane = 0; lane < LANES; lane++)
      if (unread[lane])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_core();
    read_expect_t expect_now;
    bit valid_now;
    bit own_now;
    logic [255:0] data_now;

    while (ready_expects.size() > 0 && ready_expects[0].edge_number <= core_edge) begin
      expected_ready = ready_expects[0].level;
      void'(ready_expects.pop_front());
    end
    valid_now = 1'b0;
    own_now = 1'b0;
    data_now = '0;
    expect_now.status = 1'b0;
    if (read_expects.size() > 0 && read_expects[0].edge_number < core_edge)
      fail("read expectation left behind");
    if (read_expects.size() > 0 && read_expects[0].edge_number == core_edge) begin
      expect_now = read_expects.pop_front();
      valid_now = expect_now.valid;
      data_now = expect_now.data;

      // own status read: answered unless rst_n was low from two edges before the request to edge t + 3
      if (expect_now.own) begin
        own_now = 1'b1;
        asked[expect_now.lane] = 1'b0;
        valid_now = &core_reset_history[7:2];
        data_now = fft_rd_data;
      end
      checked_reads++;
      checked_valid += int'(valid_now);
    end
    if (!core_reset_history[2])
      held_data = '0;
    else if (valid_now)
      held_data = data_now;

    if (core_edge < 3)
      return;
    if (fft_sym_ready !== expected_ready)
      fail($sformatf("fft_sym_ready %b, expected %b", fft_sym_ready, expected_ready));
    if (fft_rd_valid !== valid_now)
      fail($sformatf("fft_rd_valid %b, expected %b", fft_rd_valid, valid_now));
    if (fft_rd_data !== held_data)
      fail($sformatf("fft_rd_data %h, expected %h", fft_rd_data, held_data));
    if (expect_now.status && valid_now)
      check_status_word(expect_now.lane, own_now);
    for (int lane = 0; lane < LANES; lane++)
      if (fft_sym_ready[lane] === 1'b1 && previous_ready[lane] === 1'b0)
        take_rise(lane);

    for (int slot = 0; slot < 4; slot++) begin
      if (latency_armed[slot] && marker_edge[latency_marker[slot]] >= 0 && core_edge > marker_edge[latency_marker[slot]]
          && fft_sym_ready[latency_lane[slot]] && !previous_ready[latency_lane[slot]]) begin
        int latency;
        latency = core_edge - 2 - marker_edge[latency_marker[slot]];
        $display("FIGURE %s %0d", latency_name[slot], latency);
        if (latency != latency_expected[slot])
          fail($sformatf("%s is %0d, specified %0d", latency_name[slot], latency, latency_expected[slot]));
        latency_armed[slot] = 1'b0;
      end
    end
    if (read_latency_armed && read_request_edge >= 0 && core_edge > read_request_edge && fft_rd_valid
        && !own_now) begin
      $display("FIGURE read_latency %0d", core_edge - read_request_edge);
      if (core_edge - read_request_edge != read_latency_expected)
        fail($sformatf("read latency %0d, specified %0d", core_edge - read_request_edge, read_latency_expected));
      read_latency_armed = 1'b0;
    end
    previous_ready = fft_sym_ready;
  endtask

  // core side stimulus, for the next edge
  task automatic drive_core();
    int target;
    logic [319:0] record;
    logic [3:0] kind;
    int stamp;
    logic [27:0] misc;
    logic [255:0] payload;

    ant_valid = 1'b0;
    ant_data = {8{$urandom()}};
    slot_strobe = 1'b0;
    slot_subframe = $urandom_range(0, 1);
    fft_rd_en = 1'b0;
    fft_rd_lane = LANE_BITS'($urandom());
    fft_rd_addr = 9'($urandom());
    if (hold_remaining > 0) begin
      ant_valid = hold_misc[0];
      ant_data = hold_data;
      fft_rd_en = hold_misc[1];
      fft_rd_lane = hold_misc[2+:LANE_BITS];
      fft_rd_addr = hold_misc[HOLD_ADDR+:9];
      hold_remaining--;
    end
    if (finished)
      return;

    target = core_edge + 1 - base;
    forever begin
      record = program_memory[pointer];
      kind = record[319:316];
      stamp = int'(record[315:284]);
      misc = record[283:256];
      payload = record[255:0];
      if (kind == KIND_END) begin
        if (ring_idle())
          finished = 1'b1;
        break;
      end
      if (kind == KIND_SYNC) begin
        if (stamp > target || !ring_idle())
          break;

        // an aligned sync waits for a quiet ring and the first core cycle after a fall of ring_clk, so that
        // the program knows the ring edge at which the node samples its next core request.
        if (misc[0] && ($realtime - ring_fall_time >= period_ns || quiet_edges < 2))
          break;
        if (misc[0] && period_ns != 1.0)
          fail("an aligned sync needs the 1 ns core clock");
        base = core_edge;
        last_sync = pointer;
        target = 1;
        pointer++;
        continue;
      end
      if (stamp > target)
        break;
      if (stamp < target) begin
        fail($sformatf("record %0d missed its cycle", pointer));
        pointer++;
        continue;
      end

      case (kind)
        KIND_WEST: begin
          if (misc[5] && !ring_idle())
            fail($sformatf("ring accesses still open at the strobe of record %0d", pointer));
          ant_valid = misc[0];
          slot_strobe = misc[1];
          slot_subframe = misc[2];
          if (misc[0]) begin
            ant_data = payload;
            checked_vectors++;
          end
          if (misc[3])
            marker_edge[misc[9:8]] = core_edge + 1;
          if (window_open && misc[0])
            window_vectors++;
        end
        KIND_READ: begin
          read_expect_t entry;
          fft_rd_en = 1'b1;
          fft_rd_lane = misc[LANE_BITS-1:0];
          fft_rd_addr = misc[READ_ADDR+:9];
          entry.edge_number = core_edge + 6;
          entry.valid = misc[READ_VALID];
          entry.data = payload;
          entry.status = int'(misc[LANE_BITS-1:0]) == STATUS_CODE && int'(misc[READ_ADDR+:9]) < LANES;
          entry.own = 1'b0;
          entry.lane = int'(misc[READ_ADDR+:9]);
          read_expects.push_back(entry);
          if (misc[READ_TIMED])
            read_request_edge = core_edge + 1;
        end
        KIND_READY: begin
          ready_expect_t entry;
          entry.edge_number = core_edge + 1;
          entry.level = misc[LANES-1:0];
          ready_expects.push_back(entry);
        end
        KIND_RING:
          ring_items.push_back(record);
        KIND_CORE_RESET:
          rst_n = misc[0];
        KIND_MEASURE:
          measure(misc, payload[31:0]);
        KIND_HOLD: begin
          hold_misc = misc;
          hold_data = payload;
          hold_remaining = 8 * int'(misc[27:HOLD_COUNT]) - 1;
          ant_valid = misc[0];
          ant_data = payload;
          fft_rd_en = misc[1];
          fft_rd_lane = misc[2+:LANE_BITS];
          fft_rd_addr = misc[HOLD_ADDR+:9];
        end
        default:
          fail($sformatf("record %0d has kind %0d", pointer, kind));
      endcase
      pointer++;
    end
  endtask

  task automatic measure(input logic [27:0] misc, input logic [31:0] expected);
    int slot;
    case (misc[3:0])
      4'd1, 4'd2: begin
        slot = int'(misc[9:8]);
        latency_armed[slot] = 1'b1;
        latency_lane[slot] = int'(misc[7:4]);
        latency_marker[slot] = slot;
        latency_expected[slot] = int'(expected);
        latency_name[slot] = misc[3:0] == 4'd1 ? "sample_latency_15khz" : "sample_latency_30khz";
      end
      4'd3: begin
        read_latency_armed = 1'b1;
        read_latency_expected = int'(expected);
      end
      4'd4: begin
        window_open = 1'b1;
        window_start = core_edge + 1;
        window_vectors = 0;
      end
      4'd5: begin
        window_open = 1'b0;
        window_done = 1'b1;
        window_end = core_edge + 1;
      end
      default:
        fail("unknown measurement");
    endcase
  endtask

  always @(negedge clk) begin
    follow_tags();
    check_core();
    drive_core();
    ask_status();
  end

  function automatic bit ring_idle();
    return ring_items.size() == 0 && !awaiting && idle_count == 0 && sent_expect == EXPECT_NONE;
  endfunction

  function automatic logic [49:0] ring_out_frame();
    return {ring_out_valid, ring_out_resp, ring_out_hop, ring_out_write, ring_out_addr, ring_out_data};
  endfunction

  function automatic bit frame_matches(input logic [49:0] seen, input logic [49:0] expected, input logic [31:0] mask);
    if (seen[49:32] !== expected[49:32])
      return 1'b0;
    return ((seen[31:0] ^ expected[31:0]) & mask) === 32'd0;
  endfunction

  function automatic string frame_text(input logic [49:0] frame);
    return $sformatf("valid %b resp %b hop %0d write %b addr %h data %h", frame[49], frame[48:47], frame[46:43],
                     frame[42], frame[41:32], frame[31:0]);
  endfunction

  task automatic take_response(input logic [3:0] capture);
    checked_responses++;
    if (capture != 0) begin
      captured[capture] = ring_out_data;
      captured_valid[capture] = 1'b1;
    end
  endtask

  task automatic check_ring();
    logic [49:0] seen;
    seen = ring_out_frame();
    if (ring_edge < 3) begin
      sent_expect = EXPECT_NONE;
      return;
    end
    if (!ring_reset_history[2]) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring output during ring reset: %s", frame_text(seen)));
      sent_expect = EXPECT_NONE;
      return;
    end

    case (sent_expect)
      EXPECT_NONE: begin
        if (ring_out_valid !== 1'b0) begin
          if (awaiting && frame_matches(seen, awaiting_expected, awaiting_mask)) begin
            awaiting = 1'b0;
            quiet_edges = 0;
            take_response(awaiting_capture);
          end else if (awaiting) begin
            fail($sformatf("response %s, expected %s", frame_text(seen), frame_text(awaiting_expected)));
            awaiting = 1'b0;
          end else
            fail($sformatf("unexpected ring frame %s", frame_text(seen)));
        end
      end
      EXPECT_PASS, EXPECT_LOCAL, EXPECT_BUSY: begin
        checked_responses++;
        if (!frame_matches(seen, sent_expected, sent_mask))
          fail($sformatf("ring out %s, expected %s for %s", frame_text(seen), frame_text(sent_expected),
                         frame_text(sent_frame)));
      end
      EXPECT_CORE: begin
        if (ring_out_valid !== 1'b0) begin
          if (sent_expected[48:47] == RESP_ERROR && frame_matches(seen, sent_expected, sent_mask)) begin
            quiet_edges = 0;
            take_response(sent_capture);
          end
          else
            fail($sformatf("core request %s answered in its own slot with %s", frame_text(sent_frame),
                           frame_text(seen)));
        end else begin
          awaiting = 1'b1;
          awaiting_blocks = !sent_nowait;
          awaiting_expected = sent_expected;
          awaiting_mask = sent_mask;
          awaiting_capture = sent_capture;
          awaiting_cycles = 0;
        end
      end
      EXPECT_DROP: begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("frame %s should have been dropped, saw %s", frame_text(sent_frame), frame_text(seen)));
      end

      // a ring reset follows, and no response may come for this request
      EXPECT_CUT: begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("core request %s before a ring reset answered in its own slot with %s",
                         frame_text(sent_frame), frame_text(seen)));
      end
      default: ;
    endcase
    if (sent_expect != EXPECT_NONE && sent_expect != EXPECT_CORE)
      awaiting_cycles--;
    sent_expect = EXPECT_NONE;
    if (quiet_edges < 2)
      quiet_edges++;

    if (awaiting) begin
      awaiting_cycles++;
      if (awaiting_cycles > 8) begin
        fail($sformatf("no response to a core request, expected %s", frame_text(awaiting_expected)));
        awaiting = 1'b0;
      end
    end
  endtask

  task automatic drive_ring();
    logic [319:0] item;
    logic [27:0] misc;
    logic [3:0] expect_kind;

    ring_in_valid = 1'b0;
    ring_in_resp = 2'($urandom());
    ring_in_hop = 4'($urandom());
    ring_in_write = 1'($urandom());
    ring_in_addr = 10'($urandom());
    ring_in_data = $urandom();
    if (idle_count > 0) begin
      idle_count--;
      return;
    end

    while (ring_items.size() > 0) begin
      item = ring_items[0];
      misc = item[283:256];
      if (misc[3:0] == ITEM_RING_RESET) begin
        ring_rst_n = item[160];
        void'(ring_items.pop_front());
        continue;
      end
      if (misc[3:0] == ITEM_IDLE) begin
        idle_count = int'(item[191:160]) - 1;
        void'(ring_items.pop_front());
        break;
      end
      expect_kind = misc[7:4];
      if (awaiting && (awaiting_blocks || expect_kind inside {EXPECT_CORE, EXPECT_LOCAL, EXPECT_CUT}))
        break;

      // the node may still refuse a request sampled at the edge after its last response
      if (expect_kind inside {EXPECT_CORE, EXPECT_CUT} && quiet_edges < 2)
        break;
      {ring_in_valid, ring_in_resp, ring_in_hop, ring_in_write, ring_in_addr, ring_in_data} = item[49:0];
      sent_frame = item[49:0];
      sent_expect = expect_kind;
      sent_expected = item[113:64];
      sent_mask = item[159:128];
      sent_nowait = misc[8];
      sent_capture = misc[12:9];
      void'(ring_items.pop_front());
      break;
    end
  endtask

  always @(negedge ring_clk) begin
    ring_fall_time = $realtime;
    check_ring();
    drive_ring();
  end

  // end of run
  task automatic finish_run();
    ending = 1'b1;
    if (window_done) begin
      real msps;
      int counted;
      if (!captured_valid[1])
        fail("overrun count was not read back");
      counted = window_vectors - captured[1];
      msps = real'(counted) * 1000.0 / (real'(window_end - window_start) * period_ns);
      $display("FIGURE antenna_msps %0.2f", msps);
      if (msps < 122.88)
        fail($sformatf("antenna rate %0.2f Msps below 122.88", msps));
    end
    for (int slot = 0; slot < 4; slot++)
      if (latency_armed[slot])
        fail($sformatf("%s was never measured", latency_name[slot]));
    if (read_latency_armed)
      fail("read latency was never measured");
    $display("%0d vectors, %0d reads (%0d valid), %0d ring frames checked", checked_vectors, checked_reads,
             checked_valid, checked_responses);
    $display("%0d status words checked for SECOND (%0d with SECOND 1, %0d by own reads), %0d reset unread",
             checked_status, checked_second, own_status_reads, reset_symbols);
    for (int lane = 0; lane < LANES; lane++)
      if (unread[lane])
        fail($sformatf("lane %0d: status of the symbol ready at edge %0d never read", lane, unread_rise[lane]));
    if (errors == 0 && finished)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk) begin
    if (finished && read_expects.size() == 0 && !status_wanted()) begin
      repeat (10) @(posedge clk);
      finish_run();
    end
  end

endmodule
