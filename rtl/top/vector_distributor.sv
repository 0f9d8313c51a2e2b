// Returns the vectors on the two pipe_rx lanes to the slices that their port numbers name.
// Each lane is registered at the middle with only the fields the slices write back, once for
// each half of the strip, and then registered again at every slice, two cycles in all. When
// both lanes name one port in one cycle, lane 0 is passed and lane 1 is discarded and
// reported for that port.
module vector_distributor
  import pdp_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [1:0]                       pipe_rx_valid,
  input  logic [1:0][2:0]                  pipe_rx_port,
  input  logic [1:0][TAG_BITS-1:0]         pipe_rx_tag,
  input  logic [1:0][VEC_BITS-1:0]         pipe_rx_data,

  output logic [7:0]                       vec_rx_valid,
  output logic [7:0][TAG_BITS-1:0]         vec_rx_tag,
  output logic [7:0][RET_BITS-1:0]         vec_rx_data,
  output logic [7:0]                       discard
);

  localparam int SLICES = 8;

  logic [1:0][RET_BITS-1:0]         lane_fields;
  logic [1:0][1:0]                  held_valid;
  logic [1:0][1:0][2:0]             held_port;
  logic [1:0][1:0][TAG_BITS-1:0]    held_tag;
  logic [1:0][1:0][RET_BITS-1:0]    held_fields;

  // returned fields
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign lane_fields[lane][RET_DST_MAC +: 48] = pipe_rx_data[lane][VEC_DST_MAC +: 48];
    assign lane_fields[lane][RET_SRC_MAC +: 48] = pipe_rx_data[lane][VEC_SRC_MAC +: 48];
    assign lane_fields[lane][RET_TCI0 +: 16] = pipe_rx_data[lane][VEC_TCI0 +: 16];
    assign lane_fields[lane][RET_TCI1 +: 16] = pipe_rx_data[lane][VEC_TCI1 +: 16];
    assign lane_fields[lane][RET_L3_CLASS +: 8] = pipe_rx_data[lane][VEC_L3_CLASS +: 8];
    assign lane_fields[lane][RET_L3_HOPS +: 8] = pipe_rx_data[lane][VEC_L3_HOPS +: 8];
    assign lane_fields[lane][RET_DROP] = pipe_rx_data[lane][VEC_EDIT_DROP];
    assign lane_fields[lane][RET_POP +: 2] = pipe_rx_data[lane][VEC_EDIT_POP +: 2];
    assign lane_fields[lane][RET_PUSH +: 2] = pipe_rx_data[lane][VEC_EDIT_PUSH +: 2];
    assign lane_fields[lane][RET_PUSH_TPID +: 2] = pipe_rx_data[lane][VEC_EDIT_PUSH_TPID +: 2];
  end

  // held registers
  // Each half of the strip has its own copy, the west one for slices 0 to 3 and the east one
  // for slices 4 to 7, so no broadcast wire runs further than half the strip. The copies are
  // equal, so their processes carry keep to stop synthesis from merging them.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [1:0]                  valid_q;
    logic [1:0][2:0]             port_q;
    logic [1:0][TAG_BITS-1:0]    tag_q;
    logic [1:0][RET_BITS-1:0]    fields_q;

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        valid_q <= pipe_rx_valid;
      end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      port_q <= pipe_rx_port;
      tag_q <= pipe_rx_tag;
      fields_q <= lane_fields;
    end

    assign held_valid[half] = valid_q;
    assign held_port[half] = port_q;
    assign held_tag[half] = tag_q;
    assign held_fields[half] = fields_q;
  end

  // slice registers
  // vec_rx_valid and discard need no reset of their own because held_valid flushes
  // them within two cycles of the long core reset.
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    localparam int HALF = k / 4;
    logic hit0;
    logic hit1;
    logic slice_clk;
    logic [TAG_BITS-1:0] tag_q;
    logic [RET_BITS-1:0] fields_q;

    assign hit0 = held_valid[HALF][0] & (held_port[HALF][0] == 3'(k));
    assign hit1 = held_valid[HALF][1] & (held_port[HALF][1] == 3'(k));

    always_ff @(posedge core_clk) begin
      vec_rx_valid[k] <= hit0 | hit1;
      discard[k] <= hit0 & hit1;
    end

    clock_gate u_slice_gate (
      .clk         (core_clk),
      .enable      (hit0 | hit1),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (hit0) begin
        tag_q <= held_tag[HALF][0];
        fields_q <= held_fields[HALF][0];
      end else begin
        tag_q <= held_tag[HALF][1];
        fields_q <= held_fields[HALF][1];
      end
    end

    assign vec_rx_tag[k] = tag_q;
    assign vec_rx_data[k] = fields_q;
  end

endmodule
