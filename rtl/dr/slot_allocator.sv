// ============================================================================
// slot_allocator.sv
// Book slot bitmaps and least-loaded lane choice
// ============================================================================

module slot_allocator (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      lane_enable,

  output logic            offer_none,
  output logic [1:0]      offer_lane,
  output logic [7:0]      offer_slot,
  input  logic [1:0]      request,
  output logic [1:0]      grant,

  input  logic            reserve_block,
  input  logic            reserve,
  input  logic [1:0]      reserve_lane,
  output logic            reserve_ok,
  output logic [7:0]      reserve_slot,

  input  logic            release_request,
  input  logic [1:0]      release_lane,
  input  logic [7:0]      release_slot,

  output logic [3:0][8:0] occupancy
);

  localparam int LANES = ledger_pkg::LANES;
  localparam int SLOTS = ledger_pkg::SLOTS;

  logic [LANES-1:0][SLOTS-1:0] used;
  logic [LANES-1:0][7:0]       first_free;
  logic [SLOTS-1:0]            offered_lane_used;
  logic [7:0]                  second_free;
  logic [LANES-1:0][8:0]       occupancy_taken;
  logic [LANES-1:0]            eligible;
  logic [LANES-1:0]            eligible_taken;
  logic [1:0]                  lane_kept;
  logic [1:0]                  lane_taken;
  logic [7:0]                  slot_kept;
  logic [7:0]                  slot_taken;
  logic                        take;
  logic                        reserve_take;
  logic                        favor;
  logic                        candidate_valid;
  logic                        candidate_none;
  logic [3:0]                  candidate_enable;
  logic                        candidate_current;
  logic                        offer_valid;

  // First clear bit of 16, as a tree
  function automatic logic [4:0] first_clear16(input logic [15:0] bits);
    logic [15:0] free;
    logic [7:0]  half;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]  quarter;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        pair;
    logic [3:0]  index;

    free     = ~bits;
    index[3] = ~|free[7:0];
    half     = index[3] ? free[15:8] : free[7:0];
    index[2] = ~|half[3:0];
    quarter  = index[2] ? half[7:4] : half[3:0];
    index[1] = ~|quarter[1:0];
    pair     = index[1] ? quarter[2] : quarter[0];
    index[0] = ~pair;
    return {|free, index};
  endfunction

  // First clear bit of 256
  function automatic logic [7:0] first_clear256(input logic [255:0] bits);
    logic [15:0][4:0] group;
    logic [15:0]      group_full;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0]       pick;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0]       inner;

    for (int g = 0; g < 16; g++) begin
      group[g]      = first_clear16(bits[16*g +: 16]);
      group_full[g] = ~group[g][4];
    end
    pick  = first_clear16(group_full);
    inner = group[pick[3:0]][3:0];
    return {pick[3:0], inner};
  endfunction

  // Least-loaded eligible lane, ties to the lowest index
  function automatic logic [1:0] least_loaded(input logic [3:0][8:0] load, input logic [3:0] allowed);
    logic [3:0] wins;

    for (int k = 0; k < 4; k++) begin
      wins[k] = allowed[k];
      for (int j = 0; j < 4; j++) begin
        if (j < k) begin
          wins[k] = wins[k] & (~allowed[j] | (load[k] < load[j]));
        end
        else if (j > k) begin
          wins[k] = wins[k] & (~allowed[j] | (load[k] <= load[j]));
        end
      end
    end
    return {wins[3] | wins[2], wins[3] | wins[1]};
  endfunction

  // Free slots per lane
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign first_free[k] = first_clear256(used[k]);
  end

  // Candidate for the next cycle, with and without the current offer taken
  // The offer is a register, so a stream's grant only selects between two precomputed
  // candidates and never sits in front of the bitmap search.
  assign offered_lane_used = used[offer_lane] | (256'd1 << offer_slot);
  assign second_free       = first_clear256(offered_lane_used);

  for (genvar k = 0; k < LANES; k++) begin : g_load
    assign occupancy_taken[k] = occupancy[k] + {8'd0, offer_lane == 2'(k)};
    assign eligible[k]        = lane_enable[k] & ~occupancy[k][8];
    assign eligible_taken[k]  = lane_enable[k] & ~occupancy_taken[k][8];
  end

  assign lane_kept  = least_loaded(occupancy, eligible);
  assign lane_taken = least_loaded(occupancy_taken, eligible_taken);
  assign slot_kept  = first_free[lane_kept];
  assign slot_taken = (lane_taken == offer_lane) ? second_free : first_free[lane_taken];

  // Offer and grants
  assign candidate_current = candidate_valid & (candidate_enable == lane_enable) & ~reserve_block;
  assign offer_valid       = candidate_current & ~candidate_none;
  assign offer_none        = candidate_current & candidate_none;

  assign grant[0] = request[0] & offer_valid & (~request[1] | ~favor);
  assign grant[1] = request[1] & offer_valid & (~request[0] | favor);
  assign take     = |grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor <= 1'b0;
    end
    else if (&request && take) begin
      favor <= ~favor;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end
    else begin
      candidate_valid <= ~(reserve_take | release_request);
    end
  end

  always_ff @(posedge clk) begin
    candidate_enable <= lane_enable;
    if (take) begin
      offer_lane     <= lane_taken;
      offer_slot     <= slot_taken;
      candidate_none <= ~|eligible_taken;
    end
    else begin
      offer_lane     <= lane_kept;
      offer_slot     <= slot_kept;
      candidate_none <= ~|eligible;
    end
  end

  // Reservation for a migration
  assign reserve_ok   = ~occupancy[reserve_lane][8];
  assign reserve_slot = first_free[reserve_lane];
  assign reserve_take = reserve & reserve_ok;

  // Bitmaps and occupancy
  for (genvar k = 0; k < LANES; k++) begin : g_state
    logic       take_here;
    logic       reserve_here;
    logic       release_here;

    assign take_here    = take & (offer_lane == 2'(k));
    assign reserve_here = reserve_take & (reserve_lane == 2'(k));
    assign release_here = release_request & (release_lane == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used[k]      <= '0;
        occupancy[k] <= 9'd0;
      end
      else begin
        if (take_here) begin
          used[k][offer_slot] <= 1'b1;
        end
        if (reserve_here) begin
          used[k][reserve_slot] <= 1'b1;
        end
        if (release_here) begin
          used[k][release_slot] <= 1'b0;
        end
        occupancy[k] <= occupancy[k] + {8'd0, take_here | reserve_here} - {8'd0, release_here};
      end
    end
  end

endmodule
