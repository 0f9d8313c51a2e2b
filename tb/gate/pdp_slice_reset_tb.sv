// Four-state reset of the gate-level pdp_slice: no control output may stay unknown

`timescale 1ns/1ps

module pdp_slice_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int AFTER_CYCLES = 32;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  wire       tm_valid;
  wire [1:0] tm_sop;
  wire [1:0] tm_eop;
  wire       vec_tx_valid;
  wire [1:0] stat_drop;
  wire [1:0] stat_error;

  always #0.5 core_clk = !core_clk;

  // every other input at 0, flops and macros start unknown
  pdp_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .mac_valid    (1'b0),
    .mac_sop      (2'b0),
    .mac_eop      (2'b0),
    .mac_bytes    (12'b0),
    .mac_data     (512'b0),
    .tm_valid     (tm_valid),
    .tm_sop       (tm_sop),
    .tm_eop       (tm_eop),
    .tm_bytes     (),
    .tm_data      (),
    .vec_tx_valid (vec_tx_valid),
    .vec_tx_ready (1'b0),
    .vec_tx_tag   (),
    .vec_tx_data  (),
    .vec_rx_valid (1'b0),
    .vec_rx_tag   (6'b0),
    .vec_rx_data  (151'b0),
    .tbl_wr       (1'b0),
    .tbl_addr     (4'b0),
    .tbl_wdata    (25'b0),
    .tbl_rdata    (),
    .stat_drop    (stat_drop),
    .stat_error   (stat_error),
    .scan_en      (1'b0),
    .scan_in      (8'b0),
    .scan_out     ()
  );

  // control outputs
  localparam int CONTROLS = 6;
  string control_name [CONTROLS] = '{"tm_valid", "tm_sop", "tm_eop", "vec_tx_valid", "stat_drop",
                                     "stat_error"};
  // one-bit outputs are padded with a 0 on the left
  wire [1:0] control_value [CONTROLS];
  assign control_value[0] = {1'b0, tm_valid};
  assign control_value[1] = tm_sop;
  assign control_value[2] = tm_eop;
  assign control_value[3] = {1'b0, vec_tx_valid};
  assign control_value[4] = stat_drop;
  assign control_value[5] = stat_error;

  int known_from [CONTROLS];
  bit reported [CONTROLS];
  int failures = 0;

  task automatic check(string phase, int cycle);
    for (int index = 0; index < CONTROLS; index++)
      if (^control_value[index] === 1'bx && !reported[index]) begin
        $display("FAIL: %s is unknown (%b) %s, cycle %0d", control_name[index],
                 control_value[index], phase, cycle);
        reported[index] = 1'b1;
        failures++;
      end
  endtask

  initial begin
    for (int index = 0; index < CONTROLS; index++)
      known_from[index] = -1;

    // reset with the clock running; note the edge from which each output is known
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++)
        if (^control_value[index] === 1'bx)
          known_from[index] = -1;
        else if (known_from[index] < 0)
          known_from[index] = cycle;
    end
    for (int index = 0; index < CONTROLS; index++)
      if (known_from[index] > 0)
        $display("%s known from reset edge %0d", control_name[index], known_from[index]);
    check("at the end of reset", RESET_CYCLES);

    core_rst_n = 1'b1;
    for (int cycle = 1; cycle <= AFTER_CYCLES; cycle++) begin
      @(negedge core_clk);
      check("after reset", cycle);
    end

    if (failures == 0)
      $display("FOUR-STATE PASS: %0d control outputs known after %0d reset cycles and for %0d cycles after",
               CONTROLS, RESET_CYCLES, AFTER_CYCLES);
    else begin
      $display("FOUR-STATE FAIL: %0d of %0d control outputs unknown", failures, CONTROLS);
      $fatal(1);
    end
    $finish;
  end

endmodule
