// Bittern-PDP shared widths, protocol codes and vector field positions
package pdp_pkg;

  // frame bus
  localparam int REGIONS = 2;
  localparam int REGION_BYTES = 32;
  localparam int BUS_BITS = 512;
  localparam int MIN_FRAME_BYTES = 60;
  localparam int MAX_FRAME_BYTES = 9212;

  // frame tags and buffers
  localparam int TAG_BITS = 6;
  localparam int FRAMES_IN_FLIGHT = 64;
  localparam int HOLD_WORDS = 128;
  localparam int HOLD_ADDR_BITS = 7;
  localparam int VECTOR_QUEUE_DEPTH = 8;
  localparam int RETURN_QUEUE_DEPTH = 8;
  localparam int VECTOR_TIMEOUT_CYCLES = 256;

  // vector pacing and admission
  localparam int PACE_CREDIT = 4;        // cycles of a late take that the due edge keeps
  localparam int BACKLOG_LIMIT = 15;     // words and cycles of backlog that stop admission

  // match table
  localparam int TABLE_ENTRIES = 16;
  localparam int TABLE_ENTRY_BITS = 25;
  localparam int PROTOCOL_BITS = 4;

  localparam logic [3:0] PROTO_NONE = 4'd0;
  localparam logic [3:0] PROTO_ETH = 4'd1;
  localparam logic [3:0] PROTO_IPV4 = 4'd2;
  localparam logic [3:0] PROTO_IPV6 = 4'd3;
  localparam logic [3:0] PROTO_TCP = 4'd4;
  localparam logic [3:0] PROTO_UDP = 4'd5;

  // header vector, sent on vec_tx_data
  localparam int VEC_BITS = 512;
  localparam int VEC_ETH_VALID = 0;
  localparam int VEC_VLAN_COUNT = 1;     // [2:1]
  localparam int VEC_IPV4_VALID = 3;
  localparam int VEC_IPV6_VALID = 4;
  localparam int VEC_TCP_VALID = 5;
  localparam int VEC_UDP_VALID = 6;
  localparam int VEC_PARSE_ERROR = 7;
  localparam int VEC_END_PROTOCOL = 8;   // [11:8]
  localparam int VEC_VLAN_TPID = 12;     // [13:12], bit 12 outer tag, 1 for 0x88A8
  localparam int VEC_LATER_FRAGMENT = 14;
  localparam int VEC_L3_OFFSET = 16;     // [23:16]
  localparam int VEC_L4_OFFSET = 24;     // [31:24]
  localparam int VEC_END_OFFSET = 32;    // [39:32]
  localparam int VEC_DST_MAC = 40;       // [87:40]
  localparam int VEC_SRC_MAC = 88;       // [135:88]
  localparam int VEC_ETHERTYPE = 136;    // [151:136]
  localparam int VEC_TCI0 = 152;         // [167:152] outer tag
  localparam int VEC_TCI1 = 168;         // [183:168] inner tag
  localparam int VEC_SRC_PORT = 184;     // [199:184]
  localparam int VEC_DST_PORT = 200;     // [215:200]
  localparam int VEC_L4_EXTRA = 216;     // [231:216] TCP {data offset, flags} or UDP length
  localparam int VEC_L3_CLASS = 232;     // [239:232] IPv4 DSCP and ECN, IPv6 traffic class
  localparam int VEC_L3_HOPS = 240;      // [247:240] IPv4 TTL, IPv6 hop limit
  localparam int VEC_L3_NEXT = 248;      // [255:248] IPv4 protocol, IPv6 next header
  localparam int VEC_IPV4_IHL = 256;     // [259:256]
  localparam int VEC_IPV4_LENGTH = 260;  // [275:260]
  localparam int VEC_IPV4_FRAGMENT = 276;// [291:276]
  localparam int VEC_IPV4_SRC = 292;     // [323:292]
  localparam int VEC_IPV4_DST = 324;     // [355:324]
  localparam int VEC_IPV6_SRC = 256;     // [383:256]
  localparam int VEC_IPV6_DST = 384;     // [511:384]

  // edit field of a returned vector, in place of the end offset
  localparam int VEC_EDIT_DROP = 32;
  localparam int VEC_EDIT_POP = 33;      // [34:33]
  localparam int VEC_EDIT_PUSH = 35;     // [36:35]
  localparam int VEC_EDIT_PUSH_TPID = 37;// [38:37], bit 37 outer pushed tag

  // returned fields, sent on vec_rx_data
  localparam int RET_BITS = 151;
  localparam int RET_DST_MAC = 0;        // [47:0]
  localparam int RET_SRC_MAC = 48;       // [95:48]
  localparam int RET_TCI0 = 96;          // [111:96]
  localparam int RET_TCI1 = 112;         // [127:112]
  localparam int RET_L3_CLASS = 128;     // [135:128]
  localparam int RET_L3_HOPS = 136;      // [143:136]
  localparam int RET_DROP = 144;
  localparam int RET_POP = 145;          // [146:145]
  localparam int RET_PUSH = 147;         // [148:147]
  localparam int RET_PUSH_TPID = 149;    // [150:149]

  // frame status kept beside the descriptor queue, one entry per tag
  localparam int STATUS_BITS = 17;

  // descriptor, one per held frame
  localparam int DESC_BITS = 64;
  localparam int DESC_START_PTR = 0;     // [7:0]
  localparam int DESC_START_REGION = 8;
  localparam int DESC_VLAN_COUNT = 9;    // [10:9]
  localparam int DESC_IPV4 = 11;
  localparam int DESC_IPV6 = 12;
  localparam int DESC_L3_OFFSET = 13;    // [18:13]
  localparam int DESC_OLD_CLASS = 19;    // [26:19]
  localparam int DESC_OLD_HOPS = 27;     // [34:27]
  localparam int DESC_OLD_CHECKSUM = 35; // [50:35]

  // slice front
  localparam int SLOT_BITS = 3;          // vector slot, the low bits of the tag
  localparam int ETH_FIELD_BITS = 148;   // {vector 183:40, TPID bits, tag count}
  localparam int IP_FIELD_BITS = 290;    // {vector 511:232, header offset, later fragment, IPv6}
  localparam int L4_FIELD_BITS = 57;     // {vector 231:184, header offset, UDP}
  localparam int FINISH_BITS = 13;       // {end offset, end protocol, parse error}

  typedef struct packed {
    logic       live;                    // bytes of an admitted frame
    logic       first;                   // the frame starts here
    logic       last;                    // the frame ends here
    logic [5:0] bytes;                   // bus byte count, used when last
    logic       close;                   // a start here cuts the admitted frame open before it
    logic [2:0] index;                   // region number inside the frame, saturating
    logic [SLOT_BITS-1:0] slot;
  } region_info_t;

  typedef struct packed {
    logic [3:0] protocol;                // header awaited, or the end protocol once done
    logic [7:0] offset;                  // its offset
    logic [7:0] last_byte;               // offset of the last byte of its fixed part
    logic       done;
    logic       error;
  } parse_state_t;

  // deparser
  localparam logic [1:0] JOB_SEND = 2'd0;
  localparam logic [1:0] JOB_DROP = 2'd1;
  localparam logic [1:0] JOB_INVALID = 2'd2;
  localparam logic [1:0] JOB_LOST = 2'd3;      // timed out, or passed by a later frame's vector
  localparam int EDIT_SLOTS = 4;
  localparam int EDIT_SLOT_BITS = 2;

endpackage
