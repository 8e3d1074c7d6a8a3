// ============================================================================
// xcheck_tb.sv
// Control outputs known after reset, from X
// ============================================================================

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS      = 1.024;
  localparam int  RESET_LENGTH   = 16;
  localparam int  RESET_REACH    = 3;
  localparam int  PHASE_CYCLES   = 600;
  localparam int  RETIRE_CREDITS = 16;
  localparam int  PRINT_LIMIT    = 10;

  logic         clk;
  logic         rst_n;
  logic         dec_valid  [2];
  logic [159:0] dec_event  [2];
  logic         dec_credit [2];
  logic         ret_valid  [2];
  logic [191:0] ret_record [2];
  logic         ret_credit [2];
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  ledger_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .dec0_valid  (dec_valid[0]),
    .dec0_event  (dec_event[0]),
    .dec0_credit (dec_credit[0]),
    .dec1_valid  (dec_valid[1]),
    .dec1_event  (dec_event[1]),
    .dec1_credit (dec_credit[1]),
    .ret0_valid  (ret_valid[0]),
    .ret0_record (ret_record[0]),
    .ret0_credit (ret_credit[0]),
    .ret1_valid  (ret_valid[1]),
    .ret1_record (ret_record[1]),
    .ret1_credit (ret_credit[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Control signals under check
  // ==========================================================================

  // Top ports, then the valid, credit and grant pins of every partition
  // instance, in both directions. Names are listed in the order of the
  // concatenation, most significant first.
  localparam int SIGNALS = 48;

  logic [SIGNALS-1:0] control;
  string              control_name [SIGNALS];

  assign control = {
    dec_credit[0], dec_credit[1], ret_valid[0], ret_valid[1],
    dut.u_dispatch.fwd0_valid, dut.u_dispatch.fwd1_valid,
    dut.u_dispatch.fwd0_credit, dut.u_dispatch.fwd1_credit,
    dut.u_dispatch.rtn0_valid, dut.u_dispatch.rtn1_valid,
    dut.u_lane0.req0_valid, dut.u_lane0.req1_valid, dut.u_lane0.req0_credit, dut.u_lane0.req1_credit,
    dut.u_lane0.rsp0_valid, dut.u_lane0.rsp1_valid, dut.u_lane0.rsp0_grant, dut.u_lane0.rsp1_grant,
    dut.u_lane1.req0_valid, dut.u_lane1.req1_valid, dut.u_lane1.req0_credit, dut.u_lane1.req1_credit,
    dut.u_lane1.rsp0_valid, dut.u_lane1.rsp1_valid, dut.u_lane1.rsp0_grant, dut.u_lane1.rsp1_grant,
    dut.u_lane2.req0_valid, dut.u_lane2.req1_valid, dut.u_lane2.req0_credit, dut.u_lane2.req1_credit,
    dut.u_lane2.rsp0_valid, dut.u_lane2.rsp1_valid, dut.u_lane2.rsp0_grant, dut.u_lane2.rsp1_grant,
    dut.u_lane3.req0_valid, dut.u_lane3.req1_valid, dut.u_lane3.req0_credit, dut.u_lane3.req1_credit,
    dut.u_lane3.rsp0_valid, dut.u_lane3.rsp1_valid, dut.u_lane3.rsp0_grant, dut.u_lane3.rsp1_grant
  };

  initial begin
    automatic string lane_pins [8] = '{"req0_valid", "req1_valid", "req0_credit", "req1_credit",
                                       "rsp0_valid", "rsp1_valid", "rsp0_grant", "rsp1_grant"};
    automatic string names [$] = '{"dec0_credit", "dec1_credit", "ret0_valid", "ret1_valid",
                                   "u_dispatch.fwd0_valid", "u_dispatch.fwd1_valid"};
    for (int s = 0; s < 2; s++) begin
      for (int bit_index = 3; bit_index >= 0; bit_index--) begin
        names.push_back($sformatf("u_dispatch.fwd%0d_credit[%0d]", s, bit_index));
      end
    end
    names.push_back("u_dispatch.rtn0_valid");
    names.push_back("u_dispatch.rtn1_valid");
    for (int lane = 0; lane < 4; lane++) begin
      foreach (lane_pins[pin]) begin
        names.push_back($sformatf("u_lane%0d.%s", lane, lane_pins[pin]));
      end
    end
    if (names.size() != SIGNALS) begin
      $fatal(1, "XCHECK FAIL: %0d names for %0d signals", names.size(), SIGNALS);
    end
    foreach (names[i]) begin
      control_name[SIGNALS - 1 - i] = names[i];
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int dec_credits [2];
  int ret_owed    [2];
  int sequence_number [2];
  int sent        [2];
  int retired     [2];

  // Decoder events under credit, retire credits as records leave. Every
  // input is driven to a known value, so an X can come only from the design.
  task automatic drive_cycle(bit traffic);
    @(negedge clk);
    for (int s = 0; s < 2; s++) begin
      dec_valid[s]  = 1'b0;
      ret_credit[s] = 1'b0;
      if (traffic && dec_credits[s] > 0 && $urandom_range(3, 0) != 0) begin
        dec_valid[s] = 1'b1;
        dec_event[s] = {3'($urandom_range(3, 0)), 1'($urandom), 16'($urandom_range(63, 0)),
                        32'($urandom_range(1000, 900)), 32'($urandom_range(50, 1)),
                        32'(sequence_number[s]), 44'(sequence_number[s])};
        dec_credits[s]--;
        sequence_number[s]++;
        sent[s]++;
      end
      if (traffic && ret_owed[s] > 0) begin
        ret_credit[s] = 1'b1;
        ret_owed[s]--;
      end
    end
  endtask

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst_n && dec_credit[s] === 1'b1) begin
        dec_credits[s]++;
      end
      if (rst_n && ret_valid[s] === 1'b1) begin
        ret_owed[s]++;
        retired[s]++;
      end
    end
  end

  task automatic reset_phase();
    rst_n = 1'b0;
    for (int s = 0; s < 2; s++) begin
      dec_credits[s] = 0;
      ret_owed[s]    = RETIRE_CREDITS;
    end
    repeat (RESET_LENGTH) drive_cycle(1'b0);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Clock gate enables
  // ==========================================================================

  // A gated clock that is unknown loads its registers on every edge, and
  // their values can stay known, so every gate's latch input (enable or test
  // enable) is checked.
  localparam int INPUT_GATES  = ledger_pkg::QUEUE_DEPTH;
  localparam int OUTPUT_GATES = ledger_pkg::QUEUE_DEPTH - 1;
  localparam int LANE_GATES   = 2 * INPUT_GATES + 2 * OUTPUT_GATES + 2;
  localparam int GATES        = 4 * LANE_GATES + 2 * ledger_pkg::QUEUE_DEPTH;

  logic [GATES-1:0] gate_enable;

  for (genvar s = 0; s < 2; s++) begin : g_lane0_gates
    for (genvar k = 0; k < INPUT_GATES; k++) begin : g_input
      assign gate_enable[LANE_GATES * 0 + INPUT_GATES * s + k] = dut.u_lane0.u_issue.g_queue[s].g_entry[k].u_gate.enable | dut.u_lane0.u_issue.g_queue[s].g_entry[k].u_gate.test_enable;
    end
    for (genvar k = 0; k < OUTPUT_GATES; k++) begin : g_output
      assign gate_enable[LANE_GATES * 0 + 2 * INPUT_GATES + OUTPUT_GATES * s + k] = dut.u_lane0.u_output.g_store[s].g_entry[k].u_gate.enable | dut.u_lane0.u_output.g_store[s].g_entry[k].u_gate.test_enable;
    end
    assign gate_enable[LANE_GATES * 0 + 2 * INPUT_GATES + 2 * OUTPUT_GATES + s] = dut.u_lane0.u_store.g_buffer[s].u_gate.enable | dut.u_lane0.u_store.g_buffer[s].u_gate.test_enable;
  end

  for (genvar s = 0; s < 2; s++) begin : g_lane1_gates
    for (genvar k = 0; k < INPUT_GATES; k++) begin : g_input
      assign gate_enable[LANE_GATES * 1 + INPUT_GATES * s + k] = dut.u_lane1.u_issue.g_queue[s].g_entry[k].u_gate.enable | dut.u_lane1.u_issue.g_queue[s].g_entry[k].u_gate.test_enable;
    end
    for (genvar k = 0; k < OUTPUT_GATES; k++) begin : g_output
      assign gate_enable[LANE_GATES * 1 + 2 * INPUT_GATES + OUTPUT_GATES * s + k] = dut.u_lane1.u_output.g_store[s].g_entry[k].u_gate.enable | dut.u_lane1.u_output.g_store[s].g_entry[k].u_gate.test_enable;
    end
    assign gate_enable[LANE_GATES * 1 + 2 * INPUT_GATES + 2 * OUTPUT_GATES + s] = dut.u_lane1.u_store.g_buffer[s].u_gate.enable | dut.u_lane1.u_store.g_buffer[s].u_gate.test_enable;
  end

  for (genvar s = 0; s < 2; s++) begin : g_lane2_gates
    for (genvar k = 0; k < INPUT_GATES; k++) begin : g_input
      assign gate_enable[LANE_GATES * 2 + INPUT_GATES * s + k] = dut.u_lane2.u_issue.g_queue[s].g_entry[k].u_gate.enable | dut.u_lane2.u_issue.g_queue[s].g_entry[k].u_gate.test_enable;
    end
    for (genvar k = 0; k < OUTPUT_GATES; k++) begin : g_output
      assign gate_enable[LANE_GATES * 2 + 2 * INPUT_GATES + OUTPUT_GATES * s + k] = dut.u_lane2.u_output.g_store[s].g_entry[k].u_gate.enable | dut.u_lane2.u_output.g_store[s].g_entry[k].u_gate.test_enable;
    end
    assign gate_enable[LANE_GATES * 2 + 2 * INPUT_GATES + 2 * OUTPUT_GATES + s] = dut.u_lane2.u_store.g_buffer[s].u_gate.enable | dut.u_lane2.u_store.g_buffer[s].u_gate.test_enable;
  end

  for (genvar s = 0; s < 2; s++) begin : g_lane3_gates
    for (genvar k = 0; k < INPUT_GATES; k++) begin : g_input
      assign gate_enable[LANE_GATES * 3 + INPUT_GATES * s + k] = dut.u_lane3.u_issue.g_queue[s].g_entry[k].u_gate.enable | dut.u_lane3.u_issue.g_queue[s].g_entry[k].u_gate.test_enable;
    end
    for (genvar k = 0; k < OUTPUT_GATES; k++) begin : g_output
      assign gate_enable[LANE_GATES * 3 + 2 * INPUT_GATES + OUTPUT_GATES * s + k] = dut.u_lane3.u_output.g_store[s].g_entry[k].u_gate.enable | dut.u_lane3.u_output.g_store[s].g_entry[k].u_gate.test_enable;
    end
    assign gate_enable[LANE_GATES * 3 + 2 * INPUT_GATES + 2 * OUTPUT_GATES + s] = dut.u_lane3.u_store.g_buffer[s].u_gate.enable | dut.u_lane3.u_store.g_buffer[s].u_gate.test_enable;
  end

  for (genvar s = 0; s < 2; s++) begin : g_entry_gates
    for (genvar k = 0; k < ledger_pkg::QUEUE_DEPTH; k++) begin : g_entry
      assign gate_enable[4 * LANE_GATES + ledger_pkg::QUEUE_DEPTH * s + k] = dut.u_dispatch.g_stream[s].u_entry.g_entry[k].u_gate.enable | dut.u_dispatch.g_stream[s].u_entry.g_entry[k].u_gate.test_enable;
    end
  end

  // ==========================================================================
  // SRAM clock gate enables
  // ==========================================================================

  // Book macros per lane, then per stream the directory halves and the
  // reorder macros' write and read ports (header, bid, ask)
  localparam int BOOK_GATES      = 8;
  localparam int DIRECTORY_GATES = 2;
  localparam int REORDER_GATES   = 6;
  localparam int STREAM_GATES    = DIRECTORY_GATES + REORDER_GATES;
  localparam int SRAM_GATES      = 4 * BOOK_GATES + 2 * STREAM_GATES;

  logic [SRAM_GATES-1:0] sram_gate_enable;

  for (genvar m = 0; m < BOOK_GATES; m++) begin : g_lane0_sram_gates
    assign sram_gate_enable[BOOK_GATES * 0 + m] = dut.u_lane0.u_store.g_macro[m].u_book_ram.u_gate.enable | dut.u_lane0.u_store.g_macro[m].u_book_ram.u_gate.test_enable;
  end

  for (genvar m = 0; m < BOOK_GATES; m++) begin : g_lane1_sram_gates
    assign sram_gate_enable[BOOK_GATES * 1 + m] = dut.u_lane1.u_store.g_macro[m].u_book_ram.u_gate.enable | dut.u_lane1.u_store.g_macro[m].u_book_ram.u_gate.test_enable;
  end

  for (genvar m = 0; m < BOOK_GATES; m++) begin : g_lane2_sram_gates
    assign sram_gate_enable[BOOK_GATES * 2 + m] = dut.u_lane2.u_store.g_macro[m].u_book_ram.u_gate.enable | dut.u_lane2.u_store.g_macro[m].u_book_ram.u_gate.test_enable;
  end

  for (genvar m = 0; m < BOOK_GATES; m++) begin : g_lane3_sram_gates
    assign sram_gate_enable[BOOK_GATES * 3 + m] = dut.u_lane3.u_store.g_macro[m].u_book_ram.u_gate.enable | dut.u_lane3.u_store.g_macro[m].u_book_ram.u_gate.test_enable;
  end

  for (genvar s = 0; s < 2; s++) begin : g_stream_sram_gates
    for (genvar h = 0; h < DIRECTORY_GATES; h++) begin : g_directory
      assign sram_gate_enable[4 * BOOK_GATES + STREAM_GATES * s + h] = dut.u_dispatch.g_stream[s].u_directory.g_half[h].u_ram.u_gate.enable | dut.u_dispatch.g_stream[s].u_directory.g_half[h].u_ram.u_gate.test_enable;
    end
    assign sram_gate_enable[4 * BOOK_GATES + STREAM_GATES * s + DIRECTORY_GATES + 0] = dut.u_dispatch.g_stream[s].u_reorder.u_header.u_write_gate.enable | dut.u_dispatch.g_stream[s].u_reorder.u_header.u_write_gate.test_enable;
    assign sram_gate_enable[4 * BOOK_GATES + STREAM_GATES * s + DIRECTORY_GATES + 1] = dut.u_dispatch.g_stream[s].u_reorder.u_header.u_read_gate.enable | dut.u_dispatch.g_stream[s].u_reorder.u_header.u_read_gate.test_enable;
    assign sram_gate_enable[4 * BOOK_GATES + STREAM_GATES * s + DIRECTORY_GATES + 2] = dut.u_dispatch.g_stream[s].u_reorder.u_bid.u_write_gate.enable | dut.u_dispatch.g_stream[s].u_reorder.u_bid.u_write_gate.test_enable;
    assign sram_gate_enable[4 * BOOK_GATES + STREAM_GATES * s + DIRECTORY_GATES + 3] = dut.u_dispatch.g_stream[s].u_reorder.u_bid.u_read_gate.enable | dut.u_dispatch.g_stream[s].u_reorder.u_bid.u_read_gate.test_enable;
    assign sram_gate_enable[4 * BOOK_GATES + STREAM_GATES * s + DIRECTORY_GATES + 4] = dut.u_dispatch.g_stream[s].u_reorder.u_ask.u_write_gate.enable | dut.u_dispatch.g_stream[s].u_reorder.u_ask.u_write_gate.test_enable;
    assign sram_gate_enable[4 * BOOK_GATES + STREAM_GATES * s + DIRECTORY_GATES + 5] = dut.u_dispatch.g_stream[s].u_reorder.u_ask.u_read_gate.enable | dut.u_dispatch.g_stream[s].u_reorder.u_ask.u_read_gate.test_enable;
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  bit checking;
  int cycle;
  int unknowns;

  int gate_unknowns;
  int sram_gate_unknowns;

  always @(negedge clk) begin
    if (checking && $isunknown(gate_enable)) begin
      for (int i = 0; i < GATES; i++) begin
        if ($isunknown(gate_enable[i])) begin
          gate_unknowns++;
          if (gate_unknowns <= PRINT_LIMIT) begin
            $display("cycle %0d: clock gate enable %0d is %b", cycle, i, gate_enable[i]);
          end
        end
      end
    end
  end

  always @(negedge clk) begin
    if (checking && $isunknown(sram_gate_enable)) begin
      for (int i = 0; i < SRAM_GATES; i++) begin
        if ($isunknown(sram_gate_enable[i])) begin
          sram_gate_unknowns++;
          if (sram_gate_unknowns <= PRINT_LIMIT) begin
            $display("cycle %0d: SRAM clock gate enable %0d is %b", cycle, i, sram_gate_enable[i]);
          end
        end
      end
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (checking && $isunknown(control)) begin
      for (int i = 0; i < SIGNALS; i++) begin
        if ($isunknown(control[i])) begin
          unknowns++;
          if (unknowns <= PRINT_LIMIT) begin
            $display("cycle %0d: %s is %b", cycle, control_name[i], control[i]);
          end
        end
      end
    end
  end

  initial begin
    rst_n   = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int s = 0; s < 2; s++) begin
      dec_valid[s]  = 1'b0;
      dec_event[s]  = '0;
      ret_credit[s] = 1'b0;
    end

    // Reset from X: checked from the cycle after it reaches every register
    fork
      reset_phase();
      begin
        repeat (RESET_REACH + 1) @(negedge clk);
        checking = 1'b1;
      end
    join
    repeat (PHASE_CYCLES) drive_cycle(1'b1);

    // Reset again in mid-traffic
    reset_phase();
    repeat (PHASE_CYCLES) drive_cycle(1'b1);

    $display("events sent %0d and %0d, records retired %0d and %0d",
             sent[0], sent[1], retired[0], retired[1]);
    if (unknowns != 0) begin
      $error("XCHECK FAIL: %0d unknown control values", unknowns);
    end else if (gate_unknowns != 0) begin
      $error("XCHECK FAIL: %0d unknown clock gate enables", gate_unknowns);
    end else if (sram_gate_unknowns != 0) begin
      $error("XCHECK FAIL: %0d unknown SRAM clock gate enables", sram_gate_unknowns);
    end else if (sent[0] == 0 || sent[1] == 0 || retired[0] == 0 || retired[1] == 0) begin
      $error("XCHECK FAIL: no traffic passed");
    end else begin
      $display("XCHECK PASS: %0d control signals, %0d clock gate enables and %0d SRAM clock gate enables known for %0d cycles",
               SIGNALS, GATES, SRAM_GATES, cycle);
    end
    $finish;
  end

endmodule
