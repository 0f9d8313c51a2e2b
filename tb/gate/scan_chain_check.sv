// Shifts a random pattern through every scan chain and compares each chain's measured length
// and polarity with the chain file written from the database (+chains=FILE)

`timescale 1ns/1ps

module scan_chain_check #(
  parameter int CHAINS = 8,
  parameter int PATTERN = 256,
  parameter int MAX_CYCLES = 40000
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int expected_flops [CHAINS];
  int expected_inverted [CHAINS];
  int qn_stages [CHAINS];
  int inverters [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  string chain_file;
  int file;
  int fields;
  int chain;
  int flops;
  int stages;
  int link_inverters;
  int inverted;
  int read_chains;
  int longest;
  int cycles;
  int failures;
  int measured;
  int measured_inverted;
  int seed;
  bit match [2];

  function automatic string polarity(int value);
    return value ? "inverted" : "not inverted";
  endfunction

  initial begin
    scan_in = '0;
    failures = 0;

    // expected chains
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL: no +chains=FILE");
      $fatal(1);
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("FAIL: cannot read %s", chain_file);
      $fatal(1);
    end
    read_chains = 0;
    longest = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "chain %d flops %d qn_stages %d inverters %d inverted %d\n",
                       chain, flops, stages, link_inverters, inverted);
      if (fields != 5)
        break;
      if (chain < 0 || chain >= CHAINS) begin
        $display("FAIL: %s names chain %0d, the bench has %0d", chain_file, chain, CHAINS);
        $fatal(1);
      end
      expected_flops[chain] = flops;
      qn_stages[chain] = stages;
      inverters[chain] = link_inverters;
      expected_inverted[chain] = inverted;
      if (flops > longest)
        longest = flops;
      read_chains++;
    end
    $fclose(file);
    if (read_chains != CHAINS) begin
      $display("FAIL: %s gives %0d chains, the bench has %0d", chain_file, read_chains, CHAINS);
      $fatal(1);
    end

    // A chain up to an eighth longer than expected is still found and measured.
    cycles = longest + longest / 8 + PATTERN + 64;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: %0d shift cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("shifting %0d cycles through %0d chains, seed %0d", cycles, CHAINS, seed);
    for (int cycle = 0; cycle < cycles; cycle++)
      for (int index = 0; index < CHAINS; index++)
        sent[cycle][index] = $random(seed);

    // shift: scan_in changes after the falling edge, scan_out is read before the rising one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = sent[cycle];
      #1;
      seen[cycle] = scan_out;
    end

    // The first delay at which scan_out repeats the whole pattern, either way up, is the length.
    for (int index = 0; index < CHAINS; index++) begin
      measured = -1;
      for (int delay = 0; delay + PATTERN <= cycles && measured < 0; delay++) begin
        match[0] = 1'b1;
        match[1] = 1'b1;
        for (int bit_index = 0; bit_index < PATTERN && (match[0] || match[1]); bit_index++) begin
          if (seen[delay + bit_index][index] !== sent[bit_index][index])
            match[0] = 1'b0;
          if (seen[delay + bit_index][index] !== !sent[bit_index][index])
            match[1] = 1'b0;
        end
        if (match[0] || match[1]) begin
          measured = delay;
          measured_inverted = match[1];
        end
      end

      $display("chain %0d: expected %0d flops, %s (%0d QN stages, %0d inverters)", index,
               expected_flops[index], polarity(expected_inverted[index]), qn_stages[index],
               inverters[index]);
      if (measured < 0) begin
        $display("FAIL: chain %0d: the pattern never reached scan_out[%0d] in %0d cycles", index,
                 index, cycles);
        failures++;
        continue;
      end
      $display("chain %0d: measured %0d flops, %s", index, measured, polarity(measured_inverted));
      if (measured != expected_flops[index]) begin
        $display("FAIL: chain %0d is %0d flops long, the database says %0d", index, measured,
                 expected_flops[index]);
        failures++;
      end
      if (measured_inverted != expected_inverted[index]) begin
        $display("FAIL: chain %0d: the pattern arrives %s, the database says %s", index,
                 polarity(measured_inverted), polarity(expected_inverted[index]));
        failures++;
      end
    end

    if (failures == 0)
      $display("SCAN PASS: %0d chains, longest %0d flops", CHAINS, longest);
    else begin
      $display("SCAN FAIL: %0d failures", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
