// Returns the vectors on the two pipe_rx lanes to the slices that their port numbers name.
// Each lane is registered at the middle with only the fields the slices write back, and
// then registered again at every slice, two cycles in all. When both lanes name one port
// in one cycle, lane 0 is passed and lane 1 is discarded and reported for that port.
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

  logic [1:0]                  held_valid;
  logic [1:0][2:0]             held_port;
  logic [1:0][TAG_BITS-1:0]    held_tag;
  logic [1:0][RET_BITS-1:0]    held_fields;

  // lane registers
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [RET_BITS-1:0] fields;

    assign fields[RET_DST_MAC +: 48] = pipe_rx_data[lane][VEC_DST_MAC +: 48];
    assign fields[RET_SRC_MAC +: 48] = pipe_rx_data[lane][VEC_SRC_MAC +: 48];
    assign fields[RET_TCI0 +: 16] = pipe_rx_data[lane][VEC_TCI0 +: 16];
    assign fields[RET_TCI1 +: 16] = pipe_rx_data[lane][VEC_TCI1 +: 16];
    assign fields[RET_L3_CLASS +: 8] = pipe_rx_data[lane][VEC_L3_CLASS +: 8];
    assign fields[RET_L3_HOPS +: 8] = pipe_rx_data[lane][VEC_L3_HOPS +: 8];
    assign fields[RET_DROP] = pipe_rx_data[lane][VEC_EDIT_DROP];
    assign fields[RET_POP +: 2] = pipe_rx_data[lane][VEC_EDIT_POP +: 2];
    assign fields[RET_PUSH +: 2] = pipe_rx_data[lane][VEC_EDIT_PUSH +: 2];
    assign fields[RET_PUSH_TPID +: 2] = pipe_rx_data[lane][VEC_EDIT_PUSH_TPID +: 2];

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        held_valid[lane] <= 1'b0;
      end else begin
        held_valid[lane] <= pipe_rx_valid[lane];
      end
    end

    always_ff @(posedge core_clk) begin
      held_port[lane] <= pipe_rx_port[lane];
      held_tag[lane] <= pipe_rx_tag[lane];
      held_fields[lane] <= fields;
    end
  end

  // slice registers
  // vec_rx_valid and discard need no reset of their own because held_valid flushes
  // them within two cycles of the long core reset.
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic hit0;
    logic hit1;
    logic slice_clk;
    logic [TAG_BITS-1:0] tag_q;
    logic [RET_BITS-1:0] fields_q;

    assign hit0 = held_valid[0] & (held_port[0] == 3'(k));
    assign hit1 = held_valid[1] & (held_port[1] == 3'(k));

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
        tag_q <= held_tag[0];
        fields_q <= held_fields[0];
      end else begin
        tag_q <= held_tag[1];
        fields_q <= held_fields[1];
      end
    end

    assign vec_rx_tag[k] = tag_q;
    assign vec_rx_data[k] = fields_q;
  end

endmodule
