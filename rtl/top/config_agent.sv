// ============================================================================
// config_agent.sv
// Top configuration registers and counters
// ============================================================================

module config_agent (
  input  logic         clk,
  input  logic         rst_n,

  // Packets from the forward registers
  input  logic [1:0]   request_valid,
  input  logic [82:0]  request0,
  input  logic [82:0]  request1,

  // Traffic seen on each stream
  input  logic [1:0]   forwarded,
  input  logic [1:0]   returned,

  // Results to the return arbiters
  output logic [1:0]   result_valid,
  output logic [137:0] result0,
  output logic [137:0] result1,
  input  logic [1:0]   result_grant
);

  localparam logic [63:0] AGENT_ID = 64'h4C44_5400_0000_0001;

  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_SCRATCH   = 8'h01;
  localparam logic [7:0] REG_FORWARDED = 8'h02;
  localparam logic [7:0] REG_RETURNED  = 8'h03;

  logic [63:0] scratch;
  logic [31:0] forwarded_count [2];
  logic [31:0] returned_count  [2];
  logic [82:0] request         [2];
  logic [63:0] read_data       [2];
  logic        error           [2];
  logic [63:0] result_data     [2];
  logic [5:0]  result_rob_slot [2];
  logic [2:0]  result_status   [2];

  assign request[0] = request0;
  assign request[1] = request1;

  // Register decode
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      read_data[s] = '0;
      error[s]     = 1'b0;
      case (request[s][14:7])
        REG_ID: begin
          read_data[s] = AGENT_ID;
          error[s]     = request[s][0];
        end
        REG_SCRATCH: begin
          read_data[s] = request[s][0] ? 64'd0 : scratch;
        end
        REG_FORWARDED: begin
          read_data[s] = {32'd0, forwarded_count[s]};
          error[s]     = request[s][0];
        end
        REG_RETURNED: begin
          read_data[s] = {32'd0, returned_count[s]};
          error[s]     = request[s][0];
        end
        default: begin
          error[s] = 1'b1;
        end
      endcase
    end
  end

  // Scratch register
  // Stream 1 is written last, so its write wins when both streams write together.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end
    else begin
      for (int s = 0; s < 2; s++) begin
        if (request_valid[s] && request[s][14:7] == REG_SCRATCH && request[s][0]) begin
          scratch <= {request[s][78:47], request[s][46:15]};
        end
      end
    end
  end

  // Stream counters
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        forwarded_count[s] <= '0;
        returned_count[s]  <= '0;
      end
      else begin
        if (forwarded[s]) begin
          forwarded_count[s] <= forwarded_count[s] + 32'd1;
        end
        if (returned[s]) begin
          returned_count[s] <= returned_count[s] + 32'd1;
        end
      end
    end
  end

  // Result held until granted
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n) begin
        result_valid[s] <= 1'b0;
      end
      else if (request_valid[s]) begin
        result_valid[s] <= 1'b1;
      end
      else if (result_grant[s]) begin
        result_valid[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (request_valid[s]) begin
        result_data[s]     <= error[s] ? 64'd0 : read_data[s];
        result_rob_slot[s] <= request[s][6:1];
        result_status[s]   <= error[s] ? ledger_pkg::ST_CONFIG_ERR : ledger_pkg::ST_CONFIG_DONE;
      end
    end
  end

  // Result fields: bid zero, read data in the ask field, changed zero
  assign result0 = {64'd0, result_data[0], result_rob_slot[0], result_status[0], 1'b0};
  assign result1 = {64'd0, result_data[1], result_rob_slot[1], result_status[1], 1'b0};

endmodule
