// ============================================================================
// book_store.sv
// Book macros, write buffers and read register
// ============================================================================

module book_store
  import ledger_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Issue register
  input  logic                   issue_read,
  input  logic [7:0]             issue_slot,
  input  logic                   issue_side,

  // Read and update stages
  input  logic [7:0]             lookup_slot,
  input  logic                   update_book,
  input  logic                   update_store,
  input  logic [7:0]             update_slot,

  // Write register
  input  logic                   write_store,
  input  logic [7:0]             write_slot,
  input  logic [BOOK_BITS-1:0]   write_book,

  // Read register
  output level_t [LEVELS-1:0]    read_this,
  output level_t [LEVELS-1:0]    read_other,

  output logic [1:0]             bank_hold
);

  // Write buffers, one per bank, holding slot[7:1]
  logic                  buffer_valid [2];
  wire [1:0][6:0]           buffer_slot;
  wire [1:0][BOOK_BITS-1:0] buffer_book;

  // Slot compares for the next cycle, registered off the bank schedule path
  logic [1:0]            buffer_same;
  logic [1:0]            buffer_other;
  logic                  write_other;

  // Bank schedule
  logic [1:0]            bank_read;
  logic [1:0]            bank_write;
  logic [1:0]            bank_drain;
  logic [1:0]            buffer_load;
  logic [1:0]            buffer_valid_next;
  logic [6:0]            buffer_slot_next [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b]         = issue_read && issue_slot[0] == b[0];
      bank_write[b]        = write_store && write_slot[0] == b[0];
      bank_drain[b]        = !bank_read[b] && buffer_valid[b] && !(bank_write[b] && buffer_same[b]);
      buffer_load[b]       = bank_write[b] && (bank_read[b] || bank_drain[b]);
      buffer_valid_next[b] = bank_read[b] && buffer_valid[b] || buffer_load[b];
      buffer_slot_next[b]  = buffer_load[b] ? write_slot[7:1] : buffer_slot[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      buffer_same[b]  <= buffer_slot_next[b] == update_slot[7:1];
      buffer_other[b] <= buffer_slot_next[b] != lookup_slot[7:1];
    end
    write_other <= update_slot != lookup_slot;
  end

  // A read on bank b is held for a cycle when the event now in the update
  // stage writes bank b in the cycle of that read and the buffer of b will
  // then hold another slot. Every write register so finds the macro or the
  // buffer free, and nothing after the read ever stalls.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (bank_write[b]) begin
        bank_hold[b] = (bank_read[b] || buffer_valid[b] && !buffer_same[b]) && write_other;
      end
      else begin
        bank_hold[b] = bank_read[b] && buffer_valid[b] && buffer_other[b];
      end
      bank_hold[b] = bank_hold[b] && update_store && update_slot[0] == b[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid[0] <= 1'b0;
      buffer_valid[1] <= 1'b0;
    end
    else begin
      buffer_valid[0] <= buffer_valid_next[0];
      buffer_valid[1] <= buffer_valid_next[1];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic                 buffer_clock;
    logic [6:0]           slot;
    logic [BOOK_BITS-1:0] book;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_load[b]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      slot <= write_slot[7:1];
      book <= write_book;
    end

    assign buffer_slot[b] = slot;
    assign buffer_book[b] = book;
  end

  // Macros, indexed by bank, half and side
  logic                  macro_enable  [8];
  logic                  macro_write   [8];
  logic [5:0]            macro_address [8];
  logic [WORD_BITS-1:0]  macro_data    [8];
  logic [WORD_BITS-1:0]  macro_read    [8];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      macro_write[m] = !bank_read[m/4];
      if (bank_read[m/4]) begin
        macro_enable[m]  = issue_slot[7] == m[1];
        macro_address[m] = issue_slot[6:1];
      end
      else if (bank_drain[m/4]) begin
        macro_enable[m]  = buffer_slot[m/4][6] == m[1];
        macro_address[m] = buffer_slot[m/4][5:0];
      end
      else begin
        macro_enable[m]  = bank_write[m/4] && write_slot[7] == m[1];
        macro_address[m] = write_slot[6:1];
      end
      macro_data[m] = WORD_BITS'(bank_drain[m/4] ? buffer_book[m/4][SIDE_BITS*(m%2) +: SIDE_BITS] : write_book[SIDE_BITS*(m%2) +: SIDE_BITS]);
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_macro
    book_ram u_book_ram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (macro_enable[m]),
      .write       (macro_write[m]),
      .address     (macro_address[m]),
      .write_data  (macro_data[m]),
      .read_data   (macro_read[m])
    );
  end

  // Read sources, youngest first: write register, then write buffer, then macro
  logic                  from_write;
  logic                  from_buffer;
  logic [7:0]            pick_macro_this;
  logic [7:0]            pick_macro_other;
  logic [1:0]            pick_write_this;
  logic [1:0]            pick_write_other;
  logic [3:0]            pick_buffer_this;
  logic [3:0]            pick_buffer_other;

  always_comb begin
    from_write  = update_book && update_slot == issue_slot;
    from_buffer = buffer_valid_next[issue_slot[0]] && buffer_slot_next[issue_slot[0]] == issue_slot[7:1];
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      pick_macro_this[m]  <= !from_write && !from_buffer && issue_slot[0] == m[2] && issue_slot[7] == m[1] && issue_side == m[0];
      pick_macro_other[m] <= !from_write && !from_buffer && issue_slot[0] == m[2] && issue_slot[7] == m[1] && issue_side != m[0];
    end
    for (int s = 0; s < 2; s++) begin
      pick_write_this[s]  <= from_write && issue_side == s[0];
      pick_write_other[s] <= from_write && issue_side != s[0];
    end
    for (int k = 0; k < 4; k++) begin
      pick_buffer_this[k]  <= !from_write && from_buffer && issue_slot[0] == k[1] && issue_side == k[0];
      pick_buffer_other[k] <= !from_write && from_buffer && issue_slot[0] == k[1] && issue_side != k[0];
    end
  end

  // Read mux
  logic [SIDE_BITS-1:0]  load_this;
  logic [SIDE_BITS-1:0]  load_other;

  always_comb begin
    load_this  = '0;
    load_other = '0;
    for (int m = 0; m < 8; m++) begin
      load_this  = load_this  | ({SIDE_BITS{pick_macro_this[m]}} & macro_read[m][SIDE_BITS-1:0]);
      load_other = load_other | ({SIDE_BITS{pick_macro_other[m]}} & macro_read[m][SIDE_BITS-1:0]);
    end
    for (int s = 0; s < 2; s++) begin
      load_this  = load_this  | ({SIDE_BITS{pick_write_this[s]}} & write_book[SIDE_BITS*s +: SIDE_BITS]);
      load_other = load_other | ({SIDE_BITS{pick_write_other[s]}} & write_book[SIDE_BITS*s +: SIDE_BITS]);
    end
    for (int k = 0; k < 4; k++) begin
      load_this  = load_this  | ({SIDE_BITS{pick_buffer_this[k]}} & buffer_book[k/2][SIDE_BITS*(k%2) +: SIDE_BITS]);
      load_other = load_other | ({SIDE_BITS{pick_buffer_other[k]}} & buffer_book[k/2][SIDE_BITS*(k%2) +: SIDE_BITS]);
    end
  end

  // Read register
  always_ff @(posedge clk) begin
    for (int i = 0; i < LEVELS; i++) begin
      read_this[i]  <= load_this[LEVEL_BITS*i +: LEVEL_BITS];
      read_other[i] <= load_other[LEVEL_BITS*i +: LEVEL_BITS];
    end
  end

endmodule
