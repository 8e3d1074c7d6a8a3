// ============================================================================
// xbar_return.sv
// Return grant, lane pair merge and return register
// ============================================================================

module xbar_return (
  input  logic         clk,
  input  logic         rst_n,

  // Lane queue heads
  input  logic [3:0]   lane_valid,
  input  logic [137:0] lane0_result,
  input  logic [137:0] lane1_result,
  input  logic [137:0] lane2_result,
  input  logic [137:0] lane3_result,
  output logic [3:0]   lane_grant,

  // Agent result
  input  logic         agent_valid,
  input  logic [137:0] agent_result,
  output logic         agent_grant,

  // To the reorder buffer
  output logic         return_valid,
  output logic [137:0] return_result
);

  logic [4:0]   requests;
  logic [4:0]   upper_requests;
  logic [4:0]   grant;
  logic [4:0]   upper_mask;
  logic [137:0] even_pair;
  logic [137:0] odd_pair;
  logic [137:0] agent_term;

  // Round-robin grant
  // The mask holds the requesters above the last one granted, which win first.
  assign requests       = {agent_valid, lane_valid};
  assign upper_requests = requests & upper_mask;

  always_comb begin
    grant = '0;
    if (upper_requests != '0) begin
      grant = upper_requests & (~upper_requests + 5'd1);
    end
    else begin
      grant = requests & (~requests + 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_mask <= '0;
    end
    else if (grant != '0) begin
      upper_mask <= ~((grant << 1) - 5'd1);
    end
  end

  assign lane_grant  = grant[3:0];
  assign agent_grant = grant[4];

  // Pair merges at the lanes' ports
  assign even_pair  = (lane0_result & {138{grant[0]}}) | (lane2_result & {138{grant[2]}});
  assign odd_pair   = (lane1_result & {138{grant[1]}}) | (lane3_result & {138{grant[3]}});
  assign agent_term = agent_result & {138{grant[4]}};

  // Return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end
    else begin
      return_valid <= grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    return_result <= even_pair | odd_pair | agent_term;
  end

endmodule
