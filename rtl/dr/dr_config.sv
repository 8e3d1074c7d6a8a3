// ============================================================================
// dr_config.sv
// Configuration registers of the dispatch partition
// ============================================================================

module dr_config (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      request,
  input  logic [1:0][7:0] register,
  input  logic [1:0]      write,
  input  logic [1:0][17:0] data,
  input  logic [1:0][5:0] slot,

  output logic [1:0]      done,
  output logic [5:0]      done_slot,
  output logic [2:0]      done_status,
  output logic [63:0]     done_data,

  output logic [3:0]      lane_enable,
  output logic            rebalance_enable,
  output logic [15:0]     rebalance_window,
  output logic [15:0]     rebalance_threshold,

  input  logic [3:0][8:0] occupancy,
  input  logic [1:0]      launched,
  input  logic            migration_busy,
  input  logic [15:0]     migrations_completed,

  output logic            start,
  output logic            start_stream,
  output logic [8:0]      start_locate,
  output logic [1:0]      start_lane,
  input  logic            start_done,
  input  logic            start_accepted
);

  import ledger_pkg::*;

  localparam logic [63:0] IDENTITY = 64'h4C44_5200_0000_0001;

  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_ENABLE    = 8'h01;
  localparam logic [7:0] REG_CONTROL   = 8'h02;
  localparam logic [7:0] REG_WINDOW    = 8'h03;
  localparam logic [7:0] REG_THRESHOLD = 8'h04;
  localparam logic [7:0] REG_MIGRATE   = 8'h05;
  localparam logic [7:0] REG_OCCUPANCY = 8'h08;
  localparam logic [7:0] REG_LAUNCHED  = 8'h0C;

  logic [1:0]       pending;
  logic [1:0][7:0]  pending_register;
  logic [1:0]       pending_write;
  logic [1:0][17:0] pending_data;
  logic [1:0][5:0]  pending_slot;
  logic [1:0][31:0] dispatched;
  logic             waiting;
  logic             serve;
  logic             stream;
  logic [7:0]       address;
  logic             writing;
  logic [17:0]      value;
  logic             known;
  logic             writable;
  logic [63:0]      read_value;
  logic             error;
  logic             migrate_write;

  // Requests, one per stream at most
  for (genvar s = 0; s < 2; s++) begin : g_pending
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[s] <= 1'b0;
      end
      else if (request[s]) begin
        pending[s] <= 1'b1;
      end
      else if (done[s]) begin
        pending[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (request[s]) begin
        pending_register[s] <= register[s];
        pending_write[s]    <= write[s];
        pending_data[s]     <= data[s];
        pending_slot[s]     <= slot[s];
      end
    end
  end

  // Access, stream 0 first
  assign stream  = ~pending[0];
  assign serve   = |pending & ~waiting & ~|done;
  assign address = pending_register[stream];
  assign writing = pending_write[stream];
  assign value   = pending_data[stream];

  always_comb begin
    known      = 1'b1;
    writable   = 1'b0;
    read_value = 64'd0;
    case (address)
      REG_ID: begin
        read_value = IDENTITY;
      end
      REG_ENABLE: begin
        writable   = 1'b1;
        read_value = {60'd0, lane_enable};
      end
      REG_CONTROL: begin
        writable   = 1'b1;
        read_value = {63'd0, rebalance_enable};
      end
      REG_WINDOW: begin
        writable   = 1'b1;
        read_value = {48'd0, rebalance_window};
      end
      REG_THRESHOLD: begin
        writable   = 1'b1;
        read_value = {48'd0, rebalance_threshold};
      end
      REG_MIGRATE: begin
        writable   = 1'b1;
        read_value = {32'd0, migrations_completed, 15'd0, migration_busy};
      end
      REG_OCCUPANCY,
      REG_OCCUPANCY + 8'd1,
      REG_OCCUPANCY + 8'd2,
      REG_OCCUPANCY + 8'd3: begin
        read_value = {55'd0, occupancy[address[1:0]]};
      end
      REG_LAUNCHED: begin
        read_value = {32'd0, dispatched[stream]};
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  assign error         = ~known | (writing & ~writable);
  assign migrate_write = serve & writing & ~error & (address == REG_MIGRATE);

  // Register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable         <= 4'hF;
      rebalance_enable    <= 1'b0;
      rebalance_window    <= 16'd1024;
      rebalance_threshold <= 16'd64;
    end
    else if (serve && writing && !error) begin
      case (address)
        REG_ENABLE:    lane_enable         <= value[3:0];
        REG_CONTROL:   rebalance_enable    <= value[0];
        REG_WINDOW:    rebalance_window    <= value[15:0];
        REG_THRESHOLD: rebalance_threshold <= value[15:0];
        default:       ;
      endcase
    end
  end

  // Migration start for test, answered by the rebalancer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start   <= 1'b0;
      waiting <= 1'b0;
    end
    else begin
      start <= migrate_write;
      if (migrate_write) begin
        waiting <= 1'b1;
      end
      else if (start_done) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (migrate_write) begin
      start_stream <= stream;
      start_locate <= value[8:0];
      start_lane   <= value[17:16];
    end
  end

  // Completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 2'b00;
    end
    else if (serve && !migrate_write) begin
      done <= stream ? 2'b10 : 2'b01;
    end
    else if (waiting && start_done) begin
      done <= start_stream ? 2'b10 : 2'b01;
    end
    else begin
      done <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (serve && !migrate_write) begin
      done_slot   <= pending_slot[stream];
      done_status <= error ? ST_CONFIG_ERR : ST_CONFIG_DONE;
      done_data   <= writing ? 64'd0 : read_value;
    end
    else if (waiting && start_done) begin
      done_slot   <= pending_slot[start_stream];
      done_status <= start_accepted ? ST_CONFIG_DONE : ST_CONFIG_ERR;
      done_data   <= 64'd0;
    end
  end

  // Dispatch counters
  for (genvar s = 0; s < 2; s++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dispatched[s] <= 32'd0;
      end
      else if (launched[s]) begin
        dispatched[s] <= dispatched[s] + 32'd1;
      end
    end
  end

endmodule
