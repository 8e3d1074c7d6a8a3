// ============================================================================
// reorder_buffer.sv
// Reorder buffer of one stream with in-order retire
// ============================================================================

module reorder_buffer (
  input  logic         clk,
  input  logic         rst_n,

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

  localparam logic [1:0] FROM_LANE   = 2'd0;
  localparam logic [1:0] FROM_DR     = 2'd1;
  localparam logic [1:0] FROM_CONFIG = 2'd2;

  ledger_pkg::result_t result_fields;

  logic [DEPTH-1:0]      valid;
  logic [DEPTH-1:0][2:0] status;
  logic [DEPTH-1:0]      changed;
  logic [DEPTH-1:0][1:0] source;
  logic [5:0]            head;
  logic [6:0]            count;
  logic [6:0]            count_next;
  logic [63:0]           config_word;
  logic                  credit_early;
  logic                  credit_late;
  logic [4:0]            credits;
  logic                  retire;
  logic                  read_valid;
  logic [2:0]            read_status;
  logic                  read_changed;
  logic [1:0]            read_source;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           header_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]           bid_word;
  logic [63:0]           ask_word;
  logic [63:0]           record_bid;
  logic [63:0]           record_ask;
  logic [191:0]          record;

  assign result_fields = ledger_pkg::result_t'(result);

  // Allocation pointers
  assign count_next = count + {6'd0, allocate} - {6'd0, retire};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail     <= 6'd0;
      head     <= 6'd0;
      count    <= 7'd0;
      not_full <= 1'b1;
      empty    <= 1'b1;
    end
    else begin
      if (allocate) begin
        tail <= tail + 6'd1;
      end
      if (retire) begin
        head <= head + 6'd1;
      end
      count    <= count_next;
      not_full <= (count_next != 7'(DEPTH));
      empty    <= (count_next == 7'd0);
    end
  end

  // Macros
  rob_ram u_header (
    .clk           (clk),
    .write         (header_write),
    .write_address (header_slot),
    .write_data    ({12'd0, header_data}),
    .read          (retire),
    .read_address  (head),
    .read_data     (header_word)
  );

  rob_ram u_bid (
    .clk           (clk),
    .write         (result_valid),
    .write_address (result_fields.rob_slot),
    .write_data    (result_fields.bid),
    .read          (retire),
    .read_address  (head),
    .read_data     (bid_word)
  );

  rob_ram u_ask (
    .clk           (clk),
    .write         (result_valid),
    .write_address (result_fields.rob_slot),
    .write_data    (result_fields.ask),
    .read          (retire),
    .read_address  (head),
    .read_data     (ask_word)
  );

  // Entry state
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic from_result;
    logic from_header;
    logic from_config;

    assign from_result = result_valid & (result_fields.rob_slot == 6'(i));
    assign from_header = header_write & header_done & (header_slot == 6'(i));
    assign from_config = config_done & (config_slot == 6'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end
      else if (from_result || from_header || from_config) begin
        valid[i] <= 1'b1;
      end
      else if (retire && head == 6'(i)) begin
        valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (from_result) begin
        status[i]  <= result_fields.status;
        changed[i] <= result_fields.changed;
        source[i]  <= FROM_LANE;
      end
      else if (from_header) begin
        status[i]  <= header_status;
        changed[i] <= 1'b0;
        source[i]  <= FROM_DR;
      end
      else if (from_config) begin
        status[i]  <= config_status;
        changed[i] <= 1'b0;
        source[i]  <= FROM_CONFIG;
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'd0;
    end
    else if (credit_late && !retire && credits != 5'd16) begin
      credits <= credits + 5'd1;
    end
    else if (!credit_late && retire) begin
      credits <= credits - 5'd1;
    end
  end

  // Head check and macro read
  assign retire  = valid[head] & (credits != 5'd0);
  assign retired = retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    read_status  <= status[head];
    read_changed <= changed[head];
    read_source  <= source[head];
  end

  // Record
  // The bid and ask words of an entry completed in the DR are left over from an older entry,
  // so they are replaced here.
  always_comb begin
    record_bid = 64'd0;
    record_ask = 64'd0;
    if (read_source == FROM_LANE) begin
      record_bid = bid_word;
      record_ask = ask_word;
    end
    else if (read_source == FROM_CONFIG) begin
      record_ask = config_word;
    end
  end

  assign record = {header_word[51:0], read_status, read_changed, 8'd0, record_bid, record_ask};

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
    ret_record <= record;
  end

endmodule
