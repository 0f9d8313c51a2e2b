// Deparser output. Steps come in two cycles after they are issued, together with the word
// read from the hold buffer. The last four words read are kept, and each output word is cut
// from one pair of neighbours among them. The first word of a frame gets the edit overlay,
// bytes past the frame's end are cleared, and the result is registered onto tm_*.
module deparser_pack
  import pdp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // steps
  input  logic                step_emit,
  input  logic                step_read,
  input  logic                step_first,
  input  logic                step_final,
  input  logic                step_zero_end,
  input  logic [6:0]          step_count,
  input  logic [1:0]          step_pair,
  input  logic [4:0]          step_offset,
  input  logic [EDIT_SLOT_BITS-1:0] step_slot,
  input  logic                step_free,
  output logic                slot_free,

  // hold buffer data and edit overlay
  input  logic [BUS_BITS-1:0] hold_rd_data,
  output logic [EDIT_SLOT_BITS-1:0] slot_index,
  input  logic [271:0]        overlay_data,
  input  logic [271:0]        overlay_mask,

  // traffic-manager bus
  output logic                tm_valid,
  output logic [1:0]          tm_sop,
  output logic [1:0]          tm_eop,
  output logic [11:0]         tm_bytes,
  output logic [BUS_BITS-1:0] tm_data
);

  // step while the buffer read is in flight

  logic read_emit;
  logic read_read;
  logic read_free;
  logic read_first;
  logic read_final;
  logic read_zero_end;
  logic [6:0] read_count;
  logic [1:0] read_pair;
  logic [4:0] read_offset;
  logic [EDIT_SLOT_BITS-1:0] read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_emit <= 1'b0;
      read_read <= 1'b0;
      read_free <= 1'b0;
    end else begin
      read_emit <= step_emit;
      read_read <= step_read;
      read_free <= step_free;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= step_first;
    read_final <= step_final;
    read_zero_end <= step_zero_end;
    read_count <= step_count;
    read_pair <= step_pair;
    read_offset <= step_offset;
    read_slot <= step_slot;
  end

  // end of frame: frames under 60 bytes are padded

  logic [6:0] frame_count;
  logic end_region1;

  assign frame_count = read_first & (read_count < 7'd60) ? 7'd60 : read_count;
  assign end_region1 = frame_count > 7'd32;

  // The step names a pair of the last words read, newer one first, and an offset. After a
  // step without a read, previous holds the last word read. An offset of 64 bytes or more
  // takes the newer word alone, so the shifter only spans one word.

  logic [1:0] high_index;
  logic [1:0] low_index;

  assign high_index = read_pair + {1'b0, ~read_read};
  assign low_index = high_index + {1'b0, ~read_offset[4]};

  // step with its word

  logic out_emit;
  logic out_read;
  logic out_first;
  logic out_final;
  logic out_zero_end;
  logic out_region1;
  logic [5:0] out_bytes;
  logic [63:0] out_keep;
  logic [3:0] out_lower;
  logic [2:0] out_upper;
  logic [3:0] out_offset;
  logic [EDIT_SLOT_BITS-1:0] out_slot;
  logic [BUS_BITS-1:0] word;
  logic [BUS_BITS-1:0] previous;
  logic [BUS_BITS-1:0] older;
  logic [BUS_BITS-1:0] oldest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_emit <= 1'b0;
      out_read <= 1'b0;
      slot_free <= 1'b0;
    end else begin
      out_emit <= read_emit;
      out_read <= read_read;
      slot_free <= read_free;
    end
  end

  always_ff @(posedge clk) begin
    out_first <= read_first;
    out_final <= read_final;
    out_zero_end <= read_zero_end;
    out_region1 <= end_region1;
    out_bytes <= end_region1 ? 6'(frame_count - 7'd32) : frame_count[5:0];
    out_lower <= 4'b0001 << low_index;
    out_upper <= 3'b001 << high_index;
    out_offset <= read_offset[3:0];
    out_slot <= read_slot;
    for (int j = 0; j < 64; j++)
      out_keep[j] <= ~read_final | (7'(j) < read_count);
  end

  // buffer words, gated: the word read and the three before it

  logic word_clk;
  logic previous_clk;

  clock_gate word_gate (
    .clk        (clk),
    .enable     (read_read),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  clock_gate previous_gate (
    .clk        (clk),
    .enable     (out_read),
    .test_enable(scan_en),
    .gated_clk  (previous_clk)
  );

  always_ff @(posedge word_clk)
    word <= hold_rd_data;

  always_ff @(posedge previous_clk) begin
    previous <= word;
    older <= previous;
    oldest <= older;
  end

  // output word

  logic [2*BUS_BITS-1:0] window;
  logic [BUS_BITS-1:0] shifted;
  logic [BUS_BITS-1:0] edited;
  logic [BUS_BITS-1:0] kept;
  logic data_valid;

  assign slot_index = out_slot;

  always_comb begin
    window = '0;
    if (out_upper[0])
      window[2*BUS_BITS-1:BUS_BITS] = word;
    if (out_upper[1])
      window[2*BUS_BITS-1:BUS_BITS] = previous;
    if (out_upper[2])
      window[2*BUS_BITS-1:BUS_BITS] = older;
    if (out_lower[0])
      window[BUS_BITS-1:0] = word;
    if (out_lower[1])
      window[BUS_BITS-1:0] = previous;
    if (out_lower[2])
      window[BUS_BITS-1:0] = older;
    if (out_lower[3])
      window[BUS_BITS-1:0] = oldest;
  end

  assign shifted = BUS_BITS'(window >> {out_offset, 5'b0});
  assign edited[BUS_BITS-1:272] = shifted[BUS_BITS-1:272];
  assign edited[271:0] = out_first ? (shifted[271:0] & ~overlay_mask) | overlay_data
                                   : shifted[271:0];
  assign data_valid = out_emit & ~out_zero_end;

  for (genvar j = 0; j < 64; j++) begin : gen_keep
    assign kept[8*j +: 8] = edited[8*j +: 8] & {8{out_keep[j] & data_valid}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tm_valid <= 1'b0;
      tm_sop <= '0;
      tm_eop <= '0;
      tm_bytes <= '0;
      tm_data <= '0;
    end else begin
      tm_valid <= out_emit;
      tm_sop <= {1'b0, out_emit & out_first};
      tm_eop[0] <= out_emit & ((out_final & ~out_region1) | out_zero_end);
      tm_eop[1] <= out_emit & out_final & out_region1;
      tm_bytes[5:0] <= out_emit & out_final & ~out_region1 ? out_bytes : 6'd0;
      tm_bytes[11:6] <= out_emit & out_final & out_region1 ? out_bytes : 6'd0;
      tm_data <= kept;
    end
  end

endmodule
