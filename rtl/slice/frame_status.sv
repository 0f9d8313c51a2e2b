// End and discard status of every tag, written by the ingress, read by the deparser
//
// The ingress rewrites a frame's end fields for every stored region and sets end_seen
// when the frame ends or is cut short. The writes are registered here first, which puts
// them in step with hold_write_ptr, itself one cycle behind the hold-buffer write. The
// two end ports of one word carry frames with consecutive tags, so the data are steered
// once onto an even and an odd bus.
module frame_status
  import pdp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // tag allocation
  input  logic [1:0]             clear_en,
  input  logic [1:0][5:0]        clear_tag,

  // last stored region of the frame in each region, port 1 wins on the same tag
  input  logic [1:0]             end_en,
  input  logic [1:0][5:0]        end_tag,
  input  logic [1:0][5:0]        end_bytes,
  input  logic [7:0]             end_ptr,
  input  logic [1:0]             end_seen,
  input  logic [1:0]             end_bad,

  // frame cut short before this word's first region
  input  logic                   cut_en,
  input  logic [5:0]             cut_tag,

  input  logic [5:0]             status_rd_tag,
  output logic [STATUS_BITS-1:0] status_rd_data
);

  localparam int ENTRIES = FRAMES_IN_FLIGHT;

  // registered write ports
  logic [1:0]      clear_en_q;
  logic [1:0][5:0] clear_tag_q;
  logic [1:0]      end_en_q;
  logic [1:0][5:0] end_tag_q;
  logic [1:0][5:0] end_bytes_q;
  logic [7:0]      end_ptr_q;
  logic [1:0]      end_seen_q;
  logic [1:0]      end_bad_q;
  logic            cut_en_q;
  logic [5:0]      cut_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_en_q <= 2'b00;
      end_en_q <= 2'b00;
      cut_en_q <= 1'b0;
    end else begin
      clear_en_q <= clear_en;
      end_en_q <= end_en;
      cut_en_q <= cut_en;
    end
  end

  always_ff @(posedge clk) begin
    clear_tag_q <= clear_tag;
    end_tag_q <= end_tag;
    end_bytes_q <= end_bytes;
    end_ptr_q <= end_ptr;
    end_seen_q <= end_seen;
    end_bad_q <= end_bad;
    cut_tag_q <= cut_tag;
  end

  // one-hot tag decoders
  function automatic logic [ENTRIES-1:0] decode(input logic enable, input logic [5:0] tag);
    logic [7:0] low;
    logic [7:0] high;
    for (int i = 0; i < 8; i++) begin
      low[i] = tag[2:0] == 3'(i);
      high[i] = enable && tag[5:3] == 3'(i);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      decode[i] = high[i/8] & low[i%8];
    end
  endfunction

  logic [ENTRIES-1:0] clear_hit;
  logic [ENTRIES-1:0] end_hit_0;
  logic [ENTRIES-1:0] end_hit_1;
  logic [ENTRIES-1:0] cut_hit;
  logic [ENTRIES-1:0] read_hit;

  assign clear_hit = decode(clear_en_q[0], clear_tag_q[0]) | decode(clear_en_q[1], clear_tag_q[1]);
  assign end_hit_0 = decode(end_en_q[0], end_tag_q[0]);
  assign end_hit_1 = decode(end_en_q[1], end_tag_q[1]);
  assign cut_hit = decode(cut_en_q, cut_tag_q);
  assign read_hit = decode(1'b1, status_rd_tag);

  // even and odd data buses
  logic [1:0]      bus_region;
  logic [1:0][5:0] bus_bytes;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      bus_region[parity] = end_en_q[1] && end_tag_q[1][0] == parity[0];
      bus_bytes[parity] = bus_region[parity] ? end_bytes_q[1] : end_bytes_q[0];
    end
  end

  logic [ENTRIES-1:0][STATUS_BITS-1:0] entry;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       seen;
    logic       discard;
    logic       end_seen_flag;
    logic       bad_flag;
    logic       entry_clk;
    logic [7:0] last_ptr;
    logic       last_region;
    logic [5:0] last_bytes;

    assign seen = (end_hit_0[i] & end_seen_q[0]) | (end_hit_1[i] & end_seen_q[1]) | cut_hit[i];
    assign discard = (end_hit_0[i] & end_bad_q[0]) | (end_hit_1[i] & end_bad_q[1]) | cut_hit[i];

    // flags, a start and an end in one word set them
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        end_seen_flag <= 1'b0;
        bad_flag <= 1'b0;
      end else if (seen) begin
        end_seen_flag <= 1'b1;
        bad_flag <= discard;
      end else if (clear_hit[i]) begin
        end_seen_flag <= 1'b0;
        bad_flag <= 1'b0;
      end
    end

    // end fields
    clock_gate entry_gate (
      .clk        (clk),
      .enable     (end_hit_0[i] | end_hit_1[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      last_ptr <= end_ptr_q;
      last_region <= bus_region[i%2];
      last_bytes <= bus_bytes[i%2];
    end

    assign entry[i] = {end_seen_flag, bad_flag, last_ptr, last_region, last_bytes};
  end

  always_comb begin
    status_rd_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      status_rd_data = status_rd_data | (entry[i] & {STATUS_BITS{read_hit[i]}});
    end
  end

endmodule
