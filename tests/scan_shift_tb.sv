// Scan shift bench: a pseudo-random stream through every chain of one level.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SHIFT_CYCLES;

  logic              core_clk = 1'b0;
  logic              fab_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_dut dut (
    .core_clk (core_clk),
    .fab_clk  (fab_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // SHIFT CLOCKS
  // Both clocks run in phase at the shift mode's 100 MHz.
  always #5 core_clk = ~core_clk;
  always #5 fab_clk = ~fab_clk;

  // CHAIN PLAN
  // One word a chain from the tracer: [23:0] flops, [24] output inverted,
  // [28] on fab_clk, [31] partition stub, not simulated here.
  logic [31:0]       plan [CHAINS];
  logic [CYCLES-1:0] sent [CHAINS];
  logic [63:0]       stream [CHAINS];
  int                compared [CHAINS];
  int                mismatches [CHAINS];
  string             plan_file;
  int                total_mismatches;
  int                length;
  int                origin;
  logic              expected;

  initial begin
    if (!$value$plusargs("plan=%s", plan_file)) begin
      $display("scan_shift_tb: FAIL: no +plan file");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      plan[c] = 32'hxxxxxxxx;
    end
    $readmemh(plan_file, plan);
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(plan[c]) || plan[c][23:0] == 0 && !plan[c][31]) begin
        $display("scan_shift_tb: FAIL: chain %0d has no length in %s", c, plan_file);
        $finish;
      end
      stream[c] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(c + 1) * 64'h0000_0001_0000_01B3);
      compared[c] = 0;
      mismatches[c] = 0;
    end

    // SHIFT
    // Inputs change and outputs are sampled at the falling edge. After
    // rising edge n, a chain of L flops shows the bit sent before edge
    // n - L + 1, inverted if its flops and inverters are an odd count.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (plan[c][31]) begin
          continue;
        end
        length = plan[c][23:0];
        origin = cycle - length;
        if (origin >= 0) begin
          expected = sent[c][origin] ^ plan[c][24];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= 3) begin
              $display("  mismatch: chain %0d after %0d shifts: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
            end
          end
        end
        stream[c] = {stream[c][62:0], 1'b0} ^ (stream[c][63] ? 64'h0000_0000_0000_001B : 64'd0);
        sent[c][cycle] = stream[c][0];
        scan_in[c] = stream[c][0];
      end
    end

    // REPORT
    total_mismatches = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (plan[c][31]) begin
        continue;
      end
      $display("chain %0d: %0d flops on %0s, output %0s, %0d bits compared, %0d mismatches", c, plan[c][23:0],
               plan[c][28] ? "fab_clk" : "core_clk", plan[c][24] ? "inverted" : "true", compared[c], mismatches[c]);
      total_mismatches += mismatches[c];
    end
    if (total_mismatches == 0) begin
      $display("scan_shift_tb: PASS");
    end else begin
      $display("scan_shift_tb: FAIL: %0d mismatches", total_mismatches);
    end
    $finish;
  end

endmodule
