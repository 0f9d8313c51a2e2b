module pdp_top
  import pdp_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // MAC buses, one per port
  input  logic         mac0_valid, mac1_valid, mac2_valid, mac3_valid, mac4_valid, mac5_valid, mac6_valid, mac7_valid,
  // ... sop[1:0], eop[1:0], bytes[11:0], data[511:0] for each k
  // traffic-manager buses, tm<k>_valid, _sop, _eop, _bytes, _data

  // vector lanes to the pipe, l = 0, 1
  // pipe_tx<l>_valid, pipe_tx<l>_port[2:0], pipe_tx<l>_tag[5:0], pipe_tx<l>_data[511:0] (outputs)
  // pipe_rx<l>_valid, pipe_rx<l>_port[2:0], pipe_rx<l>_tag[5:0], pipe_rx<l>_data[511:0] (inputs)

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // scan: chains 0 to 7 run through the eight slices in series, 8 to 10 are the top's core_clk flops, 11 its hclk flops
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

endmodule
