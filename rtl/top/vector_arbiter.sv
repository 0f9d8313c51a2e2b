// Round robin from the eight slices' vec_tx onto the two pipe lanes, two grants a cycle.
// A grant is registered as vec_tx_ready, and in that cycle the granted vector is loaded into
// the slice's entry register above the slice. The next cycle merges it into the lane register,
// so it leaves two cycles after the take. A slice granted last cycle still shows the vector
// being taken, so it is left out of this cycle's round.
module vector_arbiter
  import pdp_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [7:0]                       vec_tx_valid,
  input  logic [7:0][TAG_BITS-1:0]         vec_tx_tag,
  input  logic [7:0][VEC_BITS-1:0]         vec_tx_data,
  output logic [7:0]                       vec_tx_ready,

  output logic [1:0]                       lane_valid,
  output logic [1:0][2:0]                  lane_port,
  output logic [1:0][TAG_BITS-1:0]         lane_tag,
  output logic [1:0][VEC_BITS-1:0]         lane_data
);

  localparam int SLICES = 8;
  localparam int LANE_BITS = 1 + 3 + TAG_BITS + VEC_BITS;

  logic [SLICES-1:0]                      pointer_mask;
  logic [SLICES-1:0]                      candidate;
  logic [2*SLICES-1:0]                    order;
  logic [2*SLICES-1:0]                    first_pick;
  logic [2*SLICES-1:0]                    second_pick;
  logic [SLICES-1:0]                      grant0;
  logic [SLICES-1:0]                      grant1;
  logic [SLICES-1:0]                      last_grant;
  logic [SLICES-1:0]                      next_mask;
  logic [1:0][SLICES-1:0]                 lane_select;
  logic [1:0]                             lane_load;
  logic [1:0][SLICES-1:0][LANE_BITS-1:0]  term;

  // round robin
  // The low half of order holds the candidates at or after the pointer and the high
  // half all candidates, so the first two set bits are the next two slices in turn.
  assign candidate = vec_tx_valid & ~vec_tx_ready;
  assign order = {candidate, candidate & pointer_mask};

  always_comb begin
    logic seen_one;
    logic seen_two;
    seen_one = 1'b0;
    seen_two = 1'b0;
    for (int i = 0; i < 2 * SLICES; i++) begin
      first_pick[i] = order[i] & ~seen_one;
      second_pick[i] = order[i] & seen_one & ~seen_two;
      seen_two = seen_two | (seen_one & order[i]);
      seen_one = seen_one | order[i];
    end
  end

  // With a single candidate both halves find the same slice, so drop the repeat
  assign grant0 = first_pick[SLICES-1:0] | first_pick[2*SLICES-1:SLICES];
  assign grant1 = (second_pick[SLICES-1:0] | second_pick[2*SLICES-1:SLICES]) & ~grant0;

  assign last_grant = (|grant1) ? grant1 : grant0;

  always_comb begin
    logic below;
    below = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      next_mask[k] = below;
      below = below | last_grant[k];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pointer_mask <= '1;
      vec_tx_ready <= '0;
      lane_select <= '0;
    end else begin
      if (|grant0) begin
        pointer_mask <= next_mask;
      end
      vec_tx_ready <= grant0 | grant1;
      lane_select[0] <= grant0;
      lane_select[1] <= grant1;
    end
  end

  // lane register loads, one cycle after each take
  always_ff @(posedge core_clk) begin
    lane_load[0] <= |lane_select[0];
    lane_load[1] <= |lane_select[1];
  end

  // entry registers
  // They stand above their slice, so the grant registers can stay beside the round robin in
  // the middle. The grant copies need no reset of their own, because they follow lane_select,
  // so a vector taken as the arbiter clears still leaves.
  for (genvar k = 0; k < SLICES; k++) begin : g_entry
    logic [1:0]           pick_q;
    logic [1:0]           select_q;
    logic                 entry_clk;
    logic [TAG_BITS-1:0]  tag_n_q;
    logic [VEC_BITS-1:0]  data_n_q;

    always_ff @(posedge core_clk) begin
      pick_q[0] <= lane_select[0][k] & vec_tx_valid[k];
      pick_q[1] <= lane_select[1][k] & vec_tx_valid[k];
      select_q[0] <= lane_select[0][k];
      select_q[1] <= lane_select[1][k];
    end

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (vec_tx_ready[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // select_q is set only in the cycle after a load, so the entry needs no reset.
    // The entry holds the vector inverted, so the merge gates take the flops' inverted outputs
    // straight. Held true, synthesis folded the output inverters into gates that merged three
    // slices at once and left the kept chain nets as unused copies.
    always_ff @(posedge entry_clk) begin
      tag_n_q <= ~vec_tx_tag[k];
      data_n_q <= ~vec_tx_data[k];
    end

    // A granted slice holds vec_tx_valid until the take, and its outputs are 0 while it is
    // in reset, so the tag and data bits are selected by the grant copy alone. Only the
    // valid and port bits wait for vec_tx_valid. Gating all 522 bits with vec_tx_valid put
    // a 660 ps fan-out of that late slice output ahead of the merge (run T5 placed).
    for (genvar lane = 0; lane < 2; lane++) begin : g_term
      assign term[lane][k] = {{4{pick_q[lane]}} & {1'b1, 3'(k)},
                              {(TAG_BITS + VEC_BITS){select_q[lane]}} & ~{tag_n_q, data_n_q}};
    end
  end

  // lane merge buses
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [LANE_BITS-1:0]  merged;
    logic                  lane_enable;
    logic                  lane_clk;
    logic [LANE_BITS-1:0]  lane_q;

    // Each half of the lane is a chain that takes one slice's term above that slice, from
    // the ends of the strip toward the lane register in the middle. The partial merges are
    // kept, because a balanced tree would run two buses past some slices and crowd the strip.
    (* keep *) logic [SLICES-1:0][LANE_BITS-1:0] chain;

    assign chain[0] = term[lane][0];
    assign chain[1] = chain[0] | term[lane][1];
    assign chain[2] = chain[1] | term[lane][2];
    assign chain[3] = chain[2] | term[lane][3];
    assign chain[7] = term[lane][7];
    assign chain[6] = chain[7] | term[lane][6];
    assign chain[5] = chain[6] | term[lane][5];
    assign chain[4] = chain[5] | term[lane][4];
    assign merged = chain[3] | chain[4];

    // The register is clocked while it loads a vector, for one cycle after to clear it,
    // and throughout reset so that an idle lane holds zeros from the start.
    assign lane_enable = lane_load[lane] | lane_valid[lane] | ~rst_n;

    clock_gate u_lane_gate (
      .clk         (core_clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_q <= merged;
    end

    assign {lane_valid[lane], lane_port[lane], lane_tag[lane], lane_data[lane]} = lane_q;
  end

endmodule
