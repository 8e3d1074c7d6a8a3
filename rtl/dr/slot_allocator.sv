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
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [LANES-1:0][LANES-1:0] ahead_taken;
  logic [LANES-1:0]            wins_kept;
  logic [LANES-1:0]            wins_taken;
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

  // Lowest eligible lane that wins every pairwise comparison, one-hot
  function automatic logic [3:0] lightest(input logic [3:0][3:0] order, input logic [3:0] allowed);
    logic [3:0] wins;

    for (int k = 0; k < 4; k++) begin
      wins[k] = allowed[k];
      for (int j = 0; j < 4; j++) begin
        if (j != k) begin
          wins[k] = wins[k] & (~allowed[j] | order[k][j]);
        end
      end
    end
    return wins;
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

  // Lane k is ahead of lane j when it has fewer books, or as many and a lower index. With
  // the offer taken its own lane has one more, and the comparisons are made for that case
  // too, straight from the occupancy registers.
  for (genvar k = 0; k < LANES; k++) begin : g_load
    assign eligible[k]       = lane_enable[k] & ~occupancy[k][8];
    assign eligible_taken[k] = lane_enable[k] & ~((offer_lane == 2'(k)) ? (occupancy[k] == 9'd255) : occupancy[k][8]);

    for (genvar j = 0; j < LANES; j++) begin : g_pair
      logic [9:0] load_k;
      logic [9:0] load_j;
      logic       plain_ahead;
      logic       own_ahead;
      logic       other_ahead;

      assign load_k            = {1'b0, occupancy[k]};
      assign load_j            = {1'b0, occupancy[j]};
      assign plain_ahead       = (j < k) ? (load_k < load_j) : (load_k <= load_j);
      assign own_ahead         = (j < k) ? (load_k + 10'd1 < load_j) : (load_k < load_j);
      assign other_ahead       = (j < k) ? (load_k <= load_j) : (load_k <= load_j + 10'd1);
      assign ahead[k][j]       = plain_ahead;
      assign ahead_taken[k][j] = (offer_lane == 2'(k)) ? own_ahead :
                                 (offer_lane == 2'(j)) ? other_ahead :
                                                         plain_ahead;
    end
  end

  assign wins_kept  = lightest(ahead, eligible);
  assign wins_taken = lightest(ahead_taken, eligible_taken);
  assign lane_kept  = {wins_kept[3] | wins_kept[2], wins_kept[3] | wins_kept[1]};
  assign lane_taken = {wins_taken[3] | wins_taken[2], wins_taken[3] | wins_taken[1]};

  always_comb begin
    slot_kept  = 8'd0;
    slot_taken = 8'd0;
    for (int k = 0; k < LANES; k++) begin
      slot_kept = slot_kept | ({8{wins_kept[k]}} & first_free[k]);
      if (offer_lane == 2'(k)) begin
        slot_taken = slot_taken | ({8{wins_taken[k]}} & second_free);
      end
      else begin
        slot_taken = slot_taken | ({8{wins_taken[k]}} & first_free[k]);
      end
    end
  end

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
