--- a/rtl/gpa_regs.sv
+++ b/rtl/gpa_regs.sv
@@ -36,7 +36,7 @@
   input  logic        held_axi_error
 );
 
-  localparam logic [31:0] ID_VALUE     = 32'h4750_4101;
+  localparam logic [31:0] ID_VALUE     = 32'h4750_4102;
   localparam logic [1:0]  QUIET_CYCLES = 2'd3;
 
   // Word index of each register
@@ -101,8 +101,8 @@
   logic        aborted;
   logic        axi_error;
   logic [31:0] cycles;
-  logic [1:0]  irq_en;
-  logic [1:0]  irq_status;
+  logic [2:0]  irq_en;
+  logic [2:0]  irq_status;
   logic [3:0]  logk;
   logic [11:0] rlen;
   logic [39:5] key_base;
@@ -119,8 +119,8 @@
   logic        aborted_next;
   logic        axi_error_next;
   logic [31:0] cycles_next;
-  logic [1:0]  irq_en_next;
-  logic [1:0]  irq_status_next;
+  logic [2:0]  irq_en_next;
+  logic [2:0]  irq_status_next;
   logic [3:0]  logk_next;
   logic [11:0] rlen_next;
   logic [39:5] key_base_next;
@@ -242,8 +242,8 @@
 
     if (write_commit) begin
       case (write_index)
-        IRQ_EN_INDEX:     irq_en_next = ahb_hwdata[1:0];
-        IRQ_STATUS_INDEX: irq_status_next = irq_status & ~ahb_hwdata[1:0];
+        IRQ_EN_INDEX:     irq_en_next = ahb_hwdata[2:0];
+        IRQ_STATUS_INDEX: irq_status_next = irq_status & ~ahb_hwdata[2:0];
         LOGK_INDEX:       logk_next = ahb_hwdata[3:0];
         RLEN_INDEX:       rlen_next = ahb_hwdata[11:0];
         KEY_LO_INDEX:     key_base_next[31:5] = ahb_hwdata[31:5];
@@ -263,8 +263,10 @@
     end
 
     // Let a new event win over a clear written in the same cycle
+    // ERROR is set with DONE when the block's status word carries an AXI error.
     irq_status_next[0] = irq_status_next[0] || done_event;
     irq_status_next[1] = irq_status_next[1] || abort_event;
+    irq_status_next[2] = irq_status_next[2] || (done_event && held_axi_error);
   end
 
   // Check the configuration that a start would capture
@@ -301,8 +303,8 @@
       ID_INDEX:         read_value = ID_VALUE;
       STATUS_INDEX:     read_value = {27'd0, axi_error_next, aborted_next, core_reset_sync,
                                       done_flag_next, busy_next};
-      IRQ_EN_INDEX:     read_value = {30'd0, irq_en_next};
-      IRQ_STATUS_INDEX: read_value = {30'd0, irq_status_next};
+      IRQ_EN_INDEX:     read_value = {29'd0, irq_en_next};
+      IRQ_STATUS_INDEX: read_value = {29'd0, irq_status_next};
       LOGK_INDEX:       read_value = {28'd0, logk_next};
       RLEN_INDEX:       read_value = {20'd0, rlen_next};
       KEY_LO_INDEX:     read_value = {key_base_next[31:5], 5'd0};
@@ -365,7 +367,7 @@
       cycles     <= cycles_next;
       irq_en     <= irq_en_next;
       irq_status <= irq_status_next;
-      irq        <= (irq_status_next & irq_en_next) != 2'b00;
+      irq        <= (irq_status_next & irq_en_next) != 3'b000;
     end
   end
 
