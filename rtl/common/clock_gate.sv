// ============================================================================
// clock_gate.sv
// Integrated clock gate wrapper
// ============================================================================

module clock_gate #(
  // A gate that drives an SRAM clock pin of 25 fF alone takes the strong cell
  parameter bit STRONG = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  if (STRONG) begin : g_strong
    ICGx8DC_ASAP7_75t_L u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end
  else begin : g_standard
    ICGx2_ASAP7_75t_L u_cell (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule
