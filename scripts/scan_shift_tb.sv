// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int  TOP_LEVEL   = 0;
  parameter int  CHAINS      = 4;
  parameter int  SCAN_FLOPS  = 1;
  parameter int  PLAIN_FLOPS = 0;
  parameter real PERIOD_NS   = 10.0;

  localparam string LEVEL = TOP_LEVEL ? "egress_sched" : "sched_slice";

  // Every chain gets its own random sequence, 256 bits longer than all scan
  // flops together. A latency is taken only on at least 64 matching bits, so
  // that no match comes by chance.
  localparam int CYCLES = SCAN_FLOPS + 256;

  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent     [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];

  // ---------------------------------------------------------------- device
  if (TOP_LEVEL) begin : g_top
    egress_sched dut (
      .clk      (clk),
      .hclk     (hclk),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );
  end else begin : g_slice
    sched_slice dut (
      .clk      (clk),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );
  end

  // ---------------------------------------------------------------- clocks
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) hclk = ~hclk;

  // ---------------------------------------------------------------- shift
  // Outputs are sampled at the falling edge, before the next bit is driven,
  // so a chain of N flops returns bit k at sample k + N.
  initial begin
    void'($urandom(CHAINS * 7919 + SCAN_FLOPS));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = $urandom_range(1);
      end
      scan_in = sent[cycle];
    end
    check();
    $finish;
  end

  // ---------------------------------------------------------------- check
  // A chain passes when, from one latency on, its output repeats the input
  // (inverted when the latency is odd, since SDFH has only QN) with no
  // unknown bit. The latencies must add up to the scan flops of the netlist,
  // and no plain flop may be left.
  task automatic check();
    int total = 0;
    int broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found = -1;
      logic invert;
      for (int latency = 1; latency < CYCLES - 64 && found < 0; latency++) begin
        logic matched = 1'b1;
        invert = sent[0][chain] ^ received[latency][chain];
        for (int cycle = latency; cycle < CYCLES && matched; cycle++) begin
          matched = !$isunknown(received[cycle][chain]) &&
                    received[cycle][chain] == (sent[cycle - latency][chain] ^ invert);
        end
        if (matched) found = latency;
      end
      if (found < 0) begin
        $display("chain %2d  no latency at which scan_out repeats scan_in", chain);
        broken++;
      end else begin
        $display("chain %2d  %5d flops, %s", chain, found, invert ? "inverting" : "not inverting");
        total += found;
        if (invert != found[0]) begin
          $display("chain %2d  inversion does not match an odd count of QN stages", chain);
          broken++;
        end
      end
    end
    if (PLAIN_FLOPS) begin
      $display("%0d flops of the netlist are not scan flops", PLAIN_FLOPS);
    end
    if (broken || total != SCAN_FLOPS || PLAIN_FLOPS) begin
      $display("FAIL scan_shift %s: %0d of %0d chains broken, %0d of %0d scan flops shifted, %0d flops off the chains",
               LEVEL, broken, CHAINS, total, SCAN_FLOPS, PLAIN_FLOPS);
      $error("scan shift failed");
    end else begin
      $display("PASS scan_shift %s: %0d chains, %0d of %0d scan flops shifted at %.1f ns",
               LEVEL, CHAINS, total, SCAN_FLOPS, PERIOD_NS);
    end
  endtask

endmodule
