// ============================================================================
// ledger_top.sv
// Book lane dispatcher top with crossbar and agent
// ============================================================================

module ledger_top (
  input  logic         clk,
  input  logic         rst_n,

  // Decoder streams
  input  logic         dec0_valid,
  input  logic [159:0] dec0_event,
  output logic         dec0_credit,
  input  logic         dec1_valid,
  input  logic [159:0] dec1_event,
  output logic         dec1_credit,

  // Retired records
  output logic         ret0_valid,
  output logic [191:0] ret0_record,
  input  logic         ret0_credit,
  output logic         ret1_valid,
  output logic [191:0] ret1_record,
  input  logic         ret1_credit,

  // Scan
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  logic         dispatch_rst_n;
  logic [3:0]   lane_rst_n;
  logic         top_rst_n;

  logic         fwd0_valid;
  logic [2:0]   fwd0_target;
  logic [82:0]  fwd0_req;
  logic [3:0]   fwd0_credit;
  logic         fwd1_valid;
  logic [2:0]   fwd1_target;
  logic [82:0]  fwd1_req;
  logic [3:0]   fwd1_credit;
  logic         rtn0_valid;
  logic [137:0] rtn0_result;
  logic         rtn1_valid;
  logic [137:0] rtn1_result;

  logic [3:0]   lane_request0_valid;
  logic [3:0]   lane_request1_valid;
  logic [82:0]  lane_request0;
  logic [82:0]  lane_request1;
  logic [3:0]   lane_request0_credit;
  logic [3:0]   lane_request1_credit;

  logic [3:0]   lane_result0_valid;
  logic [3:0]   lane_result1_valid;
  logic [3:0]   lane_result0_grant;
  logic [3:0]   lane_result1_grant;
  logic [137:0] lane0_result0;
  logic [137:0] lane1_result0;
  logic [137:0] lane2_result0;
  logic [137:0] lane3_result0;
  logic [137:0] lane0_result1;
  logic [137:0] lane1_result1;
  logic [137:0] lane2_result1;
  logic [137:0] lane3_result1;

  logic [1:0]   agent_request_valid;
  logic [1:0]   agent_result_valid;
  logic [1:0]   agent_result_grant;
  logic [137:0] agent_result0;
  logic [137:0] agent_result1;
  logic [1:0]   forwarded;
  logic [1:0]   returned;

  // Resets
  reset_tree u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .dispatch_rst_n (dispatch_rst_n),
    .lane_rst_n     (lane_rst_n),
    .top_rst_n      (top_rst_n)
  );

  // Dispatch and reorder
  dispatch_reorder u_dispatch (
    .clk          (clk),
    .rst_n        (dispatch_rst_n),
    .dec0_valid   (dec0_valid),
    .dec0_event   (dec0_event),
    .dec0_credit  (dec0_credit),
    .dec1_valid   (dec1_valid),
    .dec1_event   (dec1_event),
    .dec1_credit  (dec1_credit),
    .ret0_valid   (ret0_valid),
    .ret0_record  (ret0_record),
    .ret0_credit  (ret0_credit),
    .ret1_valid   (ret1_valid),
    .ret1_record  (ret1_record),
    .ret1_credit  (ret1_credit),
    .fwd0_valid   (fwd0_valid),
    .fwd0_target  (fwd0_target),
    .fwd0_req     (fwd0_req),
    .fwd0_credit  (fwd0_credit),
    .fwd1_valid   (fwd1_valid),
    .fwd1_target  (fwd1_target),
    .fwd1_req     (fwd1_req),
    .fwd1_credit  (fwd1_credit),
    .rtn0_valid   (rtn0_valid),
    .rtn0_result  (rtn0_result),
    .rtn1_valid   (rtn1_valid),
    .rtn1_result  (rtn1_result),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  // Forward crossbar
  xbar_forward u_forward0 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .launch_valid   (fwd0_valid),
    .launch_target  (fwd0_target),
    .launch_request (fwd0_req),
    .launch_credit  (fwd0_credit),
    .lane_valid     (lane_request0_valid),
    .agent_valid    (agent_request_valid[0]),
    .forwarded      (forwarded[0]),
    .request        (lane_request0),
    .lane_credit    (lane_request0_credit)
  );

  xbar_forward u_forward1 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .launch_valid   (fwd1_valid),
    .launch_target  (fwd1_target),
    .launch_request (fwd1_req),
    .launch_credit  (fwd1_credit),
    .lane_valid     (lane_request1_valid),
    .agent_valid    (agent_request_valid[1]),
    .forwarded      (forwarded[1]),
    .request        (lane_request1),
    .lane_credit    (lane_request1_credit)
  );

  // Book lanes
  book_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_rst_n[0]),
    .req0_valid  (lane_request0_valid[0]),
    .req0_data   (lane_request0),
    .req0_credit (lane_request0_credit[0]),
    .req1_valid  (lane_request1_valid[0]),
    .req1_data   (lane_request1),
    .req1_credit (lane_request1_credit[0]),
    .rsp0_valid  (lane_result0_valid[0]),
    .rsp0_data   (lane0_result0),
    .rsp0_grant  (lane_result0_grant[0]),
    .rsp1_valid  (lane_result1_valid[0]),
    .rsp1_data   (lane0_result1),
    .rsp1_grant  (lane_result1_grant[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  book_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_rst_n[1]),
    .req0_valid  (lane_request0_valid[1]),
    .req0_data   (lane_request0),
    .req0_credit (lane_request0_credit[1]),
    .req1_valid  (lane_request1_valid[1]),
    .req1_data   (lane_request1),
    .req1_credit (lane_request1_credit[1]),
    .rsp0_valid  (lane_result0_valid[1]),
    .rsp0_data   (lane1_result0),
    .rsp0_grant  (lane_result0_grant[1]),
    .rsp1_valid  (lane_result1_valid[1]),
    .rsp1_data   (lane1_result1),
    .rsp1_grant  (lane_result1_grant[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  book_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_rst_n[2]),
    .req0_valid  (lane_request0_valid[2]),
    .req0_data   (lane_request0),
    .req0_credit (lane_request0_credit[2]),
    .req1_valid  (lane_request1_valid[2]),
    .req1_data   (lane_request1),
    .req1_credit (lane_request1_credit[2]),
    .rsp0_valid  (lane_result0_valid[2]),
    .rsp0_data   (lane2_result0),
    .rsp0_grant  (lane_result0_grant[2]),
    .rsp1_valid  (lane_result1_valid[2]),
    .rsp1_data   (lane2_result1),
    .rsp1_grant  (lane_result1_grant[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  book_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_rst_n[3]),
    .req0_valid  (lane_request0_valid[3]),
    .req0_data   (lane_request0),
    .req0_credit (lane_request0_credit[3]),
    .req1_valid  (lane_request1_valid[3]),
    .req1_data   (lane_request1),
    .req1_credit (lane_request1_credit[3]),
    .rsp0_valid  (lane_result0_valid[3]),
    .rsp0_data   (lane3_result0),
    .rsp0_grant  (lane_result0_grant[3]),
    .rsp1_valid  (lane_result1_valid[3]),
    .rsp1_data   (lane3_result1),
    .rsp1_grant  (lane_result1_grant[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // Return crossbar
  xbar_return u_return0 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .lane_valid    (lane_result0_valid),
    .lane0_result  (lane0_result0),
    .lane1_result  (lane1_result0),
    .lane2_result  (lane2_result0),
    .lane3_result  (lane3_result0),
    .lane_grant    (lane_result0_grant),
    .agent_valid   (agent_result_valid[0]),
    .agent_result  (agent_result0),
    .agent_grant   (agent_result_grant[0]),
    .return_valid  (rtn0_valid),
    .return_result (rtn0_result)
  );

  xbar_return u_return1 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .lane_valid    (lane_result1_valid),
    .lane0_result  (lane0_result1),
    .lane1_result  (lane1_result1),
    .lane2_result  (lane2_result1),
    .lane3_result  (lane3_result1),
    .lane_grant    (lane_result1_grant),
    .agent_valid   (agent_result_valid[1]),
    .agent_result  (agent_result1),
    .agent_grant   (agent_result_grant[1]),
    .return_valid  (rtn1_valid),
    .return_result (rtn1_result)
  );

  // Configuration agent
  assign returned[0] = rtn0_valid;
  assign returned[1] = rtn1_valid;

  config_agent u_agent (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .request_valid (agent_request_valid),
    .request0      (lane_request0),
    .request1      (lane_request1),
    .forwarded     (forwarded),
    .returned      (returned),
    .result_valid  (agent_result_valid),
    .result0       (agent_result0),
    .result1       (agent_result1),
    .result_grant  (agent_result_grant)
  );

  // Top chains are stitched after placement
  assign scan_out[23:20] = '0;

endmodule
