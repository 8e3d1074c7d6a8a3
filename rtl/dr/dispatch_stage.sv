// ============================================================================
// dispatch_stage.sv
// Directory lookup, bypass, lane credits and launch register
// ============================================================================

module dispatch_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [2:0]  head_action,
  input  logic        head_side,
  input  logic [15:0] head_locate,
  input  logic [31:0] head_price,
  input  logic [31:0] head_quantity,
  input  logic [31:0] head_sequence,
  output logic        pop,

  output logic        dir_read,
  output logic [8:0]  dir_read_locate,
  input  logic        dir_found,
  input  logic [1:0]  dir_found_lane,
  input  logic [7:0]  dir_found_slot,
  output logic        dir_write,
  output logic [8:0]  dir_write_locate,
  output logic [1:0]  dir_write_lane,
  output logic [7:0]  dir_write_slot,

  input  logic        offer_none,
  input  logic [1:0]  offer_lane,
  input  logic [7:0]  offer_slot,
  output logic        alloc_request,
  input  logic        alloc_grant,

  input  logic        migration_open,
  input  logic        hold,
  input  logic [8:0]  hold_locate,
  input  logic        probe,
  input  logic [8:0]  probe_locate,
  output logic        probe_grant,
  input  logic        commit,
  input  logic [8:0]  commit_locate,
  input  logic [1:0]  commit_lane,
  input  logic [7:0]  commit_slot,
  input  logic        inject,
  input  logic [1:0]  inject_lane,
  input  logic [82:0] inject_request,
  output logic        inject_accept,

  input  logic [3:0]  lane_credit,

  input  logic        rob_not_full,
  input  logic        rob_empty,
  input  logic [5:0]  rob_tail,
  input  logic        rob_retired,
  output logic        rob_allocate,
  output logic        header_write,
  output logic [5:0]  header_slot,
  output logic [51:0] header_data,
  output logic        header_done,
  output logic [2:0]  header_status,

  output logic        config_request,
  output logic [7:0]  config_register,
  output logic        config_write,
  output logic [17:0] config_data,
  output logic [5:0]  config_slot,

  output logic        fwd_valid,
  output logic [2:0]  fwd_target,
  output logic [82:0] fwd_req,

  output logic        launched,
  output logic [1:0]  launched_lane,
  output logic [8:0]  launched_locate
);

  import ledger_pkg::*;

  // Kinds of event, decided before the lookup
  localparam logic [2:0] KIND_LOOKUP = 3'd0;
  localparam logic [2:0] KIND_LANE   = 3'd1;
  localparam logic [2:0] KIND_AGENT  = 3'd2;
  localparam logic [2:0] KIND_DR     = 3'd3;
  localparam logic [2:0] KIND_DONE   = 3'd4;

  typedef struct packed {
    logic [2:0]  kind;
    logic [2:0]  done_status;
    logic [2:0]  action;
    logic        side;
    logic [15:0] locate;
    logic [31:0] price;
    logic [31:0] quantity;
    logic [31:0] sequence_number;
  } stage_event_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] lane;
    logic [7:0] slot;
    logic       new_book;
  } placement_t;

  stage_event_t head_event;
  logic         head_lookup;
  logic [3:0]   head_target;

  logic         read_valid;
  stage_event_t read_event;
  logic [1:0]   held;
  stage_event_t held_event [2];
  placement_t   held_place [2];
  logic         write_side;
  logic         read_side;
  logic         queue_valid;
  stage_event_t queue_event;
  placement_t   queue_place;

  logic         write_valid;
  logic [8:0]   write_locate;
  logic [1:0]   write_lane;
  logic [7:0]   write_slot;

  placement_t   landing_read;
  placement_t   landing_place;
  placement_t   held_update [2];
  placement_t   new_place;
  logic [8:0]   new_locate;
  logic         new_write;

  logic         config_hold;
  logic [3:0]   credit_in;
  logic [3:0]   credit_ok;
  logic [3:0]   credit_used;
  logic [3:0][3:0] credits;

  logic         queue_lookup;
  logic         queue_hit;
  logic [1:0]   queue_lane;
  logic [1:0]   config_lane;
  logic         migrating;
  logic         common;
  logic         launch_event;
  logic         launch_no_slot;
  logic         launch_done;
  logic         launch_lane_config;
  logic         launch_agent;
  logic         launch_dr;
  logic         launch;
  logic         launch_forward;
  logic         inject_go;
  logic [1:0]   occupied;
  logic         room;
  logic         issue;
  request_t     event_request;
  logic [2:0]   event_target;

  // Event kind
  assign head_target = head_locate[15:12];
  assign head_lookup = (head_action <= ACT_CLEAR) & (head_locate[15:9] == 7'd0);

  always_comb begin
    head_event             = '0;
    head_event.action      = head_action;
    head_event.side        = head_side;
    head_event.locate      = head_locate;
    head_event.price       = head_price;
    head_event.quantity    = head_quantity;
    head_event.sequence_number = head_sequence;
    head_event.kind        = KIND_LOOKUP;
    head_event.done_status = ST_OK;
    if (head_action == ACT_READOUT || head_action == ACT_WRITEIN) begin
      head_event.kind        = KIND_DONE;
      head_event.done_status = ST_REJECTED;
    end
    else if (head_action == ACT_CONFIG) begin
      if (head_target == TGT_DR) begin
        head_event.kind = KIND_DR;
      end
      else if (head_target == TGT_AGENT) begin
        head_event.kind = KIND_AGENT;
      end
      else if (head_target <= 4'd5) begin
        head_event.kind = KIND_LANE;
      end
      else begin
        head_event.kind        = KIND_DONE;
        head_event.done_status = ST_CONFIG_ERR;
      end
    end
    else if (!head_lookup) begin
      head_event.kind        = KIND_DONE;
      head_event.done_status = ST_UNKNOWN;
    end
  end

  // Lookup issue
  // A read is issued only when the two-entry launch queue will still have room for its
  // data without a launch in the next cycle, because the macro output is not held. A
  // directory write holds every issue for its cycle, which keeps the head's fields off
  // this path.
  assign occupied  = {1'b0, held[0]} + {1'b0, held[1]} + {1'b0, read_valid};
  assign room      = (occupied <= 2'd1) | ((occupied == 2'd2) & launch);
  assign issue     = head_valid & room & ~write_valid & ~probe;
  assign pop       = issue;

  assign dir_read        = (issue & head_lookup) | probe_grant;
  assign dir_read_locate = probe ? probe_locate : head_locate[8:0];
  assign probe_grant     = probe & ~(write_valid & (write_locate[8] == probe_locate[8]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_event <= head_event;
  end

  // Directory write being decided
  // A migration commit takes the write slot first, and an allocation waits for it.
  assign new_write  = commit | alloc_grant;
  assign new_locate = commit ? commit_locate : queue_event.locate[8:0];
  assign new_place  = commit ? '{valid: 1'b1, lane: commit_lane, slot: commit_slot, new_book: 1'b0} :
                               '{valid: 1'b1, lane: offer_lane, slot: offer_slot, new_book: 1'b0};

  // Bypass
  // Every directory write is sampled after the lookups behind it have read the macro, so the
  // write replaces the placement of every waiting event on the same locate. The write of the
  // previous cycle covers the read that was still in flight.
  always_comb begin
    landing_read = '{valid: dir_found, lane: dir_found_lane, slot: dir_found_slot, new_book: 1'b0};
    if (write_valid && write_locate == read_event.locate[8:0]) begin
      landing_read = '{valid: 1'b1, lane: write_lane, slot: write_slot, new_book: 1'b0};
    end

    landing_place = landing_read;
    if (new_write && new_locate == read_event.locate[8:0]) begin
      landing_place = new_place;
    end

    for (int i = 0; i < 2; i++) begin
      held_update[i] = held_place[i];
      if (alloc_grant && read_side == i[0]) begin
        held_update[i] = '{valid: 1'b1, lane: offer_lane, slot: offer_slot, new_book: 1'b1};
      end
      else if (new_write && new_locate == held_event[i].locate[8:0]) begin
        held_update[i] = new_place;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= new_write;
    end
  end

  always_ff @(posedge clk) begin
    write_locate <= new_locate;
    write_lane   <= new_place.lane;
    write_slot   <= new_place.slot;
  end

  assign dir_write        = write_valid;
  assign dir_write_locate = write_locate;
  assign dir_write_lane   = write_lane;
  assign dir_write_slot   = write_slot;

  // Lane credits
  always_ff @(posedge clk) begin
    credit_in <= lane_credit;
  end

  for (genvar k = 0; k < 4; k++) begin : g_credit
    logic [3:0] credit_next;

    assign credit_next = credits[k] + {3'd0, credit_in[k]} - {3'd0, credit_used[k]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[k]   <= 4'd0;
        credit_ok[k] <= 1'b0;
      end
      else begin
        credits[k]   <= credit_next;
        credit_ok[k] <= (credit_next != 4'd0);
      end
    end
  end

  // Launch decision
  assign queue_lookup  = queue_valid & (queue_event.kind == KIND_LOOKUP);
  assign queue_hit     = queue_place.valid;
  assign queue_lane    = queue_hit ? queue_place.lane : offer_lane;
  assign config_lane   = queue_event.locate[13:12] - 2'd2;
  assign migrating     = hold & (queue_event.locate[8:0] == hold_locate);
  assign alloc_request = queue_lookup & ~queue_hit & ~config_hold & ~commit;

  assign common             = queue_valid & ~config_hold & rob_not_full & ~inject;
  assign launch_event       = common & queue_lookup & ~migrating & credit_ok[queue_lane] & (queue_hit | alloc_grant);
  assign launch_no_slot     = common & queue_lookup & ~queue_hit & offer_none & ~migration_open;
  assign launch_done        = (common & (queue_event.kind == KIND_DONE)) | launch_no_slot;
  assign launch_lane_config = common & (queue_event.kind == KIND_LANE) & credit_ok[config_lane];
  assign launch_agent       = common & (queue_event.kind == KIND_AGENT) & rob_empty;
  assign launch_dr          = common & (queue_event.kind == KIND_DR) & rob_empty;
  assign launch             = launch_event | launch_done | launch_lane_config | launch_agent | launch_dr;
  assign launch_forward     = launch_event | launch_lane_config | launch_agent;
  assign inject_go          = inject & credit_ok[inject_lane];
  assign inject_accept      = inject_go;

  for (genvar k = 0; k < 4; k++) begin : g_used
    assign credit_used[k] = (launch_event & (queue_lane == 2'(k))) |
                            (launch_lane_config & (config_lane == 2'(k))) |
                            (inject_go & (inject_lane == 2'(k)));
  end

  // Configuration hold until the packet's record retires
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_hold <= 1'b0;
    end
    else if (launch_agent || launch_dr) begin
      config_hold <= 1'b1;
    end
    else if (rob_retired) begin
      config_hold <= 1'b0;
    end
  end

  // Launch queue
  // Two slots written in turn by the landing read, so a launch moves only the read side
  // and never the event registers.
  assign queue_valid = held[read_side];
  assign queue_event = held_event[read_side];
  assign queue_place = held_place[read_side];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held       <= 2'b00;
      write_side <= 1'b0;
      read_side  <= 1'b0;
    end
    else begin
      for (int i = 0; i < 2; i++) begin
        if (read_valid && write_side == i[0]) begin
          held[i] <= 1'b1;
        end
        else if (launch && read_side == i[0]) begin
          held[i] <= 1'b0;
        end
      end
      if (read_valid) begin
        write_side <= ~write_side;
      end
      if (launch) begin
        read_side <= ~read_side;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_held
    always_ff @(posedge clk) begin
      if (read_valid && write_side == i) begin
        held_event[i] <= read_event;
        held_place[i] <= landing_place;
      end
      else begin
        held_place[i] <= held_update[i];
      end
    end
  end

  // Launch register
  always_comb begin
    event_request          = '0;
    event_request.action   = queue_event.action;
    event_request.side     = queue_event.side;
    event_request.price    = queue_event.price;
    event_request.quantity = queue_event.quantity;
    event_request.rob_slot = rob_tail;
    if (queue_event.kind == KIND_LOOKUP) begin
      event_request.slot     = queue_hit ? queue_place.slot : offer_slot;
      event_request.new_book = queue_hit ? queue_place.new_book : 1'b1;
      event_target           = {1'b0, queue_lane};
    end
    else begin
      event_request.slot     = queue_event.locate[11:4];
      event_request.new_book = queue_event.locate[3];
      event_target           = (queue_event.kind == KIND_AGENT) ? 3'd4 : {1'b0, config_lane};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_valid <= 1'b0;
    end
    else begin
      fwd_valid <= launch_forward | inject_go;
    end
  end

  always_ff @(posedge clk) begin
    fwd_target <= inject ? {1'b0, inject_lane} : event_target;
    fwd_req    <= inject ? inject_request : event_request;
  end

  // Reorder buffer header, written one cycle after allocation
  assign rob_allocate = launch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write <= 1'b0;
    end
    else begin
      header_write <= launch;
    end
  end

  always_ff @(posedge clk) begin
    header_slot   <= rob_tail;
    header_data   <= {queue_event.sequence_number, queue_event.locate, queue_event.action, queue_event.side};
    header_done   <= launch_done;
    header_status <= launch_no_slot ? ST_NO_SLOT : queue_event.done_status;
  end

  // DR configuration access
  assign config_request  = launch_dr;
  assign config_register = queue_event.locate[11:4];
  assign config_write    = queue_event.locate[3];
  assign config_data     = queue_event.quantity[17:0];
  assign config_slot     = rob_tail;

  // Launched events for the rebalancer and the dispatch count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launched <= 1'b0;
    end
    else begin
      launched <= launch_event;
    end
  end

  always_ff @(posedge clk) begin
    launched_lane   <= queue_lane;
    launched_locate <= queue_event.locate[8:0];
  end

endmodule
