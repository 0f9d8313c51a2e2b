// Statistics: drop and error events are added up and released at most three a cycle
module stat_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] front_drop_events,
  input  logic [2:0] front_error_events,
  input  logic [1:0] back_drop_events,
  input  logic [1:0] back_error_events,
  output logic [1:0] stat_drop,
  output logic [1:0] stat_error
);

  localparam int CHANNELS = 2;

  logic [2:0] found [CHANNELS];
  logic [7:0] waiting [CHANNELS];
  logic [1:0] released [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    logic [8:0] total;
    logic [8:0] left;
    logic [1:0] release_count;

    assign total = {1'b0, waiting[c]} + {6'b0, found[c]};
    assign release_count = total > 9'd3 ? 2'd3 : total[1:0];
    assign left = total - {7'b0, release_count};

    // anything past 255 waiting events is lost
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[c] <= '0;
        released[c] <= '0;
      end else begin
        waiting[c] <= left > 9'd255 ? 8'd255 : left[7:0];
        released[c] <= release_count;
      end
    end
  end

  // events of this cycle, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found[0] <= '0;
      found[1] <= '0;
    end else begin
      found[0] <= front_drop_events + back_drop_events;
      found[1] <= front_error_events + back_error_events;
    end
  end

  assign stat_drop = released[0];
  assign stat_error = released[1];

endmodule
