// Scan shift through the five chains of one netlist level
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 5;
  localparam int RING_CHAIN = 4;
  localparam int EXTRA_CYCLES = 64;
  localparam int MIN_WINDOW = 32;
  localparam int MAX_CYCLES = 65536;
  localparam real PERIOD_NS = 40.0;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode
  // Both resets stay released, because scan_mode passes the reset ports
  // straight to the flops. Every other input is left open.
  `SCAN_DUT dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int    length [CHAINS];
  bit    invert [CHAINS];
  bit    sent [CHAINS][MAX_CYCLES];
  bit    seen [CHAINS][MAX_CYCLES];
  int    shifted [CHAINS];
  int    scan_flops = 0;
  int    seed = 1;
  int    failed_chains = 0;
  string level = "dut";

  function automatic bit on_ring(int chain);
    return chain == RING_CHAIN;
  endfunction

  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int cycle = delay; cycle < shifted[chain]; cycle++) begin
      if (seen[chain][cycle] != (sent[chain][cycle-delay] ^ invert[chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Shortest delay after which every bit matches, or -1
  function automatic int measured_delay(int chain);
    for (int delay = 0; delay + MIN_WINDOW <= shifted[chain]; delay++) begin
      bit clean = 1'b1;
      for (int cycle = delay; cycle < shifted[chain] && clean; cycle++) begin
        clean = seen[chain][cycle] == (sent[chain][cycle-delay] ^ invert[chain]);
      end
      if (clean) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // Chains of one clock, shifted together
  // The other clock is held low, so a flop on the wrong clock breaks its chain.
  task automatic shift(input bit ring);
    int        longest = 0;
    int        cycles;
    bit [30:0] lfsr [CHAINS];

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'(seed * 7919 + chain * 104729 + 1);
      if (on_ring(chain) == ring) begin
        longest = (length[chain] < 0) ? scan_flops : ((length[chain] > longest) ? length[chain] : longest);
      end
    end
    cycles = 2 * longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN %s: %0d shift cycles exceed the bench's %0d", level, cycles, MAX_CYCLES);
    end

    repeat (cycles) begin
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_ring(chain) == ring) begin
          lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
          seen[chain][shifted[chain]] = scan_out[chain];
          sent[chain][shifted[chain]] = lfsr[chain][0];
          scan_in[chain] = lfsr[chain][0];
          shifted[chain]++;
        end
      end
      #(PERIOD_NS / 4);
      if (ring) begin
        ring_clk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #(PERIOD_NS / 2);
      if (ring) begin
        ring_clk = 1'b0;
      end else begin
        clk = 1'b0;
      end
    end
  endtask

  // Per-chain figures
  task automatic report(input int chain);
    int    compared;
    int    wrong;
    int    delay;
    string verdict;
    string clock_name;
    string measured;

    clock_name = "clk";
    if (on_ring(chain)) begin
      clock_name = "ring_clk";
    end
    delay = measured_delay(chain);
    measured = $sformatf("%0d cycles", delay);
    if (delay < 0) begin
      measured = "no delay";
    end
    compared = (length[chain] < 0) ? 0 : shifted[chain] - length[chain];
    wrong = (length[chain] < 0) ? compared : mismatches(chain, length[chain]);
    verdict = "PASS";
    if (length[chain] < 0 || wrong != 0 || delay != length[chain]) begin
      verdict = "FAIL";
      failed_chains++;
    end
    $display("SCAN %s chain %0d on %s: length %0d flops, measured %s, %0d bits compared, %0d mismatches, %s",
             level, chain, clock_name, length[chain], measured, compared, wrong, verdict);
  endtask

  initial begin
    void'($value$plusargs("level=%s", level));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("flops=%d", scan_flops));
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      invert[chain] = 1'b0;
      shifted[chain] = 0;
    end
    void'($value$plusargs("length0=%d", length[0]));
    void'($value$plusargs("length1=%d", length[1]));
    void'($value$plusargs("length2=%d", length[2]));
    void'($value$plusargs("length3=%d", length[3]));
    void'($value$plusargs("length4=%d", length[4]));
    void'($value$plusargs("invert0=%d", invert[0]));
    void'($value$plusargs("invert1=%d", invert[1]));
    void'($value$plusargs("invert2=%d", invert[2]));
    void'($value$plusargs("invert3=%d", invert[3]));
    void'($value$plusargs("invert4=%d", invert[4]));
    if (scan_flops <= 0) begin
      $fatal(1, "SCAN %s: +flops is missing", level);
    end

    shift(1'b0);
    shift(1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      report(chain);
    end
    if (failed_chains == 0) begin
      $display("SCAN %s PASS: %0d chains at %0.0f ns", level, CHAINS, $realtime);
    end else begin
      $display("SCAN %s FAIL: %0d of %0d chains at %0.0f ns", level, failed_chains, CHAINS, $realtime);
    end
    $finish;
  end

endmodule
