// Scan shift through every chain of the eddy_dfs netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 4096;

  logic tester_clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  eddy_dfs dut (
    .clk       (tester_clock),
    .cfg_clk   (tester_clock),
    .rst_n     (1'b1),
    .cfg_rst_n (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .fft_valid (1'b0),
    .fft_ready (),
    .fft_sop   (1'b0),
    .fft_data  (64'd0),
    .est_valid (1'b0),
    .est_ready (),
    .est_sop   (1'b0),
    .est_data  (128'd0),
    .dec_valid (1'b0),
    .dec_ready (),
    .dec_sop   (1'b0),
    .dec_data  (32'd0),
    .cpe_valid (1'b0),
    .cpe_ready (),
    .cpe_sop   (1'b0),
    .cpe_data  (32'd0),
    .rpt_valid (),
    .rpt_ready (1'b0),
    .rpt_sop   (),
    .rpt_data  (),
    .reg_req   (1'b0),
    .reg_ack   (),
    .reg_we    (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_rdata ()
  );

  // 100 MHz shift clock on both clock pins
  always #5 tester_clock = ~tester_clock;

  int flops;
  int shortest;
  int longest;
  int pattern_length;
  int search_limit;
  int cycles;
  logic [15:0] lfsr [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int lengths [CHAINS];
  int total;
  int failures;

  // Each chain gets its own pseudo-random sequence, so that two chains
  // swapped or shorted together cannot match.
  function automatic logic [15:0] next_lfsr(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // A chain of n flops gives back at cycle k + n what went in at cycle k,
  // inverted when n is odd, because every SDFH flop has only QN.
  function automatic int chain_length(input int chain);
    logic inverted;
    bit matched;
    for (int length = 1; length <= search_limit; length++) begin
      inverted = length % 2;
      matched = 1'b1;
      for (int k = 0; k < pattern_length && matched; k++) begin
        if (observed[chain][k + length] !== (pattern[chain][k] ^ inverted))
          matched = 1'b0;
      end
      if (matched)
        return length;
    end
    return 0;
  endfunction

  initial begin
    if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
      $display("FAIL scan_flops missing +flops=N");
      $finish(0);
    end
    shortest = flops / CHAINS;
    longest = (flops + CHAINS - 1) / CHAINS;
    pattern_length = longest + MARGIN;
    search_limit = longest + MARGIN;
    cycles = pattern_length + search_limit + 1;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_flops %0d too_many_for_the_testbench", flops);
      $finish(0);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
    end

    // Shift
    // scan_in changes and scan_out is sampled at the falling edge, half a
    // period away from the capturing edge.
    for (int k = 0; k < cycles; k++) begin
      @(negedge tester_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][k] = scan_out[chain];
        pattern[chain][k] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = next_lfsr(lfsr[chain]);
      end
    end

    // Lengths
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = chain_length(chain);
      total += lengths[chain];
      if (lengths[chain] == 0) begin
        $display("FAIL scan_chain_%0d lost %0d..%0d", chain, shortest, longest);
        failures++;
      end else if (lengths[chain] < shortest || lengths[chain] > longest) begin
        $display("FAIL scan_chain_%0d %0d %0d..%0d", chain, lengths[chain], shortest, longest);
        failures++;
      end else begin
        $display("PASS scan_chain_%0d %0d %0d..%0d", chain, lengths[chain], shortest, longest);
      end
    end
    if (total == flops) begin
      $display("PASS scan_flops %0d %0d", total, flops);
    end else begin
      $display("FAIL scan_flops %0d %0d", total, flops);
      failures++;
    end

    // scan_out is held low once scan_en falls
    @(negedge tester_clock);
    scan_en = 1'b0;
    @(negedge tester_clock);
    if (scan_out === '0) begin
      $display("PASS scan_out_gated %h 0000", scan_out);
    end else begin
      $display("FAIL scan_out_gated %h 0000", scan_out);
      failures++;
    end

    $display("%s scan_shift %0d 0", failures ? "FAIL" : "PASS", failures);
    $finish(0);
  end

endmodule
