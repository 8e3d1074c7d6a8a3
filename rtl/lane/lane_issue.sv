// ============================================================================
// lane_issue.sv
// Input queues, credits and round-robin issue
// ============================================================================

module lane_issue
  import ledger_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Request ports
  input  logic [1:0]             request_valid,
  input  request_t [1:0]         request_data,
  output logic [1:0]             request_credit,

  // Output queue reservation
  input  logic [1:0]             result_space,
  output logic [1:0]             reserve,

  input  logic [1:0]             bank_hold,

  // Issue register
  output logic                   issue_valid,
  output logic                   issue_stream,
  output request_t               issue_request,
  output logic                   issue_read,
  output logic                   issue_side,

  output logic                   stall
);

  // Input register
  logic [1:0]            input_valid;
  request_t [1:0]        input_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end
    else begin
      input_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_request <= request_data;
  end

  // Input queues, bypassed when empty
  wire request_t [1:0][QUEUE_DEPTH-1:0] queue;
  logic [2:0]            queue_write [2];
  logic [2:0]            queue_read  [2];
  logic [3:0]            queue_fill  [2];
  logic [1:0]            head_valid;
  request_t [1:0]        head;
  logic [1:0]            queued;
  logic [1:0]            issued;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      queued[s]     = queue_fill[s] != '0;
      head_valid[s] = queued[s] || input_valid[s];
      head[s]       = queued[s] ? queue[s][queue_read[s]] : input_request[s];
    end
  end

  // An entry issued from an empty queue comes straight from the input register
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        queue_write[s] <= '0;
        queue_read[s]  <= '0;
        queue_fill[s]  <= '0;
      end
      else if (!issued[s]) begin
        queue_write[s] <= queue_write[s] + 3'(input_valid[s]);
        queue_fill[s]  <= queue_fill[s] + 4'(input_valid[s]);
      end
      else if (queued[s]) begin
        queue_write[s] <= queue_write[s] + 3'(input_valid[s]);
        queue_read[s]  <= queue_read[s] + 3'd1;
        queue_fill[s]  <= queue_fill[s] - 4'd1 + 4'(input_valid[s]);
      end
    end
  end

  // The input register is always written at the write pointer, which the
  // credits keep free, so that the issue decision only moves the pointer.
  for (genvar s = 0; s < 2; s++) begin : g_queue
    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
      logic     entry_clock;
      request_t entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (input_valid[s] && queue_write[s] == 3'(k)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= input_request[s];
      end

      assign queue[s][k] = entry;
    end
  end

  // Eligibility, with book accesses waiting while their bank is held
  logic [1:0]            needs_result;
  logic [1:0]            reads_book;
  logic [1:0]            held;
  logic [1:0]            ready;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      needs_result[s] = !(head[s].action == ACT_WRITEIN && !head[s].side);
      reads_book[s]   = head[s].action != ACT_CONFIG;
      held[s]         = reads_book[s] && bank_hold[head[s].slot[0]];
      ready[s]        = head_valid[s] && (result_space[s] || !needs_result[s]) && !held[s];
    end
  end

  // Round robin
  logic                  last_stream;
  logic                  pick;

  always_comb begin
    pick      = ready[1] && (!ready[0] || !last_stream);
    issued[0] = ready[0] && !pick;
    issued[1] = ready[1] && pick;
    reserve   = issued & needs_result;
    stall     = issued == '0 && (head_valid & held) != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_stream <= 1'b0;
    end
    else if (issued != '0) begin
      last_stream <= pick;
    end
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_read  <= 1'b0;
    end
    else begin
      issue_valid <= issued != '0;
      issue_read  <= issued != '0 && reads_book[pick];
    end
  end

  always_ff @(posedge clk) begin
    issue_stream  <= pick;
    issue_request <= head[pick];
    issue_side    <= head[pick].action == ACT_WRITEIN ? head[pick].rob_slot[2:0] >= 3'(LEVELS) : head[pick].side;
  end

  // Credits, with the eight after reset sent one per cycle
  logic [3:0]            credit_owed [2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        credit_owed[s]    <= 4'(QUEUE_DEPTH);
        request_credit[s] <= 1'b0;
      end
      else begin
        credit_owed[s]    <= credit_owed[s] - 4'(credit_owed[s] != '0 && !issued[s]);
        request_credit[s] <= issued[s] || credit_owed[s] != '0;
      end
    end
  end

endmodule
