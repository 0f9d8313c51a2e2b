// Carries table and counter accesses from hclk to core_clk with a four-phase req/ack pair.
// The hclk side loads the command into hold registers and then raises req. The core side
// copies the command once it sees req, runs it in two cycles, keeps any read data in a
// register and raises ack. The hold and read registers stay stable while the other side
// samples them, so only req, ack and the core-ready flag go through synchronizers.
module core_bridge (
  // hclk side
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              request,
  input  logic              request_write,
  input  logic              request_table,
  input  logic [2:0]        request_port,
  input  logic [3:0]        request_item,
  input  logic [24:0]       request_data,
  output logic              done,
  output logic [31:0]       done_data,
  output logic              core_ready,

  // core side
  input  logic              core_clk,
  input  logic              rst_n,
  output logic [7:0]        tbl_wr,
  output logic [3:0]        tbl_addr,
  output logic [24:0]       tbl_wdata,
  input  logic [7:0][24:0]  tbl_rdata,
  output logic              counter_clear,
  output logic [3:0]        counter_select,
  input  logic [31:0]       counter_count
);

  logic        req;
  logic        ack;
  logic        req_sync;
  logic        ack_sync;
  logic        core_up;

  logic        hold_write;
  logic        hold_table;
  logic [2:0]  hold_port;
  logic [3:0]  hold_item;
  logic [24:0] hold_data;

  logic        command_write;
  logic        command_table;
  logic [2:0]  command_port;
  logic [1:0]  step;
  logic        start;
  logic [31:0] read_data;

  // hclk side
  sync_bit u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_bit u_ready_sync (
    .clk (hclk),
    .d   (core_up),
    .q   (core_ready)
  );

  // req rises only after the previous ack has fallen, and drops on ack or when the
  // request is withdrawn because the core domain went into reset.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      req <= 1'b0;
    end else begin
      req <= request & ~ack_sync;
    end
  end

  // hresetn leaves these alone, so a command that the core side may be copying
  // is not changed under it.
  always_ff @(posedge hclk) begin
    if (request & ~req & ~ack_sync) begin
      hold_write <= request_write;
      hold_table <= request_table;
      hold_port <= request_port;
      hold_item <= request_item;
      hold_data <= request_data;
    end
  end

  assign done = req & ack_sync;
  assign done_data = read_data;

  // core side
  sync_bit u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  assign start = req_sync & ~ack & (step == 2'b00);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      step <= 2'b00;
      ack <= 1'b0;
      tbl_wr <= '0;
      counter_clear <= 1'b0;
    end else begin
      step <= {step[0], start};
      tbl_wr <= {8{step[0] & command_write & command_table}} & (8'b1 << command_port);
      counter_clear <= step[0] & command_write & ~command_table;
      if (step[1]) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // command copy, also driving the shared table and counter selects
  always_ff @(posedge core_clk) begin
    if (start) begin
      command_write <= hold_write;
      command_table <= hold_table;
      command_port <= hold_port;
      tbl_addr <= hold_item;
      tbl_wdata <= hold_data;
    end
  end

  assign counter_select = {command_port, tbl_addr[0]};

  // tbl_rdata shows the entry at the tbl_addr of the cycle before
  always_ff @(posedge core_clk) begin
    if (step[1]) begin
      if (command_table) begin
        read_data <= {7'd0, tbl_rdata[command_port]};
      end else begin
        read_data <= counter_count;
      end
    end
  end

endmodule
