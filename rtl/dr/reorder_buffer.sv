// ============================================================================
// reorder_buffer.sv
// Reorder buffer of one stream with in-order retire
// ============================================================================

module reorder_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         allocate,
  output logic [5:0]   tail,
  output logic         not_full,
  output logic         empty,

  input  logic         header_write,
  input  logic [5:0]   header_slot,
  input  logic [51:0]  header_data,
  input  logic         header_done,
  input  logic [2:0]   header_status,

  input  logic         result_valid,
  input  logic [137:0] result,

  input  logic         config_done,
  input  logic [5:0]   config_slot,
  input  logic [2:0]   config_status,
  input  logic [63:0]  config_data,

  output logic         retired,
  output logic         ret_valid,
  output logic [191:0] ret_record,
  input  logic         ret_credit
);

  localparam int DEPTH = ledger_pkg::ROB_DEPTH;

  ledger_pkg::result_t result_fields;

  logic [DEPTH-1:0]      valid;
  logic [DEPTH-1:0][2:0] status;
  logic [DEPTH-1:0]      changed;
  logic                  result_seen;
  logic [5:0]            result_slot;
  logic [2:0]            result_status;
  logic                  result_changed;
  logic [5:0]            head;
  logic [5:0]            head_plus;
  logic                  head_valid;
  logic [6:0]            count;
  logic [6:0]            count_next;
  logic [63:0]           config_word;
  logic                  credit_early;
  logic                  credit_late;
  logic [4:0]            credits;
  logic [4:0]            credits_next;
  logic                  credit_ok;
  logic                  retire;
  logic                  read_valid;
  logic [2:0]            read_status;
  logic                  read_changed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           header_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]           bid_word;
  logic [63:0]           ask_word;
  logic                  done_in_dr;
  logic                  dr_config_record;
  logic [2:0]            record_status;
  logic                  record_changed;
  logic [63:0]           record_bid;
  logic [63:0]           record_ask;

  assign result_fields = ledger_pkg::result_t'(result);

  // Allocation pointers
  assign count_next = count + {6'd0, allocate} - {6'd0, retire};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail      <= 6'd0;
      head      <= 6'd0;
      head_plus <= 6'd1;
      count     <= 7'd0;
      not_full  <= 1'b1;
      empty     <= 1'b1;
    end
    else begin
      if (allocate) begin
        tail <= tail + 6'd1;
      end
      if (retire) begin
        head      <= head_plus;
        head_plus <= head_plus + 6'd1;
      end
      count    <= count_next;
      not_full <= (count_next != 7'(DEPTH));
      empty    <= (count_next == 7'd0);
    end
  end

  // Macros
  // A record completed in the DR keeps its status in the header word.
  rob_ram u_header (
    .clk           (clk),
    .test_enable   (scan_en),
    .write         (header_write),
    .write_address (header_slot),
    .write_data    ({8'd0, header_done, header_status, header_data}),
    .read          (retire),
    .read_address  (head),
    .read_data     (header_word)
  );

  rob_ram u_bid (
    .clk           (clk),
    .test_enable   (scan_en),
    .write         (result_valid),
    .write_address (result_fields.rob_slot),
    .write_data    (result_fields.bid),
    .read          (retire),
    .read_address  (head),
    .read_data     (bid_word)
  );

  rob_ram u_ask (
    .clk           (clk),
    .test_enable   (scan_en),
    .write         (result_valid),
    .write_address (result_fields.rob_slot),
    .write_data    (result_fields.ask),
    .read          (retire),
    .read_address  (head),
    .read_data     (ask_word)
  );

  // Result register
  // The status flops take a returned result one cycle after the macros do, which keeps the
  // input port off the entry logic. The head check and the retire read look at this register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_seen <= 1'b0;
    end
    else begin
      result_seen <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_slot    <= result_fields.rob_slot;
    result_status  <= result_fields.status;
    result_changed <= result_fields.changed;
  end

  // Entry state
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic from_result;
    logic from_header;
    logic from_config;

    assign from_result = result_seen & (result_slot == 6'(i));
    assign from_header = header_write & header_done & (header_slot == 6'(i));
    assign from_config = config_done & (config_slot == 6'(i));

    // The late result flag can land in the cycle its entry retires, so the retire wins.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end
      else if (retire && head == 6'(i)) begin
        valid[i] <= 1'b0;
      end
      else if (from_result || from_header || from_config) begin
        valid[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (from_result) begin
        status[i]  <= result_status;
        changed[i] <= result_changed;
      end
      else if (from_config) begin
        status[i]  <= config_status;
        changed[i] <= 1'b0;
      end
    end
  end

  // Configuration read data
  // Only one DR configuration record per stream is outstanding, so one register holds it.
  always_ff @(posedge clk) begin
    if (config_done) begin
      config_word <= config_data;
    end
  end

  // Retire credits
  // The credit passes two registers, as many as the reset does, so that a credit in the
  // first cycle after reset is counted. The count saturates at the specification's 16.
  always_ff @(posedge clk) begin
    credit_early <= ret_credit;
    credit_late  <= credit_early;
  end

  always_comb begin
    credits_next = credits;
    if (credit_late && !retire && credits != 5'd16) begin
      credits_next = credits + 5'd1;
    end
    else if (!credit_late && retire) begin
      credits_next = credits - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits   <= 5'd0;
      credit_ok <= 1'b0;
    end
    else begin
      credits   <= credits_next;
      credit_ok <= (credits_next != 5'd0);
    end
  end

  // Head check
  // The head's valid flag is found a cycle ahead, from the flops and every completion of
  // this cycle, so that retire is the AND of two registers.
  function automatic logic completes(input logic [5:0] slot);
    return (result_valid & (result_fields.rob_slot == slot)) |
           (result_seen & (result_slot == slot)) |
           (header_write & header_done & (header_slot == slot)) |
           (config_done & (config_slot == slot));
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end
    else if (retire) begin
      head_valid <= valid[head_plus] | completes(head_plus);
    end
    else begin
      head_valid <= valid[head] | completes(head);
    end
  end

  assign retire  = head_valid & credit_ok;
  assign retired = retire;

  // Macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (result_seen && result_slot == head) begin
      read_status  <= result_status;
      read_changed <= result_changed;
    end
    else begin
      read_status  <= status[head];
      read_changed <= changed[head];
    end
  end

  // Record
  // The bid and ask words of an entry completed in the DR are left over from an older entry,
  // so they are replaced here.
  assign done_in_dr       = header_word[55];
  assign dr_config_record = (header_word[3:1] == ledger_pkg::ACT_CONFIG) & (header_word[19:16] == ledger_pkg::TGT_DR);

  always_comb begin
    record_status  = read_status;
    record_changed = read_changed;
    record_bid     = bid_word;
    record_ask     = ask_word;
    if (done_in_dr) begin
      record_status  = header_word[54:52];
      record_changed = 1'b0;
      record_bid     = 64'd0;
      record_ask     = 64'd0;
    end
    else if (dr_config_record) begin
      record_bid = 64'd0;
      record_ask = config_word;
    end
  end

  // Retire output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end
    else begin
      ret_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    ret_record <= {header_word[51:0], record_status, record_changed, 8'd0, record_bid, record_ask};
  end

endmodule
