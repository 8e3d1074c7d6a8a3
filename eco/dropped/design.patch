diff --git a/model/ledger_ref_pkg.sv b/model/ledger_ref_pkg.sv
index 5fbeb77..9deece2 100644
--- a/model/ledger_ref_pkg.sv
+++ b/model/ledger_ref_pkg.sv
@@ -164,13 +164,45 @@ package ledger_ref_pkg;
     changed = ref_level0(after, 0) != ref_level0(start, 0) || ref_level0(after, 1) != ref_level0(start, 1);
   endfunction
 
+  // ==========================================================================
+  // Sides that an event marks in the lane's dropped register
+  // ==========================================================================
+
+  // Bit 0 bid, bit 1 ask
+  function automatic logic [1:0] ref_dropped(
+    input  book_t       previous,
+    input  logic [2:0]  action,
+    input  logic        side,
+    input  logic [31:0] price,
+    input  logic [31:0] quantity,
+    input  logic        new_book
+  );
+    logic [63:0] level;
+    logic        full;
+    logic        held;
+
+    full = !new_book;
+    held = 1'b0;
+    for (int l = 0; l < LEVELS; l++) begin
+      level = ref_level(previous, side, l);
+      full = full && level[31:0] != 0;
+      held = held || level[31:0] != 0 && level[63:32] == price;
+    end
+
+    if (action == ACT_ADD && quantity != 0 && full && !held) begin
+      return side ? 2'b10 : 2'b01;
+    end
+    return 2'b00;
+  endfunction
+
   // ==========================================================================
   // Books per stream and locate, records of events
   // ==========================================================================
 
   class ledger_ref;
 
-    book_t books [STREAMS][LOCATES];
+    book_t      books [STREAMS][LOCATES];
+    logic [1:0] dropped [LANES];
 
     function new();
       reset();
@@ -182,14 +214,18 @@ package ledger_ref_pkg;
           books[s][l] = '0;
         end
       end
+      for (int l = 0; l < LANES; l++) begin
+        dropped[l] = '0;
+      end
     endfunction
 
     function book_t book(input int stream, input int locate);
       return books[stream][locate];
     endfunction
 
-    // A free slot is assumed, so status 3 never occurs
-    function logic [191:0] record(input int stream, input logic [159:0] event_word);
+    // A free slot is assumed, so status 3 never occurs. The event marks the
+    // dropped register of the lane that applies it, and of none when lane is -1.
+    function logic [191:0] record(input int stream, input logic [159:0] event_word, input int lane = -1);
       logic [2:0]   action;
       logic         side;
       logic [15:0]  locate;
@@ -219,6 +255,10 @@ package ledger_ref_pkg;
         result[139:137] = ST_UNKNOWN;
       end
       else begin
+        if (lane >= 0) begin
+          dropped[lane] |= ref_dropped(books[stream][locate[8:0]], action, side, event_word[139:108],
+                                       event_word[107:76], 1'b0);
+        end
         ref_apply(books[stream][locate[8:0]], action, side, event_word[139:108], event_word[107:76], 1'b0,
                   after, status, changed);
         books[stream][locate[8:0]] = after;
@@ -231,6 +271,24 @@ package ledger_ref_pkg;
       return result;
     endfunction
 
+    // Register 0x04 of a lane
+    function void dropped_register(
+      input  int          lane,
+      input  logic        write,
+      input  logic [63:0] value,
+      output logic [2:0]  status,
+      output logic [63:0] data
+    );
+      status = ST_CONFIG_DONE;
+      data = '0;
+      if (write) begin
+        dropped[lane] &= ~value[1:0];
+      end
+      else begin
+        data[1:0] = dropped[lane];
+      end
+    endfunction
+
   endclass
 
 endpackage
diff --git a/rtl/lane/book_lane.sv b/rtl/lane/book_lane.sv
index 38b751f..cc879b6 100644
--- a/rtl/lane/book_lane.sv
+++ b/rtl/lane/book_lane.sv
@@ -89,6 +89,7 @@ module book_lane
   logic                  write_store;
   logic [BOOK_BITS-1:0]  write_book;
   logic                  write_not_found;
+  logic                  write_dropped;
   logic                  write_changed;
 
   book_store u_store (
@@ -131,6 +132,7 @@ module book_lane
     .write_store     (write_store),
     .write_book      (write_book),
     .write_not_found (write_not_found),
+    .write_dropped   (write_dropped),
     .write_changed   (write_changed)
   );
 
@@ -147,6 +149,8 @@ module book_lane
     .config_value    ({write_request.price, write_request.quantity}),
     .count_applied   (update_event),
     .count_stall     (stall),
+    .drop_valid      (write_dropped),
+    .drop_side       (write_request.side),
     .config_status   (config_status),
     .config_data     (config_data)
   );
diff --git a/rtl/lane/book_update.sv b/rtl/lane/book_update.sv
index 5baa405..7c9819e 100644
--- a/rtl/lane/book_update.sv
+++ b/rtl/lane/book_update.sv
@@ -33,6 +33,7 @@ module book_update
   output logic                   write_store,
   output logic [BOOK_BITS-1:0]   write_book,
   output logic                   write_not_found,
+  output logic                   write_dropped,
   output logic                   write_changed
 );
 
@@ -264,6 +265,7 @@ module book_update
     write_old_this  <= this_level[0];
     write_old_other <= other_level[0];
     write_not_found <= update_search && !found;
+    write_dropped   <= update_valid && insert && occupied[LEVELS-1];
   end
 
   // Stored layout
diff --git a/rtl/lane/lane_config.sv b/rtl/lane/lane_config.sv
index 1cbe404..fa71689 100644
--- a/rtl/lane/lane_config.sv
+++ b/rtl/lane/lane_config.sv
@@ -1,6 +1,6 @@
 // ============================================================================
 // lane_config.sv
-// Lane identity, scratch and event counters
+// Lane identity, scratch, event counters and dropped sides
 // ============================================================================
 
 module lane_config
@@ -19,6 +19,10 @@ module lane_config
   input  logic                   count_applied,
   input  logic                   count_stall,
 
+  // Add to a full side
+  input  logic                   drop_valid,
+  input  logic                   drop_side,
+
   output logic [2:0]             config_status,
   output logic [63:0]            config_data
 );
@@ -29,10 +33,14 @@ module lane_config
   localparam logic [7:0]  REG_SCRATCH  = 8'h01;
   localparam logic [7:0]  REG_APPLIED  = 8'h02;
   localparam logic [7:0]  REG_STALLS   = 8'h03;
