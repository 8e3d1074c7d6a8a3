// ============================================================================
// lane_config.sv
// Lane identity, scratch and event counters
// ============================================================================

module lane_config
  import ledger_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Configuration request in the write register
  input  logic                   config_valid,
  input  logic [7:0]             config_register,
  input  logic                   config_write,
  input  logic [63:0]            config_value,

  // Counted events
  input  logic                   count_applied,
  input  logic                   count_stall,

  output logic [2:0]             config_status,
  output logic [63:0]            config_data
);

  localparam logic [63:0] LANE_ID      = 64'h4C44_4C00_0000_0001;

  localparam logic [7:0]  REG_ID       = 8'h00;
  localparam logic [7:0]  REG_SCRATCH  = 8'h01;
  localparam logic [7:0]  REG_APPLIED  = 8'h02;
  localparam logic [7:0]  REG_STALLS   = 8'h03;

  logic [63:0]           scratch;
  logic [31:0]           applied;
  logic [31:0]           stalls;
  logic                  applied_pulse;
  logic                  stall_pulse;

  // Events are counted from the update stage, a cycle ahead of the write
  // register, so that a read sees every event issued before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied_pulse <= 1'b0;
      stall_pulse   <= 1'b0;
    end
    else begin
      applied_pulse <= count_applied;
      stall_pulse   <= count_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
      applied <= '0;
      stalls  <= '0;
    end
    else begin
      if (config_valid && config_write && config_register == REG_SCRATCH) begin
        scratch <= config_value;
      end
      applied <= applied + 32'(applied_pulse);
      stalls  <= stalls + 32'(stall_pulse);
    end
  end

  // Register decode
  logic                  known;
  logic                  writable;
  logic [63:0]           value;

  always_comb begin
    case (config_register)
      REG_ID:      value = LANE_ID;
      REG_SCRATCH: value = scratch;
      REG_APPLIED: value = {32'b0, applied};
      REG_STALLS:  value = {32'b0, stalls};
      default:     value = '0;
    endcase
    known    = config_register <= REG_STALLS;
    writable = config_register == REG_SCRATCH;
    if (!known || config_write && !writable) begin
      config_status = ST_CONFIG_ERR;
      config_data   = '0;
    end
    else begin
      config_status = ST_CONFIG_DONE;
      config_data   = config_write ? '0 : value;
    end
  end

endmodule
