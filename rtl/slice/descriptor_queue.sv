// Descriptor queue: one descriptor a tag in a 64 x 64 macro
module descriptor_queue
  import pdp_pkg::*;
(
  input  logic                 clk,
  input  logic                 write_en,
  input  logic [TAG_BITS-1:0]  write_tag,
  input  logic [DESC_BITS-1:0] write_data,
  input  logic                 read_en,
  input  logic [TAG_BITS-1:0]  read_tag,
  output logic [DESC_BITS-1:0] read_data
);

  desc_ram ram (
    .clk       (clk),
    .write_en  (write_en),
    .write_addr(write_tag),
    .write_data(write_data),
    .read_en   (read_en),
    .read_addr (read_tag),
    .read_data (read_data)
  );

endmodule
