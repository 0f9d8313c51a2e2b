// Deparser end tracker: the status entries of frames whose vectors have left are read in tag
// order, and each frame's end goes into a small queue for the stream once it is known. The
// one frame still open is read again every cycle, and each such read, paired with the write
// pointer sampled at the same edge, tells the stream how far it may read that frame.
module deparser_track
  import pdp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [TAG_BITS:0]      taken_ptr,
  input  logic [7:0]             hold_write_ptr,

  output logic [TAG_BITS-1:0]    status_rd_tag,
  input  logic [STATUS_BITS-1:0] status_rd_data,

  // write pointer as sampled with the last status read
  output logic [7:0]             write_ptr,
  output logic                   live_valid,

  // ends, oldest first
  output logic                   end_valid,
  output logic                   end_bad,
  output logic [7:0]             end_ptr,
  output logic [7:0]             end_next,
  output logic                   end_region,
  output logic [6:0]             end_pos,
  input  logic                   end_pop
);

  localparam int AHEAD = 4;
  localparam int PTR_BITS = TAG_BITS + 1;
  localparam int END_BITS = 1 + 8 + 8 + 1 + 7;

  logic [PTR_BITS-1:0] poll_ptr;
  logic [PTR_BITS-1:0] push_ptr;
  logic [PTR_BITS-1:0] pop_ptr;
  logic [2:0] poll_ahead;
  logic poll_new;
  logic poll_again;
  logic poll_valid;

  // status reads

  assign poll_new = (poll_ptr != taken_ptr) & (poll_ahead != 3'(AHEAD));
  assign poll_again = push_ptr != poll_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poll_ptr <= '0;
      poll_ahead <= '0;
      poll_valid <= 1'b0;
    end else begin
      if (poll_new)
        poll_ptr <= poll_ptr + 1'b1;
      if (poll_new & ~end_pop)
        poll_ahead <= poll_ahead + 3'd1;
      else if (end_pop & ~poll_new)
        poll_ahead <= poll_ahead - 3'd1;
      poll_valid <= poll_new | poll_again;
    end
  end

  always_ff @(posedge clk)
    status_rd_tag <= poll_new ? poll_ptr[TAG_BITS-1:0] : push_ptr[TAG_BITS-1:0];

  // read results

  logic result_valid;
  logic [TAG_BITS-1:0] result_tag;
  logic [STATUS_BITS-1:0] result;
  logic result_hit;
  logic result_end;
  logic push;

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= poll_valid;
  end

  always_ff @(posedge clk) begin
    result_tag <= status_rd_tag;
    result <= status_rd_data;
    write_ptr <= hold_write_ptr;
  end

  assign result_hit = result_valid & (result_tag == push_ptr[TAG_BITS-1:0]);
  assign result_end = result[STATUS_BITS-1];
  assign push = result_hit & result_end;
  assign live_valid = result_hit & ~result_end;

  // end queue

  logic [7:0] result_ptr;
  logic result_region;
  logic [5:0] result_bytes;
  logic [END_BITS-1:0] ends [AHEAD];

  assign result_ptr = result[14:7];
  assign result_region = result[6];
  assign result_bytes = result[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ptr <= '0;
      pop_ptr <= '0;
    end else begin
      if (push)
        push_ptr <= push_ptr + 1'b1;
      if (end_pop)
        pop_ptr <= pop_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (push)
      ends[push_ptr[1:0]] <= {result[15], result_ptr, result_ptr + 8'd1, result_region,
                              {1'b0, result_bytes} + {1'b0, result_region, 5'b0}};

  assign end_valid = push_ptr != pop_ptr;
  assign {end_bad, end_ptr, end_next, end_region, end_pos} = ends[pop_ptr[1:0]];

endmodule
