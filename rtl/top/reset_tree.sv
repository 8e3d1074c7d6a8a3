// ============================================================================
// reset_tree.sv
// Registered reset for each partition and the top
// ============================================================================

module reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  output logic       dispatch_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       top_rst_n
);

  // One register per destination, placed beside its partition
  always_ff @(posedge clk) begin
    dispatch_rst_n <= rst_n;
    lane_rst_n     <= {4{rst_n}};
    top_rst_n      <= rst_n;
  end

endmodule
