// Self-checking testbench of pdp_top, runs chosen with +test=NAME
`timescale 1ns/1ps

module pdp_top_tb;

  localparam int PORTS = 8;
  localparam int LANES = 2;
  localparam int ENTRIES = 16;
  localparam int TAGS = 64;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_BYTES = 1 << 18;
  localparam int DELAY_SLOTS = 256;
  localparam int MAX_BURSTS = 64;
  localparam int BURST_WORDS = 16;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // Parse bound 2 + 2N with N = 3 analyzer stages, before the W words of the frame.
  localparam int PARSE_CYCLES = 8;
  // A waiting slice has at most seven others ahead of it in round-robin order, and at least
  // one of them is granted in every cycle.
  localparam int LANE_WAIT_LIMIT = 8;
  // A grant decided in cycle g is taken at edge g + 1 and leaves on its lane in cycle g + 3.
  localparam int GRANT_TO_LANE = 3;
  localparam int TAKE_TO_LANE = 2;
  // admission limits of a slice
  localparam int QUEUE_LIMIT = 8;
  localparam int HELD_LIMIT = 64;
  localparam int HOLD_WORDS = 128;
  localparam int BACKLOG_LIMIT = 15;
  // A take up to this many edges after the due edge still moves it on from the due edge.
  localparam int TAKE_CREDIT = 4;
  // The cycle in which a frame's tag and hold-buffer words are freed is not given, so a frame
  // counts as held until this many cycles after its end has left on tm_*.
  localparam int RELEASE_MARGIN = 4;
  // Line rate at 400 Gb/s and 1.0 GHz: 50 wire bytes a cycle, 25 a region, and each frame
  // adds its 4-byte FCS and 20 bytes of preamble and gap to its bus length.
  localparam int WIRE_REGION_BYTES = 25;
  localparam int WIRE_EXTRA_BYTES = 24;
  // Port k's first frame arrives 53k wire bytes into its range, so the ports start at
  // different points of a region.
  localparam int WIRE_STAGGER_BYTES = 53;
  localparam int AHB_WAIT_LIMIT = 200;
  localparam int STATUS_POLL_LIMIT = 100;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [31:0] ID_VALUE = 32'h5044_5031;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  // transfers the slave must refuse
  localparam int REFUSED_COUNT = 28;
  localparam bit REFUSED_WRITE [REFUSED_COUNT] = '{0, 0, 0, 0, 1, 1, 1, 0, 0, 0, 1, 1, 0, 0,
                                                   0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1};
  localparam logic [2:0] REFUSED_SIZE [REFUSED_COUNT] = '{0, 1, 3, 7, 0, 1, 1, 2, 2, 2, 2, 2, 2, 2,
                                                          2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2};
  localparam logic [15:0] REFUSED_ADDR [REFUSED_COUNT] = '{
    16'h0000, 16'h0000, 16'h0004, 16'h0448, 16'h0494, 16'h044c, 16'h0118,
    16'h0001, 16'h0002, 16'h0107, 16'h0402, 16'h07fd,
    16'h0008, 16'h000c, 16'h00fc, 16'h0140, 16'h0200, 16'h03fc, 16'h0800, 16'h0c00, 16'h8400,
    16'hfffc, 16'h0008, 16'h0144, 16'h0800, 16'h4404, 16'h0000, 16'h0004};

  // header vector fields, for mismatch reports
  localparam int FIELD_COUNT = 27;
  localparam int FIELD_LSB [FIELD_COUNT] = '{0, 1, 3, 4, 5, 6, 7, 8, 12, 14, 15, 16, 24, 32, 40,
                                             88, 136, 152, 168, 184, 200, 216, 232, 240, 248, 256,
                                             384};
  localparam int FIELD_WIDTH [FIELD_COUNT] = '{1, 2, 1, 1, 1, 1, 1, 4, 2, 1, 1, 8, 8, 8, 48, 48,
                                               16, 16, 16, 16, 16, 16, 8, 8, 8, 128, 128};
  string field_name [FIELD_COUNT] = '{"ethernet", "vlan_count", "ipv4", "ipv6", "tcp", "udp",
                                      "parse_error", "end_protocol", "tpid_88a8", "later_fragment",
                                      "unused_15", "ip_offset", "l4_offset", "end_offset", "dst_mac",
                                      "src_mac", "ethertype", "outer_tci", "inner_tci",
                                      "l4_src_port", "l4_dst_port", "l4_extra", "l3_class",
                                      "l3_hops", "l3_next", "bits_383_256", "ipv6_dst"};

  // clocks
  real period_ns = 1.0;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Start hclk 0.3 ns late so that its edges never meet a core_clk edge at 1.0 ns.
  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  // dut ports
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         mac_valid [PORTS];
  logic [1:0]   mac_sop [PORTS];
  logic [1:0]   mac_eop [PORTS];
  logic [11:0]  mac_bytes [PORTS];
  logic [511:0] mac_data [PORTS];
  logic         tm_valid [PORTS];
  logic [1:0]   tm_sop [PORTS];
  logic [1:0]   tm_eop [PORTS];
  logic [11:0]  tm_bytes [PORTS];
  logic [511:0] tm_data [PORTS];
  logic         pipe_tx_valid [LANES];
  logic [2:0]   pipe_tx_port [LANES];
  logic [5:0]   pipe_tx_tag [LANES];
  logic [511:0] pipe_tx_data [LANES];
  logic         pipe_rx_valid [LANES];
  logic [2:0]   pipe_rx_port [LANES];
  logic [5:0]   pipe_rx_tag [LANES];
  logic [511:0] pipe_rx_data [LANES];
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = HTRANS_IDLE;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = '0;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  // single slave, so the bus hready is the slave's own
  assign hready = hreadyout;

  initial begin
    for (int k = 0; k < PORTS; k++) begin
      mac_valid[k] = 1'b0;
      mac_sop[k] = '0;
      mac_eop[k] = '0;
      mac_bytes[k] = '0;
      mac_data[k] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      pipe_rx_valid[lane] = 1'b0;
      pipe_rx_port[lane] = '0;
      pipe_rx_tag[lane] = '0;
      pipe_rx_data[lane] = '0;
    end
  end

  pdp_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .mac0_valid(mac_valid[0]),
    .mac0_sop(mac_sop[0]),
    .mac0_eop(mac_eop[0]),
    .mac0_bytes(mac_bytes[0]),
    .mac0_data(mac_data[0]),
    .tm0_valid(tm_valid[0]),
    .tm0_sop(tm_sop[0]),
    .tm0_eop(tm_eop[0]),
    .tm0_bytes(tm_bytes[0]),
    .tm0_data(tm_data[0]),
    .mac1_valid(mac_valid[1]),
    .mac1_sop(mac_sop[1]),
    .mac1_eop(mac_eop[1]),
    .mac1_bytes(mac_bytes[1]),
    .mac1_data(mac_data[1]),
    .tm1_valid(tm_valid[1]),
    .tm1_sop(tm_sop[1]),
    .tm1_eop(tm_eop[1]),
    .tm1_bytes(tm_bytes[1]),
    .tm1_data(tm_data[1]),
    .mac2_valid(mac_valid[2]),
    .mac2_sop(mac_sop[2]),
    .mac2_eop(mac_eop[2]),
    .mac2_bytes(mac_bytes[2]),
    .mac2_data(mac_data[2]),
    .tm2_valid(tm_valid[2]),
    .tm2_sop(tm_sop[2]),
    .tm2_eop(tm_eop[2]),
    .tm2_bytes(tm_bytes[2]),
    .tm2_data(tm_data[2]),
    .mac3_valid(mac_valid[3]),
    .mac3_sop(mac_sop[3]),
    .mac3_eop(mac_eop[3]),
    .mac3_bytes(mac_bytes[3]),
    .mac3_data(mac_data[3]),
    .tm3_valid(tm_valid[3]),
    .tm3_sop(tm_sop[3]),
    .tm3_eop(tm_eop[3]),
    .tm3_bytes(tm_bytes[3]),
    .tm3_data(tm_data[3]),
    .mac4_valid(mac_valid[4]),
    .mac4_sop(mac_sop[4]),
    .mac4_eop(mac_eop[4]),
    .mac4_bytes(mac_bytes[4]),
    .mac4_data(mac_data[4]),
    .tm4_valid(tm_valid[4]),
    .tm4_sop(tm_sop[4]),
    .tm4_eop(tm_eop[4]),
    .tm4_bytes(tm_bytes[4]),
    .tm4_data(tm_data[4]),
    .mac5_valid(mac_valid[5]),
    .mac5_sop(mac_sop[5]),
    .mac5_eop(mac_eop[5]),
    .mac5_bytes(mac_bytes[5]),
    .mac5_data(mac_data[5]),
    .tm5_valid(tm_valid[5]),
    .tm5_sop(tm_sop[5]),
    .tm5_eop(tm_eop[5]),
    .tm5_bytes(tm_bytes[5]),
    .tm5_data(tm_data[5]),
    .mac6_valid(mac_valid[6]),
    .mac6_sop(mac_sop[6]),
    .mac6_eop(mac_eop[6]),
    .mac6_bytes(mac_bytes[6]),
    .mac6_data(mac_data[6]),
    .tm6_valid(tm_valid[6]),
    .tm6_sop(tm_sop[6]),
    .tm6_eop(tm_eop[6]),
    .tm6_bytes(tm_bytes[6]),
    .tm6_data(tm_data[6]),
    .mac7_valid(mac_valid[7]),
    .mac7_sop(mac_sop[7]),
    .mac7_eop(mac_eop[7]),
    .mac7_bytes(mac_bytes[7]),
    .mac7_data(mac_data[7]),
    .tm7_valid(tm_valid[7]),
    .tm7_sop(tm_sop[7]),
    .tm7_eop(tm_eop[7]),
    .tm7_bytes(tm_bytes[7]),
    .tm7_data(tm_data[7]),
    .pipe_tx0_valid(pipe_tx_valid[0]),
    .pipe_tx0_port(pipe_tx_port[0]),
    .pipe_tx0_tag(pipe_tx_tag[0]),
    .pipe_tx0_data(pipe_tx_data[0]),
    .pipe_rx0_valid(pipe_rx_valid[0]),
    .pipe_rx0_port(pipe_rx_port[0]),
    .pipe_rx0_tag(pipe_rx_tag[0]),
    .pipe_rx0_data(pipe_rx_data[0]),
    .pipe_tx1_valid(pipe_tx_valid[1]),
    .pipe_tx1_port(pipe_tx_port[1]),
    .pipe_tx1_tag(pipe_tx_tag[1]),
    .pipe_tx1_data(pipe_tx_data[1]),
    .pipe_rx1_valid(pipe_rx_valid[1]),
    .pipe_rx1_port(pipe_rx_port[1]),
    .pipe_rx1_tag(pipe_rx_tag[1]),
    .pipe_rx1_data(pipe_rx_data[1]),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failures
  int error_count = 0;
  int max_errors = 1;
  longint cycle_now = 0;

  // $finish ends the run only after the current time step, so later messages are held back to
  // keep BENCH FAIL the last line.
  bit stopping = 1'b0;

  function automatic void stop_run();
    stopping = 1'b1;
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    if (stopping) return;
    error_count++;
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle_now, message);
    if (error_count >= max_errors) stop_run();
  endfunction

  function automatic void give_up(string message);
    if (stopping) return;
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    stop_run();
  endfunction

  // watchdog
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) limit_ns = 60000.0;
    #(limit_ns);
    give_up("watchdog: the run did not finish");
  end

  // case data, indexed port * MAX_RECORDS + frame and port * MAX_BYTES + byte
  logic [7:0]    in_bytes [PORTS * MAX_BYTES];
  logic [7:0]    out_bytes [PORTS * MAX_BYTES];
  logic [1023:0] record_buffer [MAX_RECORDS];
  logic [24:0]   table_buffer [ENTRIES];
  logic [24:0]   table_entry [PORTS * ENTRIES];
  string         case_name [PORTS];
  int            record_count [PORTS];

  logic [511:0]  vector_want [PORTS * MAX_RECORDS];
  logic [150:0]  returned [PORTS * MAX_RECORDS];
  int            in_offset [PORTS * MAX_RECORDS];
  int            in_length [PORTS * MAX_RECORDS];
  int            idle_words [PORTS * MAX_RECORDS];
  int            start_region [PORTS * MAX_RECORDS];
  int            outcome [PORTS * MAX_RECORDS];
  int            out_offset [PORTS * MAX_RECORDS];
  int            out_length [PORTS * MAX_RECORDS];
  bit            empty_table [PORTS * MAX_RECORDS];
  longint        start_edge [PORTS * MAX_RECORDS];
  longint        take_edge [PORTS * MAX_RECORDS];
  longint        sent_edge [PORTS * MAX_RECORDS];
  longint        out_start_edge [PORTS * MAX_RECORDS];
  bit            refused [PORTS * MAX_RECORDS];
  bit            cut [PORTS * MAX_RECORDS];
  longint        due_before [PORTS * MAX_RECORDS];

  function automatic int count_hex_lines(string path);
    int fd;
    int count = 0;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    while ($fgets(line, fd) != 0) begin
      int first = 0;
      while (first < line.len() && (line[first] == " " || line[first] == "\t")) first++;
      if (first >= line.len() || line[first] == "\n" || line[first] == "\r") continue;
      if (line.substr(first, first + 1) == "//") continue;
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  // A parsed IPv4 header with a fragment offset other than 0 ends the parse after IPv4, with
  // no error mark, end protocol 0 and the end offset after the header's options.
  function automatic bit fragment_rule_broken(logic [511:0] vector);
    bit later;
    later = vector[3] && vector[288:276] != 0;
    if (vector[14] != later || vector[15] != 0) return 1'b1;
    if (!later) return 1'b0;
    return vector[7:5] != 0 || vector[11:8] != 0 || vector[31:24] != 0 || vector[231:184] != 0 ||
           vector[39:32] != vector[23:16] + 8'(4 * int'(vector[259:256]));
  endfunction

  task automatic load_case(input int port, input string name);
    string stem;
    int frames_lines;
    int in_count;
    int out_count;
    int count;
    int base;
    logic [1023:0] record;

    stem = {"tests/cases/", name};
    base = port * MAX_RECORDS;
    frames_lines = count_hex_lines({stem, ".frames.hex"});
    in_count = count_hex_lines({stem, ".in.hex"});
    out_count = count_hex_lines({stem, ".out.hex"});
    if (frames_lines < 0 || in_count < 0 || out_count < 0) begin
      give_up($sformatf("case %s: a case file is missing", name));
      return;
    end
    if (count_hex_lines({stem, ".table.hex"}) != ENTRIES) begin
      give_up($sformatf("case %s: the table file must hold %0d entries", name, ENTRIES));
      return;
    end
    if (frames_lines > MAX_RECORDS || in_count > MAX_BYTES || out_count > MAX_BYTES) begin
      give_up($sformatf("case %s: larger than the bench's arrays", name));
      return;
    end

    for (int i = 0; i < MAX_RECORDS; i++) record_buffer[i] = '0;
    $readmemh({stem, ".frames.hex"}, record_buffer);
    count = 0;
    while (count < MAX_RECORDS && record_buffer[count] != '1) count++;
    if (count == MAX_RECORDS || count + 1 != frames_lines || count == 0) begin
      give_up($sformatf("case %s: the frame list has no frames or no end mark as its last line", name));
      return;
    end
    $readmemh({stem, ".in.hex"}, in_bytes, port * MAX_BYTES);
    if (out_count > 0) $readmemh({stem, ".out.hex"}, out_bytes, port * MAX_BYTES);
    $readmemh({stem, ".table.hex"}, table_buffer);
    for (int e = 0; e < ENTRIES; e++) table_entry[port * ENTRIES + e] = table_buffer[e];

    // decode and check every record
    for (int i = 0; i < count; i++) begin
      record = record_buffer[i];
      if (record[663] != 0 || record[723:721] != 0 || record[1023:784] != 0)
        give_up($sformatf("case %s frame %0d: reserved record bits are set", name, i));
      if (record[771:768] != 0 || record[775:772] != 0)
        give_up($sformatf("case %s frame %0d: bus faults are not driven by the top bench", name, i));
      if (record[783:776] != 0)
        give_up($sformatf("case %s frame %0d: idle words inside a frame are not driven by the top bench",
                          name, i));
      if (fragment_rule_broken(record[511:0]))
        give_up($sformatf("case %s frame %0d: the vector does not follow the later-fragment rule", name, i));
      if (!(record[727:724] inside {4'd0, 4'd1, 4'd3}))
        give_up($sformatf("case %s frame %0d: outcome %0d is not handled by the top bench", name, i,
                          record[727:724]));
      vector_want[base + i] = record[511:0];
      returned[base + i] = record[662:512];
      in_offset[base + i] = int'(record[687:664]);
      in_length[base + i] = int'(record[703:688]);
      idle_words[base + i] = int'(record[719:704]);
      start_region[base + i] = int'(record[720]);
      outcome[base + i] = int'(record[727:724]);
      out_offset[base + i] = int'(record[751:728]);
      out_length[base + i] = int'(record[767:752]);
      clear_progress(base + i);
      if (in_length[base + i] < 60 || in_length[base + i] > 9212 ||
          in_offset[base + i] + in_length[base + i] > in_count)
        give_up($sformatf("case %s frame %0d: input bytes out of range", name, i));
      if (outcome[base + i] == 0 && (out_length[base + i] < 60 || out_length[base + i] > 9220 ||
                                     out_offset[base + i] + out_length[base + i] > out_count))
        give_up($sformatf("case %s frame %0d: output bytes out of range", name, i));
    end
    record_count[port] = count;
  endtask

  // a record's progress, before its case is played
  function automatic void clear_progress(int index);
    empty_table[index] = 1'b0;
    start_edge[index] = 0;
    take_edge[index] = NEVER;
    sent_edge[index] = NEVER;
    out_start_edge[index] = NEVER;
    refused[index] = 1'b0;
    cut[index] = 1'b0;
    due_before[index] = -NEVER;
  endfunction

  // A port whose case an earlier port has read takes that port's copy, because reading the
  // files takes longer than the traffic of a line-rate run.
  function automatic void copy_case(int port, int source);
    int base;
    int from;
    for (int b = 0; b < MAX_BYTES; b++) begin
      in_bytes[port * MAX_BYTES + b] = in_bytes[source * MAX_BYTES + b];
      out_bytes[port * MAX_BYTES + b] = out_bytes[source * MAX_BYTES + b];
    end
    for (int e = 0; e < ENTRIES; e++) table_entry[port * ENTRIES + e] = table_entry[source * ENTRIES + e];

    base = port * MAX_RECORDS;
    from = source * MAX_RECORDS;
    for (int i = 0; i < record_count[source]; i++) begin
      vector_want[base + i] = vector_want[from + i];
      returned[base + i] = returned[from + i];
      in_offset[base + i] = in_offset[from + i];
      in_length[base + i] = in_length[from + i];
      idle_words[base + i] = idle_words[from + i];
      start_region[base + i] = start_region[from + i];
      outcome[base + i] = outcome[from + i];
      out_offset[base + i] = out_offset[from + i];
      out_length[base + i] = out_length[from + i];
      clear_progress(base + i);
    end
    record_count[port] = record_count[source];
  endfunction

  // A port plays its case over and over until it has count frames. The frames repeat unchanged,
  // so a case must hold more frames than can be in flight at once.
  function automatic void repeat_case(int port, int count);
    int base;
    int frames;
    base = port * MAX_RECORDS;
    frames = record_count[port];
    if (count > MAX_RECORDS)
      give_up($sformatf("port %0d: %0d frames are more than the bench's arrays", port, count));
    for (int i = frames; i < count; i++) begin
      vector_want[base + i] = vector_want[base + i % frames];
      returned[base + i] = returned[base + i % frames];
      in_offset[base + i] = in_offset[base + i % frames];
      in_length[base + i] = in_length[base + i % frames];
      idle_words[base + i] = idle_words[base + i % frames];
      start_region[base + i] = start_region[base + i % frames];
      outcome[base + i] = outcome[base + i % frames];
      out_offset[base + i] = out_offset[base + i % frames];
      out_length[base + i] = out_length[base + i % frames];
      clear_progress(base + i);
    end
    if (count > frames) record_count[port] = count;
  endfunction

  // expected results
  function automatic logic [511:0] expected_vector(int index);
    logic [511:0] full;
    logic [511:0] vector;
    full = vector_want[index];
    if (!empty_table[index]) return full;

    // With every table entry invalid the parse stops after Ethernet with a miss.
    vector = '0;
    vector[2:0] = full[2:0];
    vector[13:12] = full[13:12];
    vector[39:32] = 8'(14 + 4 * int'(full[2:1]));
    vector[183:40] = full[183:40];
    return vector;
  endfunction

  function automatic int expected_length(int index);
    return empty_table[index] ? in_length[index] : out_length[index];
  endfunction

  function automatic logic [7:0] expected_byte(int port, int index, int position);
    logic [150:0] fields;
    logic [15:0] tci;
    int tags;
    if (!empty_table[index]) return out_bytes[port * MAX_BYTES + out_offset[index] + position];

    // MAC write-back and TCIs only, since no IP header was parsed
    fields = returned[index];
    tags = int'(vector_want[index][2:1]);
    if (position < 6) return fields[47 - 8 * position -: 8];
    if (position < 12) return fields[95 - 8 * (position - 6) -: 8];
    if (position < 12 + 4 * tags && (position - 12) % 4 >= 2) begin
      tci = ((position - 12) / 4 == 0) ? fields[111:96] : fields[127:112];
      return ((position - 12) % 4 == 2) ? tci[15:8] : tci[7:0];
    end
    return in_bytes[port * MAX_BYTES + in_offset[index] + position];
  endfunction

  function automatic logic [511:0] returned_vector(logic [511:0] vector, logic [150:0] fields);
    logic [511:0] result;
    result = vector;
    result[87:40] = fields[47:0];
    result[135:88] = fields[95:48];
    result[167:152] = fields[111:96];
    result[183:168] = fields[127:112];
    result[239:232] = fields[135:128];
    result[247:240] = fields[143:136];
    result[38:32] = fields[150:144];
    return result;
  endfunction

  // Bound on the cycle in which the frame's vector is offered when neither the vector queue nor
  // the pacing holds it: start edge + 2 + 2N + W.
  function automatic longint offer_bound(int index);
    logic [511:0] vector;
    int last_end;
    int last_byte;
    vector = expected_vector(index);
    if (vector[5]) last_end = int'(vector[31:24]) + 20;
    else if (vector[6]) last_end = int'(vector[31:24]) + 8;
    else if (vector[3]) last_end = int'(vector[23:16]) + 20;
    else if (vector[4]) last_end = int'(vector[23:16]) + 40;
    else last_end = 14 + 4 * int'(vector[2:1]);
    if (vector[7] || last_end > in_length[index]) last_end = in_length[index];
    last_byte = 32 * start_region[index] + last_end - 1;
    return start_edge[index] + PARSE_CYCLES + last_byte / 64;
  endfunction

  // scoreboard and drivers, owned by the falling-edge process below
  int      latency = 100;
  bit      checks_on = 1'b0;
  bit      core_in_reset = 1'b1;
  bit      core_reset_hold = 1'b1;
  longint  edge_count = 0;
  longint  quiet_from = 10;
  longint  lane_quiet_from = 6;
  longint  quiet_to = NEVER;
  longint  abandon_at = NEVER;
  longint  junk_at = NEVER;

  // a core reset at a set edge, its quiet cycles and the ports it met waiting
  longint  reset_edge = NEVER;
  longint  reset_low_edge = 1;
  int      reset_quiet = 6;
  int      lane_quiet = 5;
  int      backlog_ports = -1;

  bit      range_request = 1'b0;
  bit      range_request_after_reset = 1'b0;
  bit      range_request_empty_table = 1'b0;
  longint  range_request_at = 0;
  int      request_first [PORTS];
  int      request_end [PORTS];

  int      range_first [PORTS];
  int      range_end [PORTS];
  int      vector_next [PORTS];
  int      tag_next [PORTS];
  int      out_next [PORTS];
  bit      out_open [PORTS];
  int      out_position [PORTS];
  int      delivered [PORTS];
  int      offered [PORTS];
  int      drop_expect [PORTS];
  int      error_expect [PORTS];
  bit      lane_used_last [PORTS];
  longint  last_take_edge [PORTS];
  longint  due_edge [PORTS];
  longint  range_due [PORTS];
  int      refusals [PORTS];
  int      cuts [PORTS];
  bit      count_cuts = 1'b0;
  longint  max_lane_wait = 0;
  int      last_granted = PORTS - 1;

  bit      drive_active [PORTS];
  bit      drive_immediate [PORTS];
  bit      drive_packed [PORTS];
  int      drive_next [PORTS];
  int      drive_end [PORTS];
  longint  drive_word [PORTS];
  longint  drive_start [PORTS];
  longint  drive_last_start [PORTS];
  int      start_gap = 0;
  int      start_delay [PORTS];
  bit      drive_line_rate = 1'b0;
  bit      drive_region_1 = 1'b0;
  longint  wire_next [PORTS];
  int      burst_count = 0;
  logic [PORTS-1:0] burst_ports [MAX_BURSTS];

  bit            delay_valid [DELAY_SLOTS][LANES];
  logic [2:0]    delay_port [DELAY_SLOTS][LANES];
  logic [5:0]    delay_tag [DELAY_SLOTS][LANES];
  logic [511:0]  delay_data [DELAY_SLOTS][LANES];
  int            pipe_pending = 0;
  int            inject_left [PORTS];
  longint        inject_after [PORTS];

  initial begin
    for (int k = 0; k < PORTS; k++) begin
      request_first[k] = 0;
      request_end[k] = 0;
      range_first[k] = 0;
      range_end[k] = 0;
      vector_next[k] = 0;
      tag_next[k] = 0;
      out_next[k] = 0;
      out_open[k] = 1'b0;
      out_position[k] = 0;
      delivered[k] = 0;
      offered[k] = 0;
      drop_expect[k] = 0;
      error_expect[k] = 0;
      lane_used_last[k] = 1'b0;
      last_take_edge[k] = -NEVER;
      due_edge[k] = -NEVER;
      range_due[k] = -NEVER;
      refusals[k] = 0;
      cuts[k] = 0;
      drive_active[k] = 1'b0;
      drive_immediate[k] = 1'b0;
      drive_packed[k] = 1'b0;
      drive_next[k] = 0;
      drive_end[k] = 0;
      drive_word[k] = 0;
      drive_start[k] = 0;
      drive_last_start[k] = -NEVER;
      start_delay[k] = 0;
      wire_next[k] = 0;
      inject_left[k] = 0;
      inject_after[k] = 0;
      case_name[k] = "";
      record_count[k] = 0;
    end
    for (int slot = 0; slot < DELAY_SLOTS; slot++)
      for (int lane = 0; lane < LANES; lane++) delay_valid[slot][lane] = 1'b0;
  end

  always @(posedge core_clk) edge_count <= edge_count + 1;

  function automatic bit in_quiet_window();
    return cycle_now >= quiet_from && cycle_now <= quiet_to;
  endfunction

  function automatic bit in_lane_quiet_window();
    return cycle_now >= lane_quiet_from && cycle_now <= quiet_to;
  endfunction

  function automatic int next_forwarded(int port, int frame);
    int next = frame;
    while (next < range_end[port] && (outcome[port * MAX_RECORDS + next] != 0 ||
                                      refused[port * MAX_RECORDS + next] ||
                                      cut[port * MAX_RECORDS + next])) next++;
    return next;
  endfunction

  function automatic string frame_name(int port, int frame);
    return $sformatf("port %0d case %s frame %0d", port, case_name[port], frame);
  endfunction

  // frame extent on the bus, which has no idle words inside a frame
  function automatic longint end_edge(int index);
    return start_edge[index] + (start_region[index] + (in_length[index] + 31) / 32 - 1) / 2;
  endfunction

  function automatic int bytes_by(int index, longint edge_limit);
    longint regions;
    if (edge_limit < start_edge[index]) return 0;
    regions = 2 * (edge_limit - start_edge[index] + 1) - start_region[index];
    return (32 * regions < in_length[index]) ? int'(32 * regions) : in_length[index];
  endfunction

  // A region-1 start in the word where the admitted frame before it ended shares that word.
  // Frames ahead must be settled. A frame ahead that the hold buffer cut is not known here.
  function automatic bit shares_word(int port, int frame);
    int index;
    int previous;
    index = port * MAX_RECORDS + frame;
    if (start_region[index] == 0) return 1'b0;
    for (int i = frame - 1; i >= range_first[port]; i--) begin
      previous = port * MAX_RECORDS + i;
      if (refused[previous]) continue;
      return end_edge(previous) == start_edge[index];
    end
    return 1'b0;
  endfunction

  // vector pacing: P = max(2, ceil((L + 8 + 24 s) / 64)), s = 0 for a shared word
  function automatic int pacing_cycles(int port, int frame, int length);
    int index;
    int cycles;
    index = port * MAX_RECORDS + frame;
    cycles = (length + 8 + ((start_region[index] == 1 && !shares_word(port, frame)) ? 24 : 0) + 63) / 64;
    return (cycles < 2) ? 2 : cycles;
  endfunction

  function automatic longint due_after(longint due, longint take, int cycles);
    return ((take - TAKE_CREDIT > due) ? take - TAKE_CREDIT : due) + cycles;
  endfunction

  // Latest edge at which the frame's vector is offered, if the frame was admitted: its parse
  // bound, the due edge, or the edge after the previous take when the queue held it.
  function automatic longint ready_edge(int port, int index);
    longint ready;
    ready = offer_bound(index);
    if (due_edge[port] > ready) ready = due_edge[port];
    if (last_take_edge[port] + 1 > ready) ready = last_take_edge[port] + 1;
    return ready;
  endfunction

  // Admitted frames ahead of a frame whose vectors were not yet taken at its start. A take at
  // the start edge itself counts only when taken_at_start is set, as the order of the two is
  // not given. Every frame ahead is settled, since vectors leave in order.
  function automatic int vectors_waiting(int port, int frame, bit taken_at_start);
    int count = 0;
    int index;
    longint start;
    start = start_edge[port * MAX_RECORDS + frame];
    for (int i = frame - 1; i >= range_first[port]; i--) begin
      index = port * MAX_RECORDS + i;
      if (refused[index]) continue;
      if (take_edge[index] < start || (taken_at_start && take_edge[index] == start)) break;
      count++;
    end
    return count;
  endfunction

  // Backlog at the frame's start edge t, B + max(0, D - t). B counts the stored words sampled
  // up to t - 2 from the start word of the oldest admitted frame not taken by t - 1. D is the
  // due edge after the takes up to t - 1, the last of them paced by its bytes up to t - 3.
  // Frames ahead must be settled, and every take up to t - 1 seen.
  function automatic longint backlog(int port, int frame);
    int index;
    int oldest;
    longint start;
    longint due;
    longint words;
    longint counted_to;
    longint first;
    longint last;

    start = start_edge[port * MAX_RECORDS + frame];
    due = range_due[port];
    oldest = frame;
    for (int i = frame - 1; i >= range_first[port]; i--) begin
      index = port * MAX_RECORDS + i;
      if (refused[index]) continue;
      if (take_edge[index] <= start - 1) begin
        due = due_after(due_before[index], take_edge[index],
                        pacing_cycles(port, i, bytes_by(index, start - 3)));
        break;
      end
      oldest = i;
    end

    // a shared word counts once
    words = 0;
    counted_to = -NEVER;
    for (int i = oldest; i < frame; i++) begin
      index = port * MAX_RECORDS + i;
      if (refused[index]) continue;
      first = (start_edge[index] > counted_to + 1) ? start_edge[index] : counted_to + 1;
      last = (end_edge(index) < start - 2) ? end_edge(index) : start - 2;
      if (last >= first) begin
        words += last - first + 1;
        counted_to = last;
      end
    end
    return words + ((due > start) ? due - start : 0);
  endfunction

  // The frame must be refused: 8 admitted vectors wait at its start (a take at the start edge
  // counts as taken), or its backlog has reached the limit.
  function automatic bit refusal_required(int port, int frame);
    return vectors_waiting(port, frame, 1'b1) >= QUEUE_LIMIT || backlog(port, frame) >= BACKLOG_LIMIT;
  endfunction

  // Whether the slice may refuse a frame at its start. Frames ahead count as held, and their
  // words as stored, until their end has left on tm_*, so the tag and buffer limits are upper
  // bounds. Dropped frames ahead of the last frame that left are gone, since frames leave in
  // order.
  function automatic bit refusal_allowed(int port, int frame);
    int held = 0;
    int words = 0;
    int index;
    longint start;
    if (vectors_waiting(port, frame, 1'b0) >= QUEUE_LIMIT || backlog(port, frame) >= BACKLOG_LIMIT)
      return 1'b1;
    start = start_edge[port * MAX_RECORDS + frame];
    for (int i = frame - 1; i >= range_first[port]; i--) begin
      index = port * MAX_RECORDS + i;
      if (refused[index]) continue;
      if (sent_edge[index] != NEVER && sent_edge[index] + RELEASE_MARGIN <= start) break;
      held++;
      words += (in_length[index] + 32 * start_region[index] + 63) / 64;
    end
    return held >= HELD_LIMIT || words >= HOLD_WORDS;
  endfunction

  // A refused frame is one drop event, whatever the pipe would have done with it.
  function automatic void refuse(int port, int frame);
    int index;
    index = port * MAX_RECORDS + frame;
    refused[index] = 1'b1;
    if (outcome[index] != 1) drop_expect[port]++;
    if (outcome[index] == 3) error_expect[port]--;
    refusals[port]++;
    vector_next[port]++;
  endfunction

  // A frame that the slice must refuse is settled once every take up to its start edge is
  // seen. One that it may refuse is taken as refused once its vector would be past the
  // lane-wait limit. Frames are settled in order.
  function automatic void settle_refusals(int port);
    int index;
    while (vector_next[port] < range_end[port]) begin
      index = port * MAX_RECORDS + vector_next[port];
      if (start_edge[index] == NEVER || start_edge[index] + TAKE_TO_LANE > cycle_now) return;
      if (!refusal_required(port, vector_next[port]) &&
          (!refusal_allowed(port, vector_next[port]) ||
           cycle_now - GRANT_TO_LANE - ready_edge(port, index) < LANE_WAIT_LIMIT)) return;
      refuse(port, vector_next[port]);
    end
  endfunction

  // A vector for a frame that the bench settled as refused, found by its source address
  function automatic int refused_frame(int port, logic [511:0] data);
    int index;
    for (int j = vector_next[port] - 1; j >= range_first[port]; j--) begin
      index = port * MAX_RECORDS + j;
      if (!refused[index]) break;
      if (expected_vector(index)[135:88] == data[135:88]) return j;
    end
    return -1;
  endfunction

  // The frame that a vector belongs to, found by its source address among the frames that
  // have started and have no vector yet. A vector that matches none is checked against the
  // next frame.
  function automatic int vector_frame(int port, logic [511:0] data);
    int index;
    for (int j = vector_next[port]; j < range_end[port]; j++) begin
      index = port * MAX_RECORDS + j;
      if (start_edge[index] == NEVER || start_edge[index] >= cycle_now) break;
      if (expected_vector(index)[135:88] == data[135:88]) return j;
    end
    return vector_next[port];
  endfunction

  // A stored frame that the slice cuts never appears on tm<k>_*. When a frame starts there that
  // is not the one expected, its source address (output bytes 6 to 11, unique among the frames
  // in flight) names it, and the forwarded frames ahead of it count as cut, one drop event each.
  function automatic void skip_cut_frames(int port);
    int index;
    bit found;
    for (int j = out_next[port]; j < range_end[port]; j++) begin
      index = port * MAX_RECORDS + j;
      if (refused[index] || outcome[index] != 0) continue;
      if (take_edge[index] == NEVER) return;
      found = 1'b1;
      for (int b = 6; b < 12; b++)
        if (tm_data[port][8 * b +: 8] != expected_byte(port, index, b)) found = 1'b0;
      if (!found) continue;
      for (int i = out_next[port]; i < j; i++) begin
        index = port * MAX_RECORDS + i;
        if (refused[index] || outcome[index] != 0) continue;
        cut[index] = 1'b1;
        drop_expect[port]++;
        cuts[port]++;
      end
      out_next[port] = j;
      return;
    end
  endfunction

  // traffic-manager buses
  function automatic void check_tm(int port);
    int index;
    int position;
    int length;
    int count;
    bit ended;
    logic [511:0] want_data;
    logic [1:0] want_sop;
    logic [1:0] want_eop;
    logic [11:0] want_bytes;

    if (!tm_valid[port]) begin
      if (tm_sop[port] != 0 || tm_eop[port] != 0 || tm_bytes[port] != 0 || tm_data[port] != 0)
        fail($sformatf("tm%0d: sop %b eop %b bytes %h or data not zero while tm%0d_valid is low",
                       port, tm_sop[port], tm_eop[port], tm_bytes[port], port));
      return;
    end
    if (in_quiet_window()) begin
      fail($sformatf("tm%0d_valid high while the core is in reset", port));
      return;
    end
    if (!out_open[port]) begin
      out_next[port] = next_forwarded(port, out_next[port]);
      if (count_cuts) skip_cut_frames(port);
      if (out_next[port] >= range_end[port]) begin
        fail($sformatf("tm%0d: a word arrived when no frame was expected (sop %b)", port, tm_sop[port]));
        return;
      end
      out_open[port] = 1'b1;
      out_position[port] = 0;
      out_start_edge[port * MAX_RECORDS + out_next[port]] = cycle_now;
    end

    // expected word: starts in region 0, region 1 idle after an end in region 0
    index = port * MAX_RECORDS + out_next[port];
    length = expected_length(index);
    position = out_position[port];
    want_data = '0;
    want_sop = '0;
    want_eop = '0;
    want_bytes = '0;
    ended = 1'b0;
    for (int r = 0; r < 2; r++) begin
      if (ended) break;
      if (position == 0) want_sop[r] = 1'b1;
      count = (length - position < 32) ? length - position : 32;
      for (int b = 0; b < count; b++)
        want_data[256 * r + 8 * b +: 8] = expected_byte(port, index, position + b);
      if (length - position <= 32) begin
        want_eop[r] = 1'b1;
        want_bytes[6 * r +: 6] = 6'(length - position);
        ended = 1'b1;
      end
      position += count;
    end

    if (tm_sop[port] != want_sop || tm_eop[port] != want_eop || tm_bytes[port] != want_bytes ||
        tm_data[port] != want_data) begin
      string detail;
      detail = $sformatf("tm%0d: %s, output bytes %0d.., length %0d: sop %b/%b eop %b/%b bytes %h/%h",
                         port, frame_name(port, out_next[port]), out_position[port], length,
                         tm_sop[port], want_sop, tm_eop[port], want_eop, tm_bytes[port], want_bytes);
      for (int b = 0; b < 64; b++)
        if (tm_data[port][8 * b +: 8] != want_data[8 * b +: 8]) begin
          detail = {detail, $sformatf(", first data difference at bus byte %0d: got %h expected %h",
                                      b, tm_data[port][8 * b +: 8], want_data[8 * b +: 8])};
          break;
        end
      fail({detail, " (got/expected)"});
    end
    out_position[port] = position;
    if (ended) begin
      sent_edge[index] = cycle_now;
      out_open[port] = 1'b0;
      out_next[port]++;
      delivered[port]++;
    end
  endfunction

  function automatic void report_vector(int lane, int port, int frame, logic [511:0] got,
                                        logic [511:0] want);
    string detail;
    logic [127:0] got_field;
    logic [127:0] want_field;
    detail = $sformatf("pipe_tx%0d: vector of %s differs:", lane, frame_name(port, frame));
    for (int f = 0; f < FIELD_COUNT; f++) begin
      got_field = 128'(got >> FIELD_LSB[f]) & ((128'd1 << FIELD_WIDTH[f]) - 1);
      want_field = 128'(want >> FIELD_LSB[f]) & ((128'd1 << FIELD_WIDTH[f]) - 1);
      if (got_field != want_field)
        detail = {detail, $sformatf(" %s got %0h expected %0h;", field_name[f], got_field, want_field)};
    end
    fail(detail);
  endfunction

  // a port certain to be a candidate in the grant cycle
  function automatic bit port_certain(int k, longint grant_cycle);
    int index;
    if (lane_used_last[k] || vector_next[k] >= range_end[k]) return 1'b0;
    index = k * MAX_RECORDS + vector_next[k];
    if (start_edge[index] == NEVER || ready_edge(k, index) > grant_cycle) return 1'b0;
    return !refusal_allowed(k, vector_next[k]);
  endfunction

  // Round robin must grant every port that is certainly offering. A port is certain when its
  // next frame cannot have been refused and the frame's ready edge has passed. A vector that
  // waits only for the pacing is offered from the due edge on. The real candidates can only be
  // more, so lane 0 may not be later in the order than the first certain port and lane 1 not
  // later than the second.
  function automatic void check_grants();
    longint grant_cycle;
    int distance;
    int due_count;
    int due_port [2];
    int due_distance [2];
    int lane_distance;

    // The arbiter clears two edges after the reset is sampled, so the grants of the cycle
    // before still count.
    grant_cycle = cycle_now - GRANT_TO_LANE;
    if (core_in_reset && grant_cycle >= reset_low_edge + 2) return;
    due_count = 0;
    due_distance[0] = PORTS;
    due_distance[1] = PORTS;
    for (int step = 1; step <= PORTS; step++) begin
      int k;
      k = (last_granted + step) % PORTS;
      if (!port_certain(k, grant_cycle)) continue;
      distance = step - 1;
      if (due_count < 2) begin
        due_port[due_count] = k;
        due_distance[due_count] = distance;
      end
      due_count++;
    end

    for (int lane = 0; lane < LANES && lane < due_count; lane++) begin
      lane_distance = (int'(pipe_tx_port[lane]) - last_granted + 2 * PORTS - 1) % PORTS;
      if (!pipe_tx_valid[lane] || lane_distance > due_distance[lane])
        fail($sformatf("pipe_tx%0d: the vector of %s, offered by cycle %0d, was due on this lane (last granted %0d) but the lane carries %s",
                       lane, frame_name(due_port[lane], vector_next[due_port[lane]]),
                       ready_edge(due_port[lane], due_port[lane] * MAX_RECORDS + vector_next[due_port[lane]]),
                       last_granted, pipe_tx_valid[lane] ? $sformatf("port %0d", pipe_tx_port[lane]) : "nothing"));
    end
  endfunction

  // vector lanes and the pipe's intake
  function automatic void check_lanes();
    bit used [PORTS];
    int port;
    int frame;
    int index;
    longint ready_cycle;
    longint lane_wait;
    logic [511:0] want;
    int pointer;

    check_grants();
    pointer = last_granted;
    for (int k = 0; k < PORTS; k++) used[k] = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!pipe_tx_valid[lane]) begin
        if (pipe_tx_port[lane] != 0 || pipe_tx_tag[lane] != 0 || pipe_tx_data[lane] != 0)
          fail($sformatf("pipe_tx%0d: port, tag or data not zero while the lane is idle", lane));
        continue;
      end
      if (in_lane_quiet_window()) begin
        fail($sformatf("pipe_tx%0d_valid high while the core is in reset", lane));
        continue;
      end
      if (lane == 1 && !pipe_tx_valid[0])
        fail("pipe_tx1 carries a vector while pipe_tx0 is idle");
      port = int'(pipe_tx_port[lane]);
      if (used[port])
        fail($sformatf("port %0d on both lanes in one cycle", port));
      if (lane_used_last[port])
        fail($sformatf("port %0d granted in two consecutive cycles", port));
      used[port] = 1'b1;

      // round-robin order, counted from the slice after the last one granted
      if (lane == 1 && (int'(pipe_tx_port[0]) - pointer + 2 * PORTS - 1) % PORTS >
                       (port - pointer + 2 * PORTS - 1) % PORTS)
        fail($sformatf("lanes out of round-robin order: port %0d on lane 0, port %0d on lane 1, last granted %0d",
                       pipe_tx_port[0], port, pointer));
      last_granted = port;

      if (vector_next[port] >= range_end[port]) begin
        fail($sformatf("pipe_tx%0d: vector for port %0d (tag %0d) when none was expected", lane,
                       port, pipe_tx_tag[lane]));
        continue;
      end

      // frames skipped over were refused at admission, and the frame of the vector was admitted
      frame = refused_frame(port, pipe_tx_data[lane]);
      if (frame >= 0) begin
        fail($sformatf("pipe_tx%0d: %s was admitted, but the slice had to refuse it (%0d vectors waiting, backlog %0d)",
                       lane, frame_name(port, frame), vectors_waiting(port, frame, 1'b1),
                       backlog(port, frame)));
        continue;
      end
      frame = vector_frame(port, pipe_tx_data[lane]);
      while (vector_next[port] < frame) begin
        if (!refusal_allowed(port, vector_next[port]))
          fail($sformatf("pipe_tx%0d: %s has no vector, but the slice had to admit it (%0d vectors waiting, backlog %0d at its start)",
                         lane, frame_name(port, vector_next[port]),
                         vectors_waiting(port, vector_next[port], 1'b0), backlog(port, vector_next[port])));
        refuse(port, vector_next[port]);
      end
      if (refusal_required(port, frame))
        fail($sformatf("pipe_tx%0d: %s was admitted, but the slice had to refuse it (%0d vectors waiting, backlog %0d)",
                       lane, frame_name(port, frame), vectors_waiting(port, frame, 1'b1),
                       backlog(port, frame)));
      index = port * MAX_RECORDS + frame;
      want = expected_vector(index);
      if (int'(pipe_tx_tag[lane]) != tag_next[port])
        fail($sformatf("pipe_tx%0d: %s has tag %0d, expected %0d", lane, frame_name(port, frame),
                       pipe_tx_tag[lane], tag_next[port]));
      if (pipe_tx_data[lane] != want) report_vector(lane, port, frame, pipe_tx_data[lane], want);

      // The grant needs the vector offered in its own cycle, which the pacing allows from the
      // due edge on. A frame that the hold buffer cut before its take would be paced by its
      // stored bytes, which the bench does not know, so a cut frame ahead fails this too.
      if (cycle_now - GRANT_TO_LANE < due_edge[port])
        fail($sformatf("pipe_tx%0d: the vector of %s was granted in cycle %0d, before its due edge %0d",
                       lane, frame_name(port, frame), cycle_now - GRANT_TO_LANE, due_edge[port]));

      // wait for a lane, from the latest of the parse bound, the due edge and the port's
      // previous vector
      ready_cycle = ready_edge(port, index);
      lane_wait = cycle_now - GRANT_TO_LANE - ready_cycle;
      if (lane_wait > max_lane_wait) max_lane_wait = lane_wait;
      if (lane_wait > LANE_WAIT_LIMIT)
        fail($sformatf("pipe_tx%0d: %s waited %0d cycles for a lane, limit %0d", lane,
                       frame_name(port, frame), lane_wait, LANE_WAIT_LIMIT));
      // the take moves the due edge to max(take - 4, D) + P
      take_edge[index] = cycle_now - TAKE_TO_LANE;
      due_before[index] = due_edge[port];
      due_edge[port] = due_after(due_edge[port], take_edge[index],
                                 pacing_cycles(port, frame, in_length[index]));
      last_take_edge[port] = take_edge[index];
      vector_next[port]++;
      tag_next[port] = (tag_next[port] + 1) % TAGS;

      // the pipe takes the vector and returns it after its latency
      if (!core_in_reset) begin
        int slot;
        slot = int'((cycle_now + latency) % DELAY_SLOTS);
        delay_valid[slot][lane] = 1'b1;
        delay_port[slot][lane] = pipe_tx_port[lane];
        delay_tag[slot][lane] = pipe_tx_tag[lane];
        delay_data[slot][lane] = returned_vector(pipe_tx_data[lane], returned[index]);
        pipe_pending++;
      end
    end
    for (int k = 0; k < PORTS; k++) lane_used_last[k] = used[k];
  endfunction

  function automatic void flush_pipe();
    for (int slot = 0; slot < DELAY_SLOTS; slot++)
      for (int lane = 0; lane < LANES; lane++) delay_valid[slot][lane] = 1'b0;
    pipe_pending = 0;
  endfunction

  function automatic void drive_pipe();
    int slot;
    int port;
    bit present [LANES];
    logic [511:0] data;

    slot = int'(cycle_now % DELAY_SLOTS);
    for (int lane = 0; lane < LANES; lane++) begin
      present[lane] = delay_valid[slot][lane];
      if (present[lane]) begin
        pipe_rx_valid[lane] <= 1'b1;
        pipe_rx_port[lane] <= delay_port[slot][lane];
        pipe_rx_tag[lane] <= delay_tag[slot][lane];
        pipe_rx_data[lane] <= delay_data[slot][lane];
        delay_valid[slot][lane] = 1'b0;
        pipe_pending--;
      end else begin
        pipe_rx_valid[lane] <= 1'b0;
        pipe_rx_port[lane] <= '0;
        pipe_rx_tag[lane] <= '0;
        pipe_rx_data[lane] <= '0;
      end
    end

    // Faulty pipe: a second vector for the lane-0 port on lane 1. It carries the next tag and
    // the drop bit, so a distributor that passed it on would drop the port's next frame.
    if (core_in_reset || !present[0] || present[1]) return;
    port = int'(delay_port[slot][0]);
    if (inject_left[port] == 0 || cycle_now < inject_after[port]) return;
    data = delay_data[slot][0];
    data[32] = 1'b1;
    data[87:40] = ~data[87:40];
    pipe_rx_valid[1] <= 1'b1;
    pipe_rx_port[1] <= delay_port[slot][0];
    pipe_rx_tag[1] <= delay_tag[slot][0] + 6'd1;
    pipe_rx_data[1] <= data;
    inject_left[port]--;
    inject_after[port] = cycle_now + 50;
    error_expect[port]++;
  endfunction

  // MAC buses

  // A 400G MAC at line rate: the frame arrives 20 bytes of preamble and gap after the end of
  // the one before on the wire, at 25 bytes a region, and starts in the first region that
  // begins at or after its arrival and after the previous frame's last region. The start
  // region found here replaces the record's.
  function automatic longint arrival_start(int port, longint previous_end);
    int index;
    longint start;
    index = port * MAX_RECORDS + drive_next[port];
    start = (wire_next[port] + WIRE_REGION_BYTES - 1) / WIRE_REGION_BYTES;
    if (start <= previous_end) start = previous_end + 1;
    start_region[index] = int'(start % 2);
    wire_next[port] += in_length[index] + WIRE_EXTRA_BYTES;
    return start;
  endfunction

  // Frame i of a range starts in region 1 of word ceil(t0 + T i), T being the line time of its
  // length and t0 the port's stagger, so it shares the word of an end in region 0.
  function automatic longint region_1_start(int port, longint previous_end);
    int index;
    longint start;
    index = port * MAX_RECORDS + drive_next[port];
    start = 2 * ((wire_next[port] + 2 * WIRE_REGION_BYTES - 1) / (2 * WIRE_REGION_BYTES)) + 1;
    if (start <= previous_end)
      give_up($sformatf("%s: a region-1 start at line rate overlaps the frame before",
                        frame_name(port, drive_next[port])));
    start_region[index] = 1;
    wire_next[port] += in_length[index] + WIRE_EXTRA_BYTES;
    return start;
  endfunction

  function automatic longint next_start(int port, longint previous_end, int idle, int region);
    longint start;
    longint end_word;
    int burst;

    if (drive_line_rate) return arrival_start(port, previous_end);
    if (drive_region_1) return region_1_start(port, previous_end);

    // bursts: a port starts its frames in region 0 of the first word of its own bursts
    if (burst_count != 0) begin
      burst = int'((previous_end + 2 * BURST_WORDS) / (2 * BURST_WORDS));
      while (burst < burst_count && !burst_ports[burst][port]) burst++;
      return (burst < burst_count) ? 2 * BURST_WORDS * longint'(burst) : NEVER;
    end

    if (idle == 0) begin
      start = previous_end + 1;
      if (start % 2 != region) start++;
    end else begin
      end_word = (previous_end < 0) ? -1 : previous_end / 2;
      start = 2 * (end_word + 1 + idle) + region;
    end

    // optional pacing, so that a port never offers vectors faster than its share of the lanes
    if (start / 2 < drive_last_start[port] + start_gap)
      start = 2 * (drive_last_start[port] + start_gap) + region;
    return start;
  endfunction

  function automatic void drive_mac(int port);
    logic [511:0] data;
    logic [1:0] sop;
    logic [1:0] eop;
    logic [11:0] bytes;
    bit valid;
    int index;
    longint region_number;
    int piece;
    int count;
    int regions;

    data = '0;
    sop = '0;
    eop = '0;
    bytes = '0;
    valid = 1'b0;

    if (cycle_now == junk_at) begin
      // one-word 60-byte frame in the last word the slices must not take
      index = port * MAX_RECORDS + request_first[port];
      for (int b = 0; b < 60; b++) data[8 * b +: 8] = in_bytes[port * MAX_BYTES + in_offset[index] + b];
      data[8 * 11 +: 8] = ~data[8 * 11 +: 8];
      sop = 2'b01;
      eop = 2'b10;
      bytes = {6'd28, 6'd0};
      valid = 1'b1;
    end else if (drive_active[port]) begin
      for (int r = 0; r < 2; r++) begin
        if (!drive_active[port]) break;
        region_number = 2 * drive_word[port] + r;
        if (region_number < drive_start[port]) continue;
        index = port * MAX_RECORDS + drive_next[port];
        piece = int'(region_number - drive_start[port]);
        regions = (in_length[index] + 31) / 32;
        count = (in_length[index] - 32 * piece < 32) ? in_length[index] - 32 * piece : 32;
        valid = 1'b1;
        if (piece == 0) begin
          sop[r] = 1'b1;
          start_edge[index] = cycle_now;
          drive_last_start[port] = drive_word[port];
        end
        for (int b = 0; b < count; b++)
          data[256 * r + 8 * b +: 8] = in_bytes[port * MAX_BYTES + in_offset[index] + 32 * piece + b];
        if (piece == regions - 1) begin
          eop[r] = 1'b1;
          bytes[6 * r +: 6] = 6'(count);
          offered[port]++;
          drive_next[port]++;
          if (drive_next[port] >= drive_end[port]) drive_active[port] = 1'b0;
          else begin
            index = port * MAX_RECORDS + drive_next[port];
            drive_start[port] = next_start(port, region_number, drive_packed[port] ? 0 : idle_words[index],
                                           start_region[index]);
          end
        end
      end
      drive_word[port]++;
    end

    mac_valid[port] <= valid;
    mac_sop[port] <= sop;
    mac_eop[port] <= eop;
    mac_bytes[port] <= bytes;
    mac_data[port] <= data;
  endfunction

  // A new range of frames on each port starts its scoreboard and its driver together.
  function automatic void start_ranges();
    int index;
    for (int k = 0; k < PORTS; k++) begin
      if (request_end[k] <= request_first[k]) continue;
      range_first[k] = request_first[k];
      range_end[k] = request_end[k];
      vector_next[k] = request_first[k];
      out_next[k] = request_first[k];
      out_open[k] = 1'b0;
      last_take_edge[k] = -NEVER;
      range_due[k] = due_edge[k];
      for (int j = request_first[k]; j < request_end[k]; j++) begin
        index = k * MAX_RECORDS + j;
        start_edge[index] = NEVER;
        take_edge[index] = NEVER;
        sent_edge[index] = NEVER;
        refused[index] = 1'b0;
        cut[index] = 1'b0;
        due_before[index] = -NEVER;
        if (burst_count != 0) start_region[index] = 0;
        empty_table[index] = range_request_empty_table;
        if (empty_table[index] && (outcome[index] != 0 || returned[index][148:144] != 0))
          give_up($sformatf("%s: only forwarded frames without VLAN edits can run on an empty table",
                            frame_name(k, j)));
        if (outcome[index] == 1) drop_expect[k]++;
        if (outcome[index] == 3) error_expect[k]++;
      end
      drive_active[k] = 1'b1;
      drive_next[k] = request_first[k];
      drive_end[k] = request_end[k];
      drive_word[k] = -start_delay[k];
      wire_next[k] = WIRE_STAGGER_BYTES * k;
      index = k * MAX_RECORDS + request_first[k];
      drive_last_start[k] = -NEVER;
      drive_start[k] = next_start(k, -1, (drive_immediate[k] || drive_packed[k]) ? 0 : idle_words[index],
                                  start_region[index]);
    end
    range_request = 1'b0;
  endfunction

  // the drain watch, requested by the sequence
  bit drain_request = 1'b0;
  int drain_limit = 0;
  int drain_waited = 0;

  function automatic bit drained();
    if (range_request || pipe_pending != 0) return 1'b0;
    for (int k = 0; k < PORTS; k++)
      if (drive_active[k] || vector_next[k] < range_end[k] || out_open[k] ||
          next_forwarded(k, out_next[k]) < range_end[k]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void watch_drain();
    if (drained()) begin
      drain_request = 1'b0;
      return;
    end
    drain_waited++;
    if (drain_waited <= drain_limit) return;
    for (int k = 0; k < PORTS; k++) begin
      if (vector_next[k] < range_end[k])
        fail($sformatf("no vector seen for %s", frame_name(k, vector_next[k])));
      else if (out_open[k] || next_forwarded(k, out_next[k]) < range_end[k])
        fail($sformatf("%s not delivered on tm%0d (%0d bytes seen)",
                       frame_name(k, next_forwarded(k, out_next[k])), k, out_open[k] ? out_position[k] : 0));
    end
    give_up("traffic did not drain");
  endfunction

  function automatic void abandon_traffic();
    last_granted = PORTS - 1;
    for (int k = 0; k < PORTS; k++) begin
      vector_next[k] = range_end[k];
      out_next[k] = range_end[k];
      out_open[k] = 1'b0;
      tag_next[k] = 0;
      due_edge[k] = -NEVER;
      lane_used_last[k] = 1'b0;
      drop_expect[k] = 0;
      error_expect[k] = 0;
    end
  endfunction

  // Everything on the core side happens at the falling edge: outputs of the cycle are
  // sampled and inputs for the next rising edge are driven.
  always @(negedge core_clk) begin
    cycle_now = edge_count + 1;
    if (cycle_now == 10) checks_on = 1'b1;

    // core reset
    if (cycle_now == reset_edge) core_reset_hold = 1'b1;
    if (core_reset_hold && !core_in_reset) begin
      core_rst_n <= 1'b0;
      core_in_reset = 1'b1;
      reset_low_edge = cycle_now;
      quiet_from = cycle_now + reset_quiet;
      lane_quiet_from = cycle_now + lane_quiet;
      quiet_to = NEVER;
      abandon_at = cycle_now + 6;
      flush_pipe();
      for (int k = 0; k < PORTS; k++) drive_active[k] = 1'b0;
    end else if (!core_reset_hold && core_in_reset) begin
      core_rst_n <= 1'b1;
      core_in_reset = 1'b0;
      quiet_to = cycle_now + 2;
      if (range_request && range_request_after_reset) begin
        junk_at = cycle_now + 2;
        range_request_at = cycle_now + 3;
      end
    end
    if (cycle_now == abandon_at) abandon_traffic();

    // ports that the arbiter would have granted in its first cycle in reset, counted before
    // this cycle's lanes move the scoreboard on
    if (cycle_now == reset_edge + 5) begin
      backlog_ports = 0;
      for (int k = 0; k < PORTS; k++) backlog_ports += int'(port_certain(k, reset_edge + 2));
    end

    if (checks_on) begin
      for (int k = 0; k < PORTS; k++) check_tm(k);
      check_lanes();
      if (!core_in_reset) for (int k = 0; k < PORTS; k++) settle_refusals(k);
    end else if (in_lane_quiet_window()) begin
      // The lane registers may power up holding a vector. Edge 1 is the first to sample
      // core_rst_n low, so the lanes are checked from cycle 6, ahead of everything else.
      check_lanes();
    end

    drive_pipe();

    if (range_request && cycle_now >= range_request_at) start_ranges();
    for (int k = 0; k < PORTS; k++) drive_mac(k);
    if (drain_request) watch_drain();
  end

  // AHB-Lite master
  localparam int MAX_ITEMS = 256;
  localparam int CHECK_NONE = 0;
  localparam int CHECK_OKAY = 1;
  localparam int CHECK_ERROR = 2;

  // queued transfers; a read checked for OKAY expects its write data field as read data
  int         item_count = 0;
  bit         item_sel [MAX_ITEMS];
  bit [1:0]   item_trans [MAX_ITEMS];
  bit         item_write [MAX_ITEMS];
  bit [2:0]   item_size [MAX_ITEMS];
  bit [15:0]  item_addr [MAX_ITEMS];
  bit [31:0]  item_wdata [MAX_ITEMS];
  int         item_check [MAX_ITEMS];
  bit         item_done [MAX_ITEMS];
  bit         item_resp [MAX_ITEMS];
  bit [31:0]  item_rdata [MAX_ITEMS];
  longint     item_accept [MAX_ITEMS];

  longint hclk_edges = 0;
  bit ahb_checks_on = 1'b0;
  bit ahb_idle_phase = 1'b1;

  always @(posedge hclk) hclk_edges <= hclk_edges + 1;

  // A data phase with no transfer behind it must end at once with OKAY.
  always @(posedge hclk) begin
    if (!hresetn) ahb_idle_phase <= 1'b1;
    else begin
      if (ahb_checks_on && ahb_idle_phase && (hreadyout != 1'b1 || hresp != 1'b0))
        fail($sformatf("AHB: hreadyout %b hresp %b in a data phase without a transfer", hreadyout, hresp));
      if (hreadyout) ahb_idle_phase <= !(hsel && htrans[1]);
    end
  end

  // hrdata may change only in the data phase of a read
  bit ahb_read_phase = 1'b0;
  bit hrdata_known = 1'b0;
  logic [31:0] hrdata_last;

  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_read_phase <= 1'b0;
      hrdata_known <= 1'b0;
    end else begin
      if (ahb_checks_on && hrdata_known && !ahb_read_phase && hrdata !== hrdata_last)
        fail($sformatf("AHB: hrdata changed from %h to %h outside the data phase of a read",
                       hrdata_last, hrdata));
      if (hreadyout) ahb_read_phase <= hsel && htrans[1] && !hwrite;
      hrdata_known <= 1'b1;
    end
    hrdata_last <= hrdata;
  end

  function automatic void ahb_queue(bit sel, bit [1:0] trans, bit write, bit [2:0] size,
                                    bit [15:0] addr, bit [31:0] wdata, int check);
    if (item_count == MAX_ITEMS) give_up("AHB: too many queued transfers");
    item_sel[item_count] = sel;
    item_trans[item_count] = trans;
    item_write[item_count] = write;
    item_size[item_count] = size;
    item_addr[item_count] = addr;
    item_wdata[item_count] = wdata;
    item_check[item_count] = check;
    item_done[item_count] = 1'b0;
    item_resp[item_count] = 1'b0;
    item_rdata[item_count] = '0;
    item_accept[item_count] = 0;
    item_count++;
  endfunction

  function automatic void ahb_present(int index);
    if (index < item_count) begin
      hsel <= item_sel[index];
      htrans <= item_trans[index];
      hwrite <= item_write[index];
      hsize <= item_size[index];
      haddr <= item_addr[index];
    end else begin
      hsel <= 1'b0;
      htrans <= HTRANS_IDLE;
      hwrite <= 1'b0;
      hsize <= '0;
      haddr <= '0;
    end
  endfunction

  // Runs the queued transfers back to back, its first address phase driven at once. A transfer
  // cut off by hresetn stays not done.
  task automatic ahb_execute();
    int address_index;
    int data_index;
    int waits;
    bit error_first;
    bit ready;
    bit response;
    logic [31:0] read_data;

    address_index = 0;
    data_index = -1;
    waits = 0;
    error_first = 1'b0;
    ahb_present(0);
    hwdata <= '0;
    while (address_index < item_count || data_index >= 0) begin
      @(posedge hclk);
      ready = hreadyout;
      response = hresp;
      read_data = hrdata;
      if (!hresetn) begin
        @(negedge hclk);
        ahb_present(item_count);
        return;
      end

      if (!ready) begin
        waits++;
        if (waits > AHB_WAIT_LIMIT) give_up("AHB: transfer hung in wait states");
      end
      if (data_index >= 0) begin
        if (!ready) begin
          if (response) begin
            if (error_first) fail($sformatf("AHB %h: ERROR held with hreadyout low for two cycles",
                                            item_addr[data_index]));
            error_first = 1'b1;
          end else if (error_first)
            fail($sformatf("AHB %h: hresp fell between the two ERROR cycles", item_addr[data_index]));
        end else begin
          if (response && !error_first)
            fail($sformatf("AHB %h: ERROR without its first cycle", item_addr[data_index]));
          if (!response && error_first)
            fail($sformatf("AHB %h: ERROR first cycle ended with OKAY", item_addr[data_index]));
          item_done[data_index] = 1'b1;
          item_resp[data_index] = response;
          item_rdata[data_index] = read_data;
          data_index = -1;
        end
      end
      if (ready) begin
        waits = 0;
        error_first = 1'b0;
        if (address_index < item_count) begin
          item_accept[address_index] = hclk_edges + 1;
          data_index = address_index;
          address_index++;
        end
      end

      if (address_index < item_count || data_index >= 0) begin
        @(negedge hclk);
        if (ready) begin
          ahb_present(address_index);
          hwdata <= (data_index >= 0 && item_write[data_index]) ? item_wdata[data_index] : '0;
        end
      end
    end
  endtask

  function automatic void check_items(string what);
    string kind;
    for (int i = 0; i < item_count; i++) begin
      if (item_write[i]) kind = $sformatf("write of %h (hsize %0d)", item_addr[i], item_size[i]);
      else kind = $sformatf("read of %h (hsize %0d)", item_addr[i], item_size[i]);
      if (item_check[i] == CHECK_NONE) continue;
      if (!item_done[i]) fail($sformatf("%s: %s cut off by hresetn", what, kind));
      else if (item_check[i] == CHECK_ERROR && !item_resp[i])
        fail($sformatf("%s: %s ended with OKAY, expected ERROR", what, kind));
      else if (item_check[i] == CHECK_OKAY && item_resp[i])
        fail($sformatf("%s: %s ended with ERROR", what, kind));
      else if (item_check[i] == CHECK_OKAY && !item_write[i] && item_rdata[i] != item_wdata[i])
        fail($sformatf("%s: %s gave %h, expected %h", what, kind, item_rdata[i], item_wdata[i]));
    end
  endfunction

  function automatic bit [15:0] table_address(int port, int entry);
    return 16'h0400 + 16'(64 * port + 4 * entry);
  endfunction

  function automatic bit [15:0] drop_address(int port);
    return 16'h0100 + 16'(8 * port);
  endfunction

  function automatic bit [15:0] error_address(int port);
    return 16'h0104 + 16'(8 * port);
  endfunction

  // Case loading and AHB traffic run in one service process, so that their code is compiled
  // once. A queue started at once is driven in the same time step, for the first cycle after
  // hresetn rises.
  typedef enum int {
    SERVICE_IDLE,
    SERVICE_LOAD_CASES,
    SERVICE_QUEUE,
    SERVICE_QUEUE_AT_ONCE,
    SERVICE_LOAD_TABLES,
    SERVICE_LOAD_VALID_ENTRIES,
    SERVICE_CHECK_TABLES,
    SERVICE_CHECK_COUNTERS
  } service_t;

  service_t service_request = SERVICE_IDLE;
  string service_what = "";

  initial begin
    forever begin
      wait (service_request != SERVICE_IDLE);
      case (service_request)
        SERVICE_LOAD_TABLES, SERVICE_LOAD_VALID_ENTRIES: begin
          item_count = 0;
          for (int k = 0; k < PORTS; k++)
            for (int e = 0; e < ENTRIES; e++)
              if (service_request == SERVICE_LOAD_TABLES || table_entry[k * ENTRIES + e] != 0)
                ahb_queue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, table_address(k, e),
                          {7'd0, table_entry[k * ENTRIES + e]}, CHECK_OKAY);
        end
        SERVICE_CHECK_TABLES: begin
          item_count = 0;
          for (int k = 0; k < PORTS; k++)
            for (int e = 0; e < ENTRIES; e++)
              ahb_queue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, table_address(k, e),
                        {7'd0, table_entry[k * ENTRIES + e]}, CHECK_OKAY);
        end
        SERVICE_CHECK_COUNTERS: begin
          item_count = 0;
          for (int k = 0; k < PORTS; k++) begin
            ahb_queue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, drop_address(k), drop_expect[k], CHECK_OKAY);
            ahb_queue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, error_address(k), error_expect[k], CHECK_OKAY);
          end
        end
        default: ;
      endcase
      if (service_request == SERVICE_LOAD_CASES) begin
        for (int k = 0; k < PORTS; k++) begin
          int source;
          source = k;
          for (int j = k - 1; j >= 0; j--) if (case_name[j] == case_name[k]) source = j;
          if (source == k) load_case(k, case_name[k]);
          else copy_case(k, source);
        end
      end else begin
        if (service_request != SERVICE_QUEUE_AT_ONCE) @(negedge hclk);
        ahb_execute();
        check_items(service_what);
      end
      service_request = SERVICE_IDLE;
    end
  end

  task automatic service(input service_t request, input string what);
    service_what = what;
    service_request = request;
    wait (service_request == SERVICE_IDLE);
  endtask

  task automatic expect_read(input bit [15:0] addr, input bit [31:0] value, input string what);
    item_count = 0;
    ahb_queue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, addr, value, CHECK_OKAY);
    service(SERVICE_QUEUE, what);
  endtask

  task automatic expect_write(input bit [15:0] addr, input bit [31:0] value, input string what);
    item_count = 0;
    ahb_queue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, addr, value, CHECK_OKAY);
    service(SERVICE_QUEUE, what);
  endtask

  task automatic expect_error(input bit write, input bit [2:0] size, input bit [15:0] addr,
                              input string what);
    item_count = 0;
    ahb_queue(1'b1, HTRANS_NONSEQ, write, size, addr, 32'h0155_aa55, CHECK_ERROR);
    service(SERVICE_QUEUE, what);
  endtask

  // The idle-phase monitor checks these: a transfer that is none must get a zero-wait OKAY.
  task automatic no_transfer(input bit sel, input bit [1:0] trans, input bit write,
                             input bit [15:0] addr);
    item_count = 0;
    ahb_queue(sel, trans, write, HSIZE_WORD, addr, 32'h01ff_ffff, CHECK_NONE);
    service(SERVICE_QUEUE, "no transfer");
  endtask

  task automatic read_register(input bit [15:0] addr, output bit resp, output bit [31:0] data);
    item_count = 0;
    ahb_queue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, addr, '0, CHECK_NONE);
    service(SERVICE_QUEUE, "read");
    if (!item_done[0]) give_up($sformatf("AHB: read of %h cut off by hresetn", addr));
    resp = item_resp[0];
    data = item_rdata[0];
  endtask

  // STATUS bits 31:1 read 0
  function automatic void check_status_word(bit [31:0] data, string what);
    if (data[31:1] != 0) fail($sformatf("%s: STATUS read %h, bits 31:1 not 0", what, data));
  endfunction

  task automatic expect_status(input bit value, input string what);
    bit resp;
    bit [31:0] data;
    read_register(ADDR_STATUS, resp, data);
    if (resp) fail($sformatf("%s: STATUS read ended with ERROR", what));
    else if (data != {31'd0, value}) fail($sformatf("%s: STATUS read %h, expected %h", what, data, {31'd0, value}));
  endtask

  task automatic wait_status(input bit value);
    bit resp;
    bit [31:0] data;
    for (int poll = 0; poll < STATUS_POLL_LIMIT; poll++) begin
      read_register(ADDR_STATUS, resp, data);
      if (resp) fail("STATUS read ended with ERROR");
      else check_status_word(data, "STATUS poll");
      if (data[0] == value) return;
    end
    give_up($sformatf("STATUS bit 0 did not become %0d", value));
  endtask

  task automatic load_cases();
    service(SERVICE_LOAD_CASES, "");
  endtask

  // sequencing helpers, all on the rising core edge so that the falling-edge process sees
  // settled requests
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic set_range(input int port, input int first, input int last);
    if (last > record_count[port]) give_up($sformatf("port %0d: case %s has only %0d frames", port,
                                                     case_name[port], record_count[port]));
    request_first[port] = first;
    request_end[port] = last;
  endtask

  task automatic launch(input bit empty, input bit after_reset);
    @(posedge core_clk);
    for (int k = 0; k < PORTS; k++) drive_immediate[k] = after_reset;
    range_request_empty_table = empty;
    range_request_after_reset = after_reset;
    range_request_at = after_reset ? NEVER : 0;
    range_request = 1'b1;
    if (!after_reset) while (range_request) @(posedge core_clk);
  endtask

  task automatic wait_drained(input int limit);
    @(posedge core_clk);
    drain_limit = limit;
    drain_waited = 0;
    drain_request = 1'b1;
    wait (!drain_request);

    // margin for the last events to reach the counters
    core_cycles(40);
  endtask

  task automatic core_reset(input bit asserted);
    @(posedge core_clk);
    core_reset_hold = asserted;
    while (core_in_reset != asserted) @(posedge core_clk);
  endtask

  // Both resets are low from time zero for longer than 16 cycles of either clock.
  task automatic power_on_reset();
    repeat (4) @(posedge hclk);
    ahb_checks_on = 1'b1;
    repeat (20) @(posedge hclk);
    @(negedge hclk);
    hresetn <= 1'b1;
    expect_read(ADDR_ID, ID_VALUE, "ID with the core in reset");
    expect_status(1'b0, "with the core in reset");
    expect_error(1'b0, HSIZE_WORD, drop_address(0), "DROP0 with the core in reset");
    core_reset(1'b0);
    wait_status(1'b1);
  endtask

  // runs
  task automatic run_workload();
    real traffic_start_ns;
    real traffic_end_ns;
    real lowest_gbps;
    real gbps;
    real span_ns;
    real bits;
    int total_offered;
    int total_delivered;
    int index;

    for (int k = 0; k < PORTS; k++) case_name[k] = $sformatf("workload_port%0d", k);
    load_cases();

    // reset left the other entries invalid, so only the valid ones are written
    service(SERVICE_LOAD_VALID_ENTRIES, "table load");
    core_cycles(20);
    for (int k = 0; k < PORTS; k++) set_range(k, 0, record_count[k]);
    launch(1'b0, 1'b0);
    traffic_start_ns = $realtime;
    service(SERVICE_CHECK_TABLES, "tables during traffic");
    wait_drained(3000);
    traffic_end_ns = $realtime;
    service(SERVICE_CHECK_COUNTERS, "counters after the workload");

    lowest_gbps = 1.0e9;
    total_offered = 0;
    total_delivered = 0;
    for (int k = 0; k < PORTS; k++) begin
      bits = 0.0;
      for (int j = 0; j < record_count[k]; j++)
        bits += 8.0 * (in_length[k * MAX_RECORDS + j] + 4 + 20);
      index = k * MAX_RECORDS + record_count[k] - 1;
      span_ns = (start_edge[index] - start_edge[k * MAX_RECORDS]) * period_ns +
                8.0 * (in_length[index] + 4 + 20) / 400.0;
      if (start_edge[index] - start_edge[k * MAX_RECORDS] < 2000)
        fail($sformatf("port %0d: workload offered for fewer than 2,000 cycles", k));
      gbps = bits / span_ns;
      if (gbps < lowest_gbps) lowest_gbps = gbps;
      total_offered += offered[k];
      total_delivered += delivered[k];
    end
    $display("FIGURE traffic_start_ns %0.1f", traffic_start_ns);
    $display("FIGURE traffic_end_ns %0.1f", traffic_end_ns);
    $display("FIGURE offered_gbps %0.2f", lowest_gbps);
    $display("FIGURE line_rate_pct %0.2f", 100.0 * total_delivered / total_offered);
    $display("FIGURE max_lane_wait_cycles %0d", max_lane_wait);
  endtask

  // Each length plays on all eight ports at line rate, placed as a MAC places frames by
  // their arrival, and drains before the next. A frame that is not delivered fails the run
  // once every length has given its figure.
  localparam int LINE_RATE_PHASES = 10;

  function automatic real line_cycles(int index);
    return real'(in_length[index] + WIRE_EXTRA_BYTES) / (2.0 * WIRE_REGION_BYTES);
  endfunction

  task automatic run_line_rate();
    string phases [LINE_RATE_PHASES] = '{"192", "193", "225", "229", "256", "257", "512", "1518",
                                         "9216", "mix"};
    string lossy;
    int offered_before [PORTS];
    int delivered_before [PORTS];
    int refused_before [PORTS];
    int lost;
    int region_1;
    int first;
    int last;
    int index;
    int lowest_port;
    bit phase_lost;
    real line_total;
    real line_time;
    real rate;
    real lowest;

    lossy = "";
    drive_line_rate = 1'b1;
    for (int phase = 0; phase < LINE_RATE_PHASES; phase++) begin
      for (int k = 0; k < PORTS; k++) case_name[k] = {"line_rate_", phases[phase]};
      load_cases();
      if (phase == 0) begin
        service(SERVICE_LOAD_VALID_ENTRIES, "table load");
        core_cycles(20);
      end

      line_total = 0.0;
      for (int j = 0; j < record_count[PORTS - 1]; j++)
        line_total += line_cycles((PORTS - 1) * MAX_RECORDS + j);
      for (int k = 0; k < PORTS; k++) begin
        offered_before[k] = offered[k];
        delivered_before[k] = delivered[k];
        refused_before[k] = refusals[k];
        set_range(k, 0, record_count[k]);
      end
      max_lane_wait = 0;
      launch(1'b0, 1'b0);
      wait_drained(int'(line_total) + 1000);
      service(SERVICE_CHECK_COUNTERS, {"counters after line rate ", phases[phase]});

      // Each port's rate runs from the tm start of its first delivered frame to that of its
      // last, against the line time of the delivered frames in between.
      lowest = 1.0e9;
      lowest_port = 0;
      region_1 = 0;
      phase_lost = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        first = -1;
        last = -1;
        line_time = 0.0;
        for (int j = 0; j < record_count[k]; j++) begin
          index = k * MAX_RECORDS + j;
          region_1 += start_region[index];
          if (sent_edge[index] == NEVER) continue;
          if (first < 0) first = j;
          if (last >= 0) line_time += line_cycles(k * MAX_RECORDS + last);
          last = j;
        end
        rate = 0.0;
        if (last > first)
          rate = 100.0 * line_time / real'(out_start_edge[k * MAX_RECORDS + last] -
                                            out_start_edge[k * MAX_RECORDS + first]);
        if (rate < lowest) begin
          lowest = rate;
          lowest_port = k;
        end

        lost = record_count[k] - (delivered[k] - delivered_before[k]);
        if (offered[k] - offered_before[k] != record_count[k] || lost != 0 ||
            refusals[k] != refused_before[k]) begin
          $display("line rate %s: port %0d offered %0d of %0d frames, lost %0d, %0d refused at admission",
                   phases[phase], k, offered[k] - offered_before[k], record_count[k], lost,
                   refusals[k] - refused_before[k]);
          phase_lost = 1'b1;
        end
      end
      if (phase_lost) lossy = {lossy, " ", phases[phase]};
      $display("line rate %s: %0d frames a port, %0.1f cycles of line time, %0d of %0d starts in region 1, longest lane wait %0d, lowest port %0d",
               phases[phase], record_count[0], line_total, region_1, PORTS * record_count[0],
               max_lane_wait, lowest_port);
      $display("FIGURE line_rate_pct_%s %0.2f", phases[phase], lowest);
    end
    drive_line_rate = 1'b0;
    if (lossy.len() != 0) fail($sformatf("frames lost at line rate:%s", lossy));
  endtask

  // Every start in region 1 at line rate, first with 225-byte frames on every port, then with
  // each port at its own length. Nothing may be lost at these lengths, and a loss or a counter
  // that misses its count fails the run once both phases have given their figures.
  localparam int REGION_1_PHASES = 2;
  localparam int REGION_1_FRAMES [REGION_1_PHASES] = '{2600, 2250};
  localparam int REGION_1_LENGTHS [PORTS] = '{200, 209, 218, 227, 231, 240, 251, 263};

  task automatic run_line_rate_region1();
    string misses;
    string phase_name;
    int offered_before [PORTS];
    int delivered_before [PORTS];
    int refused_before [PORTS];
    int cut_before [PORTS];
    int frames;
    int index;
    int lost;
    int lost_total;
    int first_lost;
    int drop_read;
    int error_read;
    longint longest;
    real line_total;

    misses = "";
    lost_total = 0;
    drive_region_1 = 1'b1;
    count_cuts = 1'b1;
    for (int phase = 0; phase < REGION_1_PHASES; phase++) begin
      phase_name = (phase == 0) ? "225 bytes on every port" : "a length for each port";
      for (int k = 0; k < PORTS; k++)
        case_name[k] = $sformatf("region1_%0d", (phase == 0) ? 225 : REGION_1_LENGTHS[k]);
      load_cases();
      if (phase == 0) begin
        service(SERVICE_LOAD_VALID_ENTRIES, "table load");
        core_cycles(20);
      end

      frames = REGION_1_FRAMES[phase];
      line_total = 0.0;
      for (int k = 0; k < PORTS; k++) begin
        repeat_case(k, frames);
        offered_before[k] = offered[k];
        delivered_before[k] = delivered[k];
        refused_before[k] = refusals[k];
        cut_before[k] = cuts[k];
        set_range(k, 0, frames);
        if (frames * line_cycles(k * MAX_RECORDS) > line_total)
          line_total = frames * line_cycles(k * MAX_RECORDS);
      end
      max_lane_wait = 0;
      launch(1'b0, 1'b0);
      wait_drained(int'(line_total) + 1000);

      // counters are read as figures and judged with the rest
      item_count = 0;
      for (int k = 0; k < PORTS; k++) begin
        ahb_queue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, drop_address(k), '0, CHECK_NONE);
        ahb_queue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, error_address(k), '0, CHECK_NONE);
      end
      service(SERVICE_QUEUE, "counters after line rate from region 1");

      $display("line rate from region 1, %s: %0d frames a port, %0.1f cycles of line time, longest lane wait %0d",
               phase_name, frames, line_total, max_lane_wait);
      for (int k = 0; k < PORTS; k++) begin
        longest = 0;
        first_lost = -1;
        for (int j = 0; j < frames; j++) begin
          index = k * MAX_RECORDS + j;
          if (take_edge[index] != NEVER && take_edge[index] - start_edge[index] > longest)
            longest = take_edge[index] - start_edge[index];
          if (first_lost < 0 && sent_edge[index] == NEVER) first_lost = j;
        end
        lost = offered[k] - offered_before[k] - (delivered[k] - delivered_before[k]);
        lost_total += lost;
        drop_read = item_resp[2 * k] ? -1 : int'(item_rdata[2 * k]);
        error_read = item_resp[2 * k + 1] ? -1 : int'(item_rdata[2 * k + 1]);
        $display("  port %0d, %0d bytes: offered %0d, delivered %0d, dropped %0d (%0d cut after admission, %0d refused), DROP%0d %0d, ERROR%0d %0d, longest delay from start to take %0d cycles%s",
                 k, in_length[k * MAX_RECORDS], offered[k] - offered_before[k],
                 delivered[k] - delivered_before[k], lost, cuts[k] - cut_before[k],
                 refusals[k] - refused_before[k], k, drop_read, k, error_read, longest,
                 (first_lost < 0) ? "" : $sformatf(", first loss at frame %0d", first_lost));
        if (offered[k] - offered_before[k] != frames || lost != 0)
          misses = {misses, $sformatf(" port %0d lost %0d of %0d frames at %0d bytes;", k, lost,
                                      frames, in_length[k * MAX_RECORDS])};
        if (!item_done[2 * k] || !item_done[2 * k + 1] || drop_read != drop_expect[k] ||
            error_read != error_expect[k])
          misses = {misses, $sformatf(" DROP%0d read %0d and ERROR%0d %0d, expected %0d and %0d;",
                                      k, drop_read, k, error_read, drop_expect[k], error_expect[k])};
      end
    end
    drive_region_1 = 1'b0;
    count_cuts = 1'b0;
    $display("FIGURE region1_frames_lost %0d", lost_total);
    if (misses.len() != 0) fail({"line rate from region 1:", misses});
  endtask

  task automatic run_registers();
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_status(1'b1, "after reset");

    // reset values
    for (int k = 0; k < PORTS * ENTRIES; k++) table_entry[k] = '0;
    for (int k = 0; k < PORTS; k++) begin
      drop_expect[k] = 0;
      error_expect[k] = 0;
    end
    service(SERVICE_CHECK_TABLES, "tables after reset");
    service(SERVICE_CHECK_COUNTERS, "counters after reset");

    // every entry of every table, with upper bits that must be ignored
    item_count = 0;
    for (int k = 0; k < PORTS; k++)
      for (int e = 0; e < ENTRIES; e++) begin
        table_entry[k * ENTRIES + e] = 25'(32'h0123_4567 * (k * ENTRIES + e + 1)) ^ 25'h1a5_a5a5;
        ahb_queue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, table_address(k, e),
                  {7'h5b ^ 7'(e), table_entry[k * ENTRIES + e]}, CHECK_OKAY);
      end
    service(SERVICE_QUEUE, "table pattern write");
    service(SERVICE_CHECK_TABLES, "table pattern");

    // transfers that must end with ERROR: sizes, alignment, holes in the map, read-only
    for (int i = 0; i < REFUSED_COUNT; i++)
      expect_error(REFUSED_WRITE[i], REFUSED_SIZE[i], REFUSED_ADDR[i], "refused transfer");
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_status(1'b1, "after a write");

    // no transfer at all: IDLE, BUSY and unselected
    no_transfer(1'b1, HTRANS_IDLE, 1'b1, table_address(4, 4));
    no_transfer(1'b1, HTRANS_BUSY, 1'b1, table_address(4, 4));
    no_transfer(1'b0, HTRANS_NONSEQ, 1'b1, table_address(4, 4));
    no_transfer(1'b1, HTRANS_IDLE, 1'b0, 16'h0002);

    // none of these wrote an entry
    service(SERVICE_CHECK_TABLES, "tables after refused writes");

    // back to back, with transfers pipelined behind ERROR answers
    item_count = 0;
    ahb_queue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_ID, ID_VALUE, CHECK_OKAY);
    ahb_queue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, table_address(6, 9), 32'hfe00_1234, CHECK_OKAY);
    ahb_queue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, table_address(6, 9), 32'h0000_1234, CHECK_OKAY);
    ahb_queue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, 16'h0010, '0, CHECK_ERROR);
    ahb_queue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_STATUS, '0, CHECK_NONE);
    ahb_queue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_STATUS, '0, CHECK_ERROR);
    ahb_queue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, table_address(7, 15),
              {7'd0, table_entry[7 * ENTRIES + 15]}, CHECK_OKAY);
    service(SERVICE_QUEUE, "back-to-back transfers");
    if (item_resp[4] || item_rdata[4] != 32'd1) fail("back-to-back transfers: STATUS read after an ERROR");
    table_entry[6 * ENTRIES + 9] = 25'h0001234;

    // counter writes clear whatever the data
    for (int k = 0; k < PORTS; k++) begin
      expect_write(drop_address(k), 32'hffff_ffff, "DROP clear");
      expect_write(error_address(k), 32'h1234_5678, "ERROR clear");
    end
    service(SERVICE_CHECK_COUNTERS, "counters after clear");
  endtask

  // frames the pipe drops or returns with an invalid edit, at rates that differ by port
  function automatic void plan_pipe_faults(int port, int first, int last);
    int index;
    int tags;
    for (int j = first; j < last; j++) begin
      index = port * MAX_RECORDS + j;
      if (j % (3 + port) == 1) begin
        returned[index][144] = 1'b1;
        outcome[index] = 1;
      end else if (j % (5 + port) == 2) begin
        tags = int'(vector_want[index][2:1]);
        returned[index][144] = 1'b0;
        returned[index][146:145] = 2'(tags + 1);
        returned[index][148:147] = 2'd0;
        outcome[index] = 3;
      end
    end
  endfunction

  // ports of each burst, port 7 on the left
  localparam logic [PORTS-1:0] BURST_PLAN [11] = '{
    8'b0001_0000, 8'b0011_1111, 8'b0110_1111, 8'b1111_0101, 8'b1111_1001, 8'b0010_1110,
    8'b1100_1001, 8'b0001_0000, 8'b0111_0001, 8'b0010_0000, 8'b1110_0001};

  task automatic run_counters();
    for (int k = 0; k < PORTS; k++) case_name[k] = $sformatf("workload_port%0d", k);
    load_cases();
    for (int k = 0; k < PORTS; k++) begin
      plan_pipe_faults(k, 0, 100);
      set_range(k, 0, 100);
    end
    service(SERVICE_LOAD_TABLES, "table load");
    core_cycles(20);

    launch(1'b0, 1'b0);
    wait_drained(2000);
    service(SERVICE_CHECK_COUNTERS, "counters after the first pass");

    // clear half of the counters and see that the others keep their counts
    for (int k = 0; k < PORTS; k++)
      if (k % 2 == 0) begin
        expect_write(drop_address(k), 32'h0, "DROP clear");
        drop_expect[k] = 0;
      end else begin
        expect_write(error_address(k), 32'hffff_ffff, "ERROR clear");
        error_expect[k] = 0;
      end
    service(SERVICE_CHECK_COUNTERS, "counters after clearing half");
    for (int k = 0; k < PORTS; k++) begin
      expect_write(drop_address(k), 32'h5a5a_5a5a, "DROP clear");
      expect_write(error_address(k), 32'h0000_0001, "ERROR clear");
      drop_expect[k] = 0;
      error_expect[k] = 0;
    end
    service(SERVICE_CHECK_COUNTERS, "counters after clear");

    // The counters count again after a clear. This pass sends the frames in bursts, each port
    // of a burst starting a frame in the same word, so vectors wait for the lanes past their
    // parse bound. The plan puts the second grant of such a cycle on every port, some before
    // and some after the order wraps from port 7 to port 0. A burst of one port moves the
    // pointer there.
    for (int repeat_count = 0; repeat_count < 3; repeat_count++)
      foreach (BURST_PLAN[b]) burst_ports[burst_count++] = BURST_PLAN[b];
    for (int k = 0; k < PORTS; k++) begin
      int frames;
      frames = 0;
      for (int b = 0; b < burst_count; b++) frames += int'(burst_ports[b][k]);
      set_range(k, 0, frames);
    end
    launch(1'b0, 1'b0);
    wait_drained(2000);
    burst_count = 0;
    service(SERVICE_CHECK_COUNTERS, "counters after the second pass");
  endtask

  task automatic run_edits();
    string names [PORTS] = '{"basic", "vlan_edits", "checksum", "drop_bit",
                             "checksum", "basic", "drop_bit", "vlan_edits"};

    // These cases pack short frames tighter than two lanes can serve eight ports, and the
    // slices would then drop frames at admission. Starts are spread to 5 cycles or more.
    start_gap = 5;
    for (int k = 0; k < PORTS; k++) case_name[k] = names[k];
    load_cases();
    for (int k = 0; k < PORTS; k++) set_range(k, (k < 4) ? 0 : 7, record_count[k]);
    service(SERVICE_LOAD_TABLES, "table load");
    service(SERVICE_CHECK_TABLES, "tables before traffic");
    core_cycles(20);
    launch(1'b0, 1'b0);
    wait_drained(6000);
    service(SERVICE_CHECK_COUNTERS, "counters after the edits");
  endtask

  // Bus packing as the cases give it, with no spreading, on few enough ports that the lanes
  // keep up: 188-byte frames at line rate, starts in either region and pairs of short frames.
  // Port 7 plays its frames with no idle words, faster than the pacing lets its vectors out,
  // so its backlog reaches the limit and its slice must refuse frames at admission.
  task automatic run_packing();
    for (int k = 0; k < PORTS; k++) case_name[k] = (k == 5) ? "basic" : "back_to_back_188";
    load_cases();
    for (int k = 0; k < PORTS; k++)
      if (k inside {0, 3, 5, 7}) set_range(k, 0, record_count[k]);
    drive_packed[7] = 1'b1;
    service(SERVICE_LOAD_TABLES, "table load");
    core_cycles(20);
    launch(1'b0, 1'b0);
    wait_drained(3000);
    service(SERVICE_CHECK_COUNTERS, "counters after packing");
    if (refusals[7] == 0) fail("port 7: no frame was refused at full bus rate");
  endtask

  task automatic run_second_vector();
    // Starts 10 words apart and staggered by port leave lane 1 free often enough for the
    // injected vectors.
    for (int k = 0; k < PORTS; k++) case_name[k] = $sformatf("workload_port%0d", k);
    load_cases();
    start_gap = 10;
    for (int k = 0; k < PORTS; k++) begin
      set_range(k, 0, 80);
      start_delay[k] = k;
      inject_left[k] = k % 3 + 1;
    end
    service(SERVICE_LOAD_VALID_ENTRIES, "table load");
    core_cycles(20);
    launch(1'b0, 1'b0);
    wait_drained(2000);
    for (int k = 0; k < PORTS; k++)
      if (inject_left[k] != 0) fail($sformatf("port %0d: not every second vector was sent", k));
    service(SERVICE_CHECK_COUNTERS, "counters after second vectors");
  endtask

  task automatic run_hreset();
    bit resp;
    bit [31:0] data;
    bit [31:0] old_entry;
    bit [31:0] new_entry;
    longint first_edge;

    for (int k = 0; k < PORTS; k++) case_name[k] = $sformatf("workload_port%0d", k);
    load_cases();
    for (int k = 0; k < PORTS; k++) set_range(k, 0, 240);
    service(SERVICE_LOAD_VALID_ENTRIES, "table load");
    core_cycles(20);
    launch(1'b0, 1'b0);
    core_cycles(200);

    // Entries 14 and 15 are written with current protocol 14 and 15, which no lookup uses.
    // hresetn falls while a table write waits for the core side.
    new_entry = 32'h01e1_2345;
    item_count = 0;
    ahb_queue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, table_address(3, 14), new_entry, CHECK_NONE);
    fork
      service(SERVICE_QUEUE, "write cut by hresetn");
      begin
        repeat (2) @(negedge hclk);
        hresetn <= 1'b0;
      end
    join
    repeat (20) @(negedge hclk);

    // a write in the first cycle after hresetn rises, then a read
    old_entry = {7'd0, table_entry[5 * ENTRIES + 15]};
    hresetn <= 1'b1;
    first_edge = hclk_edges + 1;
    item_count = 0;
    ahb_queue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, table_address(5, 15), 32'h01f0_0f0f, CHECK_NONE);
    ahb_queue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_ID, ID_VALUE, CHECK_OKAY);
    service(SERVICE_QUEUE_AT_ONCE, "ID read after hresetn");
    if (item_accept[0] != first_edge)
      fail("AHB: the write in the first cycle after hresetn rose was not taken at that edge");

    // The write may meet STATUS bit 0 still low after hresetn and end with ERROR, but an OKAY
    // must have written the entry.
    wait_status(1'b1);
    if (!item_resp[0]) table_entry[5 * ENTRIES + 15] = 25'h1f0_0f0f;
    expect_read(table_address(5, 15), {7'd0, table_entry[5 * ENTRIES + 15]},
                "TABLE5_15 after a write in the first cycle after hresetn");

    read_register(table_address(3, 14), resp, data);
    if (resp) fail("TABLE3_14 read ended with ERROR");
    else if (data != new_entry && data != 32'd0)
      fail($sformatf("TABLE3_14 holds %h after a write cut by hresetn: neither old nor new", data));
    table_entry[3 * ENTRIES + 14] = data[24:0];

    // a read in the first cycle after hresetn rises
    core_cycles(40);
    @(negedge hclk);
    hresetn <= 1'b0;
    repeat (20) @(negedge hclk);
    hresetn <= 1'b1;
    first_edge = hclk_edges + 1;
    item_count = 0;
    ahb_queue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_ID, ID_VALUE, CHECK_OKAY);
    service(SERVICE_QUEUE_AT_ONCE, "ID read in the first cycle after hresetn");
    if (item_accept[0] != first_edge)
      fail("AHB: the read in the first cycle after hresetn rose was not taken at that edge");
    wait_status(1'b1);

    wait_drained(3000);
    service(SERVICE_CHECK_COUNTERS, "counters after hresetn");
    service(SERVICE_CHECK_TABLES, "tables after hresetn");
  endtask

  task automatic run_core_reset();
    longint asserted_at;
    int reset_cycles;
    logic [24:0] saved_entry [PORTS * ENTRIES];

    for (int k = 0; k < PORTS; k++) case_name[k] = $sformatf("workload_port%0d", k);
    load_cases();
    for (int k = 0; k < PORTS; k++) set_range(k, 0, 150);
    service(SERVICE_LOAD_VALID_ENTRIES, "table load");
    core_cycles(20);
    launch(1'b0, 1'b0);
    core_cycles(400);

    // The core side is in reset before this read reaches it, so it can only end when STATUS
    // bit 0 falls, with ERROR.
    core_reset(1'b1);
    asserted_at = edge_count;
    core_cycles(4);
    expect_error(1'b0, HSIZE_WORD, drop_address(2), "DROP2 read started as the core reset began");
    wait_status(1'b0);
    expect_error(1'b0, HSIZE_WORD, drop_address(3), "DROP3 in core reset");
    expect_error(1'b0, HSIZE_WORD, error_address(5), "ERROR5 in core reset");
    expect_error(1'b1, HSIZE_WORD, error_address(5), "ERROR5 clear in core reset");
    expect_error(1'b0, HSIZE_WORD, table_address(2, 1), "TABLE2_1 in core reset");
    expect_error(1'b1, HSIZE_WORD, table_address(2, 1), "TABLE2_1 write in core reset");
    expect_read(ADDR_ID, ID_VALUE, "ID in core reset");
    expect_status(1'b0, "in core reset");

    // hold for 16 cycles of both clocks at least, then resume at once on an empty table
    reset_cycles = int'(16.0 * 2.5 / period_ns) + 8;
    if (reset_cycles < 24) reset_cycles = 24;
    while (edge_count < asserted_at + reset_cycles) @(posedge core_clk);
    for (int k = 0; k < PORTS; k++) set_range(k, 150, 300);
    launch(1'b1, 1'b1);
    core_reset(1'b0);

    // A counter read at once after the release must end with ERROR while STATUS still reads 0.
    item_count = 0;
    ahb_queue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, drop_address(1), '0, CHECK_NONE);
    ahb_queue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_STATUS, '0, CHECK_NONE);
    service(SERVICE_QUEUE, "reads after core reset");
    if (item_resp[1]) fail("STATUS read after core reset ended with ERROR");
    else check_status_word(item_rdata[1], "STATUS read after core reset");
    if (item_rdata[1][0] == 1'b0 && !item_resp[0])
      fail("DROP1 read ended with OKAY before STATUS bit 0 rose");
    if (!item_resp[0] && item_rdata[0] != 32'd0)
      fail("DROP1 not cleared by core reset");
    wait_status(1'b1);

    // tables cleared, counters cleared, while the frames run
    for (int k = 0; k < PORTS * ENTRIES; k++) begin
      saved_entry[k] = table_entry[k];
      table_entry[k] = '0;
    end
    service(SERVICE_CHECK_TABLES, "tables after core reset");
    service(SERVICE_CHECK_COUNTERS, "counters after core reset");
    wait_drained(2000);
    service(SERVICE_CHECK_COUNTERS, "counters after traffic on the empty table");

    // the tables work again once reloaded
    for (int k = 0; k < PORTS * ENTRIES; k++) table_entry[k] = saved_entry[k];
    service(SERVICE_LOAD_VALID_ENTRIES, "table reload");
    core_cycles(20);
    for (int k = 0; k < PORTS; k++) set_range(k, 300, 330);
    launch(1'b0, 1'b0);
    wait_drained(2000);
    service(SERVICE_CHECK_COUNTERS, "counters after the reload");
  endtask

  // A core reset while more vectors wait than the lanes can take. Sampled low at edge e, the
  // reset clears the arbiter at e + 2 through the top's two stages, so the last grants are
  // decided in cycle e + 1, when every slice must offer, taken at e + 2 and leave in cycle
  // e + 4. From cycle e + 5 on the lanes must be idle, and from e + 4 on tm<k>_valid, since
  // the slices' outputs clear at e + 3.
  task automatic run_reset_backlog();
    longint last_bound;
    int reset_cycles;

    for (int k = 0; k < PORTS; k++) case_name[k] = $sformatf("workload_port%0d", k);
    load_cases();
    service(SERVICE_LOAD_VALID_ENTRIES, "table load");
    core_cycles(20);

    // every port starts a frame in the same word, so eight vectors meet two lanes
    burst_ports[0] = '1;
    burst_count = 1;
    for (int k = 0; k < PORTS; k++) set_range(k, 0, 1);
    reset_quiet = 4;
    launch(1'b0, 1'b0);

    last_bound = 0;
    for (int k = 0; k < PORTS; k++)
      if (offer_bound(k * MAX_RECORDS) > last_bound) last_bound = offer_bound(k * MAX_RECORDS);
    reset_edge = last_bound - 1;
    while (!core_in_reset) @(posedge core_clk);

    reset_cycles = int'(16.0 * 2.5 / period_ns) + 8;
    if (reset_cycles < 24) reset_cycles = 24;
    core_cycles(reset_cycles);
    core_reset(1'b0);
    wait_status(1'b1);
    burst_count = 0;

    $display("the core reset met %0d ports waiting for a lane", backlog_ports);
    if (backlog_ports < 1) fail("no port was waiting for a lane when the arbiter went into reset");
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("latency=%d", latency)) latency = 100;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    if (latency < 1 || latency > 100) give_up("+latency must be 1 to 100 cycles");
    $display("pdp_top_tb: test %s, pipe latency %0d cycles, core clock %0.3f ns", test, latency, period_ns);

    power_on_reset();
    case (test)
      "workload": run_workload();
      "line_rate": run_line_rate();
      "line_rate_region1": run_line_rate_region1();
      "registers": run_registers();
      "counters": run_counters();
      "edits": run_edits();
      "packing": run_packing();
      "second_vector": run_second_vector();
      "hreset": run_hreset();
      "core_reset": run_core_reset();
      "reset_backlog": run_reset_backlog();
      default: give_up($sformatf("unknown test %s", test));
    endcase

    // BENCH FAIL stays the last line when a run has already failed
    for (int k = 0; k < PORTS; k++)
      if (refusals[k] != 0 && !stopping) $display("port %0d: %0d frames refused at admission", k, refusals[k]);
    if (error_count == 0) $display("BENCH PASS");
    else if (!stopping) $display("BENCH FAIL");
    $finish;
  end

endmodule
