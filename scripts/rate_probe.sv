// ============================================================================
// rate_probe.sv
// Event rate of a bench run, by window
// ============================================================================

module rate_probe #(
  parameter int WINDOW = 64
) (
  input logic       clk,
  input logic [1:0] valid
);

  int cycle;
  int events;
  int start_cycle;
  real start_ns;

  initial begin
    cycle       = 0;
    events      = 0;
    start_cycle = 0;
    start_ns    = 0.0;
  end

  always @(posedge clk) begin
    events = events + int'(valid[0] === 1'b1) + int'(valid[1] === 1'b1);
    cycle  = cycle + 1;
    if (cycle - start_cycle == WINDOW) begin
      $display("RATE %0.3f %0.3f %0d %0.4f", start_ns, $realtime, events, real'(events) / real'(WINDOW));
      events      = 0;
      start_cycle = cycle;
      start_ns    = $realtime;
    end
  end

endmodule
