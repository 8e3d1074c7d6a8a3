// ============================================================================
// entry_fifo.sv
// Decoder entry register, event FIFO and decoder credits
// ============================================================================

module entry_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         dec_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [159:0] dec_event,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         dec_credit,

  input  logic         ready,

  output logic         head_valid,
  output logic [2:0]   head_action,
  output logic         head_side,
  output logic [15:0]  head_locate,
  output logic [31:0]  head_price,
  output logic [31:0]  head_quantity,
  output logic [31:0]  head_sequence,
  input  logic         pop
);

  localparam int DEPTH = ledger_pkg::QUEUE_DEPTH;
  localparam int WIDTH = 116;

  logic             entry_valid;
  logic [WIDTH-1:0] entry_data;
  wire [DEPTH-1:0][WIDTH-1:0] store;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       count;
  logic             empty;
  logic             push;
  logic             store_pop;
  logic [WIDTH-1:0] head_data;
  logic             started;
  logic [3:0]       owed;
  logic             credit_due;

  // Entry register
  // The timestamp is dropped here because nothing past this register reads it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end
    else begin
      entry_valid <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_data <= dec_event[159:44];
  end

  // Event store
  assign empty     = (count == 4'd0);
  assign push      = entry_valid & ~(empty & pop);
  assign store_pop = pop & ~empty;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_valid && write_pointer == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= entry_data;
    end

    assign store[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (store_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, store_pop};
    end
  end

  // Head, bypassing the store when it is empty
  assign head_data     = empty ? entry_data : store[read_pointer];
  assign head_valid    = entry_valid | ~empty;
  assign head_action   = head_data[115:113];
  assign head_side     = head_data[112];
  assign head_locate   = head_data[111:96];
  assign head_price    = head_data[95:64];
  assign head_quantity = head_data[63:32];
  assign head_sequence = head_data[31:0];

  // Decoder credits
  // Eight credits are owed once the directory is ready. A pop that meets an owed credit
  // sends one pulse and leaves the debt unchanged, so one pulse per cycle is never exceeded.
  // The first pulse is on dec_credit in the 260th cycle with this partition's rst_n
  // high, and so in the 261st after the chip's rst_n rises.
  assign credit_due = (owed != 4'd0) | pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started    <= 1'b0;
      owed       <= 4'd0;
      dec_credit <= 1'b0;
    end
    else begin
      dec_credit <= credit_due;
      if (!started && ready) begin
        started <= 1'b1;
        owed    <= 4'(DEPTH);
      end
      else if (owed != 4'd0 && !pop) begin
        owed <= owed - 4'd1;
      end
    end
  end

endmodule
