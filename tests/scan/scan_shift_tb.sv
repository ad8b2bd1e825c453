// Scan shift through every chain of a stitched netlist, with scan_en and test_mode high
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int SCAN_FLOPS = `SCAN_FLOPS;
  localparam int PATTERN_BITS = 256;
  localparam time PERIOD = 10ns;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clock = ~clock;

  // Functional inputs are left open: with scan_en high every flop loads its
  // scan input, and the clock gates are held open by their test enable.
  `SCAN_TOP dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
`ifdef SCAN_CFG_CLOCK
    .cfg_clk(clock),
    .cfg_rst_n(1'b1),
`endif
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The pattern opens with a 1 against the flushed 0s, so the first change
  // at scan_out marks the chain's length. Then 0011 runs and random bits.
  // Every chain takes its own stretch of the random sequence, because with
  // one pattern for all, two chains crossed at equal depth would pass.
  logic pattern [CHAINS][PATTERN_BITS];

  initial begin
    int unsigned lfsr;
    lfsr = 32'hACE1_2468;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain][0] = 1'b1;
      for (int bit_index = 1; bit_index < PATTERN_BITS; bit_index++) begin
        if (bit_index < 64) begin
          pattern[chain][bit_index] = bit_index[1];
        end else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          pattern[chain][bit_index] = lfsr[0];
        end
      end
    end
  end

  int length [CHAINS];
  int errors [CHAINS];
  logic flushed [CHAINS];
  logic inverted [CHAINS];

  initial begin
    int cycle;
    int done;
    int total;
    int failures;

    // flush with 0s, one cycle for every scan flop bounds any chain
    scan_in = '0;
    repeat (SCAN_FLOPS + 2) @(posedge clock);
    @(negedge clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      flushed[chain] = scan_out[chain];
      length[chain] = -1;
      errors[chain] = 0;
    end

    // shift the pattern until every chain has shown all of it, or none can
    cycle = 0;
    done = 0;
    while (done < CHAINS && cycle < SCAN_FLOPS + PATTERN_BITS + 2) begin
      scan_in = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < PATTERN_BITS) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      @(posedge clock);
      @(negedge clock);
      cycle++;

      done = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(flushed[chain])) begin
          done++;
          continue;
        end
        if (length[chain] < 0 && scan_out[chain] !== flushed[chain]) begin
          length[chain] = cycle;
          inverted[chain] = cycle % 2;
        end
        if (length[chain] < 0) begin
          continue;
        end
        if (cycle - length[chain] < PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
            errors[chain]++;
          end
        end else begin
          done++;
        end
      end
    end

    // one line a chain
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(flushed[chain]) || length[chain] < 0) begin
        $display("chain %0d: length unknown (scan_out %b after the flush) FAIL", chain, flushed[chain]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong %s", chain, length[chain],
                 inverted[chain] ? "inverting" : "not inverting", errors[chain], PATTERN_BITS,
                 errors[chain] == 0 ? "PASS" : "FAIL");
        total += length[chain];
        if (errors[chain] != 0) begin
          failures++;
        end
      end
    end
    if (total != SCAN_FLOPS) begin
      $display("chains hold %0d of the netlist's %0d scan flops FAIL", total, SCAN_FLOPS);
      failures++;
    end

    if (failures != 0) begin
      $error("scan shift: %0d failures", failures);
    end else begin
      $display("scan shift: %0d chains, %0d scan flops PASS", CHAINS, total);
    end
    $finish;
  end

endmodule
