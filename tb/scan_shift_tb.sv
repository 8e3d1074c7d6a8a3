// ============================================================================
// scan_shift_tb.sv
// Flushes random bits through every scan chain
// ============================================================================

// SCAN_TOP names the level and SCAN_WIDTH its scan port width. Each chain's
// length and inversion parity come as plusargs from the chain trace.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  WIDTH       = `SCAN_WIDTH;
  localparam real PERIOD_NS   = 10.0;
  localparam int  EXTRA_BITS  = 256;
  localparam int  PRINT_LIMIT = 8;

  logic             clk;
  logic             rst_n;
  logic             scan_en;
  logic [WIDTH-1:0] scan_in;
  wire  [WIDTH-1:0] scan_out;

  // Functional inputs stay unconnected: in shift every flop takes its scan
  // input, so their unknown values must not reach a chain.
  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Chain table
  int length [WIDTH];
  int invert [WIDTH];
  int longest;

  initial begin
    int count;
    if (!$value$plusargs("chain_count=%d", count) || count != WIDTH) begin
      $fatal(1, "SCAN FAIL: chain table missing or not of %0d chains", WIDTH);
    end
    longest = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      string length_arg;
      string invert_arg;
      length_arg = $sformatf("length_%0d=%%d", chain);
      invert_arg = $sformatf("invert_%0d=%%d", chain);
      if (!$value$plusargs(length_arg, length[chain]) || !$value$plusargs(invert_arg, invert[chain])) begin
        $fatal(1, "SCAN FAIL: no length or parity for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // Shift and compare
  logic history [WIDTH][$];
  int   compared   [WIDTH];
  int   mismatches [WIDTH];

  initial begin
    int errors;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst_n   = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #1;

    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < WIDTH; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = history[chain][cycle - length[chain]] ^ invert[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= PRINT_LIMIT) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      for (int chain = 0; chain < WIDTH; chain++) begin
        scan_in[chain] = $urandom_range(1, 0);
        history[chain].push_back(scan_in[chain]);
      end
    end

    errors = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      $display("chain %0d: %0d flops, parity %0d, %0d bits compared, %0d wrong",
               chain, length[chain], invert[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < EXTRA_BITS) begin
        errors++;
      end
    end
    if (errors != 0) begin
      $error("SCAN FAIL: %0d of %0d chains wrong", errors, WIDTH);
    end else begin
      $display("SCAN PASS: %0d chains", WIDTH);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 100000.0);
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
