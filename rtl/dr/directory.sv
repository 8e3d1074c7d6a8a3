// ============================================================================
// directory.sv
// Instrument directory of one stream and its reset sweep
// ============================================================================

module directory (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  output logic       ready,

  input  logic       read,
  input  logic [8:0] read_locate,
  output logic       found,
  output logic [1:0] found_lane,
  output logic [7:0] found_slot,

  input  logic       write,
  input  logic [8:0] write_locate,
  input  logic [1:0] write_lane,
  input  logic [7:0] write_slot
);

  logic [7:0]  sweep_address;
  logic        sweeping;
  logic [31:0] write_word;
  logic [1:0]  enable;
  logic [1:0]  write_enable;
  logic [7:0]  address [2];
  logic [31:0] read_word [2];
  logic        read_half;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] selected;
  /* verilator lint_on UNUSEDSIGNAL */

  // Reset sweep
  // Every word is cleared after reset, one address per cycle in both macros at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_address <= 8'd0;
      ready         <= 1'b0;
    end
    else if (!ready) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        ready <= 1'b1;
      end
    end
  end

  assign sweeping   = ~ready;
  assign write_word = sweeping ? 32'd0 : {1'b1, 21'd0, write_lane, write_slot};

  // Macro ports, locate bit 8 selects the macro
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic write_here;
    logic read_here;

    assign write_here      = write & (write_locate[8] == h[0]);
    assign read_here       = read & (read_locate[8] == h[0]);
    assign enable[h]       = sweeping | write_here | read_here;
    assign write_enable[h] = sweeping | write_here;
    assign address[h]      = sweeping   ? sweep_address :
                             write_here ? write_locate[7:0] :
                                          read_locate[7:0];

    dir_ram u_ram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (enable[h]),
      .write       (write_enable[h]),
      .address     (address[h]),
      .write_data  (write_word),
      .read_data   (read_word[h])
    );
  end

  // Read data
  always_ff @(posedge clk) begin
    read_half <= read_locate[8];
  end

  assign selected   = read_half ? read_word[1] : read_word[0];
  assign found      = selected[31];
  assign found_lane = selected[9:8];
  assign found_slot = selected[7:0];

endmodule
