// Vector queue: eight slots filled by the analyzer stages, sent in tag order
//
// A frame owns slot tag[2:0] from its admission until its vector moves to the output
// register, which is safe because the ingress admits a frame only while fewer than eight
// vectors are untaken. Each stage writes its header's fields straight into the slot, with
// a valid flag per header, and the last stage marks the slot ready with the end fields.
// A header that was not parsed keeps its flag low, so its fields read as zero without
// clearing the slot. The head slot moves to the output register once it is ready, or in
// the cycle its end fields arrive when the queue is empty, and the descriptor is written
// when the vector is taken. Takes are spaced by the words of the previous frame, so that the
// deparser keeps up with the vectors that come back.
module vector_builder
  import pdp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Ethernet fields, written at the frame's start with its first word pointer
  input  logic [7:0]                       start_ptr,
  input  logic [1:0]                       eth_write,
  input  logic [1:0][SLOT_BITS-1:0]        eth_slot,
  input  logic [1:0]                       eth_valid,
  input  logic [1:0][ETH_FIELD_BITS-1:0]   eth_fields,

  // IP and transport fields
  input  logic                             ip_write,
  input  logic [SLOT_BITS-1:0]             ip_slot,
  input  logic                             ip_valid,
  input  logic [IP_FIELD_BITS-1:0]         ip_fields,
  input  logic [15:0]                      ip_checksum,
  input  logic                             l4_write,
  input  logic [SLOT_BITS-1:0]             l4_slot,
  input  logic                             l4_valid,
  input  logic [L4_FIELD_BITS-1:0]         l4_fields,

  // parse ends
  input  logic [2:0]                       finish_write,
  input  logic [2:0][SLOT_BITS-1:0]        finish_slot,
  input  logic [2:0][FINISH_BITS-1:0]      finish_fields,
  input  logic                             finishing,

  // frame lengths from the ingress, one write for each stored region
  input  logic [1:0]                       pace_write,
  input  logic [1:0][TAG_BITS-1:0]         pace_tag,
  input  logic [1:0][5:0]                  pace_bytes,
  input  logic [1:0][8:0]                  pace_index,
  input  logic [1:0]                       pace_start,

  // header vector out
  output logic                             vec_tx_valid,
  input  logic                             vec_tx_ready,
  output logic [TAG_BITS-1:0]              vec_tx_tag,
  output logic [VEC_BITS-1:0]              vec_tx_data,
  output logic                             vec_taken,
  output logic [3:0]                       pace_lead,

  // descriptor queue
  output logic                             desc_wr_en,
  output logic [TAG_BITS-1:0]              desc_wr_tag,
  output logic [DESC_BITS-1:0]             desc_wr_data
);

  localparam int SLOTS = VECTOR_QUEUE_DEPTH;

  logic [SLOTS-1:0][ETH_FIELD_BITS-1:0] eth_store;
  logic [SLOTS-1:0][8:0]                start_store;
  logic [SLOTS-1:0][IP_FIELD_BITS-1:0]  ip_store;
  logic [SLOTS-1:0][15:0]               checksum_store;
  logic [SLOTS-1:0][L4_FIELD_BITS-1:0]  l4_store;
  logic [SLOTS-1:0][FINISH_BITS-1:0]    finish_view;
  logic [SLOTS-1:0]                     eth_ok;
  logic [SLOTS-1:0]                     ip_ok;
  logic [SLOTS-1:0]                     l4_ok;
  logic [SLOTS-1:0]                     ready;
  logic [SLOTS-1:0]                     lap;

  logic [TAG_BITS-1:0]                  head;
  logic [SLOTS-1:0]                     arriving;
  logic                                 complete;
  logic                                 paced;
  logic                                 taken_short;
  logic                                 load;
  logic [SLOTS-1:0]                     pick;

  // The head vector is complete once its slot is ready or while its end fields arrive.
  // It is loaded when the output is free and the pacing allows. A load at the edge of a
  // take is offered from the next edge on, so the new due edge must not lie beyond it.
  // A slot's flags are not cleared when its vector leaves, which kept vec_tx_ready out of
  // them (it missed setup by 39 ps there after the tree). They are renewed when the next
  // frame takes the slot, and the slot's lap bit, which flips at each new frame, tells the
  // head whether the flags are its own frame's.
  logic                                 head_current;

  assign head_current = lap[head[SLOT_BITS-1:0]] == head[SLOT_BITS];
  assign complete = (ready[head[SLOT_BITS-1:0]] & head_current) | arriving[head[SLOT_BITS-1:0]];
  assign load = complete && (vec_tx_valid ? vec_tx_ready && taken_short : paced);
  assign vec_taken = vec_tx_valid & vec_tx_ready;

  // Two starts in one word have consecutive tags, so their Ethernet fields are
  // steered once onto an even and an odd bus instead of through a mux in every slot.
  logic [1:0]                     eth_bus_region;
  logic [1:0][ETH_FIELD_BITS-1:0] eth_bus;
  logic [1:0]                     eth_bus_valid;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      eth_bus_region[parity] = eth_write[1] && eth_slot[1][0] == parity[0];
      eth_bus[parity] = eth_bus_region[parity] ? eth_fields[1] : eth_fields[0];
      eth_bus_valid[parity] = eth_bus_region[parity] ? eth_valid[1] : eth_valid[0];
    end
  end

  // slots
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic [1:0] eth_hit;
    logic       ip_hit;
    logic       l4_hit;
    logic [2:0] finish_hit;
    logic       eth_clk;
    logic       ip_clk;
    logic       l4_clk;
    logic       finish_clk;

    assign eth_hit[0] = eth_write[0] && eth_slot[0] == i;
    assign eth_hit[1] = eth_write[1] && eth_slot[1] == i;
    assign ip_hit = ip_write && ip_slot == i;
    assign l4_hit = l4_write && l4_slot == i;
    assign finish_hit[0] = finish_write[0] && finish_slot[0] == i;
    assign finish_hit[1] = finish_write[1] && finish_slot[1] == i;
    assign finish_hit[2] = finish_write[2] && finish_slot[2] == i;

    clock_gate eth_gate (
      .clk        (clk),
      .enable     (|eth_hit),
      .test_enable(scan_en),
      .gated_clk  (eth_clk)
    );

    clock_gate ip_gate (
      .clk        (clk),
      .enable     (ip_hit),
      .test_enable(scan_en),
      .gated_clk  (ip_clk)
    );

    clock_gate l4_gate (
      .clk        (clk),
      .enable     (l4_hit),
      .test_enable(scan_en),
      .gated_clk  (l4_clk)
    );

    clock_gate finish_gate (
      .clk        (clk),
      .enable     (|finish_hit),
      .test_enable(scan_en),
      .gated_clk  (finish_clk)
    );

    // fields
    logic [ETH_FIELD_BITS-1:0] eth_entry;
    logic [8:0]                start_entry;
    logic [IP_FIELD_BITS-1:0]  ip_entry;
    logic [15:0]               checksum_entry;
    logic [L4_FIELD_BITS-1:0]  l4_entry;
    logic [FINISH_BITS-1:0]    finish_entry;

    always_ff @(posedge eth_clk) begin
      eth_entry <= eth_bus[i%2];
      start_entry <= {eth_bus_region[i%2], start_ptr};
    end

    always_ff @(posedge ip_clk) begin
      ip_entry <= ip_fields;
      checksum_entry <= ip_checksum;
    end

    always_ff @(posedge l4_clk) begin
      l4_entry <= l4_fields;
    end

    logic [FINISH_BITS-1:0]    finish_in;

    assign finish_in = finish_hit[2] ? finish_fields[2] : finish_hit[1] ? finish_fields[1] : finish_fields[0];

    always_ff @(posedge finish_clk) begin
      finish_entry <= finish_in;
    end

    assign eth_store[i] = eth_entry;
    assign start_store[i] = start_entry;
    assign ip_store[i] = ip_entry;
    assign checksum_store[i] = checksum_entry;
    assign l4_store[i] = l4_entry;
    assign arriving[i] = |finish_hit;
    assign finish_view[i] = arriving[i] ? finish_in : finish_entry;

    // header flags and ready
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        eth_ok[i] <= 1'b0;
        ip_ok[i] <= 1'b0;
        l4_ok[i] <= 1'b0;
        ready[i] <= 1'b0;
        lap[i] <= 1'b1;
      end else begin
        if (|eth_hit) begin
          eth_ok[i] <= eth_bus_valid[i%2];
          lap[i] <= ~lap[i];
        end
        if (ip_hit) begin
          ip_ok[i] <= ip_valid;
        end else if (|eth_hit) begin
          ip_ok[i] <= 1'b0;
        end
        if (l4_hit) begin
          l4_ok[i] <= l4_valid;
        end else if (|eth_hit) begin
          l4_ok[i] <= 1'b0;
        end
        if (|finish_hit) begin
          ready[i] <= 1'b1;
        end else if (|eth_hit) begin
          ready[i] <= 1'b0;
        end
      end
    end

    // Reset clears the selection, so the output register loads zeros while in reset.
    assign pick[i] = rst_n && head[SLOT_BITS-1:0] == i;
  end

  // head slot, masked by its header flags
  logic [ETH_FIELD_BITS-1:0] eth_head;
  logic [8:0]                start_head;
  logic [IP_FIELD_BITS-1:0]  ip_head;
  logic [15:0]               checksum_head;
  logic [L4_FIELD_BITS-1:0]  l4_head;
  logic [FINISH_BITS-1:0]    finish_head;
  logic                      eth_present;
  logic                      ip_present;
  logic                      l4_present;
  logic [VEC_BITS-1:0]       vector;

  always_comb begin
    eth_head = '0;
    start_head = '0;
    ip_head = '0;
    checksum_head = '0;
    l4_head = '0;
    finish_head = '0;
    eth_present = 1'b0;
    ip_present = 1'b0;
    l4_present = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      eth_head = eth_head | (eth_store[i] & {ETH_FIELD_BITS{pick[i] & eth_ok[i]}});
      start_head = start_head | (start_store[i] & {9{pick[i]}});
      ip_head = ip_head | (ip_store[i] & {IP_FIELD_BITS{pick[i] & ip_ok[i]}});
      checksum_head = checksum_head | (checksum_store[i] & {16{pick[i] & ip_ok[i]}});
      l4_head = l4_head | (l4_store[i] & {L4_FIELD_BITS{pick[i] & l4_ok[i]}});
      finish_head = finish_head | (finish_view[i] & {FINISH_BITS{pick[i]}});
      eth_present = eth_present | (pick[i] & eth_ok[i]);
      ip_present = ip_present | (pick[i] & ip_ok[i]);
      l4_present = l4_present | (pick[i] & l4_ok[i]);
    end
  end

  assign vector = {ip_head[IP_FIELD_BITS-1:10],
                   l4_head[L4_FIELD_BITS-1:9],
                   eth_head[ETH_FIELD_BITS-1:4],
                   finish_head[12:5],
                   l4_head[8:1],
                   ip_head[9:2],
                   1'b0,
                   ip_head[1],
                   eth_head[3:2],
                   finish_head[4:1],
                   finish_head[0],
                   l4_head[0],
                   l4_present & ~l4_head[0],
                   ip_head[0],
                   ip_present & ~ip_head[0],
                   eth_head[1:0],
                   eth_present};

  // output banks
  // Two banks take turns on the output. The bank on show holds its vector, and the other one
  // follows the head slot whenever a vector waits there, so a load only flips the bank on
  // show. This keeps vec_tx_ready off the 537 load selects of a single register, for which
  // its 600 ps port budget leaves too little time.
  // The select has a copy for each group of 32 output bits and one for the gates and the
  // descriptor fields. Every bank loads during reset, so the outputs are known after it.
  localparam int SHOW_COPIES = 16;
  localparam int GROUP_BITS = VEC_BITS / SHOW_COPIES;

  logic [SHOW_COPIES:0]     show;
  logic                     head_waits;
  logic [1:0][VEC_BITS-1:0] bank_data;
  logic [1:0][8:0]          bank_start;
  logic [1:0][15:0]         bank_checksum;
  logic [8:0]               out_start;
  logic [15:0]              out_checksum;

  assign head_waits = (ready[head[SLOT_BITS-1:0]] & head_current) | finishing;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_clk;

    clock_gate gate (
      .clk        (clk),
      .enable     ((head_waits & (show[SHOW_COPIES] != b[0])) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_data[b] <= vector;
      bank_start[b] <= start_head;
      bank_checksum[b] <= checksum_head;
    end
  end

  // The copies are equal, so the process carries keep to stop synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      show <= '0;
    end else if (load) begin
      show <= ~show;
    end
  end

  for (genvar g = 0; g < SHOW_COPIES; g++) begin : g_show
    assign vec_tx_data[g*GROUP_BITS +: GROUP_BITS] = show[g] ? bank_data[1][g*GROUP_BITS +: GROUP_BITS]
                                                              : bank_data[0][g*GROUP_BITS +: GROUP_BITS];
  end

  assign out_start = show[SHOW_COPIES] ? bank_start[1] : bank_start[0];
  assign out_checksum = show[SHOW_COPIES] ? bank_checksum[1] : bank_checksum[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_tx_valid <= 1'b0;
      vec_tx_tag <= '0;
      head <= '0;
    end else begin
      if (load) begin
        vec_tx_valid <= 1'b1;
        vec_tx_tag <= head;
        head <= head + 1'b1;
      end else if (vec_tx_ready) begin
        vec_tx_valid <= 1'b0;
      end
    end
  end

  // Pacing. Each take moves the due edge D to max(take - PACE_CREDIT, D) + P, P being the
  // cycles that the deparser may need for the frame taken, and no vector is offered before D.
  // A take that comes up to PACE_CREDIT edges after D thus costs the port no time, which
  // covers the top's wait for a lane, and any run of takes spans at least the sum of its P
  // less PACE_CREDIT. Every stored region rewrites P - 1 of its frame in the frame's slot. The
  // value of the frame last taken also follows that frame's own writes after its take, so a
  // frame still arriving when it is taken ends up with its full length before the next frame
  // can have a vector.
  localparam logic [2:0] CREDIT = 3'(PACE_CREDIT);
  localparam logic signed [9:0] MOST_LATE = -10'(PACE_CREDIT);

  logic [1:0]                 pace_write_q;
  logic [1:0][TAG_BITS-1:0]   pace_tag_q;
  logic [1:0][8:0]            pace_index_q;
  logic [1:0]                 pace_long_q;
  logic [1:0][7:0]            pace_wait;
  logic [SLOTS-1:0][7:0]      wait_store;
  logic [TAG_BITS-1:0]        paced_tag;
  logic [7:0]                 paced_wait;
  logic [2:0]                 credit;
  logic [7:0]                 elapsed;
  logic [7:0]                 taken_wait;
  logic [7:0]                 wait_next;
  logic [2:0]                 late;
  logic signed [9:0]          ahead_next;
  logic signed [9:0]          ahead_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_write_q <= 2'b00;
    end else begin
      pace_write_q <= pace_write;
    end
  end

  always_ff @(posedge clk) begin
    pace_tag_q <= pace_tag;
    pace_index_q <= pace_index;
    for (int r = 0; r < 2; r++) begin
      pace_long_q[r] <= pace_start[r] || pace_bytes[r] > 6'd24;
    end
  end

  // P - 1 = floor(index / 2), plus 1 for an odd index when the frame's first word is its own
  // region 1 or the region holds more than 24 bytes, and at least 1
  for (genvar r = 0; r < 2; r++) begin : g_pace
    assign pace_wait[r] = pace_index_q[r][8:1]
                        + {7'd0, (pace_index_q[r][0] & pace_long_q[r]) | ~|pace_index_q[r][8:1]};
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_wait
    always_ff @(posedge clk) begin
      if (pace_write_q[1] && pace_tag_q[1][SLOT_BITS-1:0] == i) begin
        wait_store[i] <= pace_wait[1];
      end else if (pace_write_q[0] && pace_tag_q[0][SLOT_BITS-1:0] == i) begin
        wait_store[i] <= pace_wait[0];
      end
    end
  end

  // the taken frame's value, and the last taken frame's, with this cycle's writes
  always_comb begin
    taken_wait = wait_store[vec_tx_tag[SLOT_BITS-1:0]];
    wait_next = paced_wait;
    for (int r = 0; r < 2; r++) begin
      if (pace_write_q[r] && pace_tag_q[r] == vec_tx_tag) begin
        taken_wait = pace_wait[r];
      end
      if (pace_write_q[r] && pace_tag_q[r] == paced_tag) begin
        wait_next = pace_wait[r];
      end
    end
  end

  // D after the last take is that take's edge + P - credit, where credit is how many edges
  // after the old D the take came, at most PACE_CREDIT. ahead is D less the coming edge.
  assign ahead_taken = 10'(taken_wait) - 10'(late);
  assign ahead_next = 10'(wait_next) - 10'(credit) - 10'(elapsed);
  assign taken_short = ahead_taken <= 10'sd0;

  function automatic logic [3:0] lead_of(logic signed [9:0] ahead);
    return ahead > 10'sd15 ? 4'd15 : ahead > 10'sd0 ? 4'(ahead) : 4'd0;
  endfunction

  // flags for the coming edge: paced when a load there keeps to D, late for the credit that a
  // take there would keep, and pace_lead, the cycles to D up to 15, for the admission guard
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      paced_tag <= '1;
      paced_wait <= 8'd0;
      credit <= 3'd0;
      elapsed <= 8'hFF;
      paced <= 1'b1;
      late <= CREDIT;
      pace_lead <= 4'd0;
    end else if (vec_taken) begin
      paced_tag <= vec_tx_tag;
      paced_wait <= taken_wait;
      credit <= late;
      elapsed <= 8'd1;
      paced <= ahead_taken <= 10'sd1;
      late <= ahead_taken < 10'sd0 ? 3'(-ahead_taken) : 3'd0;
      pace_lead <= lead_of(ahead_taken);
    end else begin
      paced_wait <= wait_next;
      elapsed <= elapsed + {7'd0, ~&elapsed};
      paced <= ahead_next <= 10'sd1;
      late <= ahead_next < MOST_LATE ? CREDIT : ahead_next < 10'sd0 ? 3'(-ahead_next) : 3'd0;
      pace_lead <= lead_of(ahead_next);
    end
  end

  // descriptor
  assign desc_wr_en = vec_taken;
  assign desc_wr_tag = vec_tx_tag;
  assign desc_wr_data = {13'd0,
                         out_checksum,
                         vec_tx_data[VEC_L3_HOPS +: 8],
                         vec_tx_data[VEC_L3_CLASS +: 8],
                         vec_tx_data[VEC_L3_OFFSET +: 6],
                         vec_tx_data[VEC_IPV6_VALID],
                         vec_tx_data[VEC_IPV4_VALID],
                         vec_tx_data[VEC_VLAN_COUNT +: 2],
                         out_start};

endmodule
