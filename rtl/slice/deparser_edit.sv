// Deparser edit slots. Each frame on its way out keeps its returned fields in slot tag mod 4
// from the match until its first word has left, and the slot gives the bytes that replace
// the start of that word: MAC addresses, the tag stack and the IP fields. The new IPv4
// checksum follows the slot write four cycles later, in time for the first word.
module deparser_edit
  import pdp_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  input  logic                write,
  input  logic [EDIT_SLOT_BITS-1:0] write_index,
  input  logic [47:0]         dst_mac,
  input  logic [47:0]         src_mac,
  input  logic [15:0]         outer_tci,
  input  logic [15:0]         inner_tci,
  input  logic [1:0]          pushes,
  input  logic [1:0]          push_tpid,
  input  logic [7:0]          new_class,
  input  logic [7:0]          new_hops,
  input  logic [1:0]          tags,
  input  logic                ipv4,
  input  logic                ipv6,
  input  logic [7:0]          old_class,
  input  logic [7:0]          old_hops,
  input  logic [15:0]         old_checksum,

  input  logic [EDIT_SLOT_BITS-1:0] read_index,
  output logic [271:0]        overlay_data,
  output logic [271:0]        overlay_mask
);

  localparam int FIELD_BITS = 48 + 48 + 16 + 16 + 2 + 2 + 2 + 1 + 1 + 8 + 8;

  // slots

  logic [FIELD_BITS-1:0] fields [EDIT_SLOTS];
  logic [15:0] checksum [EDIT_SLOTS];
  logic [FIELD_BITS-1:0] write_fields;

  assign write_fields = {dst_mac, src_mac, outer_tci, inner_tci, tags, pushes, push_tpid, ipv4,
                         ipv6, new_class, new_hops};

  for (genvar i = 0; i < EDIT_SLOTS; i++) begin : gen_slot
    logic [FIELD_BITS-1:0] stored;
    logic slot_clk;

    clock_gate gate (
      .clk        (clk),
      .enable     (write & (write_index == i)),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk)
      stored <= write_fields;

    assign fields[i] = stored;
  end

  // IPv4 checksum, RFC 1624 eqn. 3

  // Only the DSCP and TTL bytes change, so ~m0 + m0' and ~m4 + m4' reduce to byte sums with
  // the same integer value: ~HC + 0xFFFF + (~c + c') + 256 (~t + t').
  logic [3:0] sum_valid;
  logic [EDIT_SLOT_BITS-1:0] sum_index [4];
  logic [15:0] sum_checksum;
  logic [7:0] sum_old_class;
  logic [7:0] sum_old_hops;
  logic [7:0] sum_new_class;
  logic [7:0] sum_new_hops;
  logic [16:0] base;
  logic [8:0] class_sum;
  logic [8:0] hops_sum;
  logic [8:0] hops_part;
  logic [17:0] partial;
  logic [17:0] total;
  logic [16:0] folded;
  logic [15:0] folded_again;

  always_ff @(posedge clk) begin
    sum_valid <= {sum_valid[2:0], write};
    sum_index[0] <= write_index;
    sum_index[1] <= sum_index[0];
    sum_index[2] <= sum_index[1];
    sum_index[3] <= sum_index[2];
    sum_checksum <= old_checksum;
    sum_old_class <= old_class;
    sum_old_hops <= old_hops;
    sum_new_class <= new_class;
    sum_new_hops <= new_hops;
    base <= {1'b0, ~sum_checksum} + 17'h0FFFF;
    class_sum <= {1'b0, ~sum_old_class} + {1'b0, sum_new_class};
    hops_sum <= {1'b0, ~sum_old_hops} + {1'b0, sum_new_hops};
    partial <= {1'b0, base} + {9'b0, class_sum};
    hops_part <= hops_sum;
    total <= partial + {1'b0, hops_part, 8'b0};
  end

  assign folded = {1'b0, total[15:0]} + {15'b0, total[17:16]};
  assign folded_again = folded[15:0] + {15'b0, folded[16]};

  always_ff @(posedge clk)
    if (sum_valid[3])
      checksum[sum_index[3]] <= ~folded_again;

  // overlay of the selected slot

  logic [47:0] slot_dst;
  logic [47:0] slot_src;
  logic [15:0] slot_tci [2];
  logic [1:0] slot_tags;
  logic [1:0] slot_pushes;
  logic [1:0] slot_tpid;
  logic slot_ipv4;
  logic slot_ipv6;
  logic [7:0] slot_class;
  logic [7:0] slot_hops;
  logic [15:0] slot_checksum;

  assign {slot_dst, slot_src, slot_tci[0], slot_tci[1], slot_tags, slot_pushes, slot_tpid,
          slot_ipv4, slot_ipv6, slot_class, slot_hops} = fields[read_index];
  assign slot_checksum = checksum[read_index];

  always_comb begin
    overlay_data = '0;
    overlay_mask = '0;

    // MAC addresses
    for (int j = 0; j < 6; j++) begin
      overlay_data[8*j +: 8] = slot_dst[8*(5-j) +: 8];
      overlay_data[8*(j+6) +: 8] = slot_src[8*(5-j) +: 8];
    end
    overlay_mask[95:0] = '1;

    // tag stack: pushed tags take their TPID from the edit, kept ones keep theirs
    for (int i = 0; i < 2; i++) begin
      if (slot_tags > 2'(i)) begin
        if (slot_pushes > 2'(i)) begin
          overlay_data[8*(12+4*i) +: 16] = slot_tpid[i] ? 16'hA888 : 16'h0081;
          overlay_mask[8*(12+4*i) +: 16] = '1;
        end
        overlay_data[8*(14+4*i) +: 16] = {slot_tci[i][7:0], slot_tci[i][15:8]};
        overlay_mask[8*(14+4*i) +: 16] = '1;
      end
    end

    // IP fields after the tags
    for (int n = 0; n < 3; n++) begin
      if (slot_tags == 2'(n)) begin
        if (slot_ipv4) begin
          overlay_data[8*(15+4*n) +: 8] = slot_class;
          overlay_mask[8*(15+4*n) +: 8] = '1;
          overlay_data[8*(22+4*n) +: 8] = slot_hops;
          overlay_mask[8*(22+4*n) +: 8] = '1;
          overlay_data[8*(24+4*n) +: 16] = {slot_checksum[7:0], slot_checksum[15:8]};
          overlay_mask[8*(24+4*n) +: 16] = '1;
        end
        if (slot_ipv6) begin
          overlay_data[8*(14+4*n) +: 4] = slot_class[7:4];
          overlay_mask[8*(14+4*n) +: 4] = '1;
          overlay_data[8*(15+4*n)+4 +: 4] = slot_class[3:0];
          overlay_mask[8*(15+4*n)+4 +: 4] = '1;
          overlay_data[8*(21+4*n) +: 8] = slot_hops;
          overlay_mask[8*(21+4*n) +: 8] = '1;
        end
      end
    end
  end

endmodule
