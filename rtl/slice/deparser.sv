// Deparser: matches returned vectors to held frames, rebuilds each frame's first bytes and
// sends the frames in order on tm_*. The scheduler turns a returned vector into a job, the
// end tracker follows frame status, the stream walks the frame's words in the hold buffer
// and the output stage shifts, edits and registers them.
module deparser
  import pdp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // returned fields
  input  logic                      vec_rx_valid,
  input  logic [TAG_BITS-1:0]       vec_rx_tag,
  input  logic [RET_BITS-1:0]       vec_rx_data,
  input  logic                      vec_taken,

  // descriptor queue
  output logic                      desc_rd_en,
  output logic [TAG_BITS-1:0]       desc_rd_tag,
  input  logic [DESC_BITS-1:0]      desc_rd_data,

  // frame status
  output logic [TAG_BITS-1:0]       status_rd_tag,
  input  logic [STATUS_BITS-1:0]    status_rd_data,

  // hold buffer
  input  logic [7:0]                hold_write_ptr,
  output logic [7:0]                hold_release_ptr,
  output logic                      frame_release,
  output logic                      hold_rd_en,
  output logic [HOLD_ADDR_BITS-1:0] hold_rd_addr,
  input  logic [BUS_BITS-1:0]       hold_rd_data,

  // traffic-manager bus
  output logic                      tm_valid,
  output logic [1:0]                tm_sop,
  output logic [1:0]                tm_eop,
  output logic [11:0]               tm_bytes,
  output logic [BUS_BITS-1:0]       tm_data,

  // events, registered
  output logic [1:0]                drop_events,
  output logic [1:0]                error_events
);

  // return queue

  logic returned_valid;
  logic [TAG_BITS-1:0] returned_tag;
  logic [RET_BITS-1:0] returned_data;
  logic returned_overflow;
  logic returned_pop;

  return_queue returns (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (vec_rx_valid),
    .in_tag    (vec_rx_tag),
    .in_data   (vec_rx_data),
    .overflow  (returned_overflow),
    .pop       (returned_pop),
    .head_valid(returned_valid),
    .head_tag  (returned_tag),
    .head_data (returned_data)
  );

  // scheduler

  logic lost_event;
  logic [1:0] vector_errors;
  logic skip_drop;
  logic skip_error;

  logic [TAG_BITS:0] taken_ptr;
  logic job_write;
  logic [TAG_BITS-1:0] job_tag;
  logic [1:0] job_reason;
  logic job_lag;
  logic [3:0] job_offset;
  logic [7:0] job_start;
  logic job_space;
  logic stream_busy;
  logic slot_free;
  logic slot_write;
  logic [EDIT_SLOT_BITS-1:0] slot_index;
  logic [1:0] slot_tags;
  logic slot_ipv4;
  logic slot_ipv6;
  logic [7:0] slot_old_class;
  logic [7:0] slot_old_hops;
  logic [15:0] slot_old_checksum;

  deparser_sched sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .vec_taken        (vec_taken),
    .taken_ptr        (taken_ptr),
    .returned_valid   (returned_valid),
    .returned_tag     (returned_tag),
    .returned_data    (returned_data),
    .returned_overflow(returned_overflow),
    .returned_pop     (returned_pop),
    .desc_rd_en       (desc_rd_en),
    .desc_rd_tag      (desc_rd_tag),
    .desc_rd_data     (desc_rd_data),
    .job_write        (job_write),
    .job_tag          (job_tag),
    .job_reason       (job_reason),
    .job_lag          (job_lag),
    .job_offset       (job_offset),
    .job_start        (job_start),
    .job_space        (job_space),
    .stream_busy      (stream_busy),
    .slot_free        (slot_free),
    .slot_write       (slot_write),
    .slot_index       (slot_index),
    .slot_tags        (slot_tags),
    .slot_ipv4        (slot_ipv4),
    .slot_ipv6        (slot_ipv6),
    .slot_old_class   (slot_old_class),
    .slot_old_hops    (slot_old_hops),
    .slot_old_checksum(slot_old_checksum),
    .lost_event       (lost_event),
    .error_events     (vector_errors)
  );

  // end tracker

  logic [7:0] write_ptr;
  logic live_valid;
  logic end_valid;
  logic end_bad;
  logic [7:0] end_ptr;
  logic [7:0] end_next;
  logic end_region;
  logic [6:0] end_pos;
  logic end_pop;

  deparser_track track (
    .clk           (clk),
    .rst_n         (rst_n),
    .taken_ptr     (taken_ptr),
    .hold_write_ptr(hold_write_ptr),
    .status_rd_tag (status_rd_tag),
    .status_rd_data(status_rd_data),
    .write_ptr     (write_ptr),
    .live_valid    (live_valid),
    .end_valid     (end_valid),
    .end_bad       (end_bad),
    .end_ptr       (end_ptr),
    .end_next      (end_next),
    .end_region    (end_region),
    .end_pos       (end_pos),
    .end_pop       (end_pop)
  );

  // stream

  logic step_emit;
  logic step_read;
  logic step_first;
  logic step_final;
  logic step_zero_end;
  logic [6:0] step_count;
  logic [1:0] step_pair;
  logic [4:0] step_offset;
  logic [EDIT_SLOT_BITS-1:0] step_slot;
  logic step_free;

  deparser_stream stream (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_write       (job_write),
    .job_tag         (job_tag),
    .job_reason      (job_reason),
    .job_lag         (job_lag),
    .job_offset      (job_offset),
    .job_start       (job_start),
    .job_space       (job_space),
    .busy            (stream_busy),
    .write_ptr       (write_ptr),
    .live_valid      (live_valid),
    .end_valid       (end_valid),
    .end_bad         (end_bad),
    .end_ptr         (end_ptr),
    .end_next        (end_next),
    .end_region      (end_region),
    .end_pos         (end_pos),
    .end_pop         (end_pop),
    .hold_rd_en      (hold_rd_en),
    .hold_rd_addr    (hold_rd_addr),
    .hold_release_ptr(hold_release_ptr),
    .frame_release   (frame_release),
    .step_emit       (step_emit),
    .step_read       (step_read),
    .step_first      (step_first),
    .step_final      (step_final),
    .step_zero_end   (step_zero_end),
    .step_count      (step_count),
    .step_pair       (step_pair),
    .step_offset     (step_offset),
    .step_slot       (step_slot),
    .step_free       (step_free),
    .drop_event      (skip_drop),
    .error_event     (skip_error)
  );

  // edit slots

  logic [EDIT_SLOT_BITS-1:0] overlay_index;
  logic [271:0] overlay_data;
  logic [271:0] overlay_mask;

  deparser_edit edit (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (slot_write),
    .write_index (slot_index),
    .dst_mac     (returned_data[RET_DST_MAC +: 48]),
    .src_mac     (returned_data[RET_SRC_MAC +: 48]),
    .outer_tci   (returned_data[RET_TCI0 +: 16]),
    .inner_tci   (returned_data[RET_TCI1 +: 16]),
    .pushes      (returned_data[RET_PUSH +: 2]),
    .push_tpid   (returned_data[RET_PUSH_TPID +: 2]),
    .new_class   (returned_data[RET_L3_CLASS +: 8]),
    .new_hops    (returned_data[RET_L3_HOPS +: 8]),
    .tags        (slot_tags),
    .ipv4        (slot_ipv4),
    .ipv6        (slot_ipv6),
    .old_class   (slot_old_class),
    .old_hops    (slot_old_hops),
    .old_checksum(slot_old_checksum),
    .read_index  (overlay_index),
    .overlay_data(overlay_data),
    .overlay_mask(overlay_mask)
  );

  // events
  assign drop_events = {1'b0, lost_event} + {1'b0, skip_drop};
  assign error_events = vector_errors + {1'b0, skip_error};

  // output stage

  deparser_pack pack (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .step_emit    (step_emit),
    .step_read    (step_read),
    .step_first   (step_first),
    .step_final   (step_final),
    .step_zero_end(step_zero_end),
    .step_count   (step_count),
    .step_pair    (step_pair),
    .step_offset  (step_offset),
    .step_slot    (step_slot),
    .step_free    (step_free),
    .slot_free    (slot_free),
    .hold_rd_data (hold_rd_data),
    .slot_index   (overlay_index),
    .overlay_data (overlay_data),
    .overlay_mask (overlay_mask),
    .tm_valid     (tm_valid),
    .tm_sop       (tm_sop),
    .tm_eop       (tm_eop),
    .tm_bytes     (tm_bytes),
    .tm_data      (tm_data)
  );

endmodule
