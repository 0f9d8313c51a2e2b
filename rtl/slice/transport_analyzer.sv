// TCP or UDP fixed part, aligned on its last byte from the word and the previous word
//
// Every header offset is 2 modulo 4 (14 plus multiples of 4), so the last byte of a TCP
// or UDP fixed part sits at byte 1, 5, ... 29 of its region, in 4-byte group 0 to 7, and
// the 20 bytes that end there start on a 4-byte boundary of the stream below. That leaves
// 16 alignments, and only the 10 bytes that carry fields are selected.
module transport_analyzer
  import pdp_pkg::*;
(
  input  logic [511:0]             word,
  input  logic [143:0]             lookback,
  input  logic                     region,
  input  logic [2:0]               group,
  input  logic                     udp,
  input  logic [7:0]               offset,
  output logic [L4_FIELD_BITS-1:0] fields,
  output logic [3:0]               data_offset,
  output logic                     header_ok
);

  // stream byte i is byte 14 + i of the previous word's region 1 for i below 18
  logic [81:0][7:0] stream;
  logic [15:0]      align;
  logic [17:0][7:0] header;
  logic [15:0]      source_port;
  logic [15:0]      destination_port;
  logic [15:0]      extra;

  assign stream = {word, lookback};

  always_comb begin
    for (int a = 0; a < 16; a++) begin
      align[a] = {region, group} == 4'(a);
    end
  end

  // header bytes 0 to 3 and 12 to 17
  always_comb begin
    header = '0;
    for (int j = 0; j < 18; j++) begin
      if (j < 4 || j >= 12) begin
        for (int a = 0; a < 16; a++) begin
          header[j] = header[j] | ({8{align[a]}} & stream[4*a + j]);
        end
      end
    end
  end

  assign source_port = udp ? {header[12], header[13]} : {header[0], header[1]};
  assign destination_port = udp ? {header[14], header[15]} : {header[2], header[3]};
  assign extra = udp ? {header[16], header[17]} : {header[12], header[13]};
  assign data_offset = header[12][7:4];
  assign header_ok = udp || data_offset >= 4'd5;

  assign fields = {extra, destination_port, source_port, offset, udp};

endmodule
