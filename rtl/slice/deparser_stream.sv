// Deparser stream: scheduled frames wait in a ring of four, where a reader fetches each
// frame's words in order, up to two words ahead, and an emitter cuts one output word a cycle
// from the last four words read. Reads never pass the write pointer, and for a frame whose end
// has not come only the pointer sampled together with its status counts. A frame that turns
// out bad gets a zero-count end if it has started and is dropped quietly otherwise.
module deparser_stream
  import pdp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // scheduled frames
  input  logic                      job_write,
  input  logic [TAG_BITS-1:0]       job_tag,
  input  logic [1:0]                job_reason,
  input  logic                      job_lag,
  input  logic [3:0]                job_offset,
  input  logic [7:0]                job_start,
  output logic                      job_space,
  output logic                      busy,

  // write pointer and frame ends
  input  logic [7:0]                write_ptr,
  input  logic                      live_valid,
  input  logic                      end_valid,
  input  logic                      end_bad,
  input  logic [7:0]                end_ptr,
  input  logic [7:0]                end_next,
  input  logic                      end_region,
  input  logic [6:0]                end_pos,
  output logic                      end_pop,

  // hold buffer
  output logic                      hold_rd_en,
  output logic [HOLD_ADDR_BITS-1:0] hold_rd_addr,
  output logic [7:0]                hold_release_ptr,
  output logic                      frame_release,

  // steps
  output logic                      step_emit,
  output logic                      step_read,
  output logic                      step_first,
  output logic                      step_final,
  output logic                      step_zero_end,
  output logic [6:0]                step_count,
  output logic [1:0]                step_pair,
  output logic [4:0]                step_offset,
  output logic [EDIT_SLOT_BITS-1:0] step_slot,
  output logic                      step_free,

  // events of skipped frames, registered
  output logic                      drop_event,
  output logic                      error_event
);

  localparam int RING = 4;

  // frame ring

  logic [TAG_BITS-1:0] tag [RING];
  logic [RING-1:0] skip;
  logic [1:0] reason [RING];
  logic [RING-1:0] lag;
  logic [4:0] units [RING];
  logic [7:0] start [RING];
  logic [7:0] limit [RING];
  logic [RING-1:0] bad;
  logic [RING-1:0] fits;
  logic [7:0] last_ptr [RING];
  logic [7:0] next_ptr [RING];
  logic [7:0] release_to [RING];
  logic [6:0] last_pos [RING];
  logic [RING-1:0] shared;
  logic [RING-1:0] emitted;
  logic [7:0] emit_ptr [RING];
  logic [RING-1:0] bump;

  // words read from each entry, exact until the emitter reaches it
  logic [1:0] reads [RING];

  // write, emit, read and end pointers, each with a wrap bit
  logic [2:0] write_index;
  logic [2:0] emit_index;
  logic [2:0] read_index;
  logic [2:0] end_index;
  logic [1:0] e;
  logic [1:0] r;
  logic [1:0] r_next;

  assign e = emit_index[1:0];
  assign r = read_index[1:0];
  assign r_next = r + 2'd1;
  assign job_space = 3'(write_index - emit_index) != 3'd4;
  assign busy = write_index != emit_index;

  logic [RING-1:0] known;
  logic e_known;
  logic r_known;

  assign e_known = known[e];
  assign r_known = known[r];

  // reader: whether it has entered the frame at its pointer, and the next word
  logic read_has;
  logic read_first;
  logic [7:0] read_addr;
  logic [7:0] last_read;
  logic last_read_valid;

  // words read and not yet taken by an emit, 0 to 2
  logic [1:0] lead;
  logic [1:0] lead_kept;

  // read side

  logic read_stop;
  logic read_end;
  logic read_last;
  logic fresh_limit;
  logic read_ready;
  logic read_now;

  assign read_stop = skip[r] | (r_known & bad[r]);
  assign read_end = r_known & (read_addr == next_ptr[r]);
  assign read_last = r_known & (read_addr == last_ptr[r]);

  // the first word of a lag frame only loads the pair, so any written copy will do
  assign fresh_limit = r_known | (lag[r] & read_first);
  assign read_ready = read_has & ~read_stop & ~read_end
                    & (fresh_limit ? read_addr != write_ptr : read_addr != limit[r]);

  // emit side

  logic emit_valid;
  logic emit_entered;
  logic emit_stop;
  logic past_end;
  logic at_end;
  logic two_words;
  logic [1:0] takes;
  logic emit_ready;
  logic emit_now;
  logic zero_end;
  logic quiet;
  logic skip_done;
  logic skip_move;
  logic final_step;
  logic done;
  logic [6:0] tail_count;
  logic [1:0] depth;

  assign emit_valid = write_index != emit_index;
  assign emit_entered = (read_index != emit_index) | read_has;
  assign emit_stop = emit_valid & ~skip[e] & e_known & bad[e];
  assign past_end = e_known & (emit_ptr[e] == next_ptr[e]);
  assign at_end = e_known & (emit_ptr[e] == last_ptr[e]);
  assign two_words = lag[e] & ~emitted[e] & ~shared[e];
  assign takes = {1'b0, ~past_end} + {1'b0, two_words};
  assign emit_ready = emit_valid & ~skip[e] & ~emit_stop & emit_entered;

  // An emit may use the word read in the same step, and reads may run two words ahead of
  // the emits, so both are decided together from the lead.
  always_comb begin
    case (lead)
      2'd0: begin
        read_now = read_ready;
        emit_now = emit_ready & ((takes == 2'd0) | ((takes == 2'd1) & read_ready));
      end
      2'd1: begin
        read_now = read_ready;
        emit_now = emit_ready & ((takes != 2'd2) | read_ready);
      end
      default: begin
        emit_now = emit_ready;
        read_now = read_ready & emit_ready & (takes != 2'd0);
      end
    endcase
  end

  assign zero_end = emit_stop & emitted[e];
  assign quiet = emit_stop & ~emitted[e];
  assign skip_done = emit_valid & skip[e] & e_known;
  assign skip_move = emit_valid & skip[e] & ~e_known;
  assign final_step = emit_now & (past_end | (at_end & fits[e]));
  assign done = zero_end | quiet | final_step | skip_done;

  // bytes in the last output word, and the pair the word is cut from
  assign tail_count = last_pos[e] - {units[e], 2'b0} + (past_end ? 7'd0 : 7'd64);
  assign depth = lead + {1'b0, read_now} - takes;

  // A bad frame takes only its own words out of the lead. While the reader is still in the
  // frame, that is the whole lead. Once the reader has moved on, they are the words read from
  // the frame before its fault was known, and the words read for later frames stay. A word
  // that the bad frame read and shares with a region-1 start counts as its own, because the
  // next frame is then marked shared and takes that word as already used.
  assign lead_kept = (read_index == emit_index) ? 2'd0 : lead - reads[e];

  // reader moves: on to the next entry, at once if it is there

  logic read_leave;
  logic next_there;
  logic enter_next;
  logic enter_waiting;
  logic share_next;
  logic share_waiting;

  assign read_leave = read_has & (read_stop | read_end | (read_now & read_last));
  assign next_there = 3'(write_index - read_index) > 3'd1;
  assign enter_next = read_leave & next_there;
  assign enter_waiting = ~read_has & (write_index != read_index);

  // a frame starting in the word just read, or read last, shares it
  assign share_next = lag[r_next] & (read_now ? start[r_next] == read_addr
                                              : last_read_valid & (start[r_next] == last_read));
  assign share_waiting = lag[r] & last_read_valid & (start[r] == last_read);

  // ring entries

  logic [1:0] w;
  logic live_here;
  logic live_new;

  // The open frame is the oldest one whose end is not queued, so a read of it belongs to the
  // entry at the end pointer when no end is waiting.
  assign w = write_index[1:0];
  assign end_pop = end_valid & (end_index != write_index);
  assign live_here = live_valid & ~end_valid & (end_index != write_index);
  assign live_new = live_valid & ~end_valid & (end_index == write_index);

  for (genvar i = 0; i < RING; i++) begin : gen_entry
    logic write_here;
    logic end_here;

    assign write_here = job_write & (w == i);
    assign end_here = end_pop & (end_index[1:0] == i);

    always_ff @(posedge clk) begin
      if (write_here) begin
        tag[i] <= job_tag;
        skip[i] <= job_reason != JOB_SEND;
        reason[i] <= job_reason;
        lag[i] <= job_lag;
        units[i] <= ~job_lag & (job_offset == 4'd0) ? 5'd16 : {1'b0, job_offset};
        start[i] <= job_start;
        limit[i] <= live_new ? write_ptr : job_start;
        emitted[i] <= 1'b0;
        emit_ptr[i] <= job_start;
        reads[i] <= 2'd0;
      end else begin
        // A lag frame's first output word needs its second word. The entry cannot be
        // emitted in the cycle after its write, so the pointer is moved on then.
        if (bump[i])
          emit_ptr[i] <= emit_ptr[i] + 8'd1;
        if (live_here & (end_index[1:0] == i))
          limit[i] <= write_ptr;
        if (enter_next & (r_next == i))
          shared[i] <= share_next;
        if (enter_waiting & (r == i))
          shared[i] <= share_waiting;
        if (read_now & (r == i))
          reads[i] <= reads[i] + 2'd1;
        if (emit_now & (e == i)) begin
          emitted[i] <= 1'b1;
          emit_ptr[i] <= emit_ptr[i] + 8'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        bump[i] <= 1'b0;
      else
        bump[i] <= write_here & job_lag;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        known[i] <= 1'b0;
      else if (write_here)
        known[i] <= 1'b0;
      else if (end_here)
        known[i] <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (end_here) begin
        bad[i] <= end_bad;
        last_ptr[i] <= end_ptr;
        next_ptr[i] <= end_next;
        release_to[i] <= end_region ? end_next : end_ptr;
        last_pos[i] <= end_pos;
        fits[i] <= end_pos <= {units[i], 2'b0};
      end
    end
  end

  // pointers and reader state

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      emit_index <= '0;
      read_index <= '0;
      end_index <= '0;
      read_has <= 1'b0;
      last_read_valid <= 1'b0;
      lead <= 2'd0;
    end else begin
      if (job_write)
        write_index <= write_index + 3'd1;
      if (done)
        emit_index <= emit_index + 3'd1;
      if (end_pop)
        end_index <= end_index + 3'd1;
      if (read_leave) begin
        read_index <= read_index + 3'd1;
        read_has <= next_there;
      end else if (enter_waiting) begin
        read_has <= 1'b1;
      end
      if (read_now)
        last_read_valid <= 1'b1;
      lead <= emit_stop ? lead_kept + {1'b0, read_now}
                        : lead + {1'b0, read_now} - (emit_now ? takes : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (read_now)
      last_read <= read_addr;
    if (enter_next) begin
      read_addr <= share_next ? start[r_next] + 8'd1 : start[r_next];
      read_first <= ~share_next;
    end else if (enter_waiting) begin
      read_addr <= share_waiting ? start[r] + 8'd1 : start[r];
      read_first <= ~share_waiting;
    end else if (read_now) begin
      read_addr <= read_addr + 8'd1;
      read_first <= 1'b0;
    end
  end

  // buffer release: up to the word read, or the end of a finished or skipped frame

  logic release_ahead;

  // the finished frame's end may lie behind words already read for the next one
  assign release_ahead = 8'(release_to[e] - hold_release_ptr) <= 8'd128;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_release_ptr <= '0;
      frame_release <= 1'b0;
      drop_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      if (read_now)
        hold_release_ptr <= read_addr;
      else if (done & release_ahead)
        hold_release_ptr <= release_to[e];
      else if (skip_move)
        hold_release_ptr <= limit[e];
      frame_release <= done;
      drop_event <= skip_done & ~bad[e] & (reason[e] == JOB_DROP);
      error_event <= skip_done & ~bad[e] & (reason[e] == JOB_INVALID);
    end
  end

  // step registers

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_rd_en <= 1'b0;
      step_emit <= 1'b0;
      step_read <= 1'b0;
      step_free <= 1'b0;
    end else begin
      hold_rd_en <= read_now;
      step_emit <= emit_now | zero_end;
      step_read <= read_now;
      step_free <= (emit_now & ~emitted[e]) | quiet | skip_done;
    end
  end

  always_ff @(posedge clk) begin
    hold_rd_addr <= read_addr[HOLD_ADDR_BITS-1:0];
    step_first <= ~emitted[e];
    step_final <= final_step;
    step_zero_end <= zero_end;
    step_count <= final_step ? tail_count : 7'd64;
    step_pair <= past_end & (depth != 2'd0) ? depth - 2'd1 : depth;
    step_offset <= past_end & (depth == 2'd0) ? units[e] + 5'd16 : units[e];
    step_slot <= tag[e][EDIT_SLOT_BITS-1:0];
  end

endmodule
