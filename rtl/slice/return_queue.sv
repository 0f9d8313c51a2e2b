// Return queue: returned vectors wait here, in arrival order, until the deparser takes them
module return_queue
  import pdp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [RET_BITS-1:0] in_data,
  output logic                overflow,

  input  logic                pop,
  output logic                head_valid,
  output logic [TAG_BITS-1:0] head_tag,
  output logic [RET_BITS-1:0] head_data
);

  localparam int INDEX_BITS = 3;
  localparam int ENTRY_BITS = TAG_BITS + RET_BITS;

  logic [INDEX_BITS:0] write_ptr;
  logic [INDEX_BITS:0] read_ptr;
  logic full;
  logic push;
  logic [ENTRY_BITS-1:0] entry [RETURN_QUEUE_DEPTH];

  assign full = write_ptr == {~read_ptr[INDEX_BITS], read_ptr[INDEX_BITS-1:0]};
  assign push = in_valid & ~full;
  assign overflow = in_valid & full;
  assign head_valid = write_ptr != read_ptr;
  assign {head_tag, head_data} = entry[read_ptr[INDEX_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
    end
  end

  // Entries, each behind its own clock gate. The entry at the write pointer is free, so it
  // takes vec_rx in every cycle whether or not a vector arrives, and only the pointer waits
  // for vec_rx_valid. That keeps the input port out of the gates' enables, which are clocked
  // early in the tree and missed setup by 12 to 54 ps from vec_rx_valid.
  for (genvar i = 0; i < RETURN_QUEUE_DEPTH; i++) begin : gen_entry
    logic [ENTRY_BITS-1:0] stored;
    logic write_here;
    logic entry_clk;

    assign write_here = ~full & (write_ptr[INDEX_BITS-1:0] == i);

    clock_gate gate (
      .clk        (clk),
      .enable     (write_here),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= {in_tag, in_data};

    assign entry[i] = stored;
  end

endmodule
