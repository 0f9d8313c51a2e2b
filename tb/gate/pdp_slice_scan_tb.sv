// Scan shift through every chain of the gate-level pdp_slice

`timescale 1ns/1ps

module pdp_slice_scan_tb;

  logic core_clk = 1'b0;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  // shift clock, 10 ns
  always #5 core_clk = !core_clk;

  // every functional input at 0, scan_en high
  pdp_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .mac_valid    (1'b0),
    .mac_sop      (2'b0),
    .mac_eop      (2'b0),
    .mac_bytes    (12'b0),
    .mac_data     (512'b0),
    .tm_valid     (),
    .tm_sop       (),
    .tm_eop       (),
    .tm_bytes     (),
    .tm_data      (),
    .vec_tx_valid (),
    .vec_tx_ready (1'b0),
    .vec_tx_tag   (),
    .vec_tx_data  (),
    .vec_rx_valid (1'b0),
    .vec_rx_tag   (6'b0),
    .vec_rx_data  (151'b0),
    .tbl_wr       (1'b0),
    .tbl_addr     (4'b0),
    .tbl_wdata    (25'b0),
    .tbl_rdata    (),
    .stat_drop    (),
    .stat_error   (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_chain_check #(.CHAINS(8)) check (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
