// Hold buffer: eight 128 x 64 macros side by side, one bus word an address
module hold_buffer
  import pdp_pkg::*;
(
  input  logic                      clk,
  input  logic                      write_en,
  input  logic [HOLD_ADDR_BITS-1:0] write_addr,
  input  logic [BUS_BITS-1:0]       write_data,
  input  logic                      read_en,
  input  logic [HOLD_ADDR_BITS-1:0] read_addr,
  output logic [BUS_BITS-1:0]       read_data
);

  for (genvar i = 0; i < BUS_BITS / 64; i++) begin : gen_ram
    hold_ram ram (
      .clk       (clk),
      .write_en  (write_en),
      .write_addr(write_addr),
      .write_data(write_data[64*i +: 64]),
      .read_en   (read_en),
      .read_addr (read_addr),
      .read_data (read_data[64*i +: 64])
    );
  end

endmodule
