// Ethernet header with up to two VLAN tags, at byte 0 of the frame's first region
module ethernet_analyzer
  import pdp_pkg::*;
(
  input  logic [175:0]              region_data,
  input  logic                      last,
  input  logic [5:0]                bytes,
  output logic                      complete,
  output logic [1:0]                tags,
  output logic [15:0]               ethertype,
  output logic [ETH_FIELD_BITS-1:0] fields
);

  logic [21:0][7:0] data;
  logic [15:0]      tpid_outer;
  logic [15:0]      tpid_inner;
  logic             outer_tag;
  logic             inner_tag;
  logic [15:0]      tci_outer;
  logic [15:0]      tci_inner;
  logic [1:0]       service_tpid;
  logic [5:0]       header_bytes;

  assign data = region_data;

  // tags
  assign tpid_outer = {data[12], data[13]};
  assign tpid_inner = {data[16], data[17]};
  assign outer_tag = tpid_outer == 16'h8100 || tpid_outer == 16'h88A8;
  assign inner_tag = outer_tag && (tpid_inner == 16'h8100 || tpid_inner == 16'h88A8);
  assign tags = {inner_tag, outer_tag & ~inner_tag};

  // fields
  assign ethertype = inner_tag ? {data[20], data[21]} : outer_tag ? tpid_inner : tpid_outer;
  assign tci_outer = outer_tag ? {data[14], data[15]} : 16'h0000;
  assign tci_inner = inner_tag ? {data[18], data[19]} : 16'h0000;
  assign service_tpid = {inner_tag && tpid_inner == 16'h88A8, outer_tag && tpid_outer == 16'h88A8};

  assign fields = {tci_inner, tci_outer, ethertype,
                   data[6], data[7], data[8], data[9], data[10], data[11],
                   data[0], data[1], data[2], data[3], data[4], data[5],
                   service_tpid, tags};

  // the fixed part must lie inside the frame
  assign header_bytes = inner_tag ? 6'd22 : outer_tag ? 6'd18 : 6'd14;
  assign complete = !last || bytes >= header_bytes;

endmodule
