module pdp_slice
  import pdp_pkg::*;
#(
  parameter int ANALYZER_STAGES = 3
)(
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

  // reset, registered once
  logic rst_n;

  always_ff @(posedge core_clk)
    rst_n <= core_rst_n;

  // ingress

  logic                   hold_wr_en;
  logic [6:0]             hold_wr_addr;
  logic [511:0]           hold_wr_data;
  logic [7:0]             hold_write_ptr;
  logic [7:0]             hold_release_ptr;
  logic                   frame_release;
  logic                   vec_taken;
  logic [3:0]             pace_lead;
  logic [1:0]             front_drop_events;
  logic [2:0]             front_error_events;
  logic [1:0]             status_clear_en;
  logic [1:0][5:0]        status_clear_tag;
  logic [1:0]             status_end_en;
  logic [1:0][5:0]        status_end_tag;
  logic [1:0][5:0]        status_end_bytes;
  logic [7:0]             status_end_ptr;
  logic [1:0]             status_end_seen;
  logic [1:0]             status_end_bad;
  logic                   status_cut_en;
  logic [5:0]             status_cut_tag;
  logic [1:0][8:0]        pace_index;
  logic [1:0]             pace_start;
  logic                   word_valid;
  logic [511:0]           word_data;
  region_info_t [1:0]     word_region;
  logic [7:0]             word_ptr;

  ingress ingress (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .mac_valid         (mac_valid),
    .mac_sop           (mac_sop),
    .mac_eop           (mac_eop),
    .mac_bytes         (mac_bytes),
    .mac_data          (mac_data),
    .hold_release_ptr  (hold_release_ptr),
    .frame_release     (frame_release),
    .vec_taken         (vec_taken),
    .pace_lead         (pace_lead),
    .hold_wr_en        (hold_wr_en),
    .hold_wr_addr      (hold_wr_addr),
    .hold_wr_data      (hold_wr_data),
    .hold_write_ptr    (hold_write_ptr),
    .front_drop_events (front_drop_events),
    .front_error_events(front_error_events),
    .status_clear_en   (status_clear_en),
    .status_clear_tag  (status_clear_tag),
    .status_end_en     (status_end_en),
    .status_end_tag    (status_end_tag),
    .status_end_bytes  (status_end_bytes),
    .status_end_ptr    (status_end_ptr),
    .status_end_seen   (status_end_seen),
    .status_end_bad    (status_end_bad),
    .status_cut_en     (status_cut_en),
    .status_cut_tag    (status_cut_tag),
    .pace_index        (pace_index),
    .pace_start        (pace_start),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_region       (word_region),
    .word_ptr          (word_ptr)
  );

  // frame status

  logic [TAG_BITS-1:0]    status_rd_tag;
  logic [STATUS_BITS-1:0] status_rd_data;

  frame_status frame_status (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear_en      (status_clear_en),
    .clear_tag     (status_clear_tag),
    .end_en        (status_end_en),
    .end_tag       (status_end_tag),
    .end_bytes     (status_end_bytes),
    .end_ptr       (status_end_ptr),
    .end_seen      (status_end_seen),
    .end_bad       (status_end_bad),
    .cut_en        (status_cut_en),
    .cut_tag       (status_cut_tag),
    .status_rd_tag (status_rd_tag),
    .status_rd_data(status_rd_data)
  );

  // parse pipeline

  logic [1:0]                     eth_write;
  logic [1:0][SLOT_BITS-1:0]      eth_slot;
  logic [1:0]                     eth_valid;
  logic [1:0][ETH_FIELD_BITS-1:0] eth_fields;
  logic                           ip_write;
  logic [SLOT_BITS-1:0]           ip_slot;
  logic                           ip_valid;
  logic [IP_FIELD_BITS-1:0]       ip_fields;
  logic [15:0]                    ip_checksum;
  logic                           l4_write;
  logic [SLOT_BITS-1:0]           l4_slot;
  logic                           l4_valid;
  logic [L4_FIELD_BITS-1:0]       l4_fields;
  logic [2:0]                     finish_write;
  logic [2:0][SLOT_BITS-1:0]      finish_slot;
  logic [2:0][FINISH_BITS-1:0]    finish_fields;
  logic                           finishing;

  parser #(
    .STAGES(ANALYZER_STAGES)
  ) parser (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_region  (word_region),
    .stored_data  (hold_wr_data),
    .tbl_wr       (tbl_wr),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata),
    .eth_write    (eth_write),
    .eth_slot     (eth_slot),
    .eth_valid    (eth_valid),
    .eth_fields   (eth_fields),
    .ip_write     (ip_write),
    .ip_slot      (ip_slot),
    .ip_valid     (ip_valid),
    .ip_fields    (ip_fields),
    .ip_checksum  (ip_checksum),
    .l4_write     (l4_write),
    .l4_slot      (l4_slot),
    .l4_valid     (l4_valid),
    .l4_fields    (l4_fields),
    .finish_write (finish_write),
    .finish_slot  (finish_slot),
    .finish_fields(finish_fields),
    .finishing    (finishing)
  );

  // vector queue and descriptors

  logic                 desc_wr_en;
  logic [TAG_BITS-1:0]  desc_wr_tag;
  logic [DESC_BITS-1:0] desc_wr_data;
  logic                 desc_rd_en;
  logic [TAG_BITS-1:0]  desc_rd_tag;
  logic [DESC_BITS-1:0] desc_rd_data;

  vector_builder vector_builder (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start_ptr    (word_ptr),
    .eth_write    (eth_write),
    .eth_slot     (eth_slot),
    .eth_valid    (eth_valid),
    .eth_fields   (eth_fields),
    .ip_write     (ip_write),
    .ip_slot      (ip_slot),
    .ip_valid     (ip_valid),
    .ip_fields    (ip_fields),
    .ip_checksum  (ip_checksum),
    .l4_write     (l4_write),
    .l4_slot      (l4_slot),
    .l4_valid     (l4_valid),
    .l4_fields    (l4_fields),
    .finish_write (finish_write),
    .finish_slot  (finish_slot),
    .finish_fields(finish_fields),
    .finishing    (finishing),
    .pace_write   (status_end_en),
    .pace_tag     (status_end_tag),
    .pace_bytes   (status_end_bytes),
    .pace_index   (pace_index),
    .pace_start   (pace_start),
    .vec_tx_valid (vec_tx_valid),
    .vec_tx_ready (vec_tx_ready),
    .vec_tx_tag   (vec_tx_tag),
    .vec_tx_data  (vec_tx_data),
    .vec_taken    (vec_taken),
    .pace_lead    (pace_lead),
    .desc_wr_en   (desc_wr_en),
    .desc_wr_tag  (desc_wr_tag),
    .desc_wr_data (desc_wr_data)
  );

  descriptor_queue descriptor_queue (
    .clk       (core_clk),
    .write_en  (desc_wr_en),
    .write_tag (desc_wr_tag),
    .write_data(desc_wr_data),
    .read_en   (desc_rd_en),
    .read_tag  (desc_rd_tag),
    .read_data (desc_rd_data)
  );

  // hold buffer

  logic                      hold_rd_en;
  logic [HOLD_ADDR_BITS-1:0] hold_rd_addr;
  logic [BUS_BITS-1:0]       hold_rd_data;

  hold_buffer hold_buffer (
    .clk       (core_clk),
    .write_en  (hold_wr_en),
    .write_addr(hold_wr_addr),
    .write_data(hold_wr_data),
    .read_en   (hold_rd_en),
    .read_addr (hold_rd_addr),
    .read_data (hold_rd_data)
  );

  // deparser

  logic [1:0] back_drop_events;
  logic [1:0] back_error_events;

  deparser deparser (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .vec_rx_valid    (vec_rx_valid),
    .vec_rx_tag      (vec_rx_tag),
    .vec_rx_data     (vec_rx_data),
    .vec_taken       (vec_taken),
    .desc_rd_en      (desc_rd_en),
    .desc_rd_tag     (desc_rd_tag),
    .desc_rd_data    (desc_rd_data),
    .status_rd_tag   (status_rd_tag),
    .status_rd_data  (status_rd_data),
    .hold_write_ptr  (hold_write_ptr),
    .hold_release_ptr(hold_release_ptr),
    .frame_release   (frame_release),
    .hold_rd_en      (hold_rd_en),
    .hold_rd_addr    (hold_rd_addr),
    .hold_rd_data    (hold_rd_data),
    .tm_valid        (tm_valid),
    .tm_sop          (tm_sop),
    .tm_eop          (tm_eop),
    .tm_bytes        (tm_bytes),
    .tm_data         (tm_data),
    .drop_events     (back_drop_events),
    .error_events    (back_error_events)
  );

  // statistics

  stat_counter stat_counter (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .front_drop_events (front_drop_events),
    .front_error_events(front_error_events),
    .back_drop_events  (back_drop_events),
    .back_error_events (back_error_events),
    .stat_drop         (stat_drop),
    .stat_error        (stat_error)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
