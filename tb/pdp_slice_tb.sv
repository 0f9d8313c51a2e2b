// Self-checking testbench of one pdp_slice, driven from the cases in tests/cases
`timescale 1ns/1ps

module pdp_slice_tb;

  localparam int MAX_RECORDS = 4096;
  localparam int MAX_FRAMES = 2 * MAX_RECORDS + 16;
  localparam int MAX_BYTES = 1 << 21;
  localparam int SLOTS = 4096;
  localparam int STAGES = 3;
  localparam int TIMEOUT = 256;
  localparam int TIMEOUT_SLACK = 16;
  localparam int RESET_CYCLES = 20;
  localparam int QUIET_CYCLES = 300;
  localparam int RUNAWAY_CYCLES = 50000;
  localparam int PACE_BURST = 256;
  localparam int STALL_CYCLES = 60;
  localparam int MAX_FRAME_BYTES = 9212;
  localparam int MAX_PASSES = 3;
  localparam int PASS_GAP = 300;
  localparam int VECTOR_QUEUE = 8;
  localparam int RETURN_QUEUE = 8;
  localparam int QUEUE_SLACK = 4;
  localparam int TAGS = 64;
  localparam int HOLD_WORDS = 128;
  localparam int BURST_DELAY = 40;
  localparam int ADMIT_SLACK = 8;
  localparam int GROUP_GAP = 8;
  localparam int PACE_CREDIT = 4;
  localparam int BACKLOG_LIMIT = 15;
  localparam int MIN_SPACING = 2;
  localparam int EVENT_SLACK = 8;

  // record outcomes
  localparam int FORWARDED = 0;
  localparam int PIPE_DROP = 1;
  localparam int BUS_ERROR = 2;
  localparam int BAD_EDIT = 3;
  localparam int MAY_DROP = 4;
  localparam int PIPE_LOST = 5;

  // bus faults
  localparam int NO_FAULT = 0;
  localparam int ZERO_COUNT = 1;
  localparam int NO_END = 2;
  localparam int LONE_END = 3;

  // vec_tx_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_QUARTER = 1;
  localparam int READY_BURST = 2;
  localparam int READY_LATE = 3;

  // admission: what the rule calls for, and what the ports showed
  localparam int ADMIT = 0;
  localparam int REFUSE = 1;
  localparam int EITHER = 2;
  localparam int UNKNOWN = 0;
  localparam int ADMITTED = 1;
  localparam int REFUSED = 2;

  // Takes of READY_LATE come this many edges after the vector is first offered, in turn.
  localparam int LATE_STEPS = 16;
  localparam int LATE_EDGES [LATE_STEPS] = '{0, 1, 0, 0, 2, 0, 3, 0, 0, 4, 0, 5, 0, 0, 7, 0};

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         mac_valid = 1'b0;
  logic [1:0]   mac_sop = '0;
  logic [1:0]   mac_eop = '0;
  logic [11:0]  mac_bytes = '0;
  logic [511:0] mac_data = '0;
  logic         tm_valid;
  logic [1:0]   tm_sop;
  logic [1:0]   tm_eop;
  logic [11:0]  tm_bytes;
  logic [511:0] tm_data;
  logic         vec_tx_valid;
  logic         vec_tx_ready = 1'b0;
  logic [5:0]   vec_tx_tag;
  logic [511:0] vec_tx_data;
  logic         vec_rx_valid = 1'b0;
  logic [5:0]   vec_rx_tag = '0;
  logic [150:0] vec_rx_data = '0;
  logic         tbl_wr = 1'b0;
  logic [3:0]   tbl_addr = '0;
  logic [24:0]  tbl_wdata = '0;
  logic [24:0]  tbl_rdata;
  logic [1:0]   stat_drop;
  logic [1:0]   stat_error;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  pdp_slice dut (.*);

  // run options
  string test_name;
  string cases_dir;
  real   period_ns;
  bit    fault_run;
  bit    reset_run;
  int    max_errors;
  bit    trace;

  // A run plays up to three cases in sequence, each with its own pipe model settings. Each
  // starts PASS_GAP idle words after the one before, when every vector of that one is back.
  // A case with another table has it written halfway through the gap.
  int    pass_count;
  string pass_case [MAX_PASSES];
  int    pass_latency [MAX_PASSES];
  int    pass_ready [MAX_PASSES];
  bit    pass_pace [MAX_PASSES];
  bit    pass_bubbles [MAX_PASSES];
  bit    pass_admission [MAX_PASSES];
  bit    pass_boundary [MAX_PASSES];
  int    pass_waited [MAX_PASSES];
  bit    pass_refuse [MAX_PASSES];
  bit    pass_cut [MAX_PASSES];
  bit    pass_burst [MAX_PASSES];
  longint pass_burst_edge [MAX_PASSES];
  bit    pass_grouped [MAX_PASSES];
  int    pass_stall [MAX_PASSES];
  int    pass_stall_bytes [MAX_PASSES];
  int    pass_record [MAX_PASSES + 1];
  int    pass_edge [MAX_PASSES];
  longint pass_drops [MAX_PASSES];
  longint pass_errors [MAX_PASSES];
  longint pass_drop_limit [MAX_PASSES];
  longint pass_error_limit [MAX_PASSES];
  bit    pass_over_limit [MAX_PASSES];

  // case contents
  logic [7:0]    in_bytes [MAX_BYTES];
  logic [7:0]    out_bytes [MAX_BYTES];
  logic [1023:0] records [MAX_RECORDS + 1];
  logic [24:0]   case_table [MAX_PASSES][16];
  int            in_count;
  int            out_count;
  int            record_count;

  // one driven copy of a record, or a frame made by the bench
  int     frame_count;
  int     frame_record [MAX_FRAMES];
  int     frame_offset [MAX_FRAMES];
  int     frame_length [MAX_FRAMES];
  int     frame_region [MAX_FRAMES];
  int     frame_idle [MAX_FRAMES];
  int     frame_fault [MAX_FRAMES];
  int     frame_gaps [MAX_FRAMES];
  int     frame_gap_words [MAX_FRAMES];
  int     frame_start_word [MAX_FRAMES];
  int     frame_end_word [MAX_FRAMES];
  int     frame_end_region [MAX_FRAMES];
  int     frame_limit_word [MAX_FRAMES];
  int     admit_status [MAX_FRAMES];
  bit     frame_lost [MAX_FRAMES];
  bit     lost_alone [MAX_FRAMES];
  bit     frame_cut [MAX_FRAMES];
  bit     frame_bare [MAX_FRAMES];
  int     frame_pass [MAX_FRAMES];
  longint start_at [MAX_FRAMES];
  longint end_at [MAX_FRAMES];
  longint offer_at [MAX_FRAMES];
  longint take_at [MAX_FRAMES];
  longint return_at [MAX_FRAMES];
  longint out_start_at [MAX_FRAMES];
  longint out_end_at [MAX_FRAMES];
  int     frame_tag [MAX_FRAMES];
  int     received [MAX_FRAMES];
  bit     sent [MAX_FRAMES];
  int     lost_drops [MAX_FRAMES];

  // stimulus, one step per core_clk edge
  typedef struct packed {
    logic         stall;
    logic         rst_n;
    logic         tbl_wr;
    logic [3:0]   tbl_addr;
    logic [24:0]  tbl_wdata;
    logic         valid;
    logic [1:0]   sop;
    logic [1:0]   eop;
    logic [11:0]  bytes;
    logic [511:0] data;
    logic [1:0]   first;
    logic [1:0]   last;
    // frame number + 1 of the bytes in each region, 0 for none
    logic [15:0]  owner1;
    logic [15:0]  owner0;
    logic [5:0]   count1;
    logic [5:0]   count0;
  } step_t;

  step_t script [$];
  int    traffic_base;
  int    last_word;
  int    last_region;
  longint line_bytes;
  int    phase_first [3];
  int    bench_bytes;
  int    wrong_tag_frame;
  int    duplicate_frame;
  int    lost_frame;

  // pipe model
  bit          slot_busy [SLOTS];
  longint      slot_edge [SLOTS];
  logic [5:0]  slot_tag [SLOTS];
  logic [150:0] slot_data [SLOTS];
  int          slot_frame [SLOTS];
  int          returns_pending;
  longint      last_return;
  int          held_frames [$];

  // inputs for the next edge, applied a quarter period before it
  step_t        staged_step;
  logic         staged_ready;
  logic         staged_rx_valid;
  logic [5:0]   staged_rx_tag;
  logic [150:0] staged_rx_data;

  // checker state
  longint edge_count;
  int     errors;
  bit     rst_prev1;
  bit     rst_prev2;
  bit     reset_seen;
  int     resets;
  int     first_checked;
  int     vec_next;
  int     out_next;
  int     next_tag;
  bit     offer_open;
  longint offer_first;
  int     offer_frame;
  logic [5:0]   offer_tag;
  logic [511:0] offer_data;
  longint last_take;
  bit     due_set;
  longint due_early;
  longint due_late;
  longint epoch_start;
  longint ended_epoch_start;
  longint ended_epoch_reset;
  int     admit_either;
  int     admit_refused;
  int     boundary_admitted;
  int     boundary_refused;

  // for each frame, the first take of a later frame, whether a later frame had a vector, and
  // the first end on tm_* of it or a later frame
  longint later_take [MAX_FRAMES];
  bit     later_offer [MAX_FRAMES];
  longint next_left [MAX_FRAMES];

  // the frame on tm_* after each edge and its bytes sent so far
  int     sent_frame_at [$];
  int     sent_bytes_at [$];

  // every take since reset, with the due edge before it, for the admission rule
  longint take_edges [$];
  int     take_frames [$];
  bit     take_due_set [$];
  longint take_due_early [$];
  longint take_due_late [$];
  int     take_count;
  int     take_number [MAX_FRAMES];
  bit     out_open;
  int     out_frame;
  int     out_sent;
  bit     out_mismatch;
  int     open_cut;
  logic [24:0] table_model [16];
  logic [24:0] table_expect;
  longint drops;
  longint error_events;
  longint early_drops;
  longint early_errors;
  longint last_activity;
  int     worst_latency;
  int     worst_idle_latency;
  int     measured;
  int     forwarded_may_drop;
  int     vectors_seen;
  int     frames_sent;

  // header vector fields, for failure messages
  localparam int FIELDS = 31;
  localparam int FIELD_LSB [FIELDS] = '{0, 1, 3, 4, 5, 6, 7, 8, 12, 14, 15, 16, 24, 32, 40, 88, 136, 152,
                             168, 184, 200, 216, 232, 240, 248, 256, 260, 276, 292, 324, 356};
  localparam int FIELD_WIDTH [FIELDS] = '{1, 2, 1, 1, 1, 1, 1, 4, 2, 1, 1, 8, 8, 8, 48, 48, 16, 16,
                               16, 16, 16, 16, 8, 8, 8, 4, 16, 16, 32, 32, 156};
  function automatic string field_name(int i);
    case (i)
      0: return "ethernet";
      1: return "tags";
      2: return "ipv4";
      3: return "ipv6";
      4: return "tcp";
      5: return "udp";
      6: return "error";
      7: return "end protocol";
      8: return "tpids";
      9: return "later fragment";
      10: return "unused 15";
      11: return "ip offset";
      12: return "l4 offset";
      13: return "end offset";
      14: return "dst mac";
      15: return "src mac";
      16: return "ethertype";
      17: return "outer tci";
      18: return "inner tci";
      19: return "src port";
      20: return "dst port";
      21: return "l4 word";
      22: return "class";
      23: return "hops";
      24: return "next header";
      25: return "ihl";
      26: return "ipv4 length";
      27: return "fragment";
      28: return "ipv4 src";
      29: return "ipv4 dst";
      30: return "ipv6 bits 511:356";
      default: return "?";
    endcase
  endfunction

  // record fields
  function automatic logic [511:0] rec_vector(int r);
    return records[r][511:0];
  endfunction

  function automatic logic [150:0] rec_return(int r);
    return records[r][662:512];
  endfunction

  function automatic int rec_in_offset(int r);
    return int'(records[r][687:664]);
  endfunction

  function automatic int rec_in_length(int r);
    return int'(records[r][703:688]);
  endfunction

  function automatic int rec_idle(int r);
    return int'(records[r][719:704]);
  endfunction

  function automatic int rec_region(int r);
    return int'(records[r][720]);
  endfunction

  function automatic int rec_outcome(int r);
    return int'(records[r][727:724]);
  endfunction

  function automatic int rec_out_offset(int r);
    return int'(records[r][751:728]);
  endfunction

  function automatic int rec_out_length(int r);
    return int'(records[r][767:752]);
  endfunction

  function automatic int rec_fault(int r);
    return int'(records[r][771:768]);
  endfunction

  function automatic int rec_errors(int r);
    return int'(records[r][775:772]);
  endfunction

  function automatic int rec_gaps(int r);
    return int'(records[r][779:776]);
  endfunction

  function automatic int rec_gap_words(int r);
    return int'(records[r][783:780]);
  endfunction

  // messages
  function automatic void fail(string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
    if (errors >= max_errors) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // $finish would let the setup run on, so a bad case stops the simulation at once
  function automatic void abort(string message);
    $display("ERROR setup: %s", message);
    $display("BENCH FAIL");
    $fatal(1, "bench setup failed");
  endfunction

  function automatic string frame_text(int f);
    if (f < 0)
      return "unknown frame";
    if (frame_record[f] < 0)
      return $sformatf("bench frame %0d", f);
    return $sformatf("frame %0d (record %0d)", f, frame_record[f]);
  endfunction

  function automatic string vector_diff(logic [511:0] got, logic [511:0] want);
    string text = "";
    logic [511:0] mask;
    logic [511:0] got_field;
    logic [511:0] want_field;
    for (int i = 0; i < FIELDS; i++) begin
      mask = (512'd1 << FIELD_WIDTH[i]) - 512'd1;
      got_field = (got >> FIELD_LSB[i]) & mask;
      want_field = (want >> FIELD_LSB[i]) & mask;
      if (got_field != want_field)
        text = {text, $sformatf(" [%s: got %0h want %0h]", field_name(i), got_field, want_field)};
    end
    return text;
  endfunction

  // case files
  function automatic int data_lines(string path, int digits);
    int    handle;
    int    count;
    int    line_number;
    string line;
    string text;
    byte   character;
    handle = $fopen(path, "r");
    if (handle == 0)
      abort({"cannot open ", path});
    count = 0;
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      text = "";
      for (int i = 0; i < line.len(); i++) begin
        character = line.getc(i);
        if (character != " " && character != "\t" && character != "\n" && character != "\r")
          text = {text, string'(character)};
      end
      if (line_number == 1 && (text.len() < 2 || text.substr(0, 1) != "//"))
        abort({path, " does not begin with a comment line"});
      if (text.len() == 0 || (text.len() >= 2 && text.substr(0, 1) == "//"))
        continue;
      if (text.len() != digits)
        abort($sformatf("%s line %0d: expected %0d hex digits, found '%s'", path, line_number,
                        digits, text));
      for (int i = 0; i < text.len(); i++) begin
        character = text.getc(i);
        if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
              (character >= "A" && character <= "F")))
          abort($sformatf("%s line %0d: not hex: '%s'", path, line_number, text));
      end
      count++;
    end
    $fclose(handle);
    return count;
  endfunction

  // Appends the case of pass p to the byte arrays and records, with its offsets moved to match.
  task automatic load_case(int p);
    string base;
    int    lines;
    int    in_base;
    int    out_base;
    int    first;
    int    next_in;
    int    next_out;
    int    added_in;
    int    added_out;
    logic [24:0] pass_table [16];
    base = {cases_dir, "/", pass_case[p]};

    added_in = data_lines({base, ".in.hex"}, 2);
    added_out = data_lines({base, ".out.hex"}, 2);
    lines = data_lines({base, ".frames.hex"}, 256);
    if (data_lines({base, ".table.hex"}, 7) != 16)
      abort({base, ".table.hex must hold 16 entries"});
    in_base = in_count;
    out_base = out_count;
    first = record_count;
    if (in_base + added_in + 256 > MAX_BYTES || out_base + added_out > MAX_BYTES)
      abort("case too large for the bench arrays");
    if (lines < 2 || first + lines > MAX_RECORDS + 1)
      abort($sformatf("%s.frames.hex holds %0d lines", base, lines));

    if (added_in > 0)
      $readmemh({base, ".in.hex"}, in_bytes, in_base, in_base + added_in - 1);
    if (added_out > 0)
      $readmemh({base, ".out.hex"}, out_bytes, out_base, out_base + added_out - 1);
    $readmemh({base, ".frames.hex"}, records, first, first + lines - 1);
    $readmemh({base, ".table.hex"}, pass_table);
    in_count += added_in;
    out_count += added_out;
    record_count = first + lines - 1;
    pass_record[p] = first;
    pass_record[p + 1] = record_count;
    if (records[record_count] != '1)
      abort({base, ": the last record is not the end mark"});

    for (int e = 0; e < 16; e++)
      case_table[p][e] = pass_table[e];

    // records must tile the byte files and leave reserved bits clear
    next_in = 0;
    next_out = 0;
    for (int r = first; r < record_count; r++) begin
      if (records[r] == '1)
        abort($sformatf("end mark before the last line, at record %0d", r));
      if (records[r][663] || records[r][723:721] != 0 || records[r][1023:784] != 0)
        abort($sformatf("record %0d has reserved bits set", r));
      if (rec_in_offset(r) != next_in || rec_in_length(r) == 0)
        abort($sformatf("record %0d: input bytes at %0d+%0d, expected offset %0d", r,
                        rec_in_offset(r), rec_in_length(r), next_in));
      next_in += rec_in_length(r);
      records[r][687:664] = 24'(rec_in_offset(r) + in_base);
      if (rec_outcome(r) > PIPE_LOST || rec_fault(r) > LONE_END)
        abort($sformatf("record %0d: outcome %0d, fault %0d", r, rec_outcome(r), rec_fault(r)));
      if (rec_out_length(r) > 0) begin
        if (rec_out_offset(r) != next_out)
          abort($sformatf("record %0d: output bytes at %0d, expected %0d", r, rec_out_offset(r),
                          next_out));
        next_out += rec_out_length(r);
        records[r][751:728] = 24'(rec_out_offset(r) + out_base);
      end
      if ((rec_outcome(r) == FORWARDED || rec_outcome(r) == MAY_DROP) && rec_out_length(r) < 60)
        abort($sformatf("record %0d: forwarded with %0d output bytes", r, rec_out_length(r)));
      if (rec_fault(r) == NO_END && rec_in_length(r) % 32 != 0)
        abort($sformatf("record %0d: a frame without an end must fill its last region", r));
      if ((rec_gaps(r) != 0) != (rec_gap_words(r) != 0))
        abort($sformatf("record %0d: gaps %0h of %0d words", r, rec_gaps(r), rec_gap_words(r)));
    end
    if (next_in != added_in || next_out != added_out)
      abort($sformatf("%s: byte files hold %0d and %0d bytes, records use %0d and %0d", base,
                      added_in, added_out, next_in, next_out));
    for (int r = first; r < record_count; r++)
      if (pass_cut[p] && rec_in_length(r) > 2 * 32 * HOLD_WORDS && rec_outcome(r) != MAY_DROP)
        abort($sformatf("record %0d must be cut by the full hold buffer, but its outcome is %0d",
                        r, rec_outcome(r)));
  endtask

  // stimulus building
  function automatic step_t blank_step(int index);
    step_t step;
    step = '0;
    step.rst_n = 1'b1;
    step.tbl_addr = 4'(index);
    return step;
  endfunction

  function automatic void reach(int index);
    while (script.size() <= index)
      script.push_back(blank_step(script.size()));
  endfunction

  function automatic int add_frame(int record, int offset, int length, int region, int idle,
                                   int fault);
    int f;
    f = frame_count;
    frame_count++;
    frame_record[f] = record;
    frame_offset[f] = offset;
    frame_length[f] = length;
    frame_region[f] = region;
    frame_idle[f] = idle;
    frame_fault[f] = fault;
    frame_gaps[f] = (record >= 0) ? rec_gaps(record) : 0;
    frame_gap_words[f] = (record >= 0) ? rec_gap_words(record) : 0;
    frame_pass[f] = (record >= 0) ? record_pass(record) : 0;
    frame_cut[f] = record >= 0 && pass_cut[frame_pass[f]] && length > 2 * 32 * HOLD_WORDS;
    frame_lost[f] = record >= 0 && rec_outcome(record) == PIPE_LOST;
    return f;
  endfunction

  // The load frames of a burst pass have their vectors held back and returned one a cycle from
  // BURST_DELAY edges after the last of them started, which no fixed-latency pipe would do.
  function automatic bit in_burst(int f);
    return frame_record[f] >= 0 && pass_burst[frame_pass[f]] &&
           rec_outcome(frame_record[f]) == MAY_DROP;
  endfunction

  // A grouped pass holds the vectors of each group and returns them one a cycle. A group ends
  // before a frame discarded for a bus error and before a frame that follows GROUP_GAP idle
  // words or more.
  function automatic bit group_end(int f);
    int r;
    r = frame_record[f];
    if (r < 0 || r + 1 >= pass_record[frame_pass[f] + 1])
      return 1'b1;
    return rec_outcome(r + 1) == BUS_ERROR || rec_idle(r + 1) >= GROUP_GAP;
  endfunction

  function automatic int record_pass(int record);
    for (int p = pass_count - 1; p > 0; p--)
      if (record >= pass_record[p])
        return p;
    return 0;
  endfunction

  function automatic int edge_pass(longint at);
    for (int p = pass_count - 1; p > 0; p--)
      if (at >= pass_edge[p])
        return p;
    return 0;
  endfunction

  function automatic int add_record_frame(int record, int extra_idle);
    return add_frame(record, rec_in_offset(record), rec_in_length(record), rec_region(record),
                     rec_idle(record) + extra_idle, rec_fault(record));
  endfunction

  function automatic bit region_taken(int word, int region);
    reach(word);
    if (region == 0)
      return script[word].eop[0] || script[word].owner0 != 0;
    return script[word].eop[1] || script[word].owner1 != 0;
  endfunction

  // Places frame f on the bus after the frames placed so far and returns its start word.
  function automatic int place(int f);
    int    word;
    int    region;
    int    done;
    int    chunk;
    int    earliest;
    int    frame_word;
    step_t step;

    if (last_word >= 0 && frame_idle[f] == 0 && frame_region[f] == 1 && last_region == 0) begin
      word = last_word;
      region = 1;
    end else begin
      word = (last_word >= 0 ? last_word + 1 : traffic_base) + frame_idle[f];
      region = frame_region[f];
    end

    // 400 Gb/s is 50 bytes a cycle, counting 4 bytes of FCS and 20 of preamble and gap. A
    // burst of PACE_BURST bytes may run ahead, so pairs of short frames keep sharing a word.
    if (pass_pace[frame_pass[f]]) begin
      earliest = traffic_base + int'((line_bytes - PACE_BURST + 49) / 50);
      if (word < earliest) begin
        word = earliest;
        region = frame_region[f];
      end
      if (line_bytes < 50 * longint'(word - traffic_base))
        line_bytes = 50 * longint'(word - traffic_base);
      line_bytes += frame_length[f] + 24;
    end

    // the lone end of the previous frame may already hold this region
    while (region_taken(word, region)) begin
      word = word + region;
      region = 1 - region;
    end
    frame_region[f] = region;

    done = 0;
    frame_word = 0;
    while (done < frame_length[f]) begin
      chunk = frame_length[f] - done;
      if (chunk > 32)
        chunk = 32;
      reach(word);
      step = script[word];
      step.valid = 1'b1;
      for (int k = 0; k < chunk; k++)
        step.data[256 * region + 8 * k +: 8] = in_bytes[frame_offset[f] + done + k];
      if (region == 0) begin
        step.owner0 = 16'(f + 1);
        step.count0 = 6'(chunk);
      end else begin
        step.owner1 = 16'(f + 1);
        step.count1 = 6'(chunk);
      end
      if (done == 0) begin
        step.sop[region] = 1'b1;
        step.first[region] = 1'b1;
        frame_start_word[f] = word;
      end
      if (done <= MAX_FRAME_BYTES && done + chunk > MAX_FRAME_BYTES)
        frame_limit_word[f] = word;
      done += chunk;
      if (done == frame_length[f]) begin
        step.last[region] = 1'b1;
        if (frame_fault[f] != NO_END) begin
          step.eop[region] = 1'b1;
          step.bytes[6 * region +: 6] = (frame_fault[f] == ZERO_COUNT) ? 6'd0 : 6'(chunk);
        end
      end
      script[word] = step;
      last_word = word;
      last_region = region;
      frame_end_word[f] = word;
      frame_end_region[f] = region;

      // idle words inside the frame, as its record gives them or as bubbles
      if (region == 1 && done < frame_length[f]) begin
        if (frame_word < 4 && frame_gaps[f][frame_word])
          word += frame_gap_words[f];
        if (pass_bubbles[frame_pass[f]] && (done / 64) % 2 == 0)
          word++;
        frame_word++;
      end
      word = word + region;
      region = 1 - region;
    end

    // an end without a start in the next region; the case counts its word as idle
    if (frame_fault[f] == LONE_END) begin
      reach(word);
      step = script[word];
      step.valid = 1'b1;
      step.eop[region] = 1'b1;
      step.bytes[6 * region +: 6] = 6'd32;
      for (int k = 0; k < 32; k++)
        step.data[256 * region + 8 * k +: 8] = 8'ha5;
      script[word] = step;
    end
    return last_word;
  endfunction

  function automatic void write_table(int first, int p);
    for (int e = 0; e < 16; e++) begin
      reach(first + e);
      script[first + e].tbl_wr = 1'b1;
      script[first + e].tbl_addr = 4'(e);
      script[first + e].tbl_wdata = case_table[p][e];
    end
  endfunction

  function automatic void choose_fault_frames();
    int candidates [$];
    for (int r = 1; r < pass_record[1] - 1; r++)
      if (rec_outcome(r) == FORWARDED && rec_fault(r) == NO_FAULT)
        candidates.push_back(r);
    if (candidates.size() < 7)
      abort("the case has too few forwarded frames for the vector faults");
    wrong_tag_frame = candidates[2];
    duplicate_frame = candidates[4];
    lost_frame = candidates[6];
  endfunction

  task automatic build_script();
    int f;
    int stall;
    int reset_from;
    int bench_word;
    int extra;
    script.delete();
    frame_count = 0;

    // reset, then read the cleared table, load it and read it back
    for (int i = 0; i < RESET_CYCLES; i++) begin
      reach(i);
      script[i].rst_n = 1'b0;
    end
    traffic_base = RESET_CYCLES + 1 + 48 + 4;
    reach(traffic_base);
    write_table(RESET_CYCLES + 17, 0);

    last_word = -1;
    last_region = 1;
    line_bytes = 0;
    bench_bytes = 0;
    for (int p = 0; p < 3; p++)
      phase_first[p] = 0;
    wrong_tag_frame = -1;
    duplicate_frame = -1;
    lost_frame = -1;

    if (fault_run)
      choose_fault_frames();

    if (!reset_run) begin
      for (int r = 0; r < record_count; r++) begin
        extra = 0;
        // the lost vector needs the older frames gone, and no vector behind it until it times out
        if (r == lost_frame)
          extra = pass_latency[0] + 64 + rec_in_length(r - 1) / 32;
        if (lost_frame >= 0 && r == lost_frame + 1)
          extra = TIMEOUT + pass_latency[0] + 64;
        for (int p = 1; p < pass_count; p++)
          if (r == pass_record[p])
            extra = PASS_GAP;
        f = add_record_frame(r, extra);
        if (r == lost_frame) begin
          frame_lost[f] = 1'b1;
          lost_alone[f] = 1'b1;
        end
        void'(place(f));
        for (int p = 1; p < pass_count; p++)
          if (r == pass_record[p]) begin
            pass_edge[p] = start_word(f);
            if (case_table[p] != case_table[p - 1])
              write_table(start_word(f) - PASS_GAP / 2, p);
          end

        // vec_tx_ready low from the start of a long frame, so that its vector waits
        stall = pass_stall[frame_pass[f]];
        if (stall > 0 && frame_length[f] >= pass_stall_bytes[frame_pass[f]]) begin
          reach(start_word(f) + stall);
          for (int w = start_word(f); w < start_word(f) + stall; w++)
            script[w].stall = 1'b1;
        end
        if (in_burst(f))
          pass_burst_edge[frame_pass[f]] = start_word(f) + BURST_DELAY;
      end
      return;
    end

    // traffic, then a core reset in the second word of the middle frame
    reset_from = -1;
    for (int r = 0; r < record_count; r++) begin
      f = add_record_frame(r, 0);
      void'(place(f));
      if (r == record_count / 2)
        reset_from = start_word(f) + 1;
      if (reset_from >= 0 && last_word >= reset_from + RESET_CYCLES)
        break;
    end
    if (reset_from < 0 || last_word < reset_from + RESET_CYCLES)
      abort("the case is too short for the reset run");

    // a frame at the edge where reset is first sampled high is not taken
    f = add_bench_frame(60, 8'h80);
    last_region = 1;
    bench_word = place(f);
    for (int w = reset_from; w < bench_word; w++)
      script[w].rst_n = 1'b0;

    // vectors pile up before the reset, so that it meets a full vector queue
    for (int w = reset_from - STALL_CYCLES; w < bench_word; w++)
      script[w].stall = 1'b1;

    // the case again from the next edge, up to its middle
    phase_first[1] = frame_count;
    replay(bench_word, rec_region(0), record_count / 2);

    // a second reset ends inside a frame, whose last word the slice must ignore, while the
    // case starts again in region 1 of that word
    f = add_bench_frame(150, 8'h40);
    frame_idle[f] = 8;
    bench_word = place(f) - 1;
    for (int w = start_word(f) - RESET_CYCLES; w < bench_word; w++)
      script[w].rst_n = 1'b0;
    phase_first[2] = frame_count;
    replay(bench_word, 1, record_count);
  endtask

  // A frame of the bench: the first record's bytes under another source MAC address.
  function automatic int add_bench_frame(int length, logic [7:0] mark);
    int f;
    int offset;
    offset = in_count + bench_bytes;
    bench_bytes += length;
    f = add_frame(-1, offset, length, 0, 0, NO_FAULT);
    for (int k = 0; k < length; k++)
      in_bytes[offset + k] = (rec_in_length(0) > k) ? in_bytes[rec_in_offset(0) + k] : 8'h00;
    in_bytes[offset + 6] = in_bytes[offset + 6] ^ mark;
    return f;
  endfunction

  // After a reset first sampled high at edge e: the first record at edge e + 1, parsed with
  // the cleared table, then the table, then the records up to last.
  function automatic void replay(int e, int region, int last);
    int f;
    int extra;
    if (rec_outcome(0) != FORWARDED || rec_fault(0) != NO_FAULT || rec_return(0)[148:144] != 0)
      abort("the reset run needs a first record that is forwarded without tag edits");
    f = add_frame(0, rec_in_offset(0), rec_in_length(0), region, 0, NO_FAULT);
    frame_bare[f] = 1'b1;
    void'(place(f));
    if (start_word(f) != e + 1)
      abort("the first frame after a reset is not at the first edge taken");
    write_table(e + 24, 0);
    for (int r = 1; r < last; r++) begin
      extra = 0;
      if (r == 1 && last_word + 1 + rec_idle(1) < e + 44)
        extra = e + 44 - (last_word + 1 + rec_idle(1));
      f = add_record_frame(r, extra);
      void'(place(f));
    end
  endfunction

  function automatic int start_word(int f);
    return frame_start_word[f];
  endfunction

  // A bare frame is parsed with the empty table left by a reset: Ethernet only, then a miss.
  function automatic logic [511:0] frame_vector(int f);
    logic [511:0] vector;
    logic [511:0] bare;
    vector = rec_vector(frame_record[f]);
    if (!frame_bare[f])
      return vector;
    bare = '0;
    bare[2:0] = vector[2:0];
    bare[13:12] = vector[13:12];
    bare[183:40] = vector[183:40];
    bare[39:32] = 8'(14 + 4 * int'(vector[2:1]));
    return bare;
  endfunction

  // frame identification
  function automatic logic [47:0] vector_key(int f);
    logic [511:0] vector;
    if (frame_record[f] < 0)
      return {in_bytes[frame_offset[f] + 6], in_bytes[frame_offset[f] + 7],
              in_bytes[frame_offset[f] + 8], in_bytes[frame_offset[f] + 9],
              in_bytes[frame_offset[f] + 10], in_bytes[frame_offset[f] + 11]};
    vector = frame_vector(f);
    return vector[135:88];
  endfunction

  function automatic logic [47:0] output_key(int f);
    int r;
    int base;
    logic [150:0] fields;
    r = frame_record[f];
    if (r < 0)
      return vector_key(f);
    if (rec_out_length(r) >= 12) begin
      base = rec_out_offset(r);
      return {out_bytes[base + 6], out_bytes[base + 7], out_bytes[base + 8], out_bytes[base + 9],
              out_bytes[base + 10], out_bytes[base + 11]};
    end
    fields = rec_return(r);
    return fields[95:48];
  endfunction

  // a frame that admission may refuse, for its outcome or because its pass allows it
  function automatic bit may_refuse(int f);
    int outcome;
    if (frame_record[f] < 0)
      return 1'b0;
    outcome = rec_outcome(frame_record[f]);
    return outcome == MAY_DROP || (outcome == FORWARDED && pass_refuse[frame_pass[f]]);
  endfunction

  // In a case held to the admission rule any frame may be refused, and the rule judges it. So
  // may any frame of the reset run that a later reset leaves behind.
  function automatic bit refusable(int f);
    return may_refuse(f) || (frame_record[f] >= 0 && pass_admission[frame_pass[f]]) ||
           (reset_run && f < phase_first[2]);
  endfunction

  function automatic bit needs_vector(int f);
    return f >= first_checked && frame_record[f] >= 0 && (!refusable(f) || frame_cut[f]);
  endfunction

  // Every admitted frame must leave unless the pipe lost its vector, the return queue of a
  // burst was full, or the hold buffer cut it.
  function automatic bit must_send(int f);
    int outcome;
    if (f < first_checked || frame_record[f] < 0 || frame_lost[f] || frame_cut[f] || in_burst(f))
      return 1'b0;
    outcome = rec_outcome(frame_record[f]);
    if (outcome != FORWARDED && outcome != MAY_DROP)
      return 1'b0;
    return !refusable(f) || offer_at[f] >= 0;
  endfunction

  // Expected output byte j of frame f; known is 0 where the case does not fix it.
  function automatic logic [7:0] expected_byte(int f, int j, output bit known);
    int r;
    int tags;
    int delta;
    int header_end;
    logic [150:0] fields;
    logic [511:0] vector;
    r = frame_record[f];
    known = 1'b0;
    if (r < 0)
      return 8'h00;
    if (frame_bare[f]) begin
      fields = rec_return(r);
      known = j < out_length(f);
      if (j < 6)
        return fields[47 - 8 * j -: 8];
      if (j < 12)
        return fields[95 - 8 * (j - 6) -: 8];
      return (j < frame_length[f]) ? in_bytes[frame_offset[f] + j] : 8'h00;
    end
    if (rec_out_length(r) > 0) begin
      known = j < rec_out_length(r);
      return known ? out_bytes[rec_out_offset(r) + j] : 8'h00;
    end

    // a frame cut after it started: the MACs, and the bytes after the parsed headers
    fields = rec_return(r);
    vector = rec_vector(r);
    if (j < 6) begin
      known = 1'b1;
      return fields[47 - 8 * j -: 8];
    end
    if (j < 12) begin
      known = 1'b1;
      return fields[95 - 8 * (j - 6) -: 8];
    end
    tags = int'(vector[2:1]);
    delta = 4 * (int'(fields[148:147]) - int'(fields[146:145]));
    header_end = int'(vector[39:32]);
    if (!vector[0] || header_end < 14 || tags - int'(fields[146:145]) < 0)
      return 8'h00;
    if (j >= header_end + delta && j - delta < frame_length[f]) begin
      known = 1'b1;
      return in_bytes[frame_offset[f] + j - delta];
    end
    return 8'h00;
  endfunction

  // expected tm_* length, 0 when the case fixes none
  function automatic int out_length(int f);
    int r;
    r = frame_record[f];
    if (r < 0)
      return 0;
    if (frame_bare[f])
      return (frame_length[f] < 60) ? 60 : frame_length[f];
    return rec_out_length(r);
  endfunction

  function automatic int last_needed_byte(int f);
    logic [511:0] vector;
    int header_end;
    int fixed;
    vector = frame_vector(f);
    if (vector[7]) begin
      case (int'(vector[11:8]))
        2: fixed = 20;
        3: fixed = 40;
        4: fixed = 20;
        5: fixed = 8;
        default: fixed = frame_length[f];
      endcase
      header_end = int'(vector[39:32]) + fixed;
    end else if (vector[5]) begin
      header_end = int'(vector[31:24]) + 20;
    end else if (vector[6]) begin
      header_end = int'(vector[31:24]) + 8;
    end else if (vector[3]) begin
      header_end = int'(vector[23:16]) + 20;
    end else if (vector[4]) begin
      header_end = int'(vector[23:16]) + 40;
    end else if (vector[0]) begin
      header_end = 14 + 4 * int'(vector[2:1]);
    end else begin
      header_end = frame_length[f];
    end
    if (header_end > frame_length[f])
      header_end = frame_length[f];
    return header_end - 1;
  endfunction

  // W of the latency bound, counted in edges so that words with valid low count too
  function automatic longint needed_edge(int f);
    int bytes;
    int needed;
    needed = last_needed_byte(f) + 1;
    bytes = 0;
    for (int w = int'(start_at[f]); w < script.size(); w++) begin
      if (script[w].valid && script[w].owner0 == 16'(f + 1))
        bytes += int'(script[w].count0);
      if (script[w].valid && script[w].owner1 == 16'(f + 1))
        bytes += int'(script[w].count1);
      if (bytes >= needed)
        return w;
    end
    return script.size();
  endfunction

  // Whether the frame's words up to edge last leave mac_valid low in at most one cycle of any
  // four, as a 400G MAC does that forwards a frame as it arrives. Only such frames count in
  // the latency figure.
  function automatic bit mac_paced(int f, longint last);
    int idle_cycles;
    bit idle [$];
    for (longint w = start_at[f]; w <= last && w < script.size(); w++)
      idle.push_back(!(script[w].valid && (script[w].owner0 == 16'(f + 1) ||
                                           script[w].owner1 == 16'(f + 1))));
    for (int k = 0; k < idle.size(); k++) begin
      idle_cycles = 0;
      for (int j = k; j < k + 4 && j < idle.size(); j++)
        idle_cycles += int'(idle[j]);
      if (idle_cycles > 1)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // P of frame f, the cycles that the deparser may need for it, from the bytes of f that the
  // slice stored and its start region. Where the bench cannot tell the stored bytes or the
  // shared start exactly, upper selects the larger P. Only the words sampled up to edge last_edge
  // count when last_edge is not negative.
  function automatic int vector_spacing(int f, bit upper = 1'b0, longint last_edge = -1);
    int s;
    int cycles;
    if (f < 0)
      return upper ? (MAX_FRAME_BYTES + 64 + 8 + 24 + 63) / 64 : MIN_SPACING;
    s = (frame_region[f] == 1 && !(upper ? shares_word(f, 1'b0) : shares_word(f, 1'b1))) ? 1 : 0;
    cycles = (stored_bytes(f, upper, last_edge) + 8 + 24 * s + 63) / 64;
    return (cycles < MIN_SPACING) ? MIN_SPACING : cycles;
  endfunction

  // A region-1 start in the word where the admitted frame before it ended in region 0, stored
  // whole and without a bus error, counts as a region-0 start. Whether a frame cut by the
  // full hold buffer was stored whole is unknown, so possible selects the bound.
  function automatic bit shares_word(int f, bit possible);
    int previous;
    previous = f - 1;
    if (frame_region[f] != 1 || previous < first_checked || frame_end_region[previous] != 0 ||
        frame_end_word[previous] != frame_start_word[f] || offer_at[previous] < 0)
      return 1'b0;
    if (frame_fault[previous] != NO_FAULT ||
        (frame_record[previous] >= 0 && rec_outcome(frame_record[previous]) == BUS_ERROR))
      return 1'b0;
    return possible || !frame_cut[previous];
  endfunction

  // The due edge D after a take of frame f at the current edge. The bench follows D for the
  // fewest and for the most bytes the slice may have stored, and keeps every take for the
  // admission rule. Before the first take after reset D holds nothing back, so the first take
  // moves it on from e - 4 like any late take.
  task automatic advance_due(int f);
    take_edges.push_back(edge_count);
    take_frames.push_back(f);
    take_due_set.push_back(due_set);
    take_due_early.push_back(due_early);
    take_due_late.push_back(due_late);
    if (trace && due_set)
      $display("edge %0d: take %0d edges after the due edge %0d", edge_count,
               edge_count - due_late, due_late);
    due_early = due_after(due_set, due_early, edge_count, vector_spacing(f));
    due_late = due_after(due_set, due_late, edge_count, vector_spacing(f, 1'b1));
    due_set = 1'b1;
    if (trace)
      $display("edge %0d: due edge %0d to %0d", edge_count, due_early, due_late);
  endtask

  function automatic longint due_after(bit set, longint due, longint take, int spacing);
    longint from;
    from = take - PACE_CREDIT;
    if (set && due > from)
      from = due;
    return from + spacing;
  endfunction

  // Bytes of frame f that the slice keeps, from the words sampled up to edge last_edge (all when
  // last_edge is negative). A region that ends a frame with a count of 0 holds none of its bytes,
  // but the slice may keep it. An oversized frame keeps its first 9,212 bytes, and perhaps
  // the rest of the word that holds its 9,213th. A frame cut by the full hold buffer keeps
  // what arrived up to the cut, which the bench does not know.
  function automatic int stored_bytes(int f, bit upper, longint last_edge = -1);
    int length;
    int chunk;
    int last;
    length = 0;
    last = frame_end_word[f];
    if (last_edge >= 0 && last_edge < last)
      last = int'(last_edge);
    for (int w = frame_start_word[f]; w <= last && w >= 0; w++)
      for (int r = 0; r < 2; r++) begin
        if (!script[w].valid || (r == 0 ? script[w].owner0 : script[w].owner1) != 16'(f + 1))
          continue;
        chunk = int'(r == 0 ? script[w].count0 : script[w].count1);
        length += kept_bytes(f, length, chunk, script[w].last[r], w, upper);
      end
    return length;
  endfunction

  function automatic int kept_bytes(int f, int done, int chunk, bit last, int word, bit upper);
    if (frame_cut[f] || (frame_fault[f] == ZERO_COUNT && last))
      return upper ? chunk : 0;
    if (frame_limit_word[f] < 0)
      return chunk;
    if (upper)
      return (word <= frame_limit_word[f]) ? chunk : 0;
    if (done >= MAX_FRAME_BYTES)
      return 0;
    return (done + chunk > MAX_FRAME_BYTES) ? MAX_FRAME_BYTES - done : chunk;
  endfunction

  // pipe model
  function automatic bit slot_free(longint at);
    return !slot_busy[int'(at % SLOTS)];
  endfunction

  task automatic schedule(longint at, logic [5:0] tag, logic [150:0] data, int f);
    int slot;
    slot = int'(at % SLOTS);
    if (slot_busy[slot]) begin
      fail($sformatf("bench: two returned vectors scheduled for edge %0d", at));
      return;
    end
    // the pipe model itself must keep the order of a fixed-latency pipe
    if (f >= 0) begin
      if (at <= last_return)
        fail($sformatf("bench: %s returned at edge %0d, after a later frame", frame_text(f), at));
      last_return = at;
    end
    slot_busy[slot] = 1'b1;
    slot_edge[slot] = at;
    slot_tag[slot] = tag;
    slot_data[slot] = data;
    slot_frame[slot] = f;
    returns_pending++;
  endtask

  task automatic flush_pipe();
    for (int s = 0; s < SLOTS; s++)
      slot_busy[s] = 1'b0;
    returns_pending = 0;
    last_return = -1;
    held_frames.delete();
  endtask

  // A group that begins with a discarded frame comes back from the pass latency after that
  // frame's take, so the vectors behind it come early. Any other group waits for the take of
  // its last vector. The deparser then meets the discarded frame with the frames around it
  // back to back.
  task automatic release_group(int latency);
    longint at;
    at = edge_count + latency;
    if (rec_outcome(frame_record[held_frames[0]]) == BUS_ERROR)
      at = take_at[held_frames[0]] + latency;
    foreach (held_frames[i]) begin
      if (at <= edge_count)
        at = edge_count + 1;
      if (at <= last_return)
        at = last_return + 1;
      schedule(at, 6'(frame_tag[held_frames[i]]), rec_return(frame_record[held_frames[i]]),
               held_frames[i]);
      at++;
    end
    held_frames.delete();
  endtask

  task automatic take_vector(int f);
    longint at;
    int latency;
    logic [150:0] fields;
    take_at[f] = edge_count;
    take_number[f] = take_count;
    latency = pass_latency[frame_pass[f]];
    if (trace)
      $display("edge %0d: %s vector tag %0d taken", edge_count, frame_text(f), frame_tag[f]);
    if (!core_rst_n || frame_record[f] < 0 || frame_lost[f])
      return;
    fields = rec_return(frame_record[f]);
    if (pass_grouped[frame_pass[f]]) begin
      held_frames.push_back(f);
      if (group_end(f))
        release_group(latency);
      return;
    end
    at = edge_count + latency;
    if (in_burst(f))
      at = (pass_burst_edge[frame_pass[f]] > last_return) ? pass_burst_edge[frame_pass[f]]
                                                          : last_return + 1;
    schedule(at, 6'(frame_tag[f]), fields, f);

    // a vector with a tag that no held frame has, ahead of the right one
    if (frame_record[f] == wrong_tag_frame) begin
      at = edge_count + latency - 1;
      while (at > edge_count && !slot_free(at))
        at--;
      if (at == edge_count) begin
        at = edge_count + latency + 1;
        while (!slot_free(at))
          at++;
      end
      schedule(at, 6'(frame_tag[f] + 32), fields, -1);
    end
  endtask

  // checks
  task automatic check_zero();
    if (tm_valid || tm_sop != 0 || tm_eop != 0 || tm_bytes != 0 || tm_data != 0)
      fail("tm_* not zero in reset");
    if (vec_tx_valid || vec_tx_tag != 0 || vec_tx_data != 0)
      fail("vec_tx_* not zero in reset");
    if (tbl_rdata != 0)
      fail($sformatf("tbl_rdata %07h in reset", tbl_rdata));
    if (stat_drop != 0 || stat_error != 0)
      fail($sformatf("stat_drop %0d, stat_error %0d in reset", stat_drop, stat_error));
  endtask

  task automatic enter_reset();
    resets++;
    if (resets > 1)
      check_ended_epoch();
    take_edges.delete();
    take_frames.delete();
    take_due_set.delete();
    take_due_early.delete();
    take_due_late.delete();
    first_checked = (resets <= 3) ? phase_first[resets - 1] : frame_count;
    if (resets > 1) begin
      early_drops += drops;
      early_errors += error_events;
    end
    drops = 0;
    error_events = 0;
    vec_next = first_checked;
    out_next = first_checked;
    next_tag = 0;
    offer_open = 1'b0;
    out_open = 1'b0;
    last_take = -1;
    due_set = 1'b0;
    open_cut = -1;
    flush_pipe();
    set_limits();
  endtask

  task automatic check_table_read();
    if (tbl_rdata !== table_expect)
      fail($sformatf("tbl_rdata %07h, expected %07h", tbl_rdata, table_expect));
  endtask

  // Upper bounds on the events of each case from first_checked on. With a correct pipe these
  // are the case's own errors, and drops only where a frame may be refused.
  task automatic set_limits();
    int r;
    int p;
    for (p = 0; p < pass_count; p++) begin
      pass_drops[p] = 0;
      pass_errors[p] = 0;
      pass_drop_limit[p] = 0;
      pass_error_limit[p] = 0;
      pass_over_limit[p] = 1'b0;
    end
    for (int f = first_checked; f < frame_count; f++) begin
      r = frame_record[f];
      if (r < 0)
        continue;
      p = frame_pass[f];
      pass_error_limit[p] += rec_errors(r);
      if (rec_outcome(r) == BAD_EDIT || r == wrong_tag_frame || r == duplicate_frame ||
          in_burst(f))
        pass_error_limit[p]++;
      if (rec_outcome(r) == PIPE_DROP || refusable(f) || frame_lost[f])
        pass_drop_limit[p]++;
    end
  endtask

  // Events count towards the case whose frames are on the bus. A case starts PASS_GAP idle
  // words after the one before, which has settled by then.
  task automatic count_events();
    int p;
    p = edge_pass(edge_count);
    drops += stat_drop;
    error_events += stat_error;
    pass_drops[p] += stat_drop;
    pass_errors[p] += stat_error;
    if (stat_drop != 0 || stat_error != 0) begin
      last_activity = edge_count;
      if (trace)
        $display("edge %0d: stat_drop %0d, stat_error %0d", edge_count, stat_drop, stat_error);
    end
    if (!pass_over_limit[p] && (pass_drops[p] > pass_drop_limit[p] ||
                                pass_errors[p] > pass_error_limit[p])) begin
      pass_over_limit[p] = 1'b1;
      fail($sformatf("%0d drops and %0d errors so far in case %s, which allows at most %0d and %0d",
                     pass_drops[p], pass_errors[p], pass_case[p], pass_drop_limit[p],
                     pass_error_limit[p]));
    end

    // A lost vector with others behind it costs its frame when the next one reaches the head
    // of the return queue. With nothing behind, the frame waits for the time-out.
    if (stat_drop != 0)
      for (int f = first_checked; f < frame_count; f++) begin
        if (!frame_lost[f] || take_at[f] < 0)
          continue;
        if (lost_alone[f] ? (edge_count >= take_at[f] + TIMEOUT &&
                             edge_count <= take_at[f] + TIMEOUT + TIMEOUT_SLACK)
                          : (edge_count > take_at[f] && edge_count < take_at[f] + TIMEOUT))
          lost_drops[f] += stat_drop;
      end
  endtask

  function automatic int find_vector_owner(logic [47:0] key);
    for (int f = vec_next; f < frame_count; f++) begin
      if (start_at[f] < 0)
        break;
      if (vector_key(f) == key) begin
        vec_next = f + 1;
        return f;
      end
      if (needs_vector(f))
        fail($sformatf("%s has no vector: the next vector has source MAC %012h", frame_text(f),
                       key));
    end
    return -1;
  endfunction

  task automatic first_offer();
    int f;
    int word_count;
    int latency_now;
    int bound;
    longint released;
    logic [511:0] want;
    f = find_vector_owner(vec_tx_data[135:88]);
    offer_frame = f;
    vectors_seen++;
    if (f < 0) begin
      fail($sformatf("vector tag %0d with source MAC %012h belongs to no frame that has started",
                     vec_tx_tag, vec_tx_data[135:88]));
      next_tag = (next_tag + 1) % 64;
      return;
    end
    offer_at[f] = edge_count;
    frame_tag[f] = int'(vec_tx_tag);
    if (int'(vec_tx_tag) != next_tag)
      fail($sformatf("%s: vector tag %0d, expected %0d", frame_text(f), vec_tx_tag, next_tag));
    next_tag = (next_tag + 1) % 64;
    if (frame_record[f] < 0) begin
      fail($sformatf("%s was taken by the slice", frame_text(f)));
      return;
    end
    want = frame_vector(f);
    if (vec_tx_data != want)
      fail($sformatf("%s: vector differs:%s", frame_text(f), vector_diff(vec_tx_data, want)));

    // Parse latency once neither the take before nor the pacing holds the vector back. A
    // vector that was complete while it waited for the pacing must thus be offered at its due
    // edge, and one offered later fails here.
    if (frame_fault[f] == NO_FAULT) begin
      word_count = int'(needed_edge(f) - start_at[f]);
      bound = 2 + 2 * STAGES + word_count;
      latency_now = int'(edge_count - start_at[f]);
      released = (last_take < 0) ? -1 : last_take + 1;
      if (due_set && due_late > released)
        released = due_late;
      if (due_set && edge_count == due_late && due_early == due_late && latency_now > bound &&
          edge_count > last_take + 1)
        pass_waited[frame_pass[f]]++;
      if (edge_count > released) begin
        measured++;
        if (trace)
          $display("edge %0d: %s parse latency %0d, bound %0d", edge_count, frame_text(f),
                   latency_now, bound);
        if (!mac_paced(f, needed_edge(f))) begin
          if (latency_now > worst_idle_latency)
            worst_idle_latency = latency_now;
        end else if (latency_now > worst_latency) begin
          worst_latency = latency_now;
        end
        if (latency_now > bound)
          fail($sformatf("%s: first offered at edge %0d, %0d cycles after its start, bound %0d (W = %0d); released at edge %0d by the due edge %0d and the take before at edge %0d",
                         frame_text(f), edge_count, latency_now, bound, word_count, released,
                         due_set ? due_late : -1, last_take));
      end
    end
  endtask

  task automatic check_vector();
    if (!vec_tx_valid) begin
      if (offer_open)
        fail($sformatf("vec_tx_valid fell before tag %0d was taken", offer_tag));
      offer_open = 1'b0;
      return;
    end
    last_activity = edge_count;
    if (!offer_open) begin
      offer_open = 1'b1;
      offer_first = edge_count;
      offer_tag = vec_tx_tag;
      offer_data = vec_tx_data;
      if (due_set && edge_count < due_early)
        fail($sformatf("vector tag %0d offered at edge %0d, before the pacing's due edge %0d",
                       vec_tx_tag, edge_count, due_early));
      first_offer();
    end else if (vec_tx_tag != offer_tag || vec_tx_data != offer_data) begin
      fail($sformatf("vector tag %0d changed while waiting for vec_tx_ready (now tag %0d)",
                     offer_tag, vec_tx_tag));
      offer_tag = vec_tx_tag;
      offer_data = vec_tx_data;
    end
    if (vec_tx_ready) begin
      if (offer_frame >= 0)
        take_vector(offer_frame);
      advance_due(offer_frame);
      take_count++;
      offer_open = 1'b0;
      last_take = edge_count;
    end
  endtask

  function automatic int find_output_owner(logic [47:0] key);
    for (int f = out_next; f < frame_count; f++) begin
      if (start_at[f] < 0)
        break;
      if (output_key(f) == key) begin
        out_next = f + 1;
        return f;
      end
      if (must_send(f)) begin
        fail($sformatf("%s is missing on tm_*: the next frame has source MAC %012h",
                       frame_text(f), key));
        out_next = f + 1;
      end
    end
    return -1;
  endfunction

  task automatic start_output(logic [255:0] region);
    logic [47:0] key;
    int f;
    int outcome;
    key = {region[55:48], region[63:56], region[71:64], region[79:72], region[87:80],
           region[95:88]};
    f = find_output_owner(key);
    out_open = 1'b1;
    out_frame = f;
    out_sent = 0;
    out_mismatch = 1'b0;
    if (f < 0) begin
      fail($sformatf("tm_* frame with source MAC %012h belongs to no frame that has started", key));
      return;
    end
    out_start_at[f] = edge_count;
    if (trace)
      $display("edge %0d: %s starts on tm_*", edge_count, frame_text(f));
    if (return_at[f] < 0 || return_at[f] >= edge_count)
      fail($sformatf("%s starts on tm_* before its vector returned", frame_text(f)));
    if (frame_record[f] < 0 || frame_lost[f] || frame_cut[f]) begin
      fail($sformatf("%s must not appear on tm_*", frame_text(f)));
      return;
    end
    outcome = rec_outcome(frame_record[f]);
    if (outcome == PIPE_DROP || outcome == BAD_EDIT)
      fail($sformatf("%s must not appear on tm_* (outcome %0d)", frame_text(f), outcome));

    // found bad before its vector left, so it cannot have started and leaves no trace
    if (pass_grouped[frame_pass[f]] && outcome == BUS_ERROR && end_at[f] >= 0 &&
        end_at[f] < take_at[f])
      fail($sformatf("%s appears on tm_*, but its bus error came before its vector was taken",
                     frame_text(f)));
  endtask

  task automatic compare_region(logic [255:0] region, int count);
    logic [7:0] want;
    bit known;
    int limit;
    if (out_frame < 0)
      return;
    for (int k = 0; k < count; k++) begin
      want = expected_byte(out_frame, out_sent + k, known);
      if (known && region[8 * k +: 8] != want && !out_mismatch) begin
        out_mismatch = 1'b1;
        fail($sformatf("%s: tm byte %0d is %02h, expected %02h", frame_text(out_frame),
                       out_sent + k, region[8 * k +: 8], want));
      end
    end
    out_sent += count;
    limit = received[out_frame] + 8;
    if (limit < 64)
      limit = 64;
    if (out_sent > limit)
      fail($sformatf("%s: %0d bytes sent on tm_* with %0d received", frame_text(out_frame),
                     out_sent, received[out_frame]));
    if (out_length(out_frame) > 0 && out_sent > out_length(out_frame) && !out_mismatch) begin
      out_mismatch = 1'b1;
      fail($sformatf("%s: longer than %0d bytes on tm_*", frame_text(out_frame),
                     out_length(out_frame)));
    end
    if (out_length(out_frame) == 0 && out_sent > discard_limit(out_frame) && !out_mismatch) begin
      out_mismatch = 1'b1;
      fail($sformatf("%s: %0d bytes on tm_*, but only %0d belong to the discarded frame",
                     frame_text(out_frame), out_sent, discard_limit(out_frame)));
    end
  endtask

  // Output bytes that a discarded frame may send before its end with a count of 0: its own
  // bytes up to the error (at most 9,212), moved by its tag edit.
  function automatic int discard_limit(int f);
    int r;
    int kept;
    int tags;
    int pops;
    int pushes;
    logic [150:0] fields;
    r = frame_record[f];
    if (r < 0)
      return frame_length[f];
    kept = frame_length[f];
    if (frame_fault[f] == ZERO_COUNT)
      kept = 32 * ((kept + 31) / 32 - 1);
    if (kept > MAX_FRAME_BYTES)
      kept = MAX_FRAME_BYTES;
    fields = rec_return(r);
    tags = int'(rec_vector(r)[2:1]);
    pops = int'(fields[146:145]);
    pushes = int'(fields[148:147]);
    if (pops <= tags && tags - pops + pushes <= 2 && pushes > pops)
      kept += 4 * (pushes - pops);
    return kept;
  endfunction

  task automatic end_output(int count);
    int r;
    int outcome;
    out_open = 1'b0;
    if (out_frame < 0)
      return;
    out_end_at[out_frame] = edge_count;
    r = frame_record[out_frame];
    if (trace)
      $display("edge %0d: %s ends on tm_* after %0d bytes, count %0d", edge_count,
               frame_text(out_frame), out_sent, count);
    if (r < 0)
      return;
    outcome = rec_outcome(r);
    if (count == 0) begin
      if (outcome != BUS_ERROR && outcome != MAY_DROP)
        fail($sformatf("%s was discarded on tm_* after %0d bytes (outcome %0d)",
                       frame_text(out_frame), out_sent, outcome));
      return;
    end
    if (outcome != FORWARDED && outcome != MAY_DROP) begin
      fail($sformatf("%s ended on tm_* as a good frame (outcome %0d)", frame_text(out_frame),
                     outcome));
      return;
    end
    if (out_sent != out_length(out_frame))
      fail($sformatf("%s: %0d bytes on tm_*, expected %0d", frame_text(out_frame), out_sent,
                     out_length(out_frame)));
    if (end_at[out_frame] < 0 || end_at[out_frame] >= edge_count)
      fail($sformatf("%s ended on tm_* before its end arrived", frame_text(out_frame)));
    sent[out_frame] = 1'b1;
    frames_sent++;
    if (outcome == MAY_DROP)
      forwarded_may_drop++;

    // a second copy of this frame's vector, once the frame has left
    if (r == duplicate_frame) begin
      longint at;
      at = edge_count + 2;
      while (!slot_free(at))
        at++;
      schedule(at, 6'(frame_tag[out_frame]), rec_return(r), -1);
    end
  endtask

  task automatic check_tm();
    logic [255:0] region;
    logic [5:0]   count;
    if (!tm_valid) begin
      if (tm_sop != 0 || tm_eop != 0 || tm_bytes != 0 || tm_data != 0)
        fail("tm_* not zero while tm_valid is low");
      return;
    end
    last_activity = edge_count;
    if (tm_sop[1])
      fail("tm_sop[1]: a frame starts in region 1");
    if (!out_open && !tm_sop[0])
      fail("tm_valid high with no frame open and no start");

    for (int r = 0; r < 2; r++) begin
      region = tm_data[256 * r +: 256];
      count = tm_bytes[6 * r +: 6];
      if (r == 0 && tm_sop[0]) begin
        if (out_open) begin
          fail($sformatf("%s: a new start on tm_* before its end", frame_text(out_frame)));
          out_open = 1'b0;
        end
        start_output(region);
        if (tm_eop[0] && count == 0)
          fail("tm_* start and discard mark in one region");
      end
      if (!out_open) begin
        if (region != 0 || tm_eop[r] || count != 0)
          fail($sformatf("tm_* idle region %0d not zero", r));
        continue;
      end
      if (!tm_eop[r]) begin
        if (count != 0)
          fail($sformatf("tm_bytes of region %0d is %0d without eop", r, count));
        compare_region(region, 32);
        continue;
      end
      if (count > 32) begin
        fail($sformatf("tm_bytes of region %0d is %0d", r, count));
        end_output(32);
        continue;
      end
      if (count == 0 && region != 0)
        fail($sformatf("%s: discard region %0d carries data", frame_text(out_frame), r));
      if (count != 0 && count < 32 && (region >> (8 * count)) != 0)
        fail($sformatf("%s: bytes past the end in region %0d are not zero",
                       frame_text(out_frame), r));
      compare_region(region, int'(count));
      end_output(int'(count));
    end
  endtask

  // input side, as the slice samples it
  task automatic note_inputs(step_t step);
    int f;
    if (step.valid)
      last_activity = edge_count;
    for (int r = 0; r < 2; r++) begin
      f = int'(r == 0 ? step.owner0 : step.owner1) - 1;
      if (step.valid && step.sop[r] && open_cut >= 0) begin
        end_at[open_cut] = edge_count;
        open_cut = -1;
      end
      if (f < 0 || !step.valid)
        continue;
      if (step.first[r]) begin
        start_at[f] = edge_count;
        if (trace)
          $display("edge %0d: %s starts on mac_* in region %0d", edge_count, frame_text(f), r);
      end
      received[f] += int'(r == 0 ? step.count0 : step.count1);
      if (step.last[r]) begin
        if (frame_fault[f] == NO_END)
          open_cut = f;
        else
          end_at[f] = edge_count;
      end
    end
  endtask

  task automatic update_table(step_t step);
    if (!rst_prev1) begin
      for (int e = 0; e < 16; e++)
        table_model[e] = '0;
      table_expect = '0;
      return;
    end
    if (step.tbl_wr)
      table_model[step.tbl_addr] = step.tbl_wdata;
    table_expect = table_model[step.tbl_addr];
  endtask

  task automatic drive(step_t step);
    staged_step = step;
  endtask

  task automatic drive_pipe(step_t next);
    longint at;
    int slot;
    at = edge_count + 1;
    slot = int'(at % SLOTS);
    if (next.stall)
      staged_ready = 1'b0;
    else case (pass_ready[edge_pass(at)])
      READY_QUARTER: staged_ready = (at % 4 == 0);
      READY_BURST: staged_ready = (at % 32 >= 12);
      READY_LATE: staged_ready = (offer_open ? at - offer_first : 0) >=
                                 LATE_EDGES[take_count % LATE_STEPS];
      default: staged_ready = 1'b1;
    endcase
    if (slot_busy[slot] && slot_edge[slot] == at) begin
      if (slot_frame[slot] < 0 && tag_outstanding(slot_tag[slot], at))
        fail($sformatf("bench: the stray vector tag %0d at edge %0d belongs to a frame still held",
                       slot_tag[slot], at));
      staged_rx_valid = 1'b1;
      staged_rx_tag = slot_tag[slot];
      staged_rx_data = slot_data[slot];
      if (slot_frame[slot] >= 0)
        return_at[slot_frame[slot]] = at;
      if (trace)
        $display("edge %0d: vec_rx tag %0d returned (%s)", at, slot_tag[slot],
                 frame_text(slot_frame[slot]));
      slot_busy[slot] = 1'b0;
      returns_pending--;
      last_activity = edge_count;
    end else begin
      // The slice must ignore vec_rx_tag and vec_rx_data here, so they carry a new value at
      // every edge, and the tag steps through all 64 values, outstanding ones included.
      staged_rx_valid = 1'b0;
      staged_rx_tag = 6'(at * 23);
      staged_rx_data = {5{32'(at * 64'd2654435761)}};
    end
  endtask

  // A frame is outstanding from the take of its vector until it leaves. The bench cannot see
  // drops, so a frame that never left counts as outstanding while its tag is among the last 64.
  function automatic bit tag_outstanding(logic [5:0] tag, longint at);
    for (int f = first_checked; f < frame_count; f++)
      if (frame_tag[f] == int'(tag) && take_at[f] >= 0 && take_at[f] < at &&
          take_count - take_number[f] < TAGS && (out_end_at[f] < 0 || out_end_at[f] >= at))
        return 1'b1;
    return 1'b0;
  endfunction

  // Inputs change a quarter period before the edge that samples them, so that a flop or a
  // clock gate working on the falling edge would take the previous cycle's values.
  task automatic apply_inputs();
    core_rst_n = staged_step.rst_n;
    mac_valid = staged_step.valid;
    mac_sop = staged_step.sop;
    mac_eop = staged_step.eop;
    mac_bytes = staged_step.bytes;
    mac_data = staged_step.data;
    tbl_wr = staged_step.tbl_wr;
    tbl_addr = staged_step.tbl_addr;
    tbl_wdata = staged_step.tbl_wdata;
    vec_tx_ready = staged_ready;
    vec_rx_valid = staged_rx_valid;
    vec_rx_tag = staged_rx_tag;
    vec_rx_data = staged_rx_data;
  endtask

  always @(negedge core_clk) begin
    #(period_ns / 4.0);
    apply_inputs();
  end

  // Admission. Every start is held to the four conditions of the rule, from what the ports
  // showed: the takes, the due edge and which frames had vectors. Where the ports leave a
  // count open (a frame discarded before its vector left, a frame cut by the full hold buffer,
  // the release of a held frame), the bench works with its lowest and highest value and
  // decides only when both agree.
  function automatic bit frame_bad(int f);
    return frame_fault[f] == ZERO_COUNT || frame_fault[f] == NO_END ||
           (frame_record[f] >= 0 && rec_outcome(frame_record[f]) == BUS_ERROR);
  endfunction

  // whether the vector of f was not taken by edge at, surely or possibly
  function automatic bit untaken(int f, longint at, bit possible);
    if (offer_at[f] >= 0)
      return take_at[f] < 0 || take_at[f] > at;
    if (!frame_bad(f))
      return 1'b1;
    return possible && (later_take[f] < 0 || later_take[f] > at);
  endfunction

  function automatic bit admitted(int f, bit possible);
    return possible ? admit_status[f] != REFUSED : admit_status[f] == ADMITTED;
  endfunction

  // Frames leave in order, so every frame ahead of one that has left is no longer held.
  function automatic bit released(int f, longint at);
    return next_left[f] >= 0 && next_left[f] + ADMIT_SLACK < at;
  endfunction

  function automatic bit word_stored(int w, int first, longint from, bit possible);
    int o;
    for (int r = 0; r < 2; r++) begin
      o = int'(r == 0 ? script[w].owner0 : script[w].owner1) - 1;
      if (!script[w].valid || o < first || start_at[o] < from || !admitted(o, possible))
        continue;
      if (frame_limit_word[o] >= 0 && w > frame_limit_word[o])
        continue;
      if (possible || !(frame_cut[o] || (frame_fault[o] == ZERO_COUNT && script[w].last[r])))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Words of f in the hold buffer at edge t at most. A word counts as free once the bytes it
  // carried have been on tm_* for ADMIT_SLACK edges; a pushed tag moves them by up to 8.
  function automatic int held_words(int f, longint t);
    longint sent_edge;
    int words;
    int freed;
    words = ((frame_end_word[f] < t - 1) ? frame_end_word[f] : int'(t - 1)) -
            frame_start_word[f] + 1;
    sent_edge = t - 1 - ADMIT_SLACK;
    freed = 0;
    if (sent_edge >= 0 && sent_edge < sent_frame_at.size() && sent_frame_at[sent_edge] == f &&
        sent_bytes_at[sent_edge] > 8)
      freed = (sent_bytes_at[sent_edge] - 8) / 64;
    return (words > freed) ? words - freed : 0;
  endfunction

  task automatic admission_verdict(int g, int first, longint from, output int verdict,
                                   output string detail);
    longint t;
    int waiting [2];
    int held [2];
    int words;
    int stored [2];
    int oldest [2];
    longint ahead [2];
    longint due;
    int j;
    t = start_at[g];
    waiting = '{0, 0};
    held = '{0, 0};
    stored = '{0, 0};
    oldest = '{-1, -1};
    ahead = '{0, 0};
    words = 0;

    // vectors waiting, frames held and hold-buffer words; index 0 is the lowest count
    for (int f = first; f < g; f++) begin
      if (start_at[f] < from || start_at[f] > t)
        continue;
      for (int b = 0; b < 2; b++) begin
        if (!admitted(f, b == 1))
          continue;
        if (untaken(f, t, b == 1))
          waiting[b]++;
        if (oldest[b] < 0 && untaken(f, t - 1, b == 1))
          oldest[b] = f;
      end
      if (admitted(f, 1'b0) && start_at[f] < t && offer_at[f] >= 0 && !frame_bad(f) &&
          !frame_lost[f] && ((return_at[f] < 0 || return_at[f] >= t) ||
                             (sent[f] && out_start_at[f] > t + ADMIT_SLACK)))
        held[0]++;
      if (admitted(f, 1'b1) && !released(f, t)) begin
        held[1]++;
        words += held_words(f, t);
      end
    end

    // backlog: stored words since the oldest untaken start, and the cycles to D
    for (int b = 0; b < 2; b++)
      if (oldest[b] >= 0)
        for (longint w = frame_start_word[oldest[b]]; w <= t - 2; w++)
          stored[b] += int'(word_stored(int'(w), first, from, b == 1));
    j = -1;
    foreach (take_edges[k])
      if (take_edges[k] <= t - 1)
        j = k;
    if (j >= 0) begin
      due = due_after(take_due_set[j], take_due_early[j], take_edges[j],
                      vector_spacing(take_frames[j], 1'b0, t - 3));
      ahead[0] = (due > t) ? due - t : 0;
      due = due_after(take_due_set[j], take_due_late[j], take_edges[j],
                      vector_spacing(take_frames[j], 1'b1, t - 3));
      ahead[1] = (due > t) ? due - t : 0;
    end

    if (waiting[0] >= VECTOR_QUEUE || held[0] >= TAGS || stored[0] + ahead[0] >= BACKLOG_LIMIT)
      verdict = REFUSE;
    else if (waiting[1] < VECTOR_QUEUE && held[1] < TAGS && words < HOLD_WORDS &&
             stored[1] + ahead[1] < BACKLOG_LIMIT)
      verdict = ADMIT;
    else
      verdict = EITHER;
    detail = $sformatf("%0d to %0d waiting, %0d to %0d held, up to %0d words, backlog %0d + %0d to %0d + %0d",
                       waiting[0], waiting[1], held[0], held[1], words, stored[0], ahead[0],
                       stored[1], ahead[1]);

    // the backlog limit met exactly, with nothing else in the way
    if (pass_boundary[frame_pass[g]] && stored[0] + ahead[0] == stored[1] + ahead[1] &&
        waiting[1] < VECTOR_QUEUE && held[1] < TAGS && words < HOLD_WORDS) begin
      if (stored[0] + ahead[0] == BACKLOG_LIMIT - 1 && offer_at[g] >= 0)
        boundary_admitted++;
      if (stored[0] + ahead[0] == BACKLOG_LIMIT && offer_at[g] < 0)
        boundary_refused++;
    end
  endtask

  // Holds the starts of frames first to the last one started, sampled from edge from on, to
  // the rule. An epoch that a reset ends leaves the fate of its last frames open, so starts
  // from edge cut on are not judged and a frame with no vector takes the rule's verdict.
  task automatic check_admission(int first, longint from, longint cut);
    int last;
    int verdict;
    string detail;
    last = first;
    while (last < frame_count && start_at[last] >= 0)
      last++;

    // the earliest take of a later frame, and the earliest end on tm_* from each frame on
    for (int f = last - 1; f >= first; f--) begin
      later_take[f] = (f + 1 < last) ? later_take[f + 1] : -1;
      later_offer[f] = (f + 1 < last) ? later_offer[f + 1] : 1'b0;
      if (f + 1 < last && take_at[f + 1] >= 0 &&
          (later_take[f] < 0 || take_at[f + 1] < later_take[f]))
        later_take[f] = take_at[f + 1];
      if (f + 1 < last && offer_at[f + 1] >= 0)
        later_offer[f] = 1'b1;
      next_left[f] = (f + 1 < last) ? next_left[f + 1] : -1;
      if (out_end_at[f] >= 0 && (next_left[f] < 0 || out_end_at[f] < next_left[f]))
        next_left[f] = out_end_at[f];
    end

    for (int g = first; g < last; g++) begin
      if (start_at[g] < from || (cut >= 0 && start_at[g] >= cut)) begin
        admit_status[g] = REFUSED;
        continue;
      end
      admission_verdict(g, first, from, verdict, detail);
      if (offer_at[g] >= 0)
        admit_status[g] = ADMITTED;
      else if ((later_offer[g] || cut < 0) && !frame_bad(g))
        admit_status[g] = REFUSED;
      else
        admit_status[g] = (verdict == ADMIT) ? ADMITTED : (verdict == REFUSE) ? REFUSED : UNKNOWN;
      if (trace)
        $display("admission of %s at edge %0d: %s, %s", frame_text(g), start_at[g],
                 (verdict == ADMIT) ? "admit" : (verdict == REFUSE) ? "refuse" : "either",
                 detail);
      if (admit_status[g] == ADMITTED && verdict == REFUSE)
        fail($sformatf("%s was admitted at edge %0d, which the rule refuses: %s", frame_text(g),
                       start_at[g], detail));
      if (admit_status[g] == REFUSED && verdict == ADMIT)
        fail($sformatf("%s was refused at edge %0d, which the rule admits: %s", frame_text(g),
                       start_at[g], detail));
      if (verdict == EITHER)
        admit_either++;
      if (admit_status[g] == REFUSED)
        admit_refused++;
    end
  endtask

  // A reset ends the epoch before it. The rule's refusals there must have counted their drops,
  // except those too close to the reset for the event to leave before it.
  task automatic check_ended_epoch();
    int least;
    int most;
    check_admission(first_checked, ended_epoch_start, ended_epoch_reset - 1);
    least = 0;
    most = 0;
    for (int f = first_checked; f < frame_count && start_at[f] >= 0; f++) begin
      if (start_at[f] < ended_epoch_start || start_at[f] >= ended_epoch_reset - 1)
        continue;
      if (admit_status[f] == REFUSED && start_at[f] + EVENT_SLACK < ended_epoch_reset)
        least++;
      if (admit_status[f] != ADMITTED || (frame_record[f] >= 0 &&
                                          rec_outcome(frame_record[f]) != FORWARDED))
        most++;
    end
    $display("reset at edge %0d: %0d drops before it, %0d to %0d from the admission rule",
             ended_epoch_reset, drops, least, most);
    if (drops < least || drops > most)
      fail($sformatf("%0d drops before the reset at edge %0d, where the admission rule gives %0d to %0d",
                     drops, ended_epoch_reset, least, most));
  endtask

  function automatic string case_list();
    string text;
    text = {"case ", pass_case[0]};
    for (int p = 1; p < pass_count; p++)
      text = {text, " then ", pass_case[p]};
    return text;
  endfunction

  // A vector of the burst may be lost only to a full return queue. The bench counts as queued
  // every older vector of the burst whose frame had not left QUEUE_SLACK edges before.
  task automatic check_burst_losses();
    int queued;
    for (int v = first_checked; v < frame_count; v++) begin
      if (!in_burst(v) || return_at[v] < 0 || sent[v])
        continue;
      queued = 0;
      for (int u = first_checked; u < v; u++)
        if (in_burst(u) && sent[u] && return_at[u] >= 0 && return_at[u] < return_at[v] &&
            out_end_at[u] + QUEUE_SLACK >= return_at[v])
          queued++;
      if (queued < RETURN_QUEUE)
        fail($sformatf("%s was lost with its vector returned at edge %0d, when at most %0d vectors were queued",
                       frame_text(v), return_at[v], queued));
    end
  endtask

  // end of run
  task automatic finish_run();
    longint want_drops [MAX_PASSES];
    longint want_errors [MAX_PASSES];
    longint open_drops [MAX_PASSES];
    longint early_limit;
    int r;
    int p;
    int outcome;
    int offered_may_drop;
    bit refused;

    if (out_open)
      fail($sformatf("%s never ended on tm_*", frame_text(out_frame)));
    if (offer_open)
      fail($sformatf("vector tag %0d was never taken", offer_tag));

    for (p = 0; p < pass_count; p++) begin
      want_drops[p] = 0;
      want_errors[p] = 0;
      open_drops[p] = 0;
    end
    offered_may_drop = 0;
    check_admission(first_checked, epoch_start, -1);
    for (int f = first_checked; f < frame_count; f++) begin
      r = frame_record[f];
      if (r < 0)
        continue;
      p = frame_pass[f];
      outcome = rec_outcome(r);
      if (needs_vector(f) && offer_at[f] < 0)
        fail($sformatf("%s never had a vector on vec_tx", frame_text(f)));
      if (must_send(f) && !sent[f])
        fail($sformatf("%s never left on tm_*", frame_text(f)));

      // a frame refused at admission costs one drop and none of its own events but its bus errors
      refused = admit_status[f] == REFUSED;
      want_errors[p] += rec_errors(r) + ((outcome == BAD_EDIT && !refused) ? 1 : 0);
      want_drops[p] += (outcome == PIPE_DROP && !refused) ? 1 : 0;
      if (outcome == MAY_DROP)
        offered_may_drop++;
      if (may_refuse(f) && !sent[f])
        want_drops[p]++;
      else if (refused)
        want_drops[p]++;
      else if (admit_status[f] == UNKNOWN && outcome != MAY_DROP)
        open_drops[p]++;

      // a frame of the burst lost to a full return queue costs one error and one drop
      if (in_burst(f) && offer_at[f] >= 0 && !sent[f])
        want_errors[p]++;
      if (frame_lost[f]) begin
        want_drops[p]++;
        if (lost_alone[f] && lost_drops[f] != 1)
          fail($sformatf("%s: %0d drops between edges %0d and %0d, expected the time-out drop",
                         frame_text(f), lost_drops[f], take_at[f] + TIMEOUT,
                         take_at[f] + TIMEOUT + TIMEOUT_SLACK));
        if (!lost_alone[f] && lost_drops[f] == 0)
          fail($sformatf("%s: no drop within %0d edges of its vector, whose successors came back",
                         frame_text(f), TIMEOUT));
      end
      if (r == wrong_tag_frame || r == duplicate_frame)
        want_errors[p]++;
    end
    check_burst_losses();
    for (p = 0; p < pass_count; p++) begin
      if (pass_drops[p] < want_drops[p] || pass_drops[p] > want_drops[p] + open_drops[p])
        fail($sformatf("case %s: stat_drop counted %0d drops, expected %0d to %0d", pass_case[p],
                       pass_drops[p], want_drops[p], want_drops[p] + open_drops[p]));
      if (pass_errors[p] != want_errors[p])
        fail($sformatf("case %s: stat_error counted %0d errors, expected %0d", pass_case[p],
                       pass_errors[p], want_errors[p]));
    end

    // before a mid-run reset only an upper bound on the errors is known
    if (resets > 1) begin
      early_limit = 0;
      for (int f = 0; f < first_checked; f++)
        if (frame_record[f] >= 0)
          early_limit += rec_errors(frame_record[f]) + 1;
      if (early_errors > early_limit)
        fail($sformatf("%0d errors before the last reset, at most %0d expected", early_errors,
                       early_limit));
    end

    // the new checks must have met what they check
    for (p = 0; p < pass_count; p++) begin
      if (pass_ready[p] == READY_LATE && pass_waited[p] == 0)
        fail($sformatf("case %s: no vector waited for its due edge", pass_case[p]));
      if (pass_boundary[p] && (boundary_admitted == 0 || boundary_refused == 0))
        fail($sformatf("case %s: %0d starts admitted with a backlog of %0d and %0d refused at %0d, where both are needed",
                       pass_case[p], boundary_admitted, BACKLOG_LIMIT - 1, boundary_refused,
                       BACKLOG_LIMIT));
    end

    $display("run %s: %s, %0d frames driven, %0d vectors, %0d frames sent, %0d of %0d load frames forwarded, %0d drops, %0d errors, %0d edges",
             test_name, case_list(), frame_count, vectors_seen, frames_sent, forwarded_may_drop,
             offered_may_drop, drops, error_events, edge_count);
    $display("admission: %0d starts refused by the rule, %0d left open by what the ports show; %0d vectors offered at the due edge they waited for",
             admit_refused, admit_either, pass_waited[0] + pass_waited[1] + pass_waited[2]);
    if (boundary_admitted + boundary_refused > 0)
      $display("backlog limit: %0d starts admitted at %0d, %0d refused at %0d",
               boundary_admitted, BACKLOG_LIMIT - 1, boundary_refused, BACKLOG_LIMIT);
    if (measured > 0)
      $display("FIGURE parse_latency_cycles %0d", worst_latency);
    if (worst_idle_latency > 0)
      $display("longest parse latency with more idle words than a 400G MAC leaves: %0d cycles",
               worst_idle_latency);
    if (errors > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // options
  task automatic add_pass(string name, int latency, int ready);
    if (pass_count == MAX_PASSES)
      abort("too many cases in one run");
    pass_case[pass_count] = name;
    pass_latency[pass_count] = latency;
    pass_ready[pass_count] = ready;
    pass_pace[pass_count] = 1'b0;
    pass_bubbles[pass_count] = 1'b0;
    pass_admission[pass_count] = 1'b0;
    pass_boundary[pass_count] = 1'b0;
    pass_waited[pass_count] = 0;
    pass_refuse[pass_count] = 1'b0;
    pass_cut[pass_count] = 1'b0;
    pass_burst[pass_count] = 1'b0;
    pass_burst_edge[pass_count] = 0;
    pass_grouped[pass_count] = 1'b0;
    pass_stall[pass_count] = 0;
    pass_stall_bytes[pass_count] = 0;
    pass_edge[pass_count] = 0;
    pass_count++;
  endtask

  task automatic read_options();
    string ready_text;
    string case_text;
    int    ready_mode;
    int    latency;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    fault_run = 1'b0;
    reset_run = 1'b0;
    pass_count = 0;
    case (test_name)
      "vlan_edits", "checksum", "drop_bit":
        add_pass(test_name, 20, READY_ALWAYS);
      "edits": begin
        add_pass("vlan_edits", 20, READY_ALWAYS);
        add_pass("checksum", 20, READY_ALWAYS);
        add_pass("drop_bit", 20, READY_ALWAYS);
      end
      "ipv4_options": begin
        add_pass("ipv4_options", 20, READY_ALWAYS);
        add_pass("idle_headers", 20, READY_ALWAYS);
      end
      "back_to_back_188": begin
        add_pass("back_to_back_188", 20, READY_ALWAYS);
        add_pass("lost_188", 20, READY_ALWAYS);
      end
      "basic": begin
        add_pass("basic", 20, READY_ALWAYS);
        add_pass("fast_return", 2, READY_ALWAYS);
        add_pass("end_protocols", 20, READY_ALWAYS);
      end
      "bus_errors": begin
        add_pass("bus_errors", 20, READY_ALWAYS);
        pass_admission[0] = 1'b1;
        add_pass("oversize", 20, READY_ALWAYS);
        pass_admission[1] = 1'b1;
      end
      "short_64": begin
        add_pass("short_64", 20, READY_QUARTER);
        pass_admission[0] = 1'b1;
        add_pass("held_64", 100, READY_ALWAYS);
        pass_admission[1] = 1'b1;
        add_pass("backlog_1017", 20, READY_ALWAYS);
        pass_admission[2] = 1'b1;
        pass_boundary[2] = 1'b1;
      end
      "jumbo": begin
        add_pass("jumbo", 20, READY_ALWAYS);
        pass_bubbles[0] = 1'b1;
        add_pass("hold_full", 100, READY_ALWAYS);
        pass_cut[1] = 1'b1;
        pass_stall[1] = 60;
        pass_stall_bytes[1] = 2 * 32 * HOLD_WORDS + 1;
      end
      "bursts": begin
        add_pass("basic", 100, READY_BURST);
        pass_pace[0] = 1'b1;
        pass_refuse[0] = 1'b1;
        pass_admission[0] = 1'b1;
        add_pass("paced_1500", 100, READY_ALWAYS);
        pass_admission[1] = 1'b1;
        pass_stall[1] = 40;
        pass_stall_bytes[1] = 1000;
        add_pass("due_edges", 20, READY_LATE);
        pass_admission[2] = 1'b1;
      end
      "vector_faults": begin
        add_pass("basic", 20, READY_ALWAYS);
        fault_run = 1'b1;
        add_pass("return_burst", 20, READY_ALWAYS);
        pass_burst[1] = 1'b1;
        add_pass("late_discard", 20, READY_ALWAYS);
        pass_grouped[2] = 1'b1;
      end
      "reset": begin
        add_pass("basic", 20, READY_ALWAYS);
        reset_run = 1'b1;
      end
      "unread_wrap": begin
        add_pass("unread_wrap", 100, READY_ALWAYS);
        add_pass("unread_wrap_511", 100, READY_ALWAYS);
        add_pass("unread_wrap_errors", 100, READY_ALWAYS);
      end
      default: abort({"unknown test ", test_name});
    endcase

    // a case named on the command line is played alone
    if ($value$plusargs("case=%s", case_text)) begin
      pass_count = 1;
      pass_case[0] = case_text;
      pass_cut[0] = 1'b0;
      pass_burst[0] = 1'b0;
      pass_grouped[0] = 1'b0;
    end
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if ($value$plusargs("ready=%s", ready_text)) begin
      case (ready_text)
        "always": ready_mode = READY_ALWAYS;
        "quarter": ready_mode = READY_QUARTER;
        "burst": ready_mode = READY_BURST;
        "late": ready_mode = READY_LATE;
        default: abort({"unknown ready pattern ", ready_text});
      endcase
      for (int p = 0; p < pass_count; p++)
        pass_ready[p] = ready_mode;
    end
    if ($value$plusargs("latency=%d", latency)) begin
      if (latency < 1 || latency > SLOTS / 2)
        abort($sformatf("latency %0d out of range", latency));
      for (int p = 0; p < pass_count; p++)
        pass_latency[p] = latency;
    end
    for (int p = 0; p < pass_count; p++) begin
      if ($test$plusargs("pace"))
        pass_pace[p] = 1'b1;
      if ($test$plusargs("bubbles"))
        pass_bubbles[p] = 1'b1;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 20;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
  endtask

  task automatic clear_state();
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_record[f] = -1;
      frame_offset[f] = 0;
      frame_length[f] = 0;
      frame_region[f] = 0;
      frame_idle[f] = 0;
      frame_fault[f] = 0;
      frame_gaps[f] = 0;
      frame_gap_words[f] = 0;
      frame_start_word[f] = -1;
      frame_end_word[f] = -1;
      frame_end_region[f] = 0;
      frame_limit_word[f] = -1;
      admit_status[f] = UNKNOWN;
      frame_lost[f] = 1'b0;
      lost_alone[f] = 1'b0;
      take_number[f] = -1;
      frame_bare[f] = 1'b0;
      start_at[f] = -1;
      end_at[f] = -1;
      offer_at[f] = -1;
      take_at[f] = -1;
      return_at[f] = -1;
      frame_tag[f] = -1;
      received[f] = 0;
      sent[f] = 1'b0;
      lost_drops[f] = 0;
      frame_cut[f] = 1'b0;
      frame_pass[f] = 0;
      out_start_at[f] = -1;
      out_end_at[f] = -1;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = 1'b0;
      slot_edge[s] = -1;
      slot_tag[s] = '0;
      slot_data[s] = '0;
      slot_frame[s] = -1;
    end
    for (int e = 0; e < 16; e++)
      table_model[e] = '0;
    table_expect = '0;
    returns_pending = 0;
    last_return = -1;
    in_count = 0;
    out_count = 0;
    record_count = 0;
    edge_count = 0;
    errors = 0;
    rst_prev1 = 1'b0;
    rst_prev2 = 1'b0;
    resets = 0;
    first_checked = 0;
    vec_next = 0;
    out_next = 0;
    next_tag = 0;
    offer_open = 1'b0;
    offer_first = -1;
    offer_frame = -1;
    offer_tag = '0;
    offer_data = '0;
    last_take = -1;
    due_set = 1'b0;
    due_early = 0;
    due_late = 0;
    epoch_start = 0;
    ended_epoch_start = 0;
    ended_epoch_reset = 0;
    admit_either = 0;
    admit_refused = 0;
    boundary_admitted = 0;
    boundary_refused = 0;
    take_count = 0;
    out_open = 1'b0;
    out_frame = -1;
    out_sent = 0;
    out_mismatch = 1'b0;
    open_cut = -1;
    drops = 0;
    error_events = 0;
    early_drops = 0;
    early_errors = 0;
    for (int p = 0; p < MAX_PASSES; p++) begin
      pass_drops[p] = 0;
      pass_errors[p] = 0;
      pass_drop_limit[p] = 0;
      pass_error_limit[p] = 0;
      pass_over_limit[p] = 1'b0;
    end
    last_activity = 0;
    reset_seen = 1'b0;
    worst_latency = 0;
    worst_idle_latency = 0;
    measured = 0;
    forwarded_may_drop = 0;
    vectors_seen = 0;
    frames_sent = 0;
    frame_count = 0;
  endtask

  // clock and setup
  initial begin
    read_options();
    clear_state();
    for (int p = 0; p < pass_count; p++)
      load_case(p);
    build_script();
    drive(script[0]);
    staged_ready = 1'b0;
    staged_rx_valid = 1'b0;
    staged_rx_tag = '0;
    staged_rx_data = '0;
    apply_inputs();
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // one pass per edge: check what the slice shows, then drive the next step
  always @(posedge core_clk) begin
    step_t now;
    step_t next;
    int    index;
    index = int'(edge_count);
    if (index < script.size())
      now = script[index];
    else
      now = blank_step(index);
    if (index + 1 < script.size())
      next = script[index + 1];
    else
      next = blank_step(index + 1);

    if (edge_count >= 2) begin
      if (!rst_prev2) begin
        check_zero();
        if (!reset_seen) begin
          reset_seen = 1'b1;
          enter_reset();
        end
      end else begin
        reset_seen = 1'b0;
        check_table_read();
        count_events();
        check_vector();
        check_tm();
      end
    end

    update_table(now);
    note_inputs(now);
    if (!now.rst_n) begin
      if (rst_prev1) begin
        ended_epoch_start = epoch_start;
        ended_epoch_reset = edge_count;
      end
      epoch_start = edge_count + 2;
      flush_pipe();
    end
    drive_pipe(next);
    drive(next);
    rst_prev2 = rst_prev1;
    rst_prev1 = now.rst_n;

    if (edge_count >= script.size() && returns_pending == 0 &&
        edge_count - last_activity >= QUIET_CYCLES)
      finish_run();
    sent_frame_at.push_back(out_open ? out_frame : -1);
    sent_bytes_at.push_back(out_sent);
    if (edge_count > script.size() + RUNAWAY_CYCLES) begin
      fail("watchdog: the run did not settle");
      finish_run();
    end
    edge_count++;
  end

endmodule
