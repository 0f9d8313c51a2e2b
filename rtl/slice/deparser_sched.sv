// Deparser scheduler: descriptors are prefetched in tag order once their vectors have left,
// and the return queue's head is matched by tag against the oldest frame not yet scheduled.
// A match puts the frame into the stream's ring, to be sent or skipped (drop bit, invalid
// edit), and its returned fields into an edit slot. A vector that belongs to a later frame
// whose vector has left stays at the queue's head while the frames before it are skipped
// as lost, one a cycle. Any other vector is discarded, and a head frame that waits 256
// cycles is skipped as lost too.
module deparser_sched
  import pdp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 vec_taken,
  output logic [TAG_BITS:0]    taken_ptr,

  // return queue head
  input  logic                 returned_valid,
  input  logic [TAG_BITS-1:0]  returned_tag,
  input  logic [RET_BITS-1:0]  returned_data,
  input  logic                 returned_overflow,
  output logic                 returned_pop,

  // descriptor queue read
  output logic                 desc_rd_en,
  output logic [TAG_BITS-1:0]  desc_rd_tag,
  input  logic [DESC_BITS-1:0] desc_rd_data,

  // frames for the stream
  output logic                 job_write,
  output logic [TAG_BITS-1:0]  job_tag,
  output logic [1:0]           job_reason,
  output logic                 job_lag,
  output logic [3:0]           job_offset,
  output logic [7:0]           job_start,
  input  logic                 job_space,
  input  logic                 stream_busy,
  input  logic                 slot_free,

  // edit slot write
  output logic                 slot_write,
  output logic [EDIT_SLOT_BITS-1:0] slot_index,
  output logic [1:0]           slot_tags,
  output logic                 slot_ipv4,
  output logic                 slot_ipv6,
  output logic [7:0]           slot_old_class,
  output logic [7:0]           slot_old_hops,
  output logic [15:0]          slot_old_checksum,

  // events, registered; a skipped frame's own event is counted by the stream, which knows
  // whether the frame was bad anyway, except for a lost frame
  output logic                 lost_event,
  output logic [1:0]           error_events
);

  localparam int PREFETCH = 4;
  localparam int PTR_BITS = TAG_BITS + 1;
  localparam int FETCH_BITS = 45;

  // descriptor prefetch

  logic [PTR_BITS-1:0] sched_ptr;
  logic [PTR_BITS-1:0] fetch_ptr;
  logic [PTR_BITS-1:0] fill_ptr;
  logic [2:0] fetch_ahead;
  logic fetch_issue;
  logic fetch_wait;
  logic [FETCH_BITS-1:0] fetched [PREFETCH];
  logic [FETCH_BITS-1:0] fetch_word;

  assign fetch_issue = (fetch_ptr != taken_ptr) & (fetch_ahead != 3'(PREFETCH));

  assign fetch_word = {desc_rd_data[DESC_OLD_CHECKSUM +: 16],
                       desc_rd_data[DESC_OLD_HOPS +: 8],
                       desc_rd_data[DESC_OLD_CLASS +: 8],
                       desc_rd_data[DESC_IPV6],
                       desc_rd_data[DESC_IPV4],
                       desc_rd_data[DESC_VLAN_COUNT +: 2],
                       desc_rd_data[DESC_START_REGION],
                       desc_rd_data[DESC_START_PTR +: 8]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_ptr <= '0;
      fetch_ptr <= '0;
      fill_ptr <= '0;
      desc_rd_en <= 1'b0;
      fetch_wait <= 1'b0;
    end else begin
      taken_ptr <= taken_ptr + PTR_BITS'(vec_taken);
      if (fetch_issue)
        fetch_ptr <= fetch_ptr + 1'b1;
      if (fetch_wait)
        fill_ptr <= fill_ptr + 1'b1;
      desc_rd_en <= fetch_issue;
      fetch_wait <= desc_rd_en;
    end
  end

  always_ff @(posedge clk)
    if (fetch_issue)
      desc_rd_tag <= fetch_ptr[TAG_BITS-1:0];

  for (genvar i = 0; i < PREFETCH; i++) begin : gen_fetched
    logic [FETCH_BITS-1:0] stored;
    logic fill_here;
    logic fetched_clk;

    assign fill_here = fetch_wait & (fill_ptr[1:0] == i);

    clock_gate gate (
      .clk        (clk),
      .enable     (fill_here),
      .test_enable(scan_en),
      .gated_clk  (fetched_clk)
    );

    always_ff @(posedge fetched_clk)
      stored <= fetch_word;

    assign fetched[i] = stored;
  end

  // head frame

  logic [7:0] head_start;
  logic head_region;
  logic [1:0] head_tags;
  logic head_ipv4;
  logic head_ipv6;
  logic [7:0] head_class;
  logic [7:0] head_hops;
  logic [15:0] head_checksum;
  logic head_ready;

  assign {head_checksum, head_hops, head_class, head_ipv6, head_ipv4, head_tags, head_region,
          head_start} = fetched[sched_ptr[1:0]];
  assign head_ready = fill_ptr != sched_ptr;

  // returned edit

  logic drop;
  logic [1:0] pops;
  logic [1:0] pushes;
  logic [2:0] kept;
  logic [2:0] tags_out;
  logic invalid;
  logic [4:0] shift;
  logic lag;

  assign drop = returned_data[RET_DROP];
  assign pops = returned_data[RET_POP +: 2];
  assign pushes = returned_data[RET_PUSH +: 2];
  assign kept = {1'b0, head_tags} - {1'b0, pops};
  assign tags_out = kept + {1'b0, pushes};
  assign invalid = kept[2] | (tags_out > 3'd2);

  // Bus offset of output byte 0 from the frame's first word, in 4-byte steps: 8 x start
  // region - (q - p). Output word 0 waits for word 1 when it is positive. A zero offset goes
  // out as lag 0 with offset 0, which the stream takes as the whole word read.
  assign shift = {1'b0, head_region, 3'b0} + {3'b0, pops} - {3'b0, pushes};
  assign lag = ~shift[4] & (shift != 5'd0);

  // match, pass, discard and time-out

  logic [EDIT_SLOT_BITS:0] slots_used;
  logic [PTR_BITS-1:0] outstanding;
  logic [TAG_BITS-1:0] distance;
  logic head_tag;
  logic later_tag;
  logic stray;
  logic can_schedule;
  logic match;
  logic pass;
  logic waiting;
  logic [7:0] wait_cycles;
  logic expire;
  logic lost;
  logic schedule;
  logic [1:0] reason;

  // Outstanding frames have had their vectors taken and are not yet scheduled, so they
  // hold the tags from the head frame's on. The returned tag is placed by its distance
  // from the head frame's.
  assign distance = returned_tag - sched_ptr[TAG_BITS-1:0];
  assign head_tag = returned_valid & (returned_tag == sched_ptr[TAG_BITS-1:0]) & (outstanding != '0);
  assign later_tag = returned_valid & (distance != '0) & ({1'b0, distance} < outstanding);
  assign stray = returned_valid & ~head_tag & ~later_tag;

  assign can_schedule = head_ready & job_space & (slots_used != (EDIT_SLOT_BITS+1)'(EDIT_SLOTS));
  assign match = head_tag & can_schedule;
  assign pass = later_tag & can_schedule;
  assign waiting = (taken_ptr != sched_ptr) & ~stream_busy;
  assign expire = waiting & (wait_cycles == 8'd255) & can_schedule & ~match;
  assign lost = pass | expire;
  assign schedule = match | lost;
  assign reason = lost ? JOB_LOST : drop ? JOB_DROP : invalid ? JOB_INVALID : JOB_SEND;
  assign returned_pop = match | stray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_ptr <= '0;
      outstanding <= '0;
      fetch_ahead <= '0;
      wait_cycles <= '0;
      slots_used <= '0;
      lost_event <= 1'b0;
      error_events <= '0;
    end else begin
      if (schedule)
        sched_ptr <= sched_ptr + 1'b1;
      outstanding <= outstanding + PTR_BITS'(vec_taken) - PTR_BITS'(schedule);
      if (fetch_issue & ~schedule)
        fetch_ahead <= fetch_ahead + 3'd1;
      else if (schedule & ~fetch_issue)
        fetch_ahead <= fetch_ahead - 3'd1;
      wait_cycles <= waiting & ~schedule ? wait_cycles + 8'd1 : 8'd0;
      if (schedule & ~slot_free)
        slots_used <= slots_used + 1'b1;
      else if (slot_free & ~schedule)
        slots_used <= slots_used - 1'b1;
      lost_event <= lost;
      error_events <= {1'b0, stray} + {1'b0, returned_overflow};
    end
  end

  // frame for the stream
  assign job_write = schedule;
  assign job_tag = sched_ptr[TAG_BITS-1:0];
  assign job_reason = reason;
  assign job_lag = lag;
  assign job_offset = shift[3:0];
  assign job_start = head_start;

  // edit slot of a frame that will be sent
  assign slot_write = match & (reason == JOB_SEND);
  assign slot_index = sched_ptr[EDIT_SLOT_BITS-1:0];
  assign slot_tags = tags_out[1:0];
  assign slot_ipv4 = head_ipv4;
  assign slot_ipv6 = head_ipv6;
  assign slot_old_class = head_class;
  assign slot_old_hops = head_hops;
  assign slot_old_checksum = head_checksum;

endmodule
