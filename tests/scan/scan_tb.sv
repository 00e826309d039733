`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  localparam int EXTRA_BITS = 64;
  localparam int HOLD_CYCLES = 16;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic fft_rd_valid;
  logic [255:0] fft_rd_data;
  logic [READY_BITS-1:0] fft_sym_ready;
  logic ring_out_valid;
  logic [1:0] ring_out_resp;
  logic [3:0] ring_out_hop;
  logic ring_out_write;
  logic [9:0] ring_out_addr;
  logic [31:0] ring_out_data;

  // functional inputs at rest, resets asserted
  `SCAN_TOP dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .ant_valid      (1'b0),
    .ant_data       (256'd0),
    .slot_strobe    (1'b0),
    .slot_subframe  (1'b0),
    .fft_rd_en      (1'b0),
    .fft_rd_lane    (LANE_BITS'(0)),
    .fft_rd_addr    (9'd0),
    .fft_rd_valid   (fft_rd_valid),
    .fft_rd_data    (fft_rd_data),
    .fft_sym_ready  (fft_sym_ready),
    .ring_in_valid  (1'b0),
    .ring_in_resp   (2'd0),
    .ring_in_hop    (4'd0),
    .ring_in_write  (1'b0),
    .ring_in_addr   (10'd0),
    .ring_in_data   (32'd0),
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

  bit history [CHAINS][$];
  int shifts [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int held [CHAINS];
  logic last_out [CHAINS];

  function automatic bit on_ring(input int chain);
    return chain == RING_CHAIN;
  endfunction

  // One shift cycle at 100 MHz. Inputs change while both clocks are low and outputs are read after
  // the falling edge. A chain whose clock is held must keep its output.
  task automatic shift(input bit core_clock, input bit ring_clock);
    bit moves [CHAINS];
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      moves[chain] = on_ring(chain) ? ring_clock : core_clock;
      if (moves[chain]) begin
        scan_in[chain] = 1'($urandom());
        history[chain].push_back(scan_in[chain]);
      end
    end
    #5;
    clk = core_clock;
    ring_clk = ring_clock;
    #5;
    clk = 1'b0;
    ring_clk = 1'b0;
    #0.001;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (moves[chain])
        shifts[chain]++;
      if (shifts[chain] < CHAIN_LENGTH[chain])
        continue;
      if (moves[chain]) begin
        expected = history[chain][shifts[chain] - CHAIN_LENGTH[chain]] ^ CHAIN_INVERT[chain];
      end else begin
        expected = last_out[chain];
        held[chain]++;
      end
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 3)
          $error("scan: chain %0d after %0d shifts: out %b, expected %b", chain, shifts[chain], scan_out[chain], expected);
      end
      last_out[chain] = scan_out[chain];
    end
  endtask

  int failed_chains;

  initial begin
    void'($urandom(32'd7));

    // all chains, then each clock alone
    repeat (LONGEST_CHAIN + EXTRA_BITS)
      shift(1'b1, 1'b1);
    repeat (HOLD_CYCLES)
      shift(1'b1, 1'b0);
    repeat (HOLD_CYCLES)
      shift(1'b0, 1'b1);

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d on %s: %0d flops, %s, %0d shifts, %0d bits compared (%0d with its clock held), %0d mismatches",
               chain, on_ring(chain) ? "ring_clk" : "clk", CHAIN_LENGTH[chain],
               CHAIN_INVERT[chain] ? "inverting" : "non-inverting", shifts[chain], compared[chain], held[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < EXTRA_BITS)
        failed_chains++;
    end
    $display("scan: not checked: capture with scan_en low and the timing of the shift paths");
    if (failed_chains == 0)
      $display("scan: PASS, every chain shifts its pattern through");
    else
      $error("scan: FAIL, %0d chains", failed_chains);
    $finish;
  end

endmodule
