// Drop and error counters of the eight ports, cleared and read through the core bridge
module port_counters (
  input  logic              core_clk,
  input  logic              rst_n,

  input  logic [7:0][1:0]   stat_drop,
  input  logic [7:0][1:0]   stat_error,
  input  logic [7:0]        discard,

  // counter number is {port, error}
  input  logic              clear,
  input  logic [3:0]        select,
  output logic [31:0]       count
);

  localparam int SLICES = 8;

  logic [SLICES-1:0][31:0] drop_count;
  logic [SLICES-1:0][31:0] error_count;

  for (genvar k = 0; k < SLICES; k++) begin : g_port
    logic       clear_drop;
    logic       clear_error;
    logic [2:0] error_step;

    assign clear_drop = clear & (select == {3'(k), 1'b0});
    assign clear_error = clear & (select == {3'(k), 1'b1});
    assign error_step = {1'b0, stat_error[k]} + {2'b00, discard[k]};

    // A clear leaves this cycle's increment. It selects after the adder to keep the
    // clear decode off the carry path.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        drop_count[k] <= '0;
        error_count[k] <= '0;
      end else begin
        drop_count[k] <= clear_drop ? 32'(stat_drop[k]) : drop_count[k] + 32'(stat_drop[k]);
        error_count[k] <= clear_error ? 32'(error_step) : error_count[k] + 32'(error_step);
      end
    end
  end

  // read
  assign count = select[0] ? error_count[select[3:1]] : drop_count[select[3:1]];

endmodule
