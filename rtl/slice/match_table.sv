// Next-protocol table: 16 entries in flops, lowest matching entry wins
module match_table
  import pdp_pkg::*;
#(
  parameter int PORTS = 3
)(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // register access
  input  logic                              tbl_wr,
  input  logic [3:0]                        tbl_addr,
  input  logic [TABLE_ENTRY_BITS-1:0]       tbl_wdata,
  output logic [TABLE_ENTRY_BITS-1:0]       tbl_rdata,

  // lookups, combinational
  input  logic [PORTS-1:0][PROTOCOL_BITS-1:0] lookup_protocol,
  input  logic [PORTS-1:0][15:0]              lookup_key,
  output logic [PORTS-1:0]                    lookup_hit,
  output logic [PORTS-1:0][PROTOCOL_BITS-1:0] lookup_next
);

  logic [TABLE_ENTRIES-1:0][TABLE_ENTRY_BITS-1:0] entry;
  logic [TABLE_ENTRY_BITS-1:0]                     write_data;

  // Reset opens every entry's clock and writes zeros, so the entries need no reset mux.
  assign write_data = rst_n ? tbl_wdata : '0;

  for (genvar i = 0; i < TABLE_ENTRIES; i++) begin : g_entry
    logic                        entry_clk;
    logic [TABLE_ENTRY_BITS-1:0] value;

    clock_gate entry_gate (
      .clk        (clk),
      .enable     (!rst_n || (tbl_wr && tbl_addr == i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_rdata <= '0;
    end else begin
      tbl_rdata <= tbl_wr ? tbl_wdata : entry[tbl_addr];
    end
  end

  // A tree of pairs keeps the lower entry's result when it matches, which gives the
  // lowest-index priority in four mux levels instead of a sixteen-deep chain.
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [TABLE_ENTRIES-1:0] match;

    always_comb begin
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        match[i] = entry[i][24] && entry[i][23:20] == lookup_protocol[port] && entry[i][19:4] == lookup_key[port];
      end
    end

    always_comb begin
      logic [TABLE_ENTRIES-1:0]                    hit;
      logic [TABLE_ENTRIES-1:0][PROTOCOL_BITS-1:0] next;
      hit = match;
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        next[i] = entry[i][3:0];
      end
      for (int width = TABLE_ENTRIES / 2; width >= 1; width = width / 2) begin
        for (int i = 0; i < width; i++) begin
          next[i] = hit[2*i] ? next[2*i] : next[2*i+1];
          hit[i] = hit[2*i] | hit[2*i+1];
        end
      end
      lookup_hit[port] = hit[0];
      lookup_next[port] = next[0];
    end
  end

endmodule
