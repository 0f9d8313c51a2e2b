// Four-state reset of the gate-level pdp_top with its eight slices: no control output may stay
// unknown

`timescale 1ns/1ps

module pdp_top_reset_tb;

  // resets low for 16 cycles of hclk, the slower clock
  localparam int RESET_CYCLES = 40;
  localparam int AFTER_CYCLES = 40;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  wire       tm_valid [8];
  wire [1:0] tm_sop [8];
  wire [1:0] tm_eop [8];
  wire       pipe_tx_valid [2];
  wire       hreadyout;
  wire       hresp;

  // 1.0 ns and 2.5 ns, with hclk offset so that no edges of the two coincide
  always #0.5 core_clk = !core_clk;
  initial begin
    #0.2;
    forever #1.25 hclk = !hclk;
  end

  // every other input at 0, flops and macros start unknown
  pdp_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .mac0_valid     (1'b0),
    .mac0_sop       (2'b0),
    .mac0_eop       (2'b0),
    .mac0_bytes     (12'b0),
    .mac0_data      (512'b0),
    .tm0_valid     (tm_valid[0]),
    .tm0_sop       (tm_sop[0]),
    .tm0_eop       (tm_eop[0]),
    .tm0_bytes      (),
    .tm0_data       (),
    .mac1_valid     (1'b0),
    .mac1_sop       (2'b0),
    .mac1_eop       (2'b0),
    .mac1_bytes     (12'b0),
    .mac1_data      (512'b0),
    .tm1_valid     (tm_valid[1]),
    .tm1_sop       (tm_sop[1]),
    .tm1_eop       (tm_eop[1]),
    .tm1_bytes      (),
    .tm1_data       (),
    .mac2_valid     (1'b0),
    .mac2_sop       (2'b0),
    .mac2_eop       (2'b0),
    .mac2_bytes     (12'b0),
    .mac2_data      (512'b0),
    .tm2_valid     (tm_valid[2]),
    .tm2_sop       (tm_sop[2]),
    .tm2_eop       (tm_eop[2]),
    .tm2_bytes      (),
    .tm2_data       (),
    .mac3_valid     (1'b0),
    .mac3_sop       (2'b0),
    .mac3_eop       (2'b0),
    .mac3_bytes     (12'b0),
    .mac3_data      (512'b0),
    .tm3_valid     (tm_valid[3]),
    .tm3_sop       (tm_sop[3]),
    .tm3_eop       (tm_eop[3]),
    .tm3_bytes      (),
    .tm3_data       (),
    .mac4_valid     (1'b0),
    .mac4_sop       (2'b0),
    .mac4_eop       (2'b0),
    .mac4_bytes     (12'b0),
    .mac4_data      (512'b0),
    .tm4_valid     (tm_valid[4]),
    .tm4_sop       (tm_sop[4]),
    .tm4_eop       (tm_eop[4]),
    .tm4_bytes      (),
    .tm4_data       (),
    .mac5_valid     (1'b0),
    .mac5_sop       (2'b0),
    .mac5_eop       (2'b0),
    .mac5_bytes     (12'b0),
    .mac5_data      (512'b0),
    .tm5_valid     (tm_valid[5]),
    .tm5_sop       (tm_sop[5]),
    .tm5_eop       (tm_eop[5]),
    .tm5_bytes      (),
    .tm5_data       (),
    .mac6_valid     (1'b0),
    .mac6_sop       (2'b0),
    .mac6_eop       (2'b0),
    .mac6_bytes     (12'b0),
    .mac6_data      (512'b0),
    .tm6_valid     (tm_valid[6]),
    .tm6_sop       (tm_sop[6]),
    .tm6_eop       (tm_eop[6]),
    .tm6_bytes      (),
    .tm6_data       (),
    .mac7_valid     (1'b0),
    .mac7_sop       (2'b0),
    .mac7_eop       (2'b0),
    .mac7_bytes     (12'b0),
    .mac7_data      (512'b0),
    .tm7_valid     (tm_valid[7]),
    .tm7_sop       (tm_sop[7]),
    .tm7_eop       (tm_eop[7]),
    .tm7_bytes      (),
    .tm7_data       (),
    .pipe_tx0_valid (pipe_tx_valid[0]),
    .pipe_tx0_port  (),
    .pipe_tx0_tag   (),
    .pipe_tx0_data  (),
    .pipe_rx0_valid (1'b0),
    .pipe_rx0_port  (3'b0),
    .pipe_rx0_tag   (6'b0),
    .pipe_rx0_data  (512'b0),
    .pipe_tx1_valid (pipe_tx_valid[1]),
    .pipe_tx1_port  (),
    .pipe_tx1_tag   (),
    .pipe_tx1_data  (),
    .pipe_rx1_valid (1'b0),
    .pipe_rx1_port  (3'b0),
    .pipe_rx1_tag   (6'b0),
    .pipe_rx1_data  (512'b0),
    .hsel           (1'b0),
    .haddr          (16'b0),
    .htrans         (2'b0),
    .hwrite         (1'b0),
    .hsize          (3'b0),
    .hwdata         (32'b0),
    .hready         (1'b0),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (),
    .scan_en        (1'b0),
    .scan_in        (12'b0),
    .scan_out       ()
  );

  // control outputs
  localparam int CONTROLS = 28;
  string control_name [CONTROLS] = '{"tm0_valid", "tm0_sop", "tm0_eop", "tm1_valid", "tm1_sop",
    "tm1_eop", "tm2_valid", "tm2_sop", "tm2_eop", "tm3_valid", "tm3_sop", "tm3_eop", "tm4_valid",
    "tm4_sop", "tm4_eop", "tm5_valid", "tm5_sop", "tm5_eop", "tm6_valid", "tm6_sop", "tm6_eop",
    "tm7_valid", "tm7_sop", "tm7_eop", "pipe_tx0_valid", "pipe_tx1_valid", "hreadyout", "hresp"};
  // one-bit outputs are padded with a 0 on the left
  wire [1:0] control_value [CONTROLS];
  assign control_value[0] = {1'b0, tm_valid[0]};
  assign control_value[1] = tm_sop[0];
  assign control_value[2] = tm_eop[0];
  assign control_value[3] = {1'b0, tm_valid[1]};
  assign control_value[4] = tm_sop[1];
  assign control_value[5] = tm_eop[1];
  assign control_value[6] = {1'b0, tm_valid[2]};
  assign control_value[7] = tm_sop[2];
  assign control_value[8] = tm_eop[2];
  assign control_value[9] = {1'b0, tm_valid[3]};
  assign control_value[10] = tm_sop[3];
  assign control_value[11] = tm_eop[3];
  assign control_value[12] = {1'b0, tm_valid[4]};
  assign control_value[13] = tm_sop[4];
  assign control_value[14] = tm_eop[4];
  assign control_value[15] = {1'b0, tm_valid[5]};
  assign control_value[16] = tm_sop[5];
  assign control_value[17] = tm_eop[5];
  assign control_value[18] = {1'b0, tm_valid[6]};
  assign control_value[19] = tm_sop[6];
  assign control_value[20] = tm_eop[6];
  assign control_value[21] = {1'b0, tm_valid[7]};
  assign control_value[22] = tm_sop[7];
  assign control_value[23] = tm_eop[7];
  assign control_value[24] = {1'b0, pipe_tx_valid[0]};
  assign control_value[25] = {1'b0, pipe_tx_valid[1]};
  assign control_value[26] = {1'b0, hreadyout};
  assign control_value[27] = {1'b0, hresp};

  int known_from [CONTROLS];
  bit reported [CONTROLS];
  int failures = 0;

  task automatic check(string phase, int cycle);
    for (int index = 0; index < CONTROLS; index++)
      if (^control_value[index] === 1'bx && !reported[index]) begin
        $display("FAIL: %s is unknown (%b) %s, core_clk cycle %0d", control_name[index],
                 control_value[index], phase, cycle);
        reported[index] = 1'b1;
        failures++;
      end
  endtask

  initial begin
    for (int index = 0; index < CONTROLS; index++)
      known_from[index] = -1;

    // reset with both clocks running; note the core_clk edge from which each output is known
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
        $display("%s known from core_clk reset edge %0d", control_name[index], known_from[index]);
    check("at the end of reset", RESET_CYCLES);

    core_rst_n = 1'b1;
    hresetn = 1'b1;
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
