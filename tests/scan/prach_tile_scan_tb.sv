`timescale 1ns/1ps
module prach_tile_scan_tb;

  localparam int CHAINS     = 8;
  localparam int CYCLES     = 800;
  localparam int MIN_LENGTH = 505;
  localparam int MAX_LENGTH = 506;
  localparam int MARKER_AT  = 16;
  localparam logic [7:0] MARKER = 8'b1110_1000;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;  // the first edge comes before the first bit
  wire  [CHAINS-1:0] scan_out;

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int   length [CHAINS];

  // SHIFT CLOCK
  always #5 clk = ~clk;

  prach_tile dut (
    .clk                (clk),
    .scan_en            (1'b1),
    .west_spec_valid    (1'b0),
    .west_spec_first    (1'b0),
    .west_spec_beam     (3'd0),
    .west_spec_occasion (2'd0),
    .west_spec_i        (16'd0),
    .west_spec_q        (16'd0),
    .west_root_valid    (1'b0),
    .west_root_first    (1'b0),
    .west_root_occasion (2'd0),
    .west_root_beams    (8'd0),
    .west_root_i        (12'd0),
    .west_root_q        (12'd0),
    .west_sum_valid     (1'b0),
    .west_sum_data      (32'd0),
    .west_ring_valid    (1'b0),
    .west_ring_first    (1'b0),
    .west_ring_data     (8'd0),
    .west_rst_n         (1'b0),
    .west_tile_id       (3'd0),
    .west_scan_in       (scan_in),
    .east_scan_out      (scan_out)
  );

  // PATTERN
  // 0011 repeated, with a marker at a different place in each chain, so that a lag of four, a chain
  // that is shorter by four or two chains that are swapped all show.
  function automatic logic pattern(int chain, int cycle);
    automatic int start = MARKER_AT + 24 * chain;
    if (cycle >= start && cycle < start + 8) return MARKER[7 - (cycle - start)];
    return cycle % 4 >= 2;
  endfunction

  // mismatches CHAIN LAG FLIP: cycles from LAG on where the output is not the input LAG cycles earlier
  function automatic int mismatches(int chain, int lag, logic flip);
    int count = 0;
    for (int cycle = lag; cycle < CYCLES; cycle++)
      if (seen[chain][cycle] !== (sent[chain][cycle - lag] ^ flip)) count++;
    return count;
  endfunction

  initial begin
    automatic int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++)
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no +length%0d", chain);
        $finish;
      end

    // SHIFT
    // Sample each output before the next bit goes in, so seen[c][t] holds the chain's output after t
    // shift edges.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = pattern(chain, cycle);
        scan_in[chain]     = sent[chain][cycle];
      end
    end

    // CHAIN CHECKS
    // An SDFH flop holds its data inverted at QN, so the output is inverted after an odd count of flops.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int   expected = length[chain];
      automatic logic flip = expected % 2;
      automatic int wrong;
      automatic int early = 0;
      automatic int found = -1;

      if (expected < MIN_LENGTH || expected > MAX_LENGTH) begin
        $display("chain %0d: FAIL, %0d flops expected, outside %0d to %0d", chain, expected, MIN_LENGTH, MAX_LENGTH);
        failed++;
        continue;
      end

      for (int cycle = 0; cycle < expected; cycle++)
        if (!$isunknown(seen[chain][cycle])) early++;
      wrong = mismatches(chain, expected, flip);

      if (wrong == 0 && early == 0) begin
        $display("chain %0d: PASS, pattern out after %0d flops", chain, expected);
        continue;
      end

      for (int lag = 1; lag < CYCLES - 64 && found < 0; lag++)
        if (mismatches(chain, lag, lag % 2) == 0) found = lag;
      $display("chain %0d: FAIL, %0d of %0d cycles wrong after %0d flops, %0d known before, pattern %s",
               chain, wrong, CYCLES - expected, expected, early,
               found < 0 ? "not found at any lag" : $sformatf("found at a lag of %0d", found));
      failed++;
    end

    if (failed == 0) $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    else $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
