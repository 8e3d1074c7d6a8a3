// ============================================================================
// book_lane.sv
// Book lane partition top
// ============================================================================

module book_lane
  import ledger_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Scan chains are stitched after placement, so scan_in has no reader here
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out,

  // Requests
  input  logic                   req0_valid,
  input  logic [REQ_BITS-1:0]    req0_data,
  output logic                   req0_credit,
  input  logic                   req1_valid,
  input  logic [REQ_BITS-1:0]    req1_data,
  output logic                   req1_credit,

  // Results
  output logic                   rsp0_valid,
  output logic [RESULT_BITS-1:0] rsp0_data,
  input  logic                   rsp0_grant,
  output logic                   rsp1_valid,
  output logic [RESULT_BITS-1:0] rsp1_data,
  input  logic                   rsp1_grant
);

  assign scan_out = '0;

  // Reset register
  logic                  rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Issue
  logic [1:0]            request_credit;
  logic [1:0]            result_space;
  logic [1:0]            reserve;
  logic [1:0]            bank_hold;
  logic                  issue_valid;
  logic                  issue_stream;
  request_t              issue_request;
  logic                  issue_read;
  logic                  issue_side;
  logic                  stall;

  lane_issue u_issue (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .request_valid  ({req1_valid, req0_valid}),
    .request_data   ({request_t'(req1_data), request_t'(req0_data)}),
    .request_credit (request_credit),
    .result_space   (result_space),
    .reserve        (reserve),
    .bank_hold      (bank_hold),
    .issue_valid    (issue_valid),
    .issue_stream   (issue_stream),
    .issue_request  (issue_request),
    .issue_read     (issue_read),
    .issue_side     (issue_side),
    .stall          (stall)
  );

  assign req0_credit = request_credit[0];
  assign req1_credit = request_credit[1];

  // Book store
  level_t [LEVELS-1:0]   read_this;
  level_t [LEVELS-1:0]   read_other;
  logic [7:0]            lookup_slot;
  logic                  update_book;
  logic                  update_store;
  logic [7:0]            update_slot;
  logic                  update_event;
  logic                  write_valid;
  logic                  write_stream;
  request_t              write_request;
  logic                  write_store;
  logic [BOOK_BITS-1:0]  write_book;
  logic                  write_not_found;
  logic                  write_changed;

  book_store u_store (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .issue_read   (issue_read),
    .issue_slot   (issue_request.slot),
    .issue_side   (issue_side),
    .lookup_slot  (lookup_slot),
    .update_book  (update_book),
    .update_store (update_store),
    .update_slot  (update_slot),
    .write_store  (write_store),
    .write_slot   (write_request.slot),
    .write_book   (write_book),
    .read_this    (read_this),
    .read_other   (read_other),
    .bank_hold    (bank_hold)
  );

  // Update loop
  book_update u_update (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .issue_valid     (issue_valid),
    .issue_stream    (issue_stream),
    .issue_request   (issue_request),
    .issue_side      (issue_side),
    .read_this       (read_this),
    .read_other      (read_other),
    .lookup_slot     (lookup_slot),
    .update_book     (update_book),
    .update_store    (update_store),
    .update_slot     (update_slot),
    .update_event    (update_event),
    .write_valid     (write_valid),
    .write_stream    (write_stream),
    .write_request   (write_request),
    .write_store     (write_store),
    .write_book      (write_book),
    .write_not_found (write_not_found),
    .write_changed   (write_changed)
  );

  // Configuration
  logic [2:0]            config_status;
  logic [63:0]           config_data;

  lane_config u_config (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .config_valid    (write_valid && write_request.action == ACT_CONFIG),
    .config_register (write_request.slot),
    .config_write    (write_request.new_book),
    .config_value    ({write_request.price, write_request.quantity}),
    .count_applied   (update_event),
    .count_stall     (stall),
    .config_status   (config_status),
    .config_data     (config_data)
  );

  // Output queues
  logic [1:0]            response_valid;
  result_t [1:0]         response_data;

  lane_output u_output (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .reserve         (reserve),
    .result_space    (result_space),
    .write_valid     (write_valid),
    .write_stream    (write_stream),
    .write_action    (write_request.action),
    .write_side      (write_request.side),
    .write_rob_slot  (write_request.rob_slot),
    .write_book      (write_book),
    .write_not_found (write_not_found),
    .write_changed   (write_changed),
    .config_status   (config_status),
    .config_data     (config_data),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_grant  ({rsp1_grant, rsp0_grant})
  );

  assign rsp0_valid = response_valid[0];
  assign rsp0_data  = response_data[0];
  assign rsp1_valid = response_valid[1];
  assign rsp1_data  = response_data[1];

endmodule
