module bfc4
  import bfc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    ant_valid,
  input  logic [255:0]            ant_data,
  input  logic                    slot_strobe,
  input  logic                    slot_subframe,
  input  logic                    fft_rd_en,
  input  logic [2:0]              fft_rd_lane,
  input  logic [8:0]              fft_rd_addr,
  output logic                    fft_rd_valid,
  output logic [255:0]            fft_rd_data,
  output logic [3:0]              fft_sym_ready,
  input  logic                    ring_in_valid,
  input  logic [1:0]              ring_in_resp,
  input  logic [RING_HOP_W-1:0]   ring_in_hop,
  input  logic                    ring_in_write,
  input  logic [RING_ADDR_W-1:0]  ring_in_addr,
  input  logic [RING_DATA_W-1:0]  ring_in_data,
  output logic                    ring_out_valid,
  output logic [1:0]              ring_out_resp,
  output logic [RING_HOP_W-1:0]   ring_out_hop,
  output logic                    ring_out_write,
  output logic [RING_ADDR_W-1:0]  ring_out_addr,
  output logic [RING_DATA_W-1:0]  ring_out_data,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [scan_chains(4)-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [scan_chains(4)-1:0] scan_out
);

  bfc #(
    .NUM_LANES (4)
  ) u_bfc (
    .*
  );

endmodule
