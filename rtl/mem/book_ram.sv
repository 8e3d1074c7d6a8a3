// ============================================================================
// book_ram.sv
// Book store macro wrapper, 64 words of 256 bits
// ============================================================================

module book_ram (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clock;

  // The macro is clocked only in the cycles of its accesses
  clock_gate #(.STRONG(1'b1)) u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clock)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
