// Parse pipeline: the analyzer stages, their data line and the match table
//
// Each stage spends two cycles on a word, so the word's data must reach stage k's first
// cycle 2(k-1) cycles after the ingress register. The data registers load only on valid
// words, so the register behind a stage's input always holds the previous valid word,
// which is where the bytes before region 0 come from. Stages past the third only delay
// the parse state.
module parser
  import pdp_pkg::*;
#(
  parameter int STAGES = 3
)(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // from the ingress
  input  logic                             word_valid,
  input  logic [511:0]                     word_data,
  input  region_info_t [1:0]               word_region,
  input  logic [511:0]                     stored_data,

  // match table access
  input  logic                             tbl_wr,
  input  logic [3:0]                       tbl_addr,
  input  logic [TABLE_ENTRY_BITS-1:0]      tbl_wdata,
  output logic [TABLE_ENTRY_BITS-1:0]      tbl_rdata,

  // vector fields
  output logic [1:0]                       eth_write,
  output logic [1:0][SLOT_BITS-1:0]        eth_slot,
  output logic [1:0]                       eth_valid,
  output logic [1:0][ETH_FIELD_BITS-1:0]   eth_fields,
  output logic                             ip_write,
  output logic [SLOT_BITS-1:0]             ip_slot,
  output logic                             ip_valid,
  output logic [IP_FIELD_BITS-1:0]         ip_fields,
  output logic [15:0]                      ip_checksum,
  output logic                             l4_write,
  output logic [SLOT_BITS-1:0]             l4_slot,
  output logic                             l4_valid,
  output logic [L4_FIELD_BITS-1:0]         l4_fields,
  output logic [2:0]                       finish_write,
  output logic [2:0][SLOT_BITS-1:0]        finish_slot,
  output logic [2:0][FINISH_BITS-1:0]      finish_fields,
  output logic                             finishing
);

  localparam parse_state_t START = '{protocol: PROTO_ETH, offset: 8'd0, last_byte: 8'd13, done: 1'b0, error: 1'b0};

  logic               valid  [STAGES+1];
  logic               middle [1:STAGES];
  region_info_t [1:0] region [STAGES+1];
  parse_state_t [1:0] state  [STAGES+1];

  assign valid[0] = word_valid;
  assign region[0] = word_region;
  assign state[0] = {START, START};

  // data line
  logic [511:0] line_2;
  logic [511:0] line_3;
  logic [511:0] line_4;
  logic [143:0] tail;
  logic         line_2_clk;
  logic         line_3_clk;
  logic         line_4_clk;
  logic         tail_clk;

  clock_gate line_2_gate (
    .clk        (clk),
    .enable     (middle[1]),
    .test_enable(scan_en),
    .gated_clk  (line_2_clk)
  );

  clock_gate line_3_gate (
    .clk        (clk),
    .enable     (valid[1]),
    .test_enable(scan_en),
    .gated_clk  (line_3_clk)
  );

  clock_gate line_4_gate (
    .clk        (clk),
    .enable     (middle[2]),
    .test_enable(scan_en),
    .gated_clk  (line_4_clk)
  );

  clock_gate tail_gate (
    .clk        (clk),
    .enable     (valid[2]),
    .test_enable(scan_en),
    .gated_clk  (tail_clk)
  );

  always_ff @(posedge line_2_clk) begin
    line_2 <= stored_data;
  end

  always_ff @(posedge line_3_clk) begin
    line_3 <= line_2;
  end

  always_ff @(posedge line_4_clk) begin
    line_4 <= line_3;
  end

  always_ff @(posedge tail_clk) begin
    tail <= line_4[511:368];
  end

  // match table, ports 0 and 1 for stage 1, port 2 for stage 2
  logic [2:0][PROTOCOL_BITS-1:0] lookup_protocol;
  logic [2:0][15:0]              lookup_key;
  logic [2:0]                    lookup_hit;
  logic [2:0][PROTOCOL_BITS-1:0] lookup_next;

  match_table #(.PORTS(3)) table_flops (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tbl_wr         (tbl_wr),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_rdata      (tbl_rdata),
    .lookup_protocol(lookup_protocol),
    .lookup_key     (lookup_key),
    .lookup_hit     (lookup_hit),
    .lookup_next    (lookup_next)
  );

  // stages
  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    // each stage drives only its own protocol's outputs
    /* verilator lint_off UNUSEDSIGNAL */
    logic [511:0]                     word;
    logic [143:0]                     lookback;
    logic [1:0][PROTOCOL_BITS-1:0]    stage_protocol;
    logic [1:0][15:0]                 stage_key;
    logic [1:0]                       stage_hit;
    logic [1:0][PROTOCOL_BITS-1:0]    stage_next;
    logic [1:0]                       stage_eth_write;
    logic [1:0][SLOT_BITS-1:0]        stage_eth_slot;
    logic [1:0]                       stage_eth_valid;
    logic [1:0][ETH_FIELD_BITS-1:0]   stage_eth_fields;
    logic                             stage_ip_write;
    logic [SLOT_BITS-1:0]             stage_ip_slot;
    logic                             stage_ip_valid;
    logic [IP_FIELD_BITS-1:0]         stage_ip_fields;
    logic [15:0]                      stage_ip_checksum;
    logic                             stage_l4_write;
    logic [SLOT_BITS-1:0]             stage_l4_slot;
    logic                             stage_l4_valid;
    logic [L4_FIELD_BITS-1:0]         stage_l4_fields;
    logic [2:0]                       stage_finish_write;
    logic [2:0][SLOT_BITS-1:0]        stage_finish_slot;
    logic [2:0][FINISH_BITS-1:0]      stage_finish_fields;
    logic                             stage_middle;
    logic                             stage_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    if (k == 1) begin : g_ethernet
      assign word = word_data;
      assign lookback = '0;
      assign stage_hit = lookup_hit[1:0];
      assign stage_next = lookup_next[1:0];
      assign lookup_protocol[1:0] = stage_protocol;
      assign lookup_key[1:0] = stage_key;
      assign eth_write = stage_eth_write;
      assign eth_slot = stage_eth_slot;
      assign eth_valid = stage_eth_valid;
      assign eth_fields = stage_eth_fields;
    end else if (k == 2) begin : g_ip
      assign word = line_2;
      assign lookback = line_3[511:368];
      assign stage_hit = {1'b0, lookup_hit[2]};
      assign stage_next = {4'd0, lookup_next[2]};
      assign lookup_protocol[2] = stage_protocol[0];
      assign lookup_key[2] = stage_key[0];
      assign ip_write = stage_ip_write;
      assign ip_slot = stage_ip_slot;
      assign ip_valid = stage_ip_valid;
      assign ip_fields = stage_ip_fields;
      assign ip_checksum = stage_ip_checksum;
    end else if (k == 3) begin : g_transport
      assign word = line_4;
      assign lookback = tail;
      assign stage_hit = '0;
      assign stage_next = '0;
      assign l4_write = stage_l4_write;
      assign l4_slot = stage_l4_slot;
      assign l4_valid = stage_l4_valid;
      assign l4_fields = stage_l4_fields;
    end else begin : g_delay
      assign word = '0;
      assign lookback = '0;
      assign stage_hit = '0;
      assign stage_next = '0;
    end

    assign middle[k] = stage_middle;
    assign valid[k] = stage_valid;

    if (k == STAGES) begin : g_finish
      assign finish_write = stage_finish_write;
      assign finish_slot = stage_finish_slot;
      assign finish_fields = stage_finish_fields;
      assign finishing = stage_middle;
    end

    analyzer_stage #(
      .STAGE (k),
      .STAGES(STAGES)
    ) stage (
      .clk            (clk),
      .rst_n          (rst_n),
      .in_valid       (valid[k-1]),
      .middle_valid   (stage_middle),
      .in_region      (region[k-1]),
      .in_state       (state[k-1]),
      .word           (word),
      .lookback       (lookback),
      .out_valid      (stage_valid),
      .out_region     (region[k]),
      .out_state      (state[k]),
      .lookup_protocol(stage_protocol),
      .lookup_key     (stage_key),
      .lookup_hit     (stage_hit),
      .lookup_next    (stage_next),
      .eth_write      (stage_eth_write),
      .eth_slot       (stage_eth_slot),
      .eth_valid      (stage_eth_valid),
      .eth_fields     (stage_eth_fields),
      .ip_write       (stage_ip_write),
      .ip_slot        (stage_ip_slot),
      .ip_valid       (stage_ip_valid),
      .ip_fields      (stage_ip_fields),
      .ip_checksum    (stage_ip_checksum),
      .l4_write       (stage_l4_write),
      .l4_slot        (stage_l4_slot),
      .l4_valid       (stage_l4_valid),
      .l4_fields      (stage_l4_fields),
      .finish_write   (stage_finish_write),
      .finish_slot    (stage_finish_slot),
      .finish_fields  (stage_finish_fields)
    );
  end

endmodule
