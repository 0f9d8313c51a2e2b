// One analyzer stage: stage 1 Ethernet, stage 2 IPv4 or IPv6, stage 3 TCP or UDP
//
// A header is taken in the region that holds the last byte of its fixed part. In the
// first cycle each region decides from the incoming parse state whether that is the
// case, and the fields are aligned and written straight into the frame's vector slot.
// In the second cycle the match table gives the next protocol and the option length
// moves the offset; region 0 hands its result to region 1 in the same cycle, and the
// state of the frame still open after region 1 waits in a carry register for the next
// word. From stage 2 on only one region of a word can take a header, because no IP, TCP
// or UDP header ends in its frame's first region, so stages 2 and 3 each have a single
// aligner, and stage 2 a single lookup. The last stage also reports every frame whose
// parse has ended.
module analyzer_stage
  import pdp_pkg::*;
#(
  parameter int STAGE = 1,
  parameter int STAGES = 3
)(
  input  logic                             clk,
  input  logic                             rst_n,

  // word, regions and parse state in the first cycle
  input  logic                             in_valid,
  input  region_info_t [1:0]               in_region,
  input  parse_state_t [1:0]               in_state,
  // not every stage uses the data, the lookback or both lookup ports
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]                     word,
  input  logic [143:0]                     lookback,
  /* verilator lint_on UNUSEDSIGNAL */

  // word validity after the first cycle, and to the next stage
  output logic                             middle_valid,
  output logic                             out_valid,
  output region_info_t [1:0]               out_region,
  output parse_state_t [1:0]               out_state,

  // match table
  output logic [1:0][PROTOCOL_BITS-1:0]    lookup_protocol,
  output logic [1:0][15:0]                 lookup_key,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                       lookup_hit,
  input  logic [1:0][PROTOCOL_BITS-1:0]    lookup_next,
  /* verilator lint_on UNUSEDSIGNAL */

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

  // parse ends, last stage only: the frame open before region 0, region 0's, region 1's
  output logic [2:0]                       finish_write,
  output logic [2:0][SLOT_BITS-1:0]        finish_slot,
  output logic [2:0][FINISH_BITS-1:0]      finish_fields
);

  localparam bit LAST = STAGE == STAGES;

  // first cycle
  logic [1:0]         act;

  // registers between the two cycles
  region_info_t [1:0] middle_region;
  parse_state_t [1:0] middle_state;
  logic [1:0]         middle_act;

  // second cycle
  parse_state_t [1:0] result;
  parse_state_t [1:0] state;
  logic [1:0]         own;

  // carry of the frame open after region 1
  parse_state_t       carry_state;
  parse_state_t       carry_next;
  logic               carry_own;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      middle_region <= '0;
    end else begin
      middle_valid <= in_valid;
      middle_region <= in_region;
    end
  end

  always_ff @(posedge clk) begin
    middle_state <= in_state;
    middle_act <= act;
  end

  // protocol analyzers
  if (STAGE == 1) begin : g_ethernet
    logic [1:0]       complete;
    logic [1:0][1:0]  tags;
    logic [1:0][15:0] ethertype;
    logic [1:0][1:0]  middle_tags;
    logic [1:0][15:0] middle_ethertype;

    for (genvar r = 0; r < 2; r++) begin : g_region
      ethernet_analyzer analyzer (
        .region_data(word[256*r +: 176]),
        .last       (in_region[r].last),
        .bytes      (in_region[r].bytes),
        .complete   (complete[r]),
        .tags       (tags[r]),
        .ethertype  (ethertype[r]),
        .fields     (eth_fields[r])
      );

      assign act[r] = in_region[r].first & complete[r];
      assign eth_write[r] = in_region[r].first;
      assign eth_slot[r] = in_region[r].slot;
      assign eth_valid[r] = complete[r];
    end

    always_ff @(posedge clk) begin
      middle_tags <= tags;
      middle_ethertype <= ethertype;
    end

    // next protocol, IP only if the table says so
    for (genvar r = 0; r < 2; r++) begin : g_next
      logic [7:0] next_offset;
      logic       next_ip;

      assign lookup_protocol[r] = PROTO_ETH;
      assign lookup_key[r] = middle_ethertype[r];
      assign next_offset = 8'd14 + {4'd0, middle_tags[r], 2'b00};
      assign next_ip = lookup_hit[r] && (lookup_next[r] == PROTO_IPV4 || lookup_next[r] == PROTO_IPV6);

      assign result[r].protocol = lookup_hit[r] ? lookup_next[r] : PROTO_NONE;
      assign result[r].offset = next_offset;
      assign result[r].last_byte = (lookup_next[r] == PROTO_IPV6) ? next_offset + 8'd39 : next_offset + 8'd19;
      assign result[r].done = !next_ip;
      assign result[r].error = 1'b0;
    end

    assign ip_write = 1'b0;
    assign ip_slot = '0;
    assign ip_valid = 1'b0;
    assign ip_fields = '0;
    assign ip_checksum = '0;
    assign l4_write = 1'b0;
    assign l4_slot = '0;
    assign l4_valid = 1'b0;
    assign l4_fields = '0;
  end else if (STAGE == 2 || STAGE == 3) begin : g_shared
    parse_state_t         taken;
    logic [3:0]           middle_length;
    logic                 middle_alternative;
    logic                 middle_ok;
    parse_state_t         middle_taken;
    logic                 ok;
    logic [3:0]           length;
    logic [SLOT_BITS-1:0] slot;

    // region that takes the header, at most one
    for (genvar r = 0; r < 2; r++) begin : g_region
      logic awaited;

      if (STAGE == 2) begin : g_ip
        assign awaited = in_state[r].protocol == PROTO_IPV4 || in_state[r].protocol == PROTO_IPV6;
      end else begin : g_transport
        assign awaited = in_state[r].protocol == PROTO_TCP || in_state[r].protocol == PROTO_UDP;
      end

      assign act[r] = in_region[r].live && !in_state[r].done && awaited
                      && in_state[r].last_byte[7:5] == in_region[r].index
                      && (!in_region[r].last || {1'b0, in_state[r].last_byte[4:0]} < in_region[r].bytes);
    end

    assign taken = act[1] ? in_state[1] : in_state[0];
    assign slot = act[1] ? in_region[1].slot : in_region[0].slot;

    if (STAGE == 2) begin : g_ip
      logic [7:0] header_length;
      logic [7:0] next_offset;
      logic [7:0] last_tcp;
      logic [7:0] last_udp;
      logic [7:0] key;
      logic [7:0] middle_key;
      logic       fragment;
      logic       middle_fragment;
      logic       next_l4;

      always_ff @(posedge clk) begin
        middle_key <= key;
        middle_fragment <= fragment;
      end

      ip_analyzer analyzer (
        .word          (word),
        .lookback      (lookback),
        .region        (act[1]),
        .ipv6          (taken.protocol == PROTO_IPV6),
        .offset        (taken.offset),
        .fields        (ip_fields),
        .checksum      (ip_checksum),
        .key           (key),
        .header_words  (length),
        .header_ok     (ok),
        .later_fragment(fragment)
      );

      assign ip_write = act[0] | act[1];
      assign ip_slot = slot;
      assign ip_valid = ok;
      assign l4_write = 1'b0;
      assign l4_slot = '0;
      assign l4_valid = 1'b0;
      assign l4_fields = '0;

      // next protocol, TCP or UDP only if the table says so
      assign lookup_protocol[0] = middle_taken.protocol;
      assign lookup_key[0] = {8'd0, middle_key};
      assign lookup_protocol[1] = PROTO_NONE;
      assign lookup_key[1] = '0;

      // The three sums run beside the lookup, which then only selects.
      assign header_length = middle_alternative ? 8'd40 : {2'd0, middle_length, 2'b00};
      assign next_offset = middle_taken.offset + header_length;
      assign last_tcp = middle_taken.offset + 8'd19 + header_length;
      assign last_udp = middle_taken.offset + 8'd7 + header_length;

      assign next_l4 = lookup_hit[0] && (lookup_next[0] == PROTO_TCP || lookup_next[0] == PROTO_UDP);

      // A later IPv4 fragment has no transport header, so its parse ends here as on a miss.
      always_comb begin
        result[0] = middle_taken;
        if (!middle_ok) begin
          result[0].done = 1'b1;
          result[0].error = 1'b1;
        end else begin
          result[0].protocol = lookup_hit[0] && !middle_fragment ? lookup_next[0] : PROTO_NONE;
          result[0].offset = next_offset;
          result[0].last_byte = (lookup_next[0] == PROTO_UDP) ? last_udp : last_tcp;
          result[0].done = !next_l4 || middle_fragment;
        end
      end
    end else begin : g_transport
      transport_analyzer analyzer (
        .word       (word),
        .lookback   (lookback),
        .region     (act[1]),
        .group      (taken.last_byte[4:2]),
        .udp        (taken.protocol == PROTO_UDP),
        .offset     (taken.offset),
        .fields     (l4_fields),
        .data_offset(length),
        .header_ok  (ok)
      );

      assign l4_write = act[0] | act[1];
      assign l4_slot = slot;
      assign l4_valid = ok;
      assign ip_write = 1'b0;
      assign ip_slot = '0;
      assign ip_valid = 1'b0;
      assign ip_fields = '0;
      assign ip_checksum = '0;
      assign lookup_protocol = '0;
      assign lookup_key = '0;

      // nothing follows TCP or UDP
      always_comb begin
        result[0] = middle_taken;
        if (!middle_ok) begin
          result[0].done = 1'b1;
          result[0].error = 1'b1;
        end else begin
          result[0].protocol = PROTO_NONE;
          result[0].offset = middle_taken.offset + (middle_alternative ? 8'd8 : {2'd0, middle_length, 2'b00});
          result[0].done = 1'b1;
        end
      end
    end

    assign result[1] = result[0];

    always_ff @(posedge clk) begin
      middle_taken <= taken;
      middle_length <= length;
      middle_alternative <= taken.protocol == PROTO_IPV6 || taken.protocol == PROTO_UDP;
      middle_ok <= ok;
    end

    assign eth_write = '0;
    assign eth_slot = '0;
    assign eth_valid = '0;
    assign eth_fields = '0;
  end else begin : g_pass
    assign act = 2'b00;
    assign result = '0;
    assign lookup_protocol = '0;
    assign lookup_key = '0;
    assign eth_write = '0;
    assign eth_slot = '0;
    assign eth_valid = '0;
    assign eth_fields = '0;
    assign ip_write = 1'b0;
    assign ip_slot = '0;
    assign ip_valid = 1'b0;
    assign ip_fields = '0;
    assign ip_checksum = '0;
    assign l4_write = 1'b0;
    assign l4_slot = '0;
    assign l4_valid = 1'b0;
    assign l4_fields = '0;
  end

  // Merge with the carry. Once this stage has taken the frame's header, its own result
  // stands for the rest of the frame; until then the incoming state is the newer one.
  always_comb begin
    own[0] = middle_act[0] | (!middle_region[0].first & carry_own);
    state[0] = middle_act[0] ? result[0]
             : (middle_region[0].first || !carry_own) ? middle_state[0]
             : carry_state;
    own[1] = middle_act[1] | (!middle_region[1].first & own[0]);
    state[1] = middle_act[1] ? result[1]
             : (middle_region[1].first || !own[0]) ? middle_state[1]
             : state[0];
  end

  // carry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_own <= 1'b0;
    end else if (middle_region[1].live) begin
      carry_own <= own[1];
    end
  end

  always_ff @(posedge clk) begin
    if (middle_region[1].live) begin
      carry_state <= carry_next;
    end
  end

  if (LAST) begin : g_finish
    parse_state_t [1:0]   final_state;
    logic [SLOT_BITS-1:0] carry_slot;

    // A frame that ends, or is cut short, with a header still awaited ends in error.
    always_comb begin
      final_state = state;
      for (int r = 0; r < 2; r++) begin
        if (middle_region[r].last && !state[r].done) begin
          final_state[r].done = 1'b1;
          final_state[r].error = 1'b1;
        end
      end
    end

    assign carry_next = final_state[1];

    always_ff @(posedge clk) begin
      if (middle_region[1].live) begin
        carry_slot <= middle_region[1].slot;
      end
    end

    assign finish_write[0] = middle_region[0].close && !carry_state.done;
    assign finish_slot[0] = carry_slot;
    assign finish_fields[0] = {carry_state.offset, carry_state.protocol, 1'b1};

    assign finish_write[1] = middle_region[0].live
                             && ((final_state[0].done && (middle_region[0].first || !carry_state.done))
                                 || (middle_region[1].close && !final_state[0].done));
    assign finish_slot[1] = middle_region[0].slot;
    assign finish_fields[1] = {final_state[0].offset, final_state[0].protocol,
                               final_state[0].error | !final_state[0].done};

    assign finish_write[2] = middle_region[1].live && final_state[1].done
                             && (middle_region[1].first || !final_state[0].done);
    assign finish_slot[2] = middle_region[1].slot;
    assign finish_fields[2] = {final_state[1].offset, final_state[1].protocol, final_state[1].error};

    assign out_valid = 1'b0;
    assign out_region = '0;
    assign out_state = '0;
  end else begin : g_forward
    assign carry_next = state[1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
        out_region <= '0;
      end else begin
        out_valid <= middle_valid;
        out_region <= middle_region;
      end
    end

    always_ff @(posedge clk) begin
      out_state <= state;
    end

    assign finish_write = '0;
    assign finish_slot = '0;
    assign finish_fields = '0;
  end

endmodule
