// ============================================================================
// rob_ram.sv
// Reorder buffer macro wrapper, two ports, 64 by 64
// ============================================================================

module rob_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clock;
  logic read_clock;

  // Each port is clocked only in the cycles of its accesses
  clock_gate #(.STRONG(1'b1)) u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  clock_gate #(.STRONG(1'b1)) u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clock),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clock),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
