// Slice ingress: MAC bus register, frame tracking, admission and hold-buffer writes
//
// The MAC word is registered once and judged in the next cycle, region 0 before
// region 1. We track the frame open on the bus whether or not it was admitted, so bus
// errors are counted for every frame, and a frame is admitted at its start when a vector
// slot, a tag and a hold-buffer word are free and the backlog behind the pacing is short.
// Every word carrying bytes of an admitted frame is stored, and each stored region rewrites
// its frame's end fields in frame_status. A frame that is cut short before the first region
// of a word has no region in it, so it is marked through the separate cut port.
module ingress
  import pdp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // MAC bus
  input  logic               mac_valid,
  input  logic [1:0]         mac_sop,
  input  logic [1:0]         mac_eop,
  input  logic [11:0]        mac_bytes,
  input  logic [511:0]       mac_data,

  // release and take
  input  logic [7:0]         hold_release_ptr,
  input  logic               frame_release,
  input  logic               vec_taken,
  input  logic [3:0]         pace_lead,

  // hold buffer
  output logic               hold_wr_en,
  output logic [6:0]         hold_wr_addr,
  output logic [511:0]       hold_wr_data,
  output logic [7:0]         hold_write_ptr,

  // events
  output logic [1:0]         front_drop_events,
  output logic [2:0]         front_error_events,

  // frame status writes
  output logic [1:0]         status_clear_en,
  output logic [1:0][5:0]    status_clear_tag,
  output logic [1:0]         status_end_en,
  output logic [1:0][5:0]    status_end_tag,
  output logic [1:0][5:0]    status_end_bytes,
  output logic [7:0]         status_end_ptr,
  output logic [1:0]         status_end_seen,
  output logic [1:0]         status_end_bad,
  output logic               status_cut_en,
  output logic [5:0]         status_cut_tag,

  // region number inside the frame and whether its first word is its own region 1
  output logic [1:0][8:0]    pace_index,
  output logic [1:0]         pace_start,

  // word under judgement, to the parser and the vector builder
  output logic               word_valid,
  output logic [511:0]       word_data,
  output region_info_t [1:0] word_region,
  output logic [7:0]         word_ptr
);

  localparam logic [8:0] OVERSIZE_REGION = 9'd287;

  logic [1:0]  word_sop;
  logic [1:0]  word_eop;
  logic [11:0] word_bytes;

  // frame open on the bus
  logic        waiting;
  logic        open;
  logic        open_admitted;
  logic        open_storing;
  logic        open_error;
  logic [8:0]  open_index;
  logic [5:0]  open_tag;
  logic        open_region;

  // admission counters
  logic [5:0]  next_tag;
  logic [3:0]  untaken;
  logic [6:0]  in_use;
  logic [7:0]  write_ptr;
  logic        backlogged;

  // judgement of the word
  logic        buffer_full;
  logic        waiting_next;
  logic        open_next;
  logic        admitted_next;
  logic        storing_next;
  logic        error_next;
  logic [8:0]  index_next;
  logic [5:0]  tag_next;
  logic        region_next;
  logic [5:0]  allocate;
  logic [1:0]  admits;
  logic [1:0]  drops;
  logic [2:0]  errors;
  logic        store_word;
  logic        start;
  logic        stop;
  logic [5:0]  count;
  logic        in_frame;
  logic        live;
  logic        room;
  logic        oversize;
  logic        runt;
  logic        bad_count;
  logic        stored;
  logic        started;
  logic        second_region;
  logic        limit_region;
  logic        limit_next;
  logic        limit_after;
  logic        first_next;
  logic        shared;

  // bus word register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= mac_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_sop <= mac_sop;
    word_eop <= mac_eop;
    word_bytes <= mac_bytes;
    word_data <= mac_data;
  end

  assign buffer_full = (write_ptr[7] != hold_release_ptr[7]) && (write_ptr[6:0] == hold_release_ptr[6:0]);

  // Region numbers of this word, from the registered count to keep the increment off the
  // end-field path: the next region is number 1 or 287, the one after it 287.
  assign first_next = open_index == 9'd0;
  assign limit_next = open_index == OVERSIZE_REGION - 9'd1;
  assign limit_after = open_index == OVERSIZE_REGION - 9'd2;

  // frames are followed region by region
  always_comb begin
    waiting_next = waiting;
    open_next = open;
    admitted_next = open_admitted;
    storing_next = open_storing;
    error_next = open_error;
    index_next = open_index;
    tag_next = open_tag;
    region_next = open_region;
    allocate = next_tag;
    admits = 2'd0;
    drops = 2'd0;
    errors = 3'd0;
    store_word = 1'b0;
    status_clear_en = 2'b00;
    status_clear_tag = '0;
    status_end_en = 2'b00;
    status_end_tag = '0;
    status_end_bytes = '0;
    status_end_seen = 2'b00;
    status_end_bad = 2'b00;
    status_cut_en = 1'b0;
    word_region = '0;
    started = 1'b0;

    for (int r = 0; r < REGIONS; r++) begin
      start = word_valid & word_sop[r];
      stop = word_valid & word_eop[r];
      count = word_bytes[6*r +: 6];

      // A start cuts the open frame short. In region 1 that frame's last stored
      // region is region 0, whose end port carries the flags.
      if (start && open_next) begin
        if (!error_next) begin
          errors = errors + 3'd1;
        end
        if (storing_next && r == 0) begin
          status_cut_en = 1'b1;
        end
        if (storing_next && r == 1) begin
          status_end_seen[0] = 1'b1;
          status_end_bad[0] = 1'b1;
        end
        word_region[r].close = admitted_next;
      end

      // admission
      room = !buffer_full
             && !backlogged
             && ({1'b0, untaken} + {3'd0, admits} < 5'd8)
             && ({1'b0, in_use} + {6'd0, admits} < 8'd64);
      // A region-1 start after an error-free end in region 0 shares that word with the frame
      // before, which the deparser reads for that frame, so it is paced like a start in region 0.
      shared = r == 1 && status_end_seen[0] && !status_end_bad[0];
      if (start) begin
        waiting_next = 1'b0;
        open_next = 1'b1;
        admitted_next = room;
        storing_next = room;
        error_next = 1'b0;
        index_next = 9'd0;
        region_next = 1'(r) & ~shared;
        started = 1'b1;
        if (room) begin
          tag_next = allocate;
          status_clear_en[r] = 1'b1;
          status_clear_tag[r] = allocate;
          allocate = allocate + 6'd1;
          admits = admits + 2'd1;
        end else begin
          drops = drops + 2'd1;
        end
      end else if (word_valid && open_next && !(&index_next)) begin
        index_next = index_next + 9'd1;
      end

      in_frame = word_valid & open_next;
      live = in_frame & admitted_next;

      // no free word: the stored frame is cut short before this word
      if (in_frame && storing_next && buffer_full) begin
        drops = drops + 2'd1;
        status_cut_en = 1'b1;
        storing_next = 1'b0;
      end

      // the 9,213th byte is byte 28 of region 287
      if (r == 0) begin
        second_region = !start && first_next;
        limit_region = !start && limit_next;
      end else begin
        second_region = !start && started;
        limit_region = !start && !started && limit_after;
      end
      oversize = in_frame && limit_region && (!stop || count > 6'd28);
      stored = in_frame & storing_next;
      if (stored) begin
        status_end_en[r] = 1'b1;
        status_end_tag[r] = tag_next;
        status_end_bytes[r] = stop ? count : 6'd32;
        store_word = 1'b1;
      end
      if (oversize) begin
        if (!error_next) begin
          errors = errors + 3'd1;
        end
        error_next = 1'b1;
        status_end_bytes[r] = 6'd28;
        status_end_seen[r] = storing_next;
        status_end_bad[r] = storing_next;
        storing_next = 1'b0;
      end

      // end of the frame
      runt = start || (second_region && count < 6'd28);
      bad_count = (count == 6'd0) || (count > 6'd32);
      if (stop && in_frame) begin
        if ((runt || bad_count) && !error_next) begin
          errors = errors + 3'd1;
        end
        if (storing_next) begin
          status_end_seen[r] = 1'b1;
          status_end_bad[r] = runt | bad_count;
        end
        open_next = 1'b0;
        admitted_next = 1'b0;
        storing_next = 1'b0;
      end
      if (stop && !in_frame && !waiting_next) begin
        errors = errors + 3'd1;
      end

      word_region[r].live = live;
      word_region[r].first = start & live;
      word_region[r].last = stop & live;
      word_region[r].bytes = count;
      word_region[r].index = (index_next > 9'd7) ? 3'd7 : index_next[2:0];
      word_region[r].slot = tag_next[SLOT_BITS-1:0];
      pace_index[r] = index_next;
      pace_start[r] = region_next;
    end
  end

  assign status_cut_tag = open_tag;
  assign status_end_ptr = write_ptr;
  assign word_ptr = write_ptr;

  // frame and counter state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b1;
      open <= 1'b0;
      open_admitted <= 1'b0;
      open_storing <= 1'b0;
      open_error <= 1'b0;
      open_index <= 9'd0;
      open_tag <= 6'd0;
      next_tag <= 6'd0;
      untaken <= 4'd0;
      in_use <= 7'd0;
      write_ptr <= 8'd0;
      hold_write_ptr <= 8'd0;
      hold_wr_en <= 1'b0;
      front_drop_events <= 2'd0;
      front_error_events <= 3'd0;
    end else begin
      waiting <= waiting_next;
      open <= open_next;
      open_admitted <= admitted_next;
      open_storing <= storing_next;
      open_error <= error_next;
      open_index <= index_next;
      open_tag <= tag_next;
      next_tag <= allocate;
      untaken <= untaken + {2'd0, admits} - {3'd0, vec_taken};
      in_use <= in_use + {5'd0, admits} - {6'd0, frame_release};
      write_ptr <= write_ptr + {7'd0, store_word};
      hold_write_ptr <= hold_write_ptr + {7'd0, hold_wr_en};
      hold_wr_en <= store_word;
      front_drop_events <= drops;
      front_error_events <= errors;
    end
  end

  always_ff @(posedge clk) begin
    hold_wr_addr <= write_ptr[6:0];
    open_region <= region_next;
  end

  // Backlog guard. The words stored since the start word of the oldest frame whose vector is
  // untaken, plus the cycles until the pacing's due edge, estimate how long the next frame's
  // vector will wait. The sum is registered, so a start sees the state of the edge before.
  logic [7:0][7:0] start_words;
  logic [2:0]      oldest;
  logic [7:0]      uncovered;

  always_ff @(posedge clk) begin
    for (int r = 0; r < REGIONS; r++) begin
      if (status_clear_en[r]) begin
        start_words[status_clear_tag[r][2:0]] <= write_ptr;
      end
    end
  end

  assign oldest = next_tag[2:0] - untaken[2:0];
  assign uncovered = (untaken == 4'd0) ? 8'd0 : write_ptr - start_words[oldest];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlogged <= 1'b0;
    end else begin
      backlogged <= {1'b0, uncovered} + {5'd0, pace_lead} >= 9'(BACKLOG_LIMIT);
    end
  end

  // The stored copy of the word doubles as the first step of the parser's data line,
  // so it is loaded for every valid word, stored or not.
  logic data_clk;

  clock_gate data_gate (
    .clk        (clk),
    .enable     (word_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    hold_wr_data <= word_data;
  end

endmodule
