// IPv4 or IPv6 fixed part, taken in the frame's second region
//
// The IP header follows the Ethernet header, so it starts at byte 14, 18 or 22 and its
// fixed part always ends in the frame's second region. We line up the frame's first two
// regions as a pair (from this word, or from the previous word's region 1 and this word's
// region 0) and pick the header with a three-way select on the start.
module ip_analyzer
  import pdp_pkg::*;
(
  input  logic [511:0]             word,
  input  logic [143:0]             lookback,
  input  logic                     region,
  input  logic                     ipv6,
  input  logic [7:0]               offset,
  output logic [IP_FIELD_BITS-1:0] fields,
  output logic [15:0]              checksum,
  output logic [7:0]               key,
  output logic [3:0]               header_words,
  output logic                     header_ok,
  output logic                     later_fragment
);

  logic [63:0][7:0] bus;
  logic [17:0][7:0] previous;
  logic [61:14][7:0] pair;
  logic [2:0]       start;
  // flow label, payload length and identification are not carried
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0][7:0] header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]       traffic_class;
  logic [7:0]       hop_limit;
  logic [255:0]     addresses;

  assign bus = word;
  assign previous = lookback;

  // first two regions of the frame, bytes 14 to 61
  always_comb begin
    for (int j = 14; j < 32; j++) begin
      pair[j] = region ? bus[j] : previous[j-14];
    end
    for (int j = 32; j < 62; j++) begin
      pair[j] = region ? bus[j] : bus[j-32];
    end
  end

  // start at 14, 18 or 22
  assign start = {offset == 8'd22, offset == 8'd18, offset == 8'd14};

  always_comb begin
    for (int j = 0; j < 40; j++) begin
      header[j] = ({8{start[0]}} & pair[14+j]) | ({8{start[1]}} & pair[18+j]) | ({8{start[2]}} & pair[22+j]);
    end
  end

  assign traffic_class = ipv6 ? {header[0][3:0], header[1][7:4]} : header[1];
  assign hop_limit = ipv6 ? header[7] : header[8];
  assign key = ipv6 ? header[6] : header[9];
  assign header_words = header[0][3:0];
  assign header_ok = ipv6 || header_words >= 4'd5;
  assign later_fragment = !ipv6 && {header[6][4:0], header[7]} != 13'd0;
  assign checksum = ipv6 ? 16'h0000 : {header[10], header[11]};

  // IPv6 addresses, or the IPv4 fields from bit 256 up
  always_comb begin
    if (ipv6) begin
      addresses = {header[24], header[25], header[26], header[27], header[28], header[29], header[30], header[31],
                   header[32], header[33], header[34], header[35], header[36], header[37], header[38], header[39],
                   header[8], header[9], header[10], header[11], header[12], header[13], header[14], header[15],
                   header[16], header[17], header[18], header[19], header[20], header[21], header[22], header[23]};
    end else begin
      addresses = {156'd0,
                   header[16], header[17], header[18], header[19],
                   header[12], header[13], header[14], header[15],
                   header[6], header[7],
                   header[2], header[3],
                   header_words};
    end
  end

  assign fields = {addresses, key, hop_limit, traffic_class, offset, later_fragment, ipv6};

endmodule
