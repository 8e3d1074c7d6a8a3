// ============================================================================
// dispatch_reorder.sv
// Dispatch and reorder partition
// ============================================================================

module dispatch_reorder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         dec0_valid,
  input  logic [159:0] dec0_event,
  output logic         dec0_credit,
  input  logic         dec1_valid,
  input  logic [159:0] dec1_event,
  output logic         dec1_credit,

  output logic         ret0_valid,
  output logic [191:0] ret0_record,
  input  logic         ret0_credit,
  output logic         ret1_valid,
  output logic [191:0] ret1_record,
  input  logic         ret1_credit,

  output logic         fwd0_valid,
  output logic [2:0]   fwd0_target,
  output logic [82:0]  fwd0_req,
  input  logic [3:0]   fwd0_credit,
  output logic         fwd1_valid,
  output logic [2:0]   fwd1_target,
  output logic [82:0]  fwd1_req,
  input  logic [3:0]   fwd1_credit,

  input  logic         rtn0_valid,
  input  logic [137:0] rtn0_result,
  input  logic         rtn1_valid,
  input  logic [137:0] rtn1_result
);

  import ledger_pkg::*;

  logic                rst_n_q;

  logic [1:0]          dec_valid;
  logic [1:0][159:0]   dec_event;
  logic [1:0]          dec_credit;
  logic [1:0]          ret_valid;
  logic [1:0][191:0]   ret_record;
  logic [1:0]          ret_credit;
  logic [1:0]          fwd_valid;
  logic [1:0][2:0]     fwd_target;
  logic [1:0][82:0]    fwd_req;
  logic [1:0][3:0]     fwd_credit;
  logic [1:0]          rtn_valid;
  logic [1:0][137:0]   rtn_result;

  logic [1:0]          ready;
  logic [1:0]          head_valid;
  logic [1:0][2:0]     head_action;
  logic [1:0]          head_side;
  logic [1:0][15:0]    head_locate;
  logic [1:0][31:0]    head_price;
  logic [1:0][31:0]    head_quantity;
  logic [1:0][31:0]    head_sequence;
  logic [1:0]          pop;

  logic [1:0]          dir_read;
  logic [1:0][8:0]     dir_read_locate;
  logic [1:0]          dir_found;
  logic [1:0][1:0]     dir_found_lane;
  logic [1:0][7:0]     dir_found_slot;
  logic [1:0]          dir_write;
  logic [1:0][8:0]     dir_write_locate;
  logic [1:0][1:0]     dir_write_lane;
  logic [1:0][7:0]     dir_write_slot;

  logic                offer_none;
  logic [1:0]          offer_lane;
  logic [7:0]          offer_slot;
  logic [1:0]          alloc_request;
  logic [1:0]          alloc_grant;
  logic                reserve_block;
  logic                reserve;
  logic [1:0]          reserve_lane;
  logic                reserve_ok;
  logic [7:0]          reserve_slot;
  logic                release_request;
  logic [1:0]          release_lane;
  logic [7:0]          release_slot;
  logic [3:0][8:0]     occupancy;

  logic                migration_open;
  logic [1:0]          hold;
  logic [8:0]          hold_locate;
  logic [1:0]          probe;
  logic [8:0]          probe_locate;
  logic [1:0]          probe_grant;
  logic [1:0]          commit;
  logic [8:0]          commit_locate;
  logic [1:0]          commit_lane;
  logic [7:0]          commit_slot;
  logic [1:0]          inject;
  logic [1:0]          inject_lane;
  logic [82:0]         inject_request;
  logic [1:0]          inject_accept;
  logic [1:0]          beat_valid;
  logic [1:0][1:0]     beat_index;
  logic [1:0][127:0]   beat_data;

  logic [1:0]          rob_not_full;
  logic [1:0]          rob_empty;
  logic [1:0][5:0]     rob_tail;
  logic [1:0]          rob_retired;
  logic [1:0]          rob_allocate;
  logic [1:0]          header_write;
  logic [1:0][5:0]     header_slot;
  logic [1:0][51:0]    header_data;
  logic [1:0]          header_done;
  logic [1:0][2:0]     header_status;
  logic [1:0]          result_valid;

  logic [1:0]          config_request;
  logic [1:0][7:0]     config_register;
  logic [1:0]          config_write;
  logic [1:0][17:0]    config_data;
  logic [1:0][5:0]     config_slot;
  logic [1:0]          config_done;
  logic [5:0]          config_done_slot;
  logic [2:0]          config_done_status;
  logic [63:0]         config_done_data;

  logic [1:0]          launched;
  logic [1:0][1:0]     launched_lane;
  logic [1:0][8:0]     launched_locate;

  logic [3:0]          lane_enable;
  logic                rebalance_enable;
  logic [15:0]         rebalance_window;
  logic [15:0]         rebalance_threshold;
  logic                migration_busy;
  logic [15:0]         migrations_completed;
  logic                start;
  logic                start_stream;
  logic [8:0]          start_locate;
  logic [1:0]          start_lane;
  logic                start_done;
  logic                start_accepted;

  // Reset register
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  // Stream ports
  assign dec_valid     = {dec1_valid, dec0_valid};
  assign dec_event     = {dec1_event, dec0_event};
  assign dec0_credit   = dec_credit[0];
  assign dec1_credit   = dec_credit[1];
  assign ret0_valid    = ret_valid[0];
  assign ret1_valid    = ret_valid[1];
  assign ret0_record   = ret_record[0];
  assign ret1_record   = ret_record[1];
  assign ret_credit    = {ret1_credit, ret0_credit};
  assign fwd0_valid    = fwd_valid[0];
  assign fwd1_valid    = fwd_valid[1];
  assign fwd0_target   = fwd_target[0];
  assign fwd1_target   = fwd_target[1];
  assign fwd0_req      = fwd_req[0];
  assign fwd1_req      = fwd_req[1];
  assign fwd_credit    = {fwd1_credit, fwd0_credit};
  assign rtn_valid     = {rtn1_valid, rtn0_valid};
  assign rtn_result    = {rtn1_result, rtn0_result};

  // Per-stream pipelines
  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic migration_beat;

    // Status 7 results are migration beats and go to the rebalancer, not the buffer.
    assign migration_beat  = (rtn_result[s][3:1] == ST_MIGRATION);
    assign beat_valid[s]   = rtn_valid[s] & migration_beat;
    assign result_valid[s] = rtn_valid[s] & ~migration_beat;
    assign beat_index[s]   = rtn_result[s][5:4];
    assign beat_data[s]    = rtn_result[s][137:10];

    entry_fifo u_entry (
      .clk           (clk),
      .rst_n         (rst_n_q),
      .scan_en       (scan_en),
      .dec_valid     (dec_valid[s]),
      .dec_event     (dec_event[s]),
      .dec_credit    (dec_credit[s]),
      .ready         (ready[s]),
      .head_valid    (head_valid[s]),
      .head_action   (head_action[s]),
      .head_side     (head_side[s]),
      .head_locate   (head_locate[s]),
      .head_price    (head_price[s]),
      .head_quantity (head_quantity[s]),
      .head_sequence (head_sequence[s]),
      .pop           (pop[s])
    );

    directory u_directory (
      .clk          (clk),
      .rst_n        (rst_n_q),
      .scan_en      (scan_en),
      .ready        (ready[s]),
      .read         (dir_read[s]),
      .read_locate  (dir_read_locate[s]),
      .found        (dir_found[s]),
      .found_lane   (dir_found_lane[s]),
      .found_slot   (dir_found_slot[s]),
      .write        (dir_write[s]),
      .write_locate (dir_write_locate[s]),
      .write_lane   (dir_write_lane[s]),
      .write_slot   (dir_write_slot[s])
    );

    dispatch_stage u_dispatch (
      .clk              (clk),
      .rst_n            (rst_n_q),
      .head_valid       (head_valid[s]),
      .head_action      (head_action[s]),
      .head_side        (head_side[s]),
      .head_locate      (head_locate[s]),
      .head_price       (head_price[s]),
      .head_quantity    (head_quantity[s]),
      .head_sequence    (head_sequence[s]),
      .pop              (pop[s]),
      .dir_read         (dir_read[s]),
      .dir_read_locate  (dir_read_locate[s]),
      .dir_found        (dir_found[s]),
      .dir_found_lane   (dir_found_lane[s]),
      .dir_found_slot   (dir_found_slot[s]),
      .dir_write        (dir_write[s]),
      .dir_write_locate (dir_write_locate[s]),
      .dir_write_lane   (dir_write_lane[s]),
      .dir_write_slot   (dir_write_slot[s]),
      .offer_none       (offer_none),
      .offer_lane       (offer_lane),
      .offer_slot       (offer_slot),
      .alloc_request    (alloc_request[s]),
      .alloc_grant      (alloc_grant[s]),
      .migration_open   (migration_open),
      .hold             (hold[s]),
      .hold_locate      (hold_locate),
      .probe            (probe[s]),
      .probe_locate     (probe_locate),
      .probe_grant      (probe_grant[s]),
      .commit           (commit[s]),
      .commit_locate    (commit_locate),
      .commit_lane      (commit_lane),
      .commit_slot      (commit_slot),
      .inject           (inject[s]),
      .inject_lane      (inject_lane),
      .inject_request   (inject_request),
      .inject_accept    (inject_accept[s]),
      .lane_credit      (fwd_credit[s]),
      .rob_not_full     (rob_not_full[s]),
      .rob_empty        (rob_empty[s]),
      .rob_tail         (rob_tail[s]),
      .rob_retired      (rob_retired[s]),
      .rob_allocate     (rob_allocate[s]),
      .header_write     (header_write[s]),
      .header_slot      (header_slot[s]),
      .header_data      (header_data[s]),
      .header_done      (header_done[s]),
      .header_status    (header_status[s]),
      .config_request   (config_request[s]),
      .config_register  (config_register[s]),
      .config_write     (config_write[s]),
      .config_data      (config_data[s]),
      .config_slot      (config_slot[s]),
      .fwd_valid        (fwd_valid[s]),
      .fwd_target       (fwd_target[s]),
      .fwd_req          (fwd_req[s]),
      .launched         (launched[s]),
      .launched_lane    (launched_lane[s]),
      .launched_locate  (launched_locate[s])
    );

    reorder_buffer u_reorder (
      .clk           (clk),
      .rst_n         (rst_n_q),
      .scan_en       (scan_en),
      .allocate      (rob_allocate[s]),
      .tail          (rob_tail[s]),
      .not_full      (rob_not_full[s]),
      .empty         (rob_empty[s]),
      .header_write  (header_write[s]),
      .header_slot   (header_slot[s]),
      .header_data   (header_data[s]),
      .header_done   (header_done[s]),
      .header_status (header_status[s]),
      .result_valid  (result_valid[s]),
      .result        (rtn_result[s]),
      .config_done   (config_done[s]),
      .config_slot   (config_done_slot),
      .config_status (config_done_status),
      .config_data   (config_done_data),
      .retired       (rob_retired[s]),
      .ret_valid     (ret_valid[s]),
      .ret_record    (ret_record[s]),
      .ret_credit    (ret_credit[s])
    );
  end

  // Shared units
  slot_allocator u_allocator (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .lane_enable     (lane_enable),
    .offer_none      (offer_none),
    .offer_lane      (offer_lane),
    .offer_slot      (offer_slot),
    .request         (alloc_request),
    .grant           (alloc_grant),
    .reserve_block   (reserve_block),
    .reserve         (reserve),
    .reserve_lane    (reserve_lane),
    .reserve_ok      (reserve_ok),
    .reserve_slot    (reserve_slot),
    .release_request (release_request),
    .release_lane    (release_lane),
    .release_slot    (release_slot),
    .occupancy       (occupancy)
  );

  rebalancer u_rebalancer (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .enable          (rebalance_enable),
    .window          (rebalance_window),
    .threshold       (rebalance_threshold),
    .lane_enable     (lane_enable),
    .occupancy       (occupancy),
    .launched        (launched),
    .launched_lane   (launched_lane),
    .launched_locate (launched_locate),
    .start           (start),
    .start_stream    (start_stream),
    .start_locate    (start_locate),
    .start_lane      (start_lane),
    .start_done      (start_done),
    .start_accepted  (start_accepted),
    .busy            (migration_busy),
    .completed       (migrations_completed),
    .probe           (probe),
    .probe_locate    (probe_locate),
    .probe_grant     (probe_grant),
    .dir_found       (dir_found),
    .dir_found_lane  (dir_found_lane),
    .dir_found_slot  (dir_found_slot),
    .reserve_block   (reserve_block),
    .reserve         (reserve),
    .reserve_lane    (reserve_lane),
    .reserve_ok      (reserve_ok),
    .reserve_slot    (reserve_slot),
    .release_request (release_request),
    .release_lane    (release_lane),
    .release_slot    (release_slot),
    .migration_open  (migration_open),
    .hold            (hold),
    .hold_locate     (hold_locate),
    .commit          (commit),
    .commit_locate   (commit_locate),
    .commit_lane     (commit_lane),
    .commit_slot     (commit_slot),
    .inject          (inject),
    .inject_lane     (inject_lane),
    .inject_request  (inject_request),
    .inject_accept   (inject_accept),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_data       (beat_data)
  );

  dr_config u_config (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .request              (config_request),
    .register             (config_register),
    .write                (config_write),
    .data                 (config_data),
    .slot                 (config_slot),
    .done                 (config_done),
    .done_slot            (config_done_slot),
    .done_status          (config_done_status),
    .done_data            (config_done_data),
    .lane_enable          (lane_enable),
    .rebalance_enable     (rebalance_enable),
    .rebalance_window     (rebalance_window),
    .rebalance_threshold  (rebalance_threshold),
    .occupancy            (occupancy),
    .launched             (launched),
    .migration_busy       (migration_busy),
    .migrations_completed (migrations_completed),
    .start                (start),
    .start_stream         (start_stream),
    .start_locate         (start_locate),
    .start_lane           (start_lane),
    .start_done           (start_done),
    .start_accepted       (start_accepted)
  );

endmodule
