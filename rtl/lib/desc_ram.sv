// One 64 x 64 register-file macro of the descriptor queue
module desc_ram (
  input  logic        clk,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  fakeregfile_64x64 regfile (
    .wclk     (clk),
    .wen_in   (write_en),
    .waddr_in (write_addr),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rclk     (clk),
    .ren_in   (read_en),
    .raddr_in (read_addr),
    .rdata_out(read_data)
  );

endmodule
