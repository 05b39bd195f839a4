--- a/rtl/gpa_regs.sv
+++ b/rtl/gpa_regs.sv
@@ -38,7 +38,7 @@
 
   localparam logic [15:0] ID_DESIGN    = 16'h4750;
   localparam logic [7:0]  ID_MAJOR     = 8'h41;
-  localparam logic [7:0]  ID_REVISION  = 8'h02;
+  localparam logic [7:0]  ID_REVISION  = 8'h03;
   localparam logic [1:0]  QUIET_CYCLES = 2'd3;
 
   // Word index of each register
@@ -49,6 +49,7 @@
   localparam logic [4:0] IRQ_STATUS_INDEX = 5'd4;
   localparam logic [4:0] LOGK_INDEX       = 5'd5;
   localparam logic [4:0] RLEN_INDEX       = 5'd6;
+  localparam logic [4:0] LOCK_INDEX       = 5'd7;
   localparam logic [4:0] KEY_LO_INDEX     = 5'd8;
   localparam logic [4:0] KEY_HI_INDEX     = 5'd9;
   localparam logic [4:0] SEED_LO_INDEX    = 5'd10;
@@ -88,6 +89,7 @@
   logic        read_only;
   logic        is_ctrl;
   logic        is_config;
+  logic        is_out;
   logic        error;
   logic [31:0] read_value;
   logic [7:0]  revision;
@@ -95,6 +97,7 @@
   logic        write_commit;
   logic [4:0]  write_index;
   logic        accept_start;
+  logic        lock_write;
   logic        done_event;
   logic        abort_event;
 
@@ -114,6 +117,7 @@
   logic [39:5] w1_base;
   logic [39:5] s_base;
   logic [39:5] out_base;
+  logic        lock;
 
   logic        running_next;
   logic        orphan_next;
@@ -132,6 +136,7 @@
   logic [39:5] w1_base_next;
   logic [39:5] s_base_next;
   logic [39:5] out_base_next;
+  logic        lock_next;
   logic        config_legal;
 
   // Synchronize the core's toggle and levels
@@ -215,6 +220,7 @@
   assign write_commit = data_write && !hrst;
   assign write_index  = addr_q[6:2];
   assign accept_start = write_commit && write_index == CTRL_INDEX && ahb_hwdata[0];
+  assign lock_write   = write_commit && write_index == LOCK_INDEX && ahb_hwdata[0];
 
   // Compute the state after this edge
   always_comb begin
@@ -235,6 +241,7 @@
     w1_base_next    = w1_base;
     s_base_next     = s_base;
     out_base_next   = out_base;
+    lock_next       = lock || lock_write;
 
     if (accept_start) begin
       done_flag_next = 1'b0;
@@ -294,18 +301,21 @@
 
   // Decode the transfer being answered
   // A write to CTRL is refused whatever its data, because the response is registered
-  // before the write data arrive.
+  // before the write data arrive. An OUT write is judged on the lock after this edge,
+  // so a LOCK write in its data phase already refuses it.
   assign mapped    = decide_addr[11:7] == '0 && decide_addr[1:0] == 2'b00 &&
-                     decide_index <= CYCLES_INDEX && decide_index != 5'd7;
+                     decide_index <= CYCLES_INDEX;
   assign read_only = decide_index == ID_INDEX || decide_index == STATUS_INDEX ||
                      decide_index == CYCLES_INDEX;
   assign is_ctrl   = decide_index == CTRL_INDEX;
   assign is_config = decide_index == LOGK_INDEX || decide_index == RLEN_INDEX ||
                      (decide_index >= KEY_LO_INDEX && decide_index <= OUT_HI_INDEX);
+  assign is_out    = decide_index == OUT_LO_INDEX || decide_index == OUT_HI_INDEX;
   assign error     = !decide_size_ok || !mapped ||
                      (decide_write && read_only) ||
                      (decide_write && is_ctrl && (busy_next || core_reset_sync || !config_legal)) ||
-                     (decide_write && is_config && busy_next);
+                     (decide_write && is_config && busy_next) ||
+                     (decide_write && is_out && lock_next);
 
   // Select the read data after this edge
   always_comb begin
@@ -317,6 +327,7 @@
       IRQ_STATUS_INDEX: read_value = {29'd0, irq_status_next};
       LOGK_INDEX:       read_value = {28'd0, logk_next};
       RLEN_INDEX:       read_value = {20'd0, rlen_next};
+      LOCK_INDEX:       read_value = {31'd0, lock_next};
       KEY_LO_INDEX:     read_value = {key_base_next[31:5], 5'd0};
       KEY_HI_INDEX:     read_value = {24'd0, key_base_next[39:32]};
       SEED_LO_INDEX:    read_value = {seed_base_next[31:5], 5'd0};
@@ -407,6 +418,16 @@
     end
   end
 
+  // Set the output-base lock
+  // Only the synchronized fabric reset clears it, so a core reset leaves the base locked.
+  always_ff @(posedge hclk) begin
+    if (hrst) begin
+      lock <= 1'b0;
+    end else begin
+      lock <= lock_next;
+    end
+  end
+
   assign held_logk      = logk;
   assign held_rlen      = rlen;
   assign held_key_base  = key_base;