+  localparam logic [7:0]  REG_DROPPED  = 8'h04;
 
   logic [63:0]           scratch;
   logic [31:0]           applied;
   logic [31:0]           stalls;
+  logic [1:0]            dropped;
+  logic [1:0]            dropped_set;
+  logic [1:0]            dropped_clear;
   logic                  applied_pulse;
   logic                  stall_pulse;
 
@@ -49,11 +57,16 @@ module lane_config
     end
   end
 
+  // Dropped sides
+  assign dropped_set   = {drop_valid && drop_side, drop_valid && !drop_side};
+  assign dropped_clear = {2{config_valid && config_write && config_register == REG_DROPPED}} & config_value[1:0];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       scratch <= '0;
       applied <= '0;
       stalls  <= '0;
+      dropped <= '0;
     end
     else begin
       if (config_valid && config_write && config_register == REG_SCRATCH) begin
@@ -61,6 +74,7 @@ module lane_config
       end
       applied <= applied + 32'(applied_pulse);
       stalls  <= stalls + 32'(stall_pulse);
+      dropped <= dropped & ~dropped_clear | dropped_set;
     end
   end
 
@@ -75,10 +89,11 @@ module lane_config
       REG_SCRATCH: value = scratch;
       REG_APPLIED: value = {32'b0, applied};
       REG_STALLS:  value = {32'b0, stalls};
+      REG_DROPPED: value = {62'b0, dropped};
       default:     value = '0;
     endcase
-    known    = config_register <= REG_STALLS;
-    writable = config_register == REG_SCRATCH;
+    known    = config_register <= REG_DROPPED;
+    writable = config_register == REG_SCRATCH || config_register == REG_DROPPED;
     if (!known || config_write && !writable) begin
       config_status = ST_CONFIG_ERR;
       config_data   = '0;
diff --git a/tests/cases/ref_model_cases.memh b/tests/cases/ref_model_cases.memh
index 2ed13db..cd9d5cd 100644
--- a/tests/cases/ref_model_cases.memh
+++ b/tests/cases/ref_model_cases.memh
@@ -3,15 +3,17 @@
 // Directed book cases for the reference model
 // ============================================================================
 //
-// Every case is 40 hexadecimal words in this order:
+// Every case is 41 hexadecimal words in this order:
 //   case number
 //   bid before, levels 0 to 3 as price quantity
 //   ask before, levels 0 to 3 as price quantity
 //   action side new_book price quantity
 //   bid after
 //   ask after
-//   status changed
-// The cases assume four levels per side. The list ends with ffffffff.
+//   status changed dropped
+// The dropped word holds the bits that the event sets in the lane's dropped
+// register (1 bid, 2 ask). The cases assume four levels per side. The list
+// ends with ffffffff.
 
 // ----------------------------------------------------------------------------
 // Add
@@ -24,7 +26,7 @@
 0 0 0 64 a
 64 a  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 1
+0 1 0
 
 // add into an empty ask side
 02
@@ -33,7 +35,7 @@
 0 1 0 65 5
 0 0  0 0  0 0  0 0
 65 5  0 0  0 0  0 0
-0 1
+0 1 0
 
 // add of zero into an empty book
 03
@@ -42,7 +44,7 @@
 0 0 0 64 0
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // add of zero at an existing price
 04
@@ -51,7 +53,7 @@
 0 0 0 64 0
 64 a  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // add to bid level 0
 05
@@ -60,7 +62,7 @@
 0 0 0 64 5
 64 f  0 0  0 0  0 0
 65 5  66 6  67 7  0 0
-0 1
+0 1 0
 
 // add to bid level 2
 06
@@ -69,7 +71,7 @@
 0 0 0 62 2
 64 a  63 14  62 20  61 28
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // add to ask level 1
 07
@@ -78,7 +80,7 @@
 0 1 0 66 4
 64 a  63 14  62 1e  61 28
 65 5  66 a  67 7  0 0
-0 0
+0 0 0
 
 // ----------------------------------------------------------------------------
 // Saturation at 2^32-1
@@ -91,7 +93,7 @@
 0 0 0 64 20
 64 ffffffff  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 1
+0 1 0
 
 // sum exactly at the maximum
 09
@@ -100,7 +102,7 @@
 0 0 0 64 1
 64 ffffffff  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 1
+0 1 0
 
 // add to a saturated level
 0a
@@ -109,7 +111,7 @@
 0 0 0 64 1
 64 ffffffff  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // two maximum quantities
 0b
@@ -118,7 +120,7 @@
 0 0 0 64 ffffffff
 64 ffffffff  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // carry out of bit 31 on ask level 1
 0c
@@ -127,7 +129,7 @@
 0 1 0 66 80000000
 0 0  0 0  0 0  0 0
 65 5  66 ffffffff  0 0  0 0
-0 0
+0 0 0
 
 // ----------------------------------------------------------------------------
 // Insert into a bid side of three levels
@@ -140,7 +142,7 @@
 0 0 0 66 1
 66 1  64 a  62 14  60 1e
 0 0  0 0  0 0  0 0
-0 1
+0 1 0
 
 // insert at level 1
 0e
@@ -149,7 +151,7 @@
 0 0 0 63 1
 64 a  63 1  62 14  60 1e
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // insert at level 2
 0f
@@ -158,7 +160,7 @@
 0 0 0 61 1
 64 a  62 14  61 1  60 1e
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // insert into the empty level 3
 10
@@ -167,7 +169,7 @@
 0 0 0 5f 1
 64 a  62 14  60 1e  5f 1
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // ----------------------------------------------------------------------------
 // Full bid side
@@ -180,7 +182,7 @@
 0 0 0 66 1
 66 1  64 a  62 14  60 1e
 0 0  0 0  0 0  0 0
-0 1
+0 1 1
 
 // insert at level 1 drops level 3
 12
@@ -189,7 +191,7 @@
 0 0 0 63 1
 64 a  63 1  62 14  60 1e
 0 0  0 0  0 0  0 0
-0 0
+0 0 1
 
 // insert at level 2 drops level 3
 13
@@ -198,7 +200,7 @@
 0 0 0 61 1
 64 a  62 14  61 1  60 1e
 0 0  0 0  0 0  0 0
-0 0
+0 0 1
 
 // insert at level 3 replaces it
 14
@@ -207,7 +209,7 @@
 0 0 0 5f 1
 64 a  62 14  60 1e  5f 1
 0 0  0 0  0 0  0 0
-0 0
+0 0 1
 
 // price worse than every level
 15
@@ -216,7 +218,7 @@
 0 0 0 5d 1
 64 a  62 14  60 1e  5e 28
 0 0  0 0  0 0  0 0
-0 0
+0 0 1
 
 // price equal to the worst level
 16
@@ -225,7 +227,7 @@
 0 0 0 5e 2
 64 a  62 14  60 1e  5e 2a
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // price equal to level 1
 17
@@ -234,7 +236,7 @@
 0 0 0 62 1
 64 a  62 15  60 1e  5e 28
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // ----------------------------------------------------------------------------
 // Insert into an ask side
@@ -247,7 +249,7 @@
 0 1 0 64 1
 0 0  0 0  0 0  0 0
 64 1  65 5  67 7  69 9
-0 1
+0 1 0
 
 // insert at level 1
 19
@@ -256,7 +258,7 @@
 0 1 0 66 1
 0 0  0 0  0 0  0 0
 65 5  66 1  67 7  69 9
-0 0
+0 0 0
 
 // insert at level 2
 1a
@@ -265,7 +267,7 @@
 0 1 0 68 1
 0 0  0 0  0 0  0 0
 65 5  67 7  68 1  69 9
-0 0
+0 0 0
 
 // insert into the empty level 3
 1b
@@ -274,7 +276,7 @@
 0 1 0 6a 1
 0 0  0 0  0 0  0 0
 65 5  67 7  69 9  6a 1
-0 0
+0 0 0
 
 // full ask side, insert at level 0 drops level 3
 1c
@@ -283,7 +285,7 @@
 0 1 0 60 1
 0 0  0 0  0 0  0 0
 60 1  65 5  67 7  69 9
-0 1
+0 1 2
 
 // full ask side, insert at level 3 replaces it
 1d
@@ -292,7 +294,7 @@
 0 1 0 6a 1
 0 0  0 0  0 0  0 0
 65 5  67 7  69 9  6a 1
-0 0
+0 0 2
 
 // full ask side, price worse than every level
 1e
@@ -301,7 +303,7 @@
 0 1 0 6c 1
 0 0  0 0  0 0  0 0
 65 5  67 7  69 9  6b b
-0 0
+0 0 2
 
 // ----------------------------------------------------------------------------
 // Price 0
@@ -314,7 +316,7 @@
 0 1 0 0 3
 0 0  0 0  0 0  0 0
 0 3  65 5  0 0  0 0
-0 1
+0 1 0
 
 // ask at price 0 into an empty side
 20
@@ -323,7 +325,7 @@
 0 1 0 0 3
 0 0  0 0  0 0  0 0
 0 3  0 0  0 0  0 0
-0 1
+0 1 0
 
 // add to an ask level at price 0
 21
@@ -332,7 +334,7 @@
 0 1 0 0 2
 0 0  0 0  0 0  0 0
 0 5  65 5  0 0  0 0
-0 1
+0 1 0
 
 // modify an ask level at price 0
 22
@@ -341,7 +343,7 @@
 1 1 0 0 9
 0 0  0 0  0 0  0 0
 0 9  65 5  0 0  0 0
-0 1
+0 1 0
 
 // delete an ask level at price 0
 23
@@ -350,7 +352,7 @@
 2 1 0 0 0
 0 0  0 0  0 0  0 0
 65 5  0 0  0 0  0 0
-0 1
+0 1 0
 
 // delete at price 0 matches no empty level
 24
@@ -359,7 +361,7 @@
 2 1 0 0 0
 0 0  0 0  0 0  0 0
 65 5  0 0  0 0  0 0
-1 0
+1 0 0
 
 // execute at price 0 on an empty ask side
 25
@@ -368,7 +370,7 @@
 3 1 0 0 5
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-1 0
+1 0 0
 
 // bid at price 0 goes below every price
 26
@@ -377,7 +379,7 @@
 0 0 0 0 2
 64 a  0 2  0 0  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // bid at price 0 on a full side
 27
@@ -386,7 +388,7 @@
 0 0 0 0 2
 64 a  62 14  60 1e  5e 28
 0 0  0 0  0 0  0 0
-0 0
+0 0 1
 
 // modify of an absent bid at price 0
 28
@@ -395,7 +397,7 @@
 1 0 0 0 7
 64 a  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-1 0
+1 0 0
 
 // ----------------------------------------------------------------------------
 // Modify
@@ -408,7 +410,7 @@
 1 0 0 64 7
 64 7  63 14  62 1e  61 28
 65 5  66 6  67 7  0 0
-0 1
+0 1 0
 
 // modify level 2
 2a
@@ -417,7 +419,7 @@
 1 0 0 62 5
 64 a  63 14  62 5  61 28
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // modify to the same quantity
 2b
@@ -426,7 +428,7 @@
 1 0 0 64 a
 64 a  63 14  62 1e  61 28
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // modify level 0 to zero removes it
 2c
@@ -435,7 +437,7 @@
 1 0 0 64 0
 63 14  62 1e  61 28  0 0
 65 5  66 6  67 7  0 0
-0 1
+0 1 0
 
 // modify level 1 to zero removes it
 2d
@@ -444,7 +446,7 @@
 1 0 0 63 0
 64 a  62 1e  61 28  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // modify level 3 to zero removes it
 2e
@@ -453,7 +455,7 @@
 1 0 0 61 0
 64 a  63 14  62 1e  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // modify of an absent price
 2f
@@ -462,7 +464,7 @@
 1 0 0 65 7
 64 a  63 14  62 1e  61 28
 65 5  66 6  67 7  0 0
-1 0
+1 0 0
 
 // modify on an empty book
 30
@@ -471,7 +473,7 @@
 1 1 0 65 7
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-1 0
+1 0 0
 
 // modify of an absent price to zero
 31
@@ -480,7 +482,7 @@
 1 0 0 60 0
 64 a  63 14  62 1e  61 28
 65 5  66 6  67 7  0 0
-1 0
+1 0 0
 
 // modify ask level 0
 32
@@ -489,7 +491,7 @@
 1 1 0 65 1
 64 a  63 14  62 1e  61 28
 65 1  66 6  67 7  0 0
-0 1
+0 1 0
 
 // modify touches only its own side
 33
@@ -498,7 +500,7 @@
 1 1 0 65 9
 65 1  0 0  0 0  0 0
 65 9  0 0  0 0  0 0
-0 1
+0 1 0
 
 // ----------------------------------------------------------------------------
 // Delete
@@ -511,7 +513,7 @@
 2 0 0 64 0
 63 14  62 1e  61 28  0 0
 65 5  66 6  67 7  0 0
-0 1
+0 1 0
 
 // delete level 1
 35
@@ -520,7 +522,7 @@
 2 0 0 63 0
 64 a  62 1e  61 28  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // delete level 2
 36
@@ -529,7 +531,7 @@
 2 0 0 62 0
 64 a  63 14  61 28  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // delete level 3
 37
@@ -538,7 +540,7 @@
 2 0 0 61 0
 64 a  63 14  62 1e  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // delete of an absent price
 38
@@ -547,7 +549,7 @@
 2 0 0 65 0
 64 a  63 14  62 1e  61 28
 65 5  66 6  67 7  0 0
-1 0
+1 0 0
 
 // delete of the only level
 39
@@ -556,7 +558,7 @@
 2 0 0 64 0
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 1
+0 1 0
 
 // delete ask level 0
 3a
@@ -565,7 +567,7 @@
 2 1 0 65 0
 64 a  63 14  62 1e  61 28
 66 6  67 7  0 0  0 0
-0 1
+0 1 0
 
 // delete ignores its quantity
 3b
@@ -574,7 +576,7 @@
 2 0 0 63 ffffffff
 64 a  62 1e  61 28  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // delete on the ask side at a bid price
 3c
@@ -583,7 +585,7 @@
 2 1 0 64 0
 64 a  63 14  62 1e  61 28
 65 5  66 6  67 7  0 0
-1 0
+1 0 0
 
 // ----------------------------------------------------------------------------
 // Execute
@@ -596,7 +598,7 @@
 3 0 0 64 3
 64 7  63 14  62 1e  61 28
 65 5  66 6  67 7  0 0
-0 1
+0 1 0
 
 // execute all of level 1
 3e
@@ -605,7 +607,7 @@
 3 0 0 63 14
 64 a  62 1e  61 28  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // execute more than level 0 holds
 3f
@@ -614,7 +616,7 @@
 3 0 0 64 b
 63 14  62 1e  61 28  0 0
 65 5  66 6  67 7  0 0
-0 1
+0 1 0
 
 // execute the maximum on level 3
 40
@@ -623,7 +625,7 @@
 3 0 0 61 ffffffff
 64 a  63 14  62 1e  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // execute of an absent price
 41
@@ -632,7 +634,7 @@
 3 0 0 65 1
 64 a  63 14  62 1e  61 28
 65 5  66 6  67 7  0 0
-1 0
+1 0 0
 
 // execute of zero
 42
@@ -641,7 +643,7 @@
 3 0 0 64 0
 64 a  63 14  62 1e  61 28
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // execute part of ask level 0
 43
@@ -650,7 +652,7 @@
 3 1 0 65 2
 64 a  63 14  62 1e  61 28
 65 3  66 6  67 7  0 0
-0 1
+0 1 0
 
 // execute leaves one of a saturated level
 44
@@ -659,7 +661,7 @@
 3 0 0 64 fffffffe
 64 1  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 1
+0 1 0
 
 // execute all of ask level 3 on a full side
 45
@@ -668,7 +670,7 @@
 3 1 0 6b b
 0 0  0 0  0 0  0 0
 65 5  67 7  69 9  0 0
-0 0
+0 0 0
 
 // ----------------------------------------------------------------------------
 // Clear
@@ -681,7 +683,7 @@
 4 0 0 0 0
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 1
+0 1 0
 
 // clear an empty book
 47
@@ -690,7 +692,7 @@
 4 1 0 64 a
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // clear ignores side and price
 48
@@ -699,7 +701,7 @@
 4 1 0 65 5
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 1
+0 1 0
 
 // clear a book with only asks
 49
@@ -708,7 +710,7 @@
 4 0 0 0 0
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 1
+0 1 0
 
 // ----------------------------------------------------------------------------
 // New-book flag
@@ -721,7 +723,7 @@
 0 0 1 50 1
 50 1  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 1
+0 1 0
 
 // modify at a price of the stored book
 4b
@@ -730,7 +732,7 @@
 1 0 1 64 7
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-1 0
+1 0 0
 
 // add of zero
 4c
@@ -739,7 +741,7 @@
 0 0 1 64 0
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // ask add
 4d
@@ -748,7 +750,7 @@
 0 1 1 65 5
 0 0  0 0  0 0  0 0
 65 5  0 0  0 0  0 0
-0 1
+0 1 0
 
 // changed compares with the empty book, not the stored one
 4e
@@ -757,7 +759,7 @@
 0 0 1 64 a
 64 a  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 1
+0 1 0
 
 // clear
 4f
@@ -766,7 +768,7 @@
 4 0 1 0 0
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // execute at a price of the stored book
 50
@@ -775,7 +777,7 @@
 3 0 1 64 1
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-1 0
+1 0 0
 
 // delete on an empty stored book
 51
@@ -784,6 +786,6 @@
 2 0 1 64 0
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-1 0
+1 0 0
 
 ffffffff
diff --git a/tests/cases/ref_model_cases_levels3.memh b/tests/cases/ref_model_cases_levels3.memh
index 96d13b9..0a4b243 100644
--- a/tests/cases/ref_model_cases_levels3.memh
+++ b/tests/cases/ref_model_cases_levels3.memh
@@ -18,7 +18,7 @@
 0 0 0 62 2
 64 a  63 14  62 20  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // add to ask level 2
 02
@@ -27,7 +27,7 @@
 0 1 0 67 4
 64 a  63 14  62 1e  0 0
 65 5  66 6  67 b  0 0
-0 0
+0 0 0
 
 // sum above the maximum on the last level
 03
@@ -36,7 +36,7 @@
 0 0 0 62 20
 64 a  63 14  62 ffffffff  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // ----------------------------------------------------------------------------
 // Insert into a bid side of two levels
@@ -49,7 +49,7 @@
 0 0 0 66 1
 66 1  64 a  62 14  0 0
 0 0  0 0  0 0  0 0
-0 1
+0 1 0
 
 // insert at level 1
 05
@@ -58,7 +58,7 @@
 0 0 0 63 1
 64 a  63 1  62 14  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // insert into the empty level 2
 06
@@ -67,7 +67,7 @@
 0 0 0 61 1
 64 a  62 14  61 1  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // ----------------------------------------------------------------------------
 // Full bid side
@@ -80,7 +80,7 @@
 0 0 0 66 1
 66 1  64 a  62 14  0 0
 0 0  0 0  0 0  0 0
-0 1
+0 1 1
 
 // insert at level 1 drops level 2
 08
@@ -89,7 +89,7 @@
 0 0 0 63 1
 64 a  63 1  62 14  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 1
 
 // insert at level 2 replaces it
 09
@@ -98,7 +98,7 @@
 0 0 0 61 1
 64 a  62 14  61 1  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 1
 
 // price worse than every level
 0a
@@ -107,7 +107,7 @@
 0 0 0 5f 1
 64 a  62 14  60 1e  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 1
 
 // price equal to the worst level
 0b
@@ -116,7 +116,7 @@
 0 0 0 60 2
 64 a  62 14  60 20  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // price equal to level 1
 0c
@@ -125,7 +125,7 @@
 0 0 0 62 1
 64 a  62 15  60 1e  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // bid at price 0 on a full side
 0d
@@ -134,7 +134,7 @@
 0 0 0 0 2
 64 a  62 14  60 1e  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 1
 
 // ----------------------------------------------------------------------------
 // Insert into an ask side of two levels
@@ -147,7 +147,7 @@
 0 1 0 64 1
 0 0  0 0  0 0  0 0
 64 1  65 5  67 7  0 0
-0 1
+0 1 0
 
 // insert at level 1
 0f
@@ -156,7 +156,7 @@
 0 1 0 66 1
 0 0  0 0  0 0  0 0
 65 5  66 1  67 7  0 0
-0 0
+0 0 0
 
 // insert into the empty level 2
 10
@@ -165,7 +165,7 @@
 0 1 0 68 1
 0 0  0 0  0 0  0 0
 65 5  67 7  68 1  0 0
-0 0
+0 0 0
 
 // ----------------------------------------------------------------------------
 // Full ask side
@@ -178,7 +178,7 @@
 0 1 0 60 1
 0 0  0 0  0 0  0 0
 60 1  65 5  67 7  0 0
-0 1
+0 1 2
 
 // insert at level 1 drops level 2
 12
@@ -187,7 +187,7 @@
 0 1 0 66 1
 0 0  0 0  0 0  0 0
 65 5  66 1  67 7  0 0
-0 0
+0 0 2
 
 // insert at level 2 replaces it
 13
@@ -196,7 +196,7 @@
 0 1 0 68 1
 0 0  0 0  0 0  0 0
 65 5  67 7  68 1  0 0
-0 0
+0 0 2
 
 // price worse than every level
 14
@@ -205,7 +205,7 @@
 0 1 0 6a 1
 0 0  0 0  0 0  0 0
 65 5  67 7  69 9  0 0
-0 0
+0 0 2
 
 // ask at price 0 becomes the best ask and drops level 2
 15
@@ -214,7 +214,7 @@
 0 1 0 0 3
 0 0  0 0  0 0  0 0
 0 3  65 5  67 7  0 0
-0 1
+0 1 2
 
 // ----------------------------------------------------------------------------
 // Modify on full sides
@@ -227,7 +227,7 @@
 1 0 0 64 7
 64 7  63 14  62 1e  0 0
 65 5  66 6  67 7  0 0
-0 1
+0 1 0
 
 // modify level 2
 17
@@ -236,7 +236,7 @@
 1 0 0 62 5
 64 a  63 14  62 5  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // modify to the same quantity
 18
@@ -245,7 +245,7 @@
 1 0 0 64 a
 64 a  63 14  62 1e  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // modify level 0 to zero removes it
 19
@@ -254,7 +254,7 @@
 1 0 0 64 0
 63 14  62 1e  0 0  0 0
 65 5  66 6  67 7  0 0
-0 1
+0 1 0
 
 // modify level 1 to zero removes it
 1a
@@ -263,7 +263,7 @@
 1 0 0 63 0
 64 a  62 1e  0 0  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // modify level 2 to zero removes it
 1b
@@ -272,7 +272,7 @@
 1 0 0 62 0
 64 a  63 14  0 0  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // modify of an absent price
 1c
@@ -281,7 +281,7 @@
 1 0 0 65 7
 64 a  63 14  62 1e  0 0
 65 5  66 6  67 7  0 0
-1 0
+1 0 0
 
 // modify of an absent price to zero
 1d
@@ -290,7 +290,7 @@
 1 0 0 61 0
 64 a  63 14  62 1e  0 0
 65 5  66 6  67 7  0 0
-1 0
+1 0 0
 
 // modify ask level 2
 1e
@@ -299,7 +299,7 @@
 1 1 0 67 1
 64 a  63 14  62 1e  0 0
 65 5  66 6  67 1  0 0
-0 0
+0 0 0
 
 // modify ask level 0 to zero removes it
 1f
@@ -308,7 +308,7 @@
 1 1 0 65 0
 64 a  63 14  62 1e  0 0
 66 6  67 7  0 0  0 0
-0 1
+0 1 0
 
 // ----------------------------------------------------------------------------
 // Delete on full sides
@@ -321,7 +321,7 @@
 2 0 0 64 0
 63 14  62 1e  0 0  0 0
 65 5  66 6  67 7  0 0
-0 1
+0 1 0
 
 // delete level 1
 21
@@ -330,7 +330,7 @@
 2 0 0 63 0
 64 a  62 1e  0 0  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // delete level 2
 22
@@ -339,7 +339,7 @@
 2 0 0 62 0
 64 a  63 14  0 0  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // delete of an absent price
 23
@@ -348,7 +348,7 @@
 2 0 0 61 0
 64 a  63 14  62 1e  0 0
 65 5  66 6  67 7  0 0
-1 0
+1 0 0
 
 // delete ask level 0
 24
@@ -357,7 +357,7 @@
 2 1 0 65 0
 64 a  63 14  62 1e  0 0
 66 6  67 7  0 0  0 0
-0 1
+0 1 0
 
 // delete ask level 2
 25
@@ -366,7 +366,7 @@
 2 1 0 67 0
 64 a  63 14  62 1e  0 0
 65 5  66 6  0 0  0 0
-0 0
+0 0 0
 
 // delete ignores its quantity
 26
@@ -375,7 +375,7 @@
 2 0 0 63 ffffffff
 64 a  62 1e  0 0  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // delete on the ask side at a bid price
 27
@@ -384,7 +384,7 @@
 2 1 0 64 0
 64 a  63 14  62 1e  0 0
 65 5  66 6  67 7  0 0
-1 0
+1 0 0
 
 // ----------------------------------------------------------------------------
 // Execute on full sides
@@ -397,7 +397,7 @@
 3 0 0 64 3
 64 7  63 14  62 1e  0 0
 65 5  66 6  67 7  0 0
-0 1
+0 1 0
 
 // execute all of level 1
 29
@@ -406,7 +406,7 @@
 3 0 0 63 14
 64 a  62 1e  0 0  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // execute more than level 0 holds
 2a
@@ -415,7 +415,7 @@
 3 0 0 64 b
 63 14  62 1e  0 0  0 0
 65 5  66 6  67 7  0 0
-0 1
+0 1 0
 
 // execute the maximum on level 2
 2b
@@ -424,7 +424,7 @@
 3 0 0 62 ffffffff
 64 a  63 14  0 0  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // execute of an absent price
 2c
@@ -433,7 +433,7 @@
 3 0 0 61 1
 64 a  63 14  62 1e  0 0
 65 5  66 6  67 7  0 0
-1 0
+1 0 0
 
 // execute of zero
 2d
@@ -442,7 +442,7 @@
 3 0 0 64 0
 64 a  63 14  62 1e  0 0
 65 5  66 6  67 7  0 0
-0 0
+0 0 0
 
 // execute all of ask level 2 on a full side
 2e
@@ -451,7 +451,7 @@
 3 1 0 69 9
 0 0  0 0  0 0  0 0
 65 5  67 7  0 0  0 0
-0 0
+0 0 0
 
 // execute all of ask level 0 on a full side
 2f
@@ -460,7 +460,7 @@
 3 1 0 65 5
 0 0  0 0  0 0  0 0
 67 7  69 9  0 0  0 0
-0 1
+0 1 0
 
 // ----------------------------------------------------------------------------
 // Clear
@@ -473,7 +473,7 @@
 4 0 0 0 0
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 1
+0 1 0
 
 // clear ignores side and price
 31
@@ -482,7 +482,7 @@
 4 1 0 65 5
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 1
+0 1 0
 
 // ----------------------------------------------------------------------------
 // New-book flag on a full stored book
@@ -495,7 +495,7 @@
 0 0 1 50 1
 50 1  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 1
+0 1 0
 
 // modify at a price of the stored book
 33
@@ -504,7 +504,7 @@
 1 0 1 64 7
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-1 0
+1 0 0
 
 // add of zero
 34
@@ -513,7 +513,7 @@
 0 0 1 64 0
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // ask add
 35
@@ -522,7 +522,7 @@
 0 1 1 65 5
 0 0  0 0  0 0  0 0
 65 5  0 0  0 0  0 0
-0 1
+0 1 0
 
 // clear
 36
@@ -531,7 +531,7 @@
 4 0 1 0 0
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // execute at a price of the stored book
 37
@@ -540,6 +540,109 @@
 3 0 1 64 1
 0 0  0 0  0 0  0 0
 0 0  0 0  0 0  0 0
-1 0
+1 0 0
+
+// ----------------------------------------------------------------------------
+// Events beside a full side that set no dropped bit
+// ----------------------------------------------------------------------------
+
+// add of zero below a full bid side
+38
+64 a  62 14  60 1e  0 0
+0 0  0 0  0 0  0 0
+0 0 0 5f 0
+64 a  62 14  60 1e  0 0
+0 0  0 0  0 0  0 0
+0 0 0
+
+// add of zero at a new price of a full ask side
+39
+0 0  0 0  0 0  0 0
+65 5  67 7  69 9  0 0
+0 1 0 66 0
+0 0  0 0  0 0  0 0
+65 5  67 7  69 9  0 0
+0 0 0
+
+// bid insert beside a full ask side
+3a
+64 a  62 14  0 0  0 0
+65 5  67 7  69 9  0 0
+0 0 0 63 1
+64 a  63 1  62 14  0 0
+65 5  67 7  69 9  0 0
+0 0 0
+
+// ask insert beside a full bid side
+3b
+64 a  62 14  60 1e  0 0
+65 5  67 7  0 0  0 0
+0 1 0 66 1
+64 a  62 14  60 1e  0 0
+65 5  66 1  67 7  0 0
+0 0 0
+
+// modify of an absent price on a full ask side
+3c
+0 0  0 0  0 0  0 0
+65 5  67 7  69 9  0 0
+1 1 0 66 7
+0 0  0 0  0 0  0 0
+65 5  67 7  69 9  0 0
+1 0 0
+
+// execute of an absent price on a full ask side
+3d
+0 0  0 0  0 0  0 0
+65 5  67 7  69 9  0 0
+3 1 0 6a 1
+0 0  0 0  0 0  0 0
+65 5  67 7  69 9  0 0
+1 0 0
+
+// clear from the ask side of a full book
+3e
+64 a  62 14  60 1e  0 0
+65 5  67 7  69 9  0 0
+4 1 0 60 1
+0 0  0 0  0 0  0 0
+0 0  0 0  0 0  0 0
+0 1 0
+
+// ask add with the new-book flag at a price the stored book lacks
+3f
+64 a  62 14  60 1e  0 0
+65 5  67 7  69 9  0 0
+0 1 1 60 1
+0 0  0 0  0 0  0 0
+60 1  0 0  0 0  0 0
+0 1 0
+
+// read-out beat on a full book
+40
+64 a  62 14  60 1e  0 0
+65 5  67 7  69 9  0 0
+5 0 0 50 1
+64 a  62 14  60 1e  0 0
+65 5  67 7  69 9  0 0
+4 0 0
+
+// write-in beat on a full book
+41
+64 a  62 14  60 1e  0 0
+65 5  67 7  69 9  0 0
+6 0 0 50 1
+64 a  62 14  60 1e  0 0
+65 5  67 7  69 9  0 0
+4 0 0
+
+// commit on a full book
+42
+64 a  62 14  60 1e  0 0
+65 5  67 7  69 9  0 0
+6 1 0 60 1
+64 a  62 14  60 1e  0 0
+65 5  67 7  69 9  0 0
+4 0 0
 
 ffffffff
diff --git a/tests/cases/ref_model_cases_levels4.memh b/tests/cases/ref_model_cases_levels4.memh
index b493a67..6dd0da6 100644
--- a/tests/cases/ref_model_cases_levels4.memh
+++ b/tests/cases/ref_model_cases_levels4.memh
@@ -18,7 +18,7 @@
 2 1 0 65 0
 0 0  0 0  0 0  0 0
 67 7  69 9  6b b  0 0
-0 1
+0 1 0
 
 // execute all of ask level 1
 02
@@ -27,7 +27,7 @@
 3 1 0 67 7
 0 0  0 0  0 0  0 0
 65 5  69 9  6b b  0 0
-0 0
+0 0 0
 
 // modify ask level 2 to zero removes it
 03
@@ -36,7 +36,7 @@
 1 1 0 69 0
 0 0  0 0  0 0  0 0
 65 5  67 7  6b b  0 0
-0 0
+0 0 0
 
 // modify ask level 3
 04
@@ -45,7 +45,7 @@
 1 1 0 6b 2
 0 0  0 0  0 0  0 0
 65 5  67 7  69 9  6b 2
-0 0
+0 0 0
 
 // delete ask level 3
 05
@@ -54,7 +54,7 @@
 2 1 0 6b 0
 0 0  0 0  0 0  0 0
 65 5  67 7  69 9  0 0
-0 0
+0 0 0
 
 // insert at level 1 drops level 3
 06
@@ -63,7 +63,7 @@
 0 1 0 66 1
 0 0  0 0  0 0  0 0
 65 5  66 1  67 7  69 9
-0 0
+0 0 2
 
 // insert at level 2 drops level 3
 07
@@ -72,7 +72,7 @@
 0 1 0 68 1
 0 0  0 0  0 0  0 0
 65 5  67 7  68 1  69 9
-0 0
+0 0 2
 
 // price equal to level 3
 08
@@ -81,7 +81,7 @@
 0 1 0 6b 1
 0 0  0 0  0 0  0 0
 65 5  67 7  69 9  6b c
-0 0
+0 0 0
 
 // ----------------------------------------------------------------------------
 // Bid level 3
@@ -94,7 +94,7 @@
 0 0 0 5e 20
 64 a  62 14  60 1e  5e ffffffff
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // execute part of level 3
 0a
@@ -103,7 +103,7 @@
 3 0 0 5e 8
 64 a  62 14  60 1e  5e 20
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // execute exactly level 3
 0b
@@ -112,7 +112,7 @@
 3 0 0 5e 28
 64 a  62 14  60 1e  0 0
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // bid at price 0 into the empty level 3
 0c
@@ -121,7 +121,7 @@
 0 0 0 0 2
 64 a  62 14  60 1e  0 2
 0 0  0 0  0 0  0 0
-0 0
+0 0 0
 
 // modify of a price below level 3
 0d
@@ -130,7 +130,7 @@
 1 0 0 5d 5
 64 a  62 14  60 1e  5e 28
 0 0  0 0  0 0  0 0
-1 0
+1 0 0
 
 // ----------------------------------------------------------------------------
 // Both sides full
@@ -143,7 +143,7 @@
 0 0 0 66 1
 66 1  64 a  62 14  60 1e
 65 5  67 7  69 9  6b b
-0 1
+0 1 1
 
 // delete bid level 0 shifts every bid level up
 0f
@@ -152,7 +152,7 @@
 2 0 0 64 0
 62 14  60 1e  5e 28  0 0
 65 5  67 7  69 9  6b b
-0 1
+0 1 0
 
 // ask add with the new-book flag on a full stored book
 10
@@ -161,6 +161,6 @@
 0 1 1 6b 1
 0 0  0 0  0 0  0 0
 6b 1  0 0  0 0  0 0
-0 1
+0 1 0
 
 ffffffff
diff --git a/tests/ref/ref_model_tb.sv b/tests/ref/ref_model_tb.sv
index e6054d4..756cee6 100644
--- a/tests/ref/ref_model_tb.sv
+++ b/tests/ref/ref_model_tb.sv
@@ -8,7 +8,7 @@ module ref_model_tb;
   import ledger_pkg::*;
   import ledger_ref_pkg::*;
 
-  localparam int CASE_WORDS = 40;
+  localparam int CASE_WORDS = 41;
   localparam int MAX_WORDS  = 8192;
   localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;
 
@@ -92,6 +92,7 @@ module ref_model_tb;
     book_t after;
     logic [2:0] status;
     logic  changed;
+    logic [1:0] dropped;
 
     foreach (words[i]) begin
       words[i] = END_MARK;
@@ -125,6 +126,8 @@ module ref_model_tb;
       expected_after = book_from_words(first + 22);
       ref_apply(previous, words[first + 17][2:0], words[first + 18][0], words[first + 20], words[first + 21],
                 words[first + 19][0], after, status, changed);
+      dropped = ref_dropped(previous, words[first + 17][2:0], words[first + 18][0], words[first + 20],
+                            words[first + 21], words[first + 19][0]);
 
       if (after !== expected_after || status !== words[first + 38][2:0] || changed !== words[first + 39][0]) begin
         $display("MISMATCH %s case %0h: status %0d changed %0d, expected %0d %0d", path, number, status, changed,
@@ -139,6 +142,11 @@ module ref_model_tb;
         errors++;
       end
 
+      if ({30'b0, dropped} !== words[first + 40]) begin
+        $display("MISMATCH %s case %0h: dropped %0d, expected %0h", path, number, dropped, words[first + 40]);
+        errors++;
+      end
+
       first += CASE_WORDS;
     end
     $display("%s: %0d cases, %0d at %0d levels", path, number, fitting, LEVELS);
@@ -203,6 +211,126 @@ module ref_model_tb;
     check_record("after reset", got, make_record(32'd21, 16'd5, ACT_EXECUTE, 0, ST_NOT_FOUND, 0, '0, '0));
   endtask
 
+  // ==========================================================================
+  // Dropped registers of the class
+  // ==========================================================================
+
+  task automatic check_dropped(input string name, input ledger_ref model, input int lane, input logic [1:0] expected);
+    logic [2:0]  status;
+    logic [63:0] data;
+
+    model.dropped_register(lane, 1'b0, '0, status, data);
+    if (status !== ST_CONFIG_DONE || data !== {62'b0, expected}) begin
+      $display("MISMATCH %s: lane %0d dropped status %0d data %h, expected %0d", name, lane, status, data, expected);
+      errors++;
+    end
+  endtask
+
+  task automatic check_lanes(input string name, input ledger_ref model, input logic [1:0] expected [LANES]);
+    for (int l = 0; l < LANES; l++) begin
+      check_dropped(name, model, l, expected[l]);
+    end
+  endtask
+
+  task automatic clear_dropped(input string name, input ledger_ref model, input int lane, input logic [63:0] value);
+    logic [2:0]  status;
+    logic [63:0] data;
+
+    model.dropped_register(lane, 1'b1, value, status, data);
+    if (status !== ST_CONFIG_DONE || data !== '0) begin
+      $display("MISMATCH %s: lane %0d dropped write status %0d data %h", name, lane, status, data);
+      errors++;
+    end
+  endtask
+
+  // Bid levels from price 64 down, ask levels from price 68 up
+  task automatic fill_side(input ledger_ref model, input int stream, input int lane, input logic side);
+    logic [191:0] got;
+
+    for (int l = 0; l < LEVELS; l++) begin
+      got = model.record(stream, make_event(ACT_ADD, side, 16'd7, side ? 32'h68 + l : 32'h64 - l, 32'h10 + l, 32'd30),
+                         lane);
+    end
+  endtask
+
+  task automatic run_dropped_cases();
+    ledger_ref    model;
+    logic [191:0] got;
+    logic [1:0]   expected [LANES];
+
+    model = new();
+    expected = '{default: 2'b00};
+    check_lanes("after construction", model, expected);
+
+    // Full bid side on lane 2, events that leave it
+    fill_side(model, 0, 2, 0);
+    check_lanes("bid side filled", model, expected);
+
+    got = model.record(0, make_event(ACT_ADD, 0, 16'd7, 32'h64, 32'h1, 32'd31), 2);
+    got = model.record(0, make_event(ACT_ADD, 0, 16'd7, 32'h50, 32'h0, 32'd32), 2);
+    got = model.record(0, make_event(ACT_MODIFY, 0, 16'd7, 32'h51, 32'h1, 32'd33), 2);
+    got = model.record(0, make_event(ACT_DELETE, 0, 16'd7, 32'h51, 32'h0, 32'd34), 2);
+    got = model.record(0, make_event(ACT_EXECUTE, 0, 16'd7, 32'h51, 32'h1, 32'd35), 2);
+    got = model.record(0, make_event(ACT_ADD, 1, 16'd7, 32'h50, 32'h1, 32'd36), 2);
+    check_lanes("events that leave the bits", model, expected);
+
+    // Dropping adds on both sides, records as without the register
+    got = model.record(0, make_event(ACT_ADD, 0, 16'd7, 32'h50, 32'h2, 32'd37), 2);
+    check_record("bid add below a full side", got, make_record(32'd37, 16'd7, ACT_ADD, 0, ST_OK, 0, {32'h64, 32'h11},
+                                                               {32'h50, 32'h1}));
+    expected[2] = 2'b01;
+    check_lanes("bid add below a full side", model, expected);
+
+    got = model.record(0, make_event(ACT_DELETE, 1, 16'd7, 32'h50, 32'h0, 32'd38), 2);
+    fill_side(model, 0, 2, 1);
+    check_lanes("ask side filled", model, expected);
+
+    got = model.record(0, make_event(ACT_ADD, 1, 16'd7, 32'h60, 32'h1, 32'd39), 2);
+    check_record("ask insert on a full side", got, make_record(32'd39, 16'd7, ACT_ADD, 1, ST_OK, 1, {32'h64, 32'h11},
+                                                               {32'h60, 32'h1}));
+    expected[2] = 2'b11;
+    check_lanes("ask insert on a full side", model, expected);
+
+    // Clearing writes
+    clear_dropped("write of data bits 63:2", model, 2, 64'hFFFF_FFFF_FFFF_FFFC);
+    check_lanes("write of data bits 63:2", model, expected);
+
+    clear_dropped("write of bit 0", model, 2, 64'h1);
+    expected[2] = 2'b10;
+    check_lanes("write of bit 0", model, expected);
+
+    got = model.record(0, make_event(ACT_ADD, 0, 16'd7, 32'h65, 32'h1, 32'd40), 2);
+    expected[2] = 2'b11;
+    check_lanes("bid insert after the write", model, expected);
+
+    clear_dropped("write of both bits", model, 2, 64'h3);
+    expected[2] = 2'b00;
+    check_lanes("write of both bits", model, expected);
+
+    // Other stream and lane
+    fill_side(model, 1, 3, 0);
+    got = model.record(1, make_event(ACT_ADD, 0, 16'd7, 32'h70, 32'h1, 32'd41), 3);
+    expected[3] = 2'b01;
+    check_lanes("stream 1 on lane 3", model, expected);
+
+    // Events without a lane, clear, and events completed in the dispatcher
+    got = model.record(0, make_event(ACT_ADD, 1, 16'd7, 32'h5F, 32'h1, 32'd42));
+    got = model.record(0, make_event(ACT_ADD, 0, 16'd512, 32'h50, 32'h1, 32'd43), 2);
+    got = model.record(0, make_event(ACT_WRITEIN, 0, 16'd7, 32'h50, 32'h1, 32'd44), 2);
+    got = model.record(0, make_event(ACT_CLEAR, 0, 16'd7, 32'h0, 32'h0, 32'd45), 2);
+    got = model.record(0, make_event(ACT_ADD, 0, 16'd7, 32'h50, 32'h1, 32'd46), 2);
+    check_lanes("events that reach no full side of lane 2", model, expected);
+
+    // Reset
+    fill_side(model, 0, 0, 1);
+    got = model.record(0, make_event(ACT_ADD, 1, 16'd7, 32'h70, 32'h1, 32'd47), 0);
+    expected[0] = 2'b10;
+    check_lanes("before reset", model, expected);
+    model.reset();
+    expected = '{default: 2'b00};
+    check_lanes("after reset", model, expected);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -222,6 +350,7 @@ module ref_model_tb;
     run_book_cases(path, 1'b0);
     run_book_cases($sformatf("tests/cases/ref_model_cases_levels%0d.memh", LEVELS), 1'b1);
     run_record_cases();
+    run_dropped_cases();
 
     $display("book cases %0d, skipped %0d, errors %0d", cases, skipped, errors);
     if (errors == 0 && cases > skipped) begin
