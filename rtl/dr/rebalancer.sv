// ============================================================================
// rebalancer.sv
// Hot instrument detection and book migration between lanes
// ============================================================================

module rebalancer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             enable,
  input  logic [15:0]      window,
  input  logic [15:0]      threshold,
  input  logic [3:0]       lane_enable,
  input  logic [3:0][8:0]  occupancy,

  input  logic [1:0]       launched,
  input  logic [1:0][1:0]  launched_lane,
  input  logic [1:0][8:0]  launched_locate,

  input  logic             start,
  input  logic             start_stream,
  input  logic [8:0]       start_locate,
  input  logic [1:0]       start_lane,
  output logic             start_done,
  output logic             start_accepted,
  output logic             busy,
  output logic [15:0]      completed,

  output logic [1:0]       probe,
  output logic [8:0]       probe_locate,
  input  logic [1:0]       probe_grant,
  input  logic [1:0]       dir_found,
  input  logic [1:0][1:0]  dir_found_lane,
  input  logic [1:0][7:0]  dir_found_slot,

  output logic             reserve_block,
  output logic             reserve,
  output logic [1:0]       reserve_lane,
  input  logic             reserve_ok,
  input  logic [7:0]       reserve_slot,
  output logic             release_request,
  output logic [1:0]       release_lane,
  output logic [7:0]       release_slot,

  output logic             migration_open,
  output logic [1:0]       hold,
  output logic [8:0]       hold_locate,
  output logic [1:0]       commit,
  output logic [8:0]       commit_locate,
  output logic [1:0]       commit_lane,
  output logic [7:0]       commit_slot,
  output logic [1:0]       inject,
  output logic [1:0]       inject_lane,
  output logic [82:0]      inject_request,
  input  logic [1:0]       inject_accept,

  input  logic [1:0]       beat_valid,
  input  logic [1:0][1:0]  beat_index,
  input  logic [1:0][127:0] beat_data
);

  import ledger_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    PROBE,
    LOOKUP,
    CHECK,
    READOUT,
    WRITEIN,
    ACKNOWLEDGE,
    COMMIT
  } state_t;

  state_t          state;
  logic            from_config;
  logic            stream;
  logic [8:0]      locate;
  logic [1:0]      source_lane;
  logic [7:0]      source_slot;
  logic [1:0]      target_lane;
  logic [7:0]      target_slot;
  logic            check_ok;
  logic [3:0]      sent;
  logic [2:0]      received;
  logic [READOUT_BEATS-1:0][BEAT_BITS-1:0] book;
  logic            beat;
  logic            accepted;
  request_t        lane_request;

  logic [15:0]     cycle;
  logic            window_end;
  logic [3:0][16:0] count;
  logic [3:0]      candidate_stream;
  logic [3:0][8:0] candidate_locate;
  logic [3:0][16:0] candidate_count;
  logic [3:0][16:0] count_next;
  logic [3:0]      vote_stream;
  logic [3:0][8:0] vote_locate;
  logic [3:0]      vote_present;

  logic            snapshot_valid;
  logic [3:0][16:0] snapshot_count;
  logic [3:0]      snapshot_stream;
  logic [3:0][8:0] snapshot_locate;
  logic [3:0]      snapshot_present;
  logic            choice_valid;
  logic [1:0]      hot_lane;
  logic [1:0]      light_lane;
  logic [1:0]      hot_pick;
  logic [1:0]      light_pick;
  logic            auto_start;
  logic            auto_stream;
  logic [8:0]      auto_locate;
  logic            auto_present;
  logic [16:0]     hot_count;
  logic [16:0]     light_count;
  logic [16:0]     difference;

  // Window
  assign window_end = ({1'b0, cycle} + 17'd1 >= {1'b0, window});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 16'd0;
    end
    else if (window_end) begin
      cycle <= 16'd0;
    end
    else begin
      cycle <= cycle + 16'd1;
    end
  end

  // Event counts and majority candidates per lane
  // Both streams can launch to one lane in a cycle. Their instruments always differ, so the
  // vote of the pair is taken in one step, stream 0 first.
  for (genvar k = 0; k < 4; k++) begin : g_vote
    logic [1:0]  here;
    logic [1:0]  same;
    logic        empty_vote;
    logic        single_vote;
    logic        next_stream;
    logic [8:0]  next_locate;
    logic [16:0] next_count;
    logic [16:0] count_up;
    logic [16:0] count_down;
    logic [16:0] count_down_two;

    assign here[0]     = launched[0] & (launched_lane[0] == 2'(k));
    assign here[1]     = launched[1] & (launched_lane[1] == 2'(k));
    assign same[0]     = ~candidate_stream[k] & (candidate_locate[k] == launched_locate[0]);
    assign same[1]     = candidate_stream[k] & (candidate_locate[k] == launched_locate[1]);
    assign empty_vote  = (candidate_count[k] == 17'd0);
    assign single_vote = (candidate_count[k] == 17'd1);

    // The three sums come straight from the register, so the vote only selects among them.
    assign count_up       = candidate_count[k] + 17'd1;
    assign count_down     = candidate_count[k] - 17'd1;
    assign count_down_two = candidate_count[k] - 17'd2;

    always_comb begin
      next_stream = candidate_stream[k];
      next_locate = candidate_locate[k];
      next_count  = candidate_count[k];
      if (here == 2'b11) begin
        if (empty_vote) begin
          next_stream = 1'b0;
          next_locate = launched_locate[0];
        end
        else if (single_vote && !same[0]) begin
          next_stream = 1'b1;
          next_locate = launched_locate[1];
        end
        else if (!same[0] && !same[1]) begin
          next_count = count_down_two;
        end
      end
      else if (here != 2'b00) begin
        if (empty_vote) begin
          next_stream = here[1];
          next_locate = here[1] ? launched_locate[1] : launched_locate[0];
          next_count  = 17'd1;
        end
        else if ((here[0] && same[0]) || (here[1] && same[1])) begin
          next_count = count_up;
        end
        else begin
          next_count = count_down;
        end
      end
    end

    // The window's last cycle counts in the snapshot, not in the next window
    assign count_next[k]   = count[k] + {16'd0, here[0]} + {16'd0, here[1]};
    assign vote_stream[k]  = next_stream;
    assign vote_locate[k]  = next_locate;
    assign vote_present[k] = (next_count != 17'd0);

    always_ff @(posedge clk) begin
      if (!rst_n || window_end) begin
        count[k]           <= 17'd0;
        candidate_count[k] <= 17'd0;
      end
      else begin
        count[k]           <= count_next[k];
        candidate_count[k] <= next_count;
      end
    end

    always_ff @(posedge clk) begin
      candidate_stream[k] <= next_stream;
      candidate_locate[k] <= next_locate;
    end
  end

  // Window snapshot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_valid <= 1'b0;
    end
    else begin
      snapshot_valid <= window_end & enable;
    end
  end

  always_ff @(posedge clk) begin
    if (window_end) begin
      snapshot_count   <= count_next;
      snapshot_stream  <= vote_stream;
      snapshot_locate  <= vote_locate;
      snapshot_present <= vote_present;
    end
  end

  // Hottest lane and lightest enabled lane, ties to the lowest index
  always_comb begin
    hot_pick   = 2'd0;
    light_pick = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      logic hottest;
      logic lightest;

      hottest  = 1'b1;
      lightest = lane_enable[k];
      for (int j = 0; j < 4; j++) begin
        if (j < k) begin
          hottest  = hottest & (snapshot_count[k] > snapshot_count[j]);
          lightest = lightest & (~lane_enable[j] | (snapshot_count[k] < snapshot_count[j]));
        end
        else if (j > k) begin
          hottest  = hottest & (snapshot_count[k] >= snapshot_count[j]);
          lightest = lightest & (~lane_enable[j] | (snapshot_count[k] <= snapshot_count[j]));
        end
      end
      if (hottest) begin
        hot_pick = 2'(k);
      end
      if (lightest) begin
        light_pick = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
    end
    else begin
      choice_valid <= snapshot_valid & (|lane_enable);
    end
  end

  // The choice keeps its own window's counts and candidate, since with windows
  // of 0 or 1 cycle the snapshot is loaded again before the choice is made.
  always_ff @(posedge clk) begin
    hot_lane     <= hot_pick;
    light_lane   <= light_pick;
    hot_count    <= snapshot_count[hot_pick];
    light_count  <= snapshot_count[light_pick];
    auto_stream  <= snapshot_stream[hot_pick];
    auto_locate  <= snapshot_locate[hot_pick];
    auto_present <= snapshot_present[hot_pick];
  end

  assign difference = hot_count - light_count;
  assign auto_start = choice_valid & enable & (state == IDLE) & ~start &
                      (hot_lane != light_lane) & auto_present &
                      (difference > {1'b0, threshold});

  // Migration sequence
  assign beat        = beat_valid[stream];
  assign accepted    = check_ok & reserve_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      completed <= 16'd0;
    end
    else begin
      case (state)
        IDLE: begin
          if (start || auto_start) begin
            state <= PROBE;
          end
        end
        PROBE: begin
          if (probe_grant[stream]) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          state <= CHECK;
        end
        CHECK: begin
          state <= accepted ? READOUT : IDLE;
        end
        READOUT: begin
          if (received == 3'(READOUT_BEATS)) begin
            state <= WRITEIN;
          end
        end
        WRITEIN: begin
          if (sent == 4'(WRITEIN_BEATS) && inject_accept[stream]) begin
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (beat) begin
            state <= COMMIT;
          end
        end
        COMMIT: begin
          state     <= IDLE;
          completed <= completed + 16'd1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Migration parameters
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      if (start) begin
        from_config <= 1'b1;
        stream      <= start_stream;
        locate      <= start_locate;
        target_lane <= start_lane;
      end
      else begin
        from_config <= 1'b0;
        stream      <= auto_stream;
        locate      <= auto_locate;
        target_lane <= light_lane;
      end
    end
    if (state == LOOKUP) begin
      source_lane <= dir_found_lane[stream];
      source_slot <= dir_found_slot[stream];
      check_ok    <= dir_found[stream] & (dir_found_lane[stream] != target_lane) &
                     ~occupancy[target_lane][8];
    end
    if (state == CHECK) begin
      target_slot <= reserve_slot;
    end
  end

  // Answers to a configuration start
  // A start that meets a migration in progress is refused at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_done <= 1'b0;
    end
    else begin
      start_done <= (start & (state != IDLE)) | ((state == CHECK) & from_config);
    end
  end

  always_ff @(posedge clk) begin
    start_accepted <= (state == CHECK) & from_config & accepted;
  end

  assign busy = (state != IDLE);

  // Directory probe
  assign probe        = {stream, ~stream} & {2{state == PROBE}};
  assign probe_locate = locate;

  // Slot reservation and release
  assign reserve_block   = (state == CHECK);
  assign reserve         = (state == CHECK) & check_ok;
  assign reserve_lane    = target_lane;
  assign release_request = (state == COMMIT);
  assign release_lane    = source_lane;
  assign release_slot    = source_slot;

  // Stream hold and directory commit
  assign migration_open = (state == READOUT) | (state == WRITEIN) | (state == ACKNOWLEDGE) | (state == COMMIT);
  assign hold           = {stream, ~stream} & {2{migration_open}};
  assign hold_locate    = locate;
  assign commit         = {stream, ~stream} & {2{state == COMMIT}};
  assign commit_locate  = locate;
  assign commit_lane    = target_lane;
  assign commit_slot    = target_slot;

  // Book beats from the source lane
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      received <= 3'd0;
    end
    else if (state == READOUT && beat) begin
      received <= received + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == READOUT && beat) begin
      book[beat_index[stream]] <= beat_data[stream];
    end
  end

  // Requests to the lanes
  always_ff @(posedge clk) begin
    if (state == CHECK || (state == READOUT && received == 3'(READOUT_BEATS))) begin
      sent <= 4'd0;
    end
    else if (inject_accept[stream]) begin
      sent <= sent + 4'd1;
    end
  end

  // Write-in beats read the book through a copy of four beats, in which a
  // beat past the book's last one is zero
  logic [3:0][BEAT_BITS-1:0] writein_book;

  assign writein_book = (4*BEAT_BITS)'(book);

  always_comb begin
    lane_request   = '0;
    inject_lane    = target_lane;
    if (state == READOUT) begin
      inject_lane             = source_lane;
      lane_request.action   = ACT_READOUT;
      lane_request.slot     = source_slot;
      lane_request.rob_slot = {4'd0, sent[1:0]};
    end
    else if (sent == 4'(WRITEIN_BEATS)) begin
      lane_request.action = ACT_WRITEIN;
      lane_request.side   = 1'b1;
      lane_request.slot   = target_slot;
    end
    else begin
      lane_request.action   = ACT_WRITEIN;
      lane_request.price    = writein_book[sent[2:1]][64*sent[0] + 32 +: 32];
      lane_request.quantity = writein_book[sent[2:1]][64*sent[0] +: 32];
      lane_request.slot     = target_slot;
      lane_request.rob_slot = {3'd0, sent[2:0]};
      lane_request.new_book = (sent == 4'd0);
    end
  end

  assign inject_request = lane_request;

  assign inject = {stream, ~stream} &
                  {2{((state == READOUT) & (sent < 4'(READOUT_BEATS))) | (state == WRITEIN)}};

endmodule
