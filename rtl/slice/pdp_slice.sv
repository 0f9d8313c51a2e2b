module pdp_slice
  import pdp_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // MAC bus
  input  logic         mac_valid,
  input  logic [1:0]   mac_sop,
  input  logic [1:0]   mac_eop,
  input  logic [11:0]  mac_bytes,
  input  logic [511:0] mac_data,

  // traffic-manager bus
  output logic         tm_valid,
  output logic [1:0]   tm_sop,
  output logic [1:0]   tm_eop,
  output logic [11:0]  tm_bytes,
  output logic [511:0] tm_data,

  // header vector out
  output logic         vec_tx_valid,
  input  logic         vec_tx_ready,
  output logic [5:0]   vec_tx_tag,
  output logic [511:0] vec_tx_data,

  // returned fields
  input  logic         vec_rx_valid,
  input  logic [5:0]   vec_rx_tag,
  input  logic [150:0] vec_rx_data,

  // match table and statistics
  input  logic         tbl_wr,
  input  logic [3:0]   tbl_addr,
  input  logic [24:0]  tbl_wdata,
  output logic [24:0]  tbl_rdata,
  output logic [1:0]   stat_drop,
  output logic [1:0]   stat_error,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
