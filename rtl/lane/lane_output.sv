// ============================================================================
// lane_output.sv
// Result formation and output queues with head registers
// ============================================================================

module lane_output
  import ledger_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Reservation at issue
  input  logic [1:0]             reserve,
  output logic [1:0]             result_space,

  // Write register
  input  logic                   write_valid,
  input  logic                   write_stream,
  input  logic [2:0]             write_action,
  input  logic                   write_side,
  input  logic [5:0]             write_rob_slot,
  input  logic [BOOK_BITS-1:0]   write_book,
  input  logic                   write_not_found,
  input  logic                   write_changed,

  // Configuration answer
  input  logic [2:0]             config_status,
  input  logic [63:0]            config_data,

  // Result ports
  output logic [1:0]             response_valid,
  output result_t [1:0]          response_data,
  input  logic [1:0]             response_grant
);

  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;

  // Result formation
  result_t               result;
  logic                  result_valid;
  logic [1:0]            beat;
  logic                  beat_in_book;
  logic [4*BEAT_BITS-1:0] readout_book;

  // A read-out beat past the book's last one returns zero, whatever its
  // low bits
  assign beat         = write_rob_slot[1:0];
  assign beat_in_book = write_rob_slot < 6'(READOUT_BEATS);
  assign readout_book = (4*BEAT_BITS)'(write_book);

  always_comb begin
    result_valid = write_valid && !(write_action == ACT_WRITEIN && !write_side);
    result       = '0;
    case (write_action)
      ACT_READOUT: begin
        result.bid      = beat_in_book ? readout_book[BEAT_BITS*beat + 64 +: 64] : '0;
        result.ask      = beat_in_book ? readout_book[BEAT_BITS*beat +: 64] : '0;
        result.rob_slot = write_rob_slot;
        result.status   = ST_MIGRATION;
      end
      ACT_WRITEIN: begin
        result.status   = ST_MIGRATION;
      end
      ACT_CONFIG: begin
        result.ask      = config_data;
        result.rob_slot = write_rob_slot;
        result.status   = config_status;
      end
      default: begin
        result.bid      = write_book[63:0];
        result.ask      = write_book[SIDE_BITS +: 64];
        result.rob_slot = write_rob_slot;
        result.status   = write_not_found ? ST_NOT_FOUND : ST_OK;
        result.changed  = write_changed;
      end
    endcase
  end

  // Output queues. An arriving result is always written at the store's
  // write pointer, which is free by the reservation. Every next state is
  // prepared for a kept and for a freed head, so the late grant only selects.
  wire result_t [1:0][STORE_DEPTH-1:0] store;
  logic [2:0]            store_write     [2];
  logic [2:0]            store_read      [2];
  logic [2:0]            store_fill      [2];
  logic [3:0]            reserved        [2];
  logic [1:0]            arrive;
  logic [1:0]            stored;
  logic [1:0]            head_free;
  logic [1:0]            pop;
  logic [2:0]            write_after     [2];
  logic [2:0]            read_after      [2];
  logic [2:0]            write_kept      [2];
  logic [2:0]            write_freed     [2];
  logic [2:0]            read_freed      [2];
  logic [2:0]            fill_kept       [2];
  logic [2:0]            fill_freed      [2];
  result_t [1:0]         head_next;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      result_space[s]    = reserved[s] != 4'(QUEUE_DEPTH);
      arrive[s]          = result_valid && write_stream == s[0];
      stored[s]          = store_fill[s] != '0;
      write_after[s]     = store_write[s] == 3'(STORE_DEPTH - 1) ? '0 : store_write[s] + 3'd1;
      read_after[s]      = store_read[s] == 3'(STORE_DEPTH - 1) ? '0 : store_read[s] + 3'd1;
      write_kept[s]      = arrive[s] ? write_after[s] : store_write[s];
      write_freed[s]     = arrive[s] && stored[s] ? write_after[s] : store_write[s];
      read_freed[s]      = stored[s] ? read_after[s] : store_read[s];
      fill_kept[s]       = store_fill[s] + 3'(arrive[s]);
      fill_freed[s]      = stored[s] ? store_fill[s] - 3'd1 + 3'(arrive[s]) : '0;
      head_next[s]       = result;
      if (stored[s]) begin
        head_next[s] = '0;
        for (int k = 0; k < STORE_DEPTH; k++) begin
          head_next[s] = head_next[s] | ({RESULT_BITS{store_read[s] == 3'(k)}} & store[s][k]);
        end
      end
      head_free[s]       = !response_valid[s] || response_grant[s];
      pop[s]             = response_valid[s] && response_grant[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        store_write[s]    <= '0;
        store_read[s]     <= '0;
        store_fill[s]     <= '0;
        reserved[s]       <= '0;
        response_valid[s] <= 1'b0;
      end
      else begin
        if (reserve[s] && !pop[s]) begin
          reserved[s] <= reserved[s] + 4'd1;
        end
        else if (pop[s] && !reserve[s]) begin
          reserved[s] <= reserved[s] - 4'd1;
        end
        if (head_free[s]) begin
          store_write[s]    <= write_freed[s];
          store_read[s]     <= read_freed[s];
          store_fill[s]     <= fill_freed[s];
          response_valid[s] <= stored[s] || arrive[s];
        end
        else begin
          store_write[s] <= write_kept[s];
          store_fill[s]  <= fill_kept[s];
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_store
    for (genvar k = 0; k < STORE_DEPTH; k++) begin : g_entry
      logic    entry_clock;
      result_t entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (arrive[s] && store_write[s] == 3'(k)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= result;
      end

      assign store[s][k] = entry;
    end
  end

  // Head registers, loaded through a mux because the grant is late
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (head_free[s]) begin
        response_data[s] <= head_next[s];
      end
    end
  end

endmodule
