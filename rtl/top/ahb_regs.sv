// AHB-Lite slave for the register map, word accesses only, reset by hresetn directly.
// ID and STATUS answer with no wait state. Counter and table accesses hold hreadyout low
// and wait on the core bridge, and they end with ERROR when the core domain is not ready
// or drops out while they wait. Every response output comes straight from a register.
module ahb_regs (
  input  logic              hclk,
  input  logic              hresetn,

  input  logic              hsel,
  input  logic [15:0]       haddr,
  // SEQ and NONSEQ are taken alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic              hready,
  output logic              hreadyout,
  output logic              hresp,
  output logic [31:0]       hrdata,

  // core bridge
  output logic              request,
  output logic              request_write,
  output logic              request_table,
  output logic [2:0]        request_port,
  output logic [3:0]        request_item,
  input  logic              done,
  input  logic [31:0]       done_data,
  input  logic              core_ready
);

  localparam logic [31:0] ID_VALUE = 32'h5044_5031;

  logic transfer;
  logic aligned;
  logic is_id;
  logic is_status;
  logic is_counter;
  logic is_table;
  logic is_core;
  logic bad;

  // address decode
  assign transfer = hsel & hready & htrans[1];
  assign aligned = (hsize == 3'd2) & (haddr[1:0] == 2'd0);
  assign is_id = haddr[15:2] == 14'h0000;
  assign is_status = haddr[15:2] == 14'h0001;
  assign is_counter = haddr[15:6] == 10'h004;
  assign is_table = haddr[15:9] == 7'h02;
  assign is_core = is_counter | is_table;

  assign bad = ~aligned
             | ~(is_id | is_status | is_core)
             | (hwrite & (is_id | is_status))
             | (is_core & ~core_ready);

  // response
  // request is high while a core access waits, hreadyout low with hresp high is the
  // first cycle of an ERROR response.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      request <= 1'b0;
    end else if (request) begin
      if (!core_ready) begin
        request <= 1'b0;
        hresp <= 1'b1;
      end else if (done) begin
        request <= 1'b0;
        hreadyout <= 1'b1;
      end
    end else if (!hreadyout) begin
      hreadyout <= 1'b1;
    end else if (transfer & bad) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
    end else if (transfer & is_core) begin
      hreadyout <= 1'b0;
      hresp <= 1'b0;
      request <= 1'b1;
    end else begin
      hresp <= 1'b0;
    end
  end

  // read data and command
  always_ff @(posedge hclk) begin
    if (request) begin
      if (done & ~request_write) begin
        hrdata <= done_data;
      end
    end else if (transfer & ~hwrite & is_id) begin
      hrdata <= ID_VALUE;
    end else if (transfer & ~hwrite & is_status) begin
      hrdata <= {31'd0, core_ready};
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      request_write <= hwrite;
      request_table <= is_table;
      if (is_table) begin
        request_port <= haddr[8:6];
        request_item <= haddr[5:2];
      end else begin
        request_port <= haddr[5:3];
        request_item <= {3'd0, haddr[2]};
      end
    end
  end

endmodule
