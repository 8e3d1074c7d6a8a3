// ============================================================================
// book_update.sv
// Book update loop and write register
// ============================================================================

module book_update
  import ledger_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Issue register
  input  logic                   issue_valid,
  input  logic                   issue_stream,
  input  request_t               issue_request,
  input  logic                   issue_side,

  // Read register
  input  level_t [LEVELS-1:0]    read_this,
  input  level_t [LEVELS-1:0]    read_other,

  // Read and update stages
  output logic [7:0]             lookup_slot,
  output logic                   update_book,
  output logic                   update_store,
  output logic [7:0]             update_slot,
  output logic                   update_event,

  // Write register
  output logic                   write_valid,
  output logic                   write_stream,
  output request_t               write_request,
  output logic                   write_store,
  output logic [BOOK_BITS-1:0]   write_book,
  output logic                   write_not_found,
  output logic                   write_changed
);

  // Read stage
  logic                  read_valid;
  logic                  read_stream;
  request_t              read_request;
  logic                  read_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_stream  <= issue_stream;
    read_request <= issue_request;
    read_side    <= issue_side;
  end

  // Operation decode
  logic                  read_book;
  logic                  read_empty_quantity;
  logic                  read_add;
  logic                  read_set;
  logic                  read_remove;
  logic                  read_execute;
  logic                  read_clear;
  logic                  read_load;
  logic                  read_search;
  logic                  read_store;
  logic                  read_same_slot;

  always_comb begin
    read_book           = read_valid && read_request.action != ACT_CONFIG;
    read_empty_quantity = read_request.quantity == '0;
    read_add            = read_request.action == ACT_ADD && !read_empty_quantity;
    read_set            = read_request.action == ACT_MODIFY && !read_empty_quantity;
    read_remove         = read_request.action == ACT_DELETE || read_request.action == ACT_MODIFY && read_empty_quantity;
    read_execute        = read_request.action == ACT_EXECUTE;
    read_clear          = read_request.action == ACT_CLEAR;
    read_load           = read_request.action == ACT_WRITEIN && !read_request.side;
    read_search         = read_request.action == ACT_MODIFY || read_request.action == ACT_DELETE || read_execute;
    read_store          = read_book && (read_request.action <= ACT_CLEAR || read_load || read_request.new_book);
    read_same_slot      = update_book && update_slot == read_request.slot;
  end

  // Update stage
  logic                  update_valid;
  logic                  update_stream;
  request_t              update_request;
  logic                  update_side;
  logic                  update_add;
  logic                  update_set;
  logic                  update_remove;
  logic                  update_execute;
  logic                  update_clear;
  logic                  update_load;
  logic                  update_search;
  logic                  update_from_this;
  logic                  update_from_other;
  logic                  update_from_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_book  <= 1'b0;
      update_store <= 1'b0;
    end
    else begin
      update_valid <= read_valid;
      update_book  <= read_book;
      update_store <= read_store;
    end
  end

  // The loop selects are registered here so that only data paths remain in the loop
  always_ff @(posedge clk) begin
    update_stream     <= read_stream;
    update_request    <= read_request;
    update_side       <= read_side;
    update_add        <= read_add;
    update_set        <= read_set;
    update_remove     <= read_remove;
    update_execute    <= read_execute;
    update_clear      <= read_clear;
    update_load       <= read_load;
    update_search     <= read_search;
    update_from_this  <= !read_request.new_book && read_same_slot && read_side == update_side;
    update_from_other <= !read_request.new_book && read_same_slot && read_side != update_side;
    update_from_read  <= !read_request.new_book && !read_same_slot;
  end

  assign lookup_slot  = read_request.slot;
  assign update_slot  = update_request.slot;
  assign update_event = update_valid && update_request.action <= ACT_CLEAR;

  // Write register
  logic                  write_side;
  level_t [LEVELS-1:0]   write_this;
  level_t [LEVELS-1:0]   write_other;
  level_t                write_old_this;
  level_t                write_old_other;

  // Forwarding mux
  level_t [LEVELS-1:0]   this_level;
  level_t [LEVELS-1:0]   other_level;

  always_comb begin
    for (int i = 0; i < LEVELS; i++) begin
      this_level[i]  = ({LEVEL_BITS{update_from_this}} & write_this[i])
                     | ({LEVEL_BITS{update_from_other}} & write_other[i])
                     | ({LEVEL_BITS{update_from_read}} & read_this[i]);
      other_level[i] = ({LEVEL_BITS{update_from_this}} & write_other[i])
                     | ({LEVEL_BITS{update_from_other}} & write_this[i])
                     | ({LEVEL_BITS{update_from_read}} & read_other[i]);
    end
  end

  // Per-level compares and arithmetic
  logic [31:0]           price;
  logic [31:0]           quantity;
  logic [LEVELS-1:0]     occupied;
  logic [LEVELS-1:0]     same_price;
  logic [LEVELS-1:0]     below;
  logic [LEVELS-1:0]     match;
  logic [LEVELS-1:0]     open;
  logic [LEVELS-1:0]     exhausted;
  logic [31:0]           sum       [LEVELS];
  logic [31:0]           remainder [LEVELS];
  logic [32:0]           total     [LEVELS];

  assign price    = update_request.price;
  assign quantity = update_request.quantity;

  always_comb begin
    for (int i = 0; i < LEVELS; i++) begin
      occupied[i]   = this_level[i].quantity != '0;
      same_price[i] = this_level[i].price == price;
      below[i]      = price < this_level[i].price;
      match[i]      = occupied[i] && same_price[i];
      open[i]       = !occupied[i] || (update_side ? below[i] : !below[i] && !same_price[i]);
      exhausted[i]  = quantity >= this_level[i].quantity;
      total[i]      = {1'b0, this_level[i].quantity} + {1'b0, quantity};
      sum[i]        = total[i][32] ? '1 : total[i][31:0];
      remainder[i]  = this_level[i].quantity - quantity;
    end
  end

  // Level selects
  logic                  found;
  logic                  insert;
  logic                  any_removed;
  logic [LEVELS-1:0]     open_above;
  logic [LEVELS-1:0]     removed;
  logic [LEVELS-1:0]     shift_up;
  logic [LEVELS-1:0]     shift_down;
  logic [LEVELS-1:0]     place;
  logic [LEVELS-1:0]     accumulate;
  logic [LEVELS-1:0]     reduce;
  logic [LEVELS-1:0]     keep;

  assign open_above = {open[LEVELS-2:0], 1'b0};

  always_comb begin
    found       = |match;
    insert      = update_add && !found;
    any_removed = 1'b0;
    for (int i = 0; i < LEVELS; i++) begin
      removed[i]    = match[i] && (update_remove || update_execute && exhausted[i]);
      any_removed   = any_removed || removed[i];
      shift_up[i]   = any_removed;
      shift_down[i] = insert && open_above[i];
      place[i]      = insert && open[i] && !open_above[i]
                    || update_set && match[i]
                    || update_load && (update_request.rob_slot[2:0] == 3'(i) || update_request.rob_slot[2:0] == 3'(i + LEVELS));
      accumulate[i] = update_add && match[i];
      reduce[i]     = update_execute && match[i] && !exhausted[i];
      keep[i]       = !(update_clear || shift_up[i] || shift_down[i] || place[i] || accumulate[i] || reduce[i]);
    end
  end

  // New levels
  level_t [LEVELS-1:0]   next_level;
  level_t [LEVELS-1:0]   previous_level;
  level_t [LEVELS-1:0]   new_this;
  level_t [LEVELS-1:0]   new_other;

  assign next_level     = {level_t'(0), this_level[LEVELS-1:1]};
  assign previous_level = {this_level[LEVELS-2:0], level_t'(0)};

  always_comb begin
    for (int i = 0; i < LEVELS; i++) begin
      new_this[i].price    = ({32{keep[i]}} & this_level[i].price)
                           | ({32{shift_up[i]}} & next_level[i].price)
                           | ({32{shift_down[i]}} & previous_level[i].price)
                           | ({32{place[i] || accumulate[i] || reduce[i]}} & price);
      new_this[i].quantity = ({32{keep[i]}} & this_level[i].quantity)
                           | ({32{shift_up[i]}} & next_level[i].quantity)
                           | ({32{shift_down[i]}} & previous_level[i].quantity)
                           | ({32{place[i]}} & quantity)
                           | ({32{accumulate[i]}} & sum[i])
                           | ({32{reduce[i]}} & remainder[i]);
      new_other[i]         = {LEVEL_BITS{!update_clear}} & other_level[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_store <= 1'b0;
    end
    else begin
      write_valid <= update_valid;
      write_store <= update_store;
    end
  end

  always_ff @(posedge clk) begin
    write_stream    <= update_stream;
    write_request   <= update_request;
    write_side      <= update_side;
    write_this      <= new_this;
    write_other     <= new_other;
    write_old_this  <= this_level[0];
    write_old_other <= other_level[0];
    write_not_found <= update_search && !found;
  end

  // Stored layout
  always_comb begin
    write_book = '0;
    for (int i = 0; i < LEVELS; i++) begin
      write_book[LEVEL_BITS*i +: LEVEL_BITS]             = write_side ? write_other[i] : write_this[i];
      write_book[SIDE_BITS + LEVEL_BITS*i +: LEVEL_BITS] = write_side ? write_this[i] : write_other[i];
    end
  end

  assign write_changed = write_this[0] != write_old_this || write_other[0] != write_old_other;

endmodule
