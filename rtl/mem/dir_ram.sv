// ============================================================================
// dir_ram.sv
// Directory macro wrapper, 256 words of 32 bits
// ============================================================================

module dir_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_clock;

  // The macro is clocked only in the cycles of its accesses
  clock_gate #(.STRONG(1'b1)) u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clock)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
