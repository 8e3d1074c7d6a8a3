// ============================================================================
// xbar_forward.sv
// Forward register, lane steering and credit return
// ============================================================================

module xbar_forward (
  input  logic        clk,
  input  logic        rst_n,

  // From the dispatch launch register
  input  logic        launch_valid,
  input  logic [2:0]  launch_target,
  input  logic [82:0] launch_request,
  output logic [3:0]  launch_credit,

  // To the lanes and the agent
  output logic [3:0]  lane_valid,
  output logic        agent_valid,
  output logic        forwarded,
  output logic [82:0] request,
  input  logic [3:0]  lane_credit
);

  logic [4:0] target_select;

  // Target decode
  always_comb begin
    target_select = '0;
    if (launch_valid && launch_target <= 3'd4) begin
      target_select[launch_target] = 1'b1;
    end
  end

  // Forward register
  // The forwarded flag has its own flop to keep the agent's counter off the wide valid nets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid  <= '0;
      agent_valid <= 1'b0;
      forwarded   <= 1'b0;
    end
    else begin
      lane_valid  <= target_select[3:0];
      agent_valid <= target_select[4];
      forwarded   <= target_select != '0;
    end
  end

  always_ff @(posedge clk) begin
    request <= launch_request;
  end

  // Lane credits toward the dispatch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_credit <= '0;
    end
    else begin
      launch_credit <= lane_credit;
    end
  end

endmodule
