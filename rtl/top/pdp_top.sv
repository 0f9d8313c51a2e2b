// Bittern-PDP top: the eight slices, the vector lanes, the port counters and the AHB-Lite registers
module pdp_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // port 0
  input  logic         mac0_valid,
  input  logic [1:0]   mac0_sop,
  input  logic [1:0]   mac0_eop,
  input  logic [11:0]  mac0_bytes,
  input  logic [511:0] mac0_data,
  output logic         tm0_valid,
  output logic [1:0]   tm0_sop,
  output logic [1:0]   tm0_eop,
  output logic [11:0]  tm0_bytes,
  output logic [511:0] tm0_data,

  // port 1
  input  logic         mac1_valid,
  input  logic [1:0]   mac1_sop,
  input  logic [1:0]   mac1_eop,
  input  logic [11:0]  mac1_bytes,
  input  logic [511:0] mac1_data,
  output logic         tm1_valid,
  output logic [1:0]   tm1_sop,
  output logic [1:0]   tm1_eop,
  output logic [11:0]  tm1_bytes,
  output logic [511:0] tm1_data,

  // port 2
  input  logic         mac2_valid,
  input  logic [1:0]   mac2_sop,
  input  logic [1:0]   mac2_eop,
  input  logic [11:0]  mac2_bytes,
  input  logic [511:0] mac2_data,
  output logic         tm2_valid,
  output logic [1:0]   tm2_sop,
  output logic [1:0]   tm2_eop,
  output logic [11:0]  tm2_bytes,
  output logic [511:0] tm2_data,

  // port 3
  input  logic         mac3_valid,
  input  logic [1:0]   mac3_sop,
  input  logic [1:0]   mac3_eop,
  input  logic [11:0]  mac3_bytes,
  input  logic [511:0] mac3_data,
  output logic         tm3_valid,
  output logic [1:0]   tm3_sop,
  output logic [1:0]   tm3_eop,
  output logic [11:0]  tm3_bytes,
  output logic [511:0] tm3_data,

  // port 4
  input  logic         mac4_valid,
  input  logic [1:0]   mac4_sop,
  input  logic [1:0]   mac4_eop,
  input  logic [11:0]  mac4_bytes,
  input  logic [511:0] mac4_data,
  output logic         tm4_valid,
  output logic [1:0]   tm4_sop,
  output logic [1:0]   tm4_eop,
  output logic [11:0]  tm4_bytes,
  output logic [511:0] tm4_data,

  // port 5
  input  logic         mac5_valid,
  input  logic [1:0]   mac5_sop,
  input  logic [1:0]   mac5_eop,
  input  logic [11:0]  mac5_bytes,
  input  logic [511:0] mac5_data,
  output logic         tm5_valid,
  output logic [1:0]   tm5_sop,
  output logic [1:0]   tm5_eop,
  output logic [11:0]  tm5_bytes,
  output logic [511:0] tm5_data,

  // port 6
  input  logic         mac6_valid,
  input  logic [1:0]   mac6_sop,
  input  logic [1:0]   mac6_eop,
  input  logic [11:0]  mac6_bytes,
  input  logic [511:0] mac6_data,
  output logic         tm6_valid,
  output logic [1:0]   tm6_sop,
  output logic [1:0]   tm6_eop,
  output logic [11:0]  tm6_bytes,
  output logic [511:0] tm6_data,

  // port 7
  input  logic         mac7_valid,
  input  logic [1:0]   mac7_sop,
  input  logic [1:0]   mac7_eop,
  input  logic [11:0]  mac7_bytes,
  input  logic [511:0] mac7_data,
  output logic         tm7_valid,
  output logic [1:0]   tm7_sop,
  output logic [1:0]   tm7_eop,
  output logic [11:0]  tm7_bytes,
  output logic [511:0] tm7_data,

  // lane 0
  output logic         pipe_tx0_valid,
  output logic [2:0]   pipe_tx0_port,
  output logic [5:0]   pipe_tx0_tag,
  output logic [511:0] pipe_tx0_data,
  input  logic         pipe_rx0_valid,
  input  logic [2:0]   pipe_rx0_port,
  input  logic [5:0]   pipe_rx0_tag,
  input  logic [511:0] pipe_rx0_data,

  // lane 1
  output logic         pipe_tx1_valid,
  output logic [2:0]   pipe_tx1_port,
  output logic [5:0]   pipe_tx1_tag,
  output logic [511:0] pipe_tx1_data,
  input  logic         pipe_rx1_valid,
  input  logic [2:0]   pipe_rx1_port,
  input  logic [5:0]   pipe_rx1_tag,
  input  logic [511:0] pipe_rx1_data,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  // table entries use hwdata[24:0] only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // scan
  input  logic         scan_en,
  // scan_in[11:8] feed the top's own chains, stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  localparam int SLICES = 8;

  logic                        first_rst_n;
  logic                        core_rst_n_q;

  logic [SLICES-1:0]           vec_tx_valid;
  logic [SLICES-1:0]           vec_tx_ready;
  logic [SLICES-1:0][5:0]      vec_tx_tag;
  logic [SLICES-1:0][511:0]    vec_tx_data;
  logic [SLICES-1:0]           vec_rx_valid;
  logic [SLICES-1:0][5:0]      vec_rx_tag;
  logic [SLICES-1:0][150:0]    vec_rx_data;
  logic [SLICES-1:0]           discard;

  logic [SLICES-1:0]           tbl_wr;
  logic [3:0]                  tbl_addr;
  logic [24:0]                 tbl_wdata;
  logic [SLICES-1:0][24:0]     tbl_rdata;
  logic [SLICES-1:0][1:0]      stat_drop;
  logic [SLICES-1:0][1:0]      stat_error;

  logic [SLICES:0][7:0]        scan_chain;

  logic [1:0]                  lane_tx_valid;
  logic [1:0][2:0]             lane_tx_port;
  logic [1:0][5:0]             lane_tx_tag;
  logic [1:0][511:0]           lane_tx_data;

  logic                        counter_clear;
  logic [3:0]                  counter_select;
  logic [31:0]                 counter_count;

  logic                        request;
  logic                        request_write;
  logic                        request_table;
  logic [2:0]                  request_port;
  logic [3:0]                  request_item;
  logic                        done;
  logic [31:0]                 done_data;
  logic                        core_ready;

  // core reset
  // Two stages here and one in each slice. The top's own core logic resets from the
  // second stage, so it leaves reset one cycle ahead of the slices.
  always_ff @(posedge core_clk) begin
    first_rst_n <= core_rst_n;
    core_rst_n_q <= first_rst_n;
  end

  // slices

  pdp_slice u_slice0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_q),
    .mac_valid    (mac0_valid),
    .mac_sop      (mac0_sop),
    .mac_eop      (mac0_eop),
    .mac_bytes    (mac0_bytes),
    .mac_data     (mac0_data),
    .tm_valid     (tm0_valid),
    .tm_sop       (tm0_sop),
    .tm_eop       (tm0_eop),
    .tm_bytes     (tm0_bytes),
    .tm_data      (tm0_data),
    .vec_tx_valid (vec_tx_valid[0]),
    .vec_tx_ready (vec_tx_ready[0]),
    .vec_tx_tag   (vec_tx_tag[0]),
    .vec_tx_data  (vec_tx_data[0]),
    .vec_rx_valid (vec_rx_valid[0]),
    .vec_rx_tag   (vec_rx_tag[0]),
    .vec_rx_data  (vec_rx_data[0]),
    .tbl_wr       (tbl_wr[0]),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata[0]),
    .stat_drop    (stat_drop[0]),
    .stat_error   (stat_error[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[0]),
    .scan_out     (scan_chain[1])
  );

  pdp_slice u_slice1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_q),
    .mac_valid    (mac1_valid),
    .mac_sop      (mac1_sop),
    .mac_eop      (mac1_eop),
    .mac_bytes    (mac1_bytes),
    .mac_data     (mac1_data),
    .tm_valid     (tm1_valid),
    .tm_sop       (tm1_sop),
    .tm_eop       (tm1_eop),
    .tm_bytes     (tm1_bytes),
    .tm_data      (tm1_data),
    .vec_tx_valid (vec_tx_valid[1]),
    .vec_tx_ready (vec_tx_ready[1]),
    .vec_tx_tag   (vec_tx_tag[1]),
    .vec_tx_data  (vec_tx_data[1]),
    .vec_rx_valid (vec_rx_valid[1]),
    .vec_rx_tag   (vec_rx_tag[1]),
    .vec_rx_data  (vec_rx_data[1]),
    .tbl_wr       (tbl_wr[1]),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata[1]),
    .stat_drop    (stat_drop[1]),
    .stat_error   (stat_error[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[1]),
    .scan_out     (scan_chain[2])
  );

  pdp_slice u_slice2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_q),
    .mac_valid    (mac2_valid),
    .mac_sop      (mac2_sop),
    .mac_eop      (mac2_eop),
    .mac_bytes    (mac2_bytes),
    .mac_data     (mac2_data),
    .tm_valid     (tm2_valid),
    .tm_sop       (tm2_sop),
    .tm_eop       (tm2_eop),
    .tm_bytes     (tm2_bytes),
    .tm_data      (tm2_data),
    .vec_tx_valid (vec_tx_valid[2]),
    .vec_tx_ready (vec_tx_ready[2]),
    .vec_tx_tag   (vec_tx_tag[2]),
    .vec_tx_data  (vec_tx_data[2]),
    .vec_rx_valid (vec_rx_valid[2]),
    .vec_rx_tag   (vec_rx_tag[2]),
    .vec_rx_data  (vec_rx_data[2]),
    .tbl_wr       (tbl_wr[2]),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata[2]),
    .stat_drop    (stat_drop[2]),
    .stat_error   (stat_error[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[2]),
    .scan_out     (scan_chain[3])
  );

  pdp_slice u_slice3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_q),
    .mac_valid    (mac3_valid),
    .mac_sop      (mac3_sop),
    .mac_eop      (mac3_eop),
    .mac_bytes    (mac3_bytes),
    .mac_data     (mac3_data),
    .tm_valid     (tm3_valid),
    .tm_sop       (tm3_sop),
    .tm_eop       (tm3_eop),
    .tm_bytes     (tm3_bytes),
    .tm_data      (tm3_data),
    .vec_tx_valid (vec_tx_valid[3]),
    .vec_tx_ready (vec_tx_ready[3]),
    .vec_tx_tag   (vec_tx_tag[3]),
    .vec_tx_data  (vec_tx_data[3]),
    .vec_rx_valid (vec_rx_valid[3]),
    .vec_rx_tag   (vec_rx_tag[3]),
    .vec_rx_data  (vec_rx_data[3]),
    .tbl_wr       (tbl_wr[3]),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata[3]),
    .stat_drop    (stat_drop[3]),
    .stat_error   (stat_error[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[3]),
    .scan_out     (scan_chain[4])
  );

  pdp_slice u_slice4 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_q),
    .mac_valid    (mac4_valid),
    .mac_sop      (mac4_sop),
    .mac_eop      (mac4_eop),
    .mac_bytes    (mac4_bytes),
    .mac_data     (mac4_data),
    .tm_valid     (tm4_valid),
    .tm_sop       (tm4_sop),
    .tm_eop       (tm4_eop),
    .tm_bytes     (tm4_bytes),
    .tm_data      (tm4_data),
    .vec_tx_valid (vec_tx_valid[4]),
    .vec_tx_ready (vec_tx_ready[4]),
    .vec_tx_tag   (vec_tx_tag[4]),
    .vec_tx_data  (vec_tx_data[4]),
    .vec_rx_valid (vec_rx_valid[4]),
    .vec_rx_tag   (vec_rx_tag[4]),
    .vec_rx_data  (vec_rx_data[4]),
    .tbl_wr       (tbl_wr[4]),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata[4]),
    .stat_drop    (stat_drop[4]),
    .stat_error   (stat_error[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[4]),
    .scan_out     (scan_chain[5])
  );

  pdp_slice u_slice5 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_q),
    .mac_valid    (mac5_valid),
    .mac_sop      (mac5_sop),
    .mac_eop      (mac5_eop),
    .mac_bytes    (mac5_bytes),
    .mac_data     (mac5_data),
    .tm_valid     (tm5_valid),
    .tm_sop       (tm5_sop),
    .tm_eop       (tm5_eop),
    .tm_bytes     (tm5_bytes),
    .tm_data      (tm5_data),
    .vec_tx_valid (vec_tx_valid[5]),
    .vec_tx_ready (vec_tx_ready[5]),
    .vec_tx_tag   (vec_tx_tag[5]),
    .vec_tx_data  (vec_tx_data[5]),
    .vec_rx_valid (vec_rx_valid[5]),
    .vec_rx_tag   (vec_rx_tag[5]),
    .vec_rx_data  (vec_rx_data[5]),
    .tbl_wr       (tbl_wr[5]),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata[5]),
    .stat_drop    (stat_drop[5]),
    .stat_error   (stat_error[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[5]),
    .scan_out     (scan_chain[6])
  );

  pdp_slice u_slice6 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_q),
    .mac_valid    (mac6_valid),
    .mac_sop      (mac6_sop),
    .mac_eop      (mac6_eop),
    .mac_bytes    (mac6_bytes),
    .mac_data     (mac6_data),
    .tm_valid     (tm6_valid),
    .tm_sop       (tm6_sop),
    .tm_eop       (tm6_eop),
    .tm_bytes     (tm6_bytes),
    .tm_data      (tm6_data),
    .vec_tx_valid (vec_tx_valid[6]),
    .vec_tx_ready (vec_tx_ready[6]),
    .vec_tx_tag   (vec_tx_tag[6]),
    .vec_tx_data  (vec_tx_data[6]),
    .vec_rx_valid (vec_rx_valid[6]),
    .vec_rx_tag   (vec_rx_tag[6]),
    .vec_rx_data  (vec_rx_data[6]),
    .tbl_wr       (tbl_wr[6]),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata[6]),
    .stat_drop    (stat_drop[6]),
    .stat_error   (stat_error[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[6]),
    .scan_out     (scan_chain[7])
  );

  pdp_slice u_slice7 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_q),
    .mac_valid    (mac7_valid),
    .mac_sop      (mac7_sop),
    .mac_eop      (mac7_eop),
    .mac_bytes    (mac7_bytes),
    .mac_data     (mac7_data),
    .tm_valid     (tm7_valid),
    .tm_sop       (tm7_sop),
    .tm_eop       (tm7_eop),
    .tm_bytes     (tm7_bytes),
    .tm_data      (tm7_data),
    .vec_tx_valid (vec_tx_valid[7]),
    .vec_tx_ready (vec_tx_ready[7]),
    .vec_tx_tag   (vec_tx_tag[7]),
    .vec_tx_data  (vec_tx_data[7]),
    .vec_rx_valid (vec_rx_valid[7]),
    .vec_rx_tag   (vec_rx_tag[7]),
    .vec_rx_data  (vec_rx_data[7]),
    .tbl_wr       (tbl_wr[7]),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_rdata    (tbl_rdata[7]),
    .stat_drop    (stat_drop[7]),
    .stat_error   (stat_error[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[7]),
    .scan_out     (scan_chain[8])
  );

  // scan
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_chain[SLICES];
  assign scan_out[11:8] = 4'd0;

  // vector lanes
  vector_arbiter u_arbiter (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n_q),
    .scan_en      (scan_en),
    .vec_tx_valid (vec_tx_valid),
    .vec_tx_tag   (vec_tx_tag),
    .vec_tx_data  (vec_tx_data),
    .vec_tx_ready (vec_tx_ready),
    .lane_valid   (lane_tx_valid),
    .lane_port    (lane_tx_port),
    .lane_tag     (lane_tx_tag),
    .lane_data    (lane_tx_data)
  );

  assign pipe_tx0_valid = lane_tx_valid[0];
  assign pipe_tx0_port = lane_tx_port[0];
  assign pipe_tx0_tag = lane_tx_tag[0];
  assign pipe_tx0_data = lane_tx_data[0];

  assign pipe_tx1_valid = lane_tx_valid[1];
  assign pipe_tx1_port = lane_tx_port[1];
  assign pipe_tx1_tag = lane_tx_tag[1];
  assign pipe_tx1_data = lane_tx_data[1];

  vector_distributor u_distributor (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_q),
    .scan_en       (scan_en),
    .pipe_rx_valid ({pipe_rx1_valid, pipe_rx0_valid}),
    .pipe_rx_port  ({pipe_rx1_port, pipe_rx0_port}),
    .pipe_rx_tag   ({pipe_rx1_tag, pipe_rx0_tag}),
    .pipe_rx_data  ({pipe_rx1_data, pipe_rx0_data}),
    .vec_rx_valid  (vec_rx_valid),
    .vec_rx_tag    (vec_rx_tag),
    .vec_rx_data   (vec_rx_data),
    .discard       (discard)
  );

  // counters
  port_counters u_counters (
    .core_clk   (core_clk),
    .rst_n      (core_rst_n_q),
    .stat_drop  (stat_drop),
    .stat_error (stat_error),
    .discard    (discard),
    .clear      (counter_clear),
    .select     (counter_select),
    .count      (counter_count)
  );

  // registers
  ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .request       (request),
    .request_write (request_write),
    .request_table (request_table),
    .request_port  (request_port),
    .request_item  (request_item),
    .done          (done),
    .done_data     (done_data),
    .core_ready    (core_ready)
  );

  core_bridge u_bridge (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .request        (request),
    .request_write  (request_write),
    .request_table  (request_table),
    .request_port   (request_port),
    .request_item   (request_item),
    .request_data   (hwdata[24:0]),
    .done           (done),
    .done_data      (done_data),
    .core_ready     (core_ready),
    .core_clk       (core_clk),
    .rst_n          (core_rst_n_q),
    .tbl_wr         (tbl_wr),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_rdata      (tbl_rdata),
    .counter_clear  (counter_clear),
    .counter_select (counter_select),
    .counter_count  (counter_count)
  );

endmodule
