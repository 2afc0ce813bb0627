diff -ru a/rtl/saurashtra_sc.sv b/rtl/saurashtra_sc.sv
--- a/rtl/saurashtra_sc.sv
+++ b/rtl/saurashtra_sc.sv
@@ -44,6 +44,7 @@
 
   // INTERCONNECT
   logic                        active;
+  logic [PIPES-1:0]            monitor;
   logic                        init_done;
   logic [BANKS-1:0]            bank_init_done;
 
@@ -119,6 +120,7 @@
     .desc_meter    (desc_meter),
     .desc_length   (desc_length),
     .active        (active),
+    .monitor       (monitor),
     .slice_write   (slice_write),
     .slice_entry   (slice_entry),
     .slice_value   (slice_value),
@@ -237,6 +239,7 @@
     .irq_level           (irq_level),
     .init_done           (init_done),
     .active              (active),
+    .monitor             (monitor),
     .access_valid        (access_valid),
     .access_write        (access_write),
     .access_entry        (access_entry),
diff -ru a/rtl/sc_decide.sv b/rtl/sc_decide.sv
--- a/rtl/sc_decide.sv
+++ b/rtl/sc_decide.sv
@@ -10,6 +10,7 @@
   input  logic [39:0]           desc_meter,
   input  logic [55:0]           desc_length,
   input  logic                  active,
+  input  logic [PIPES-1:0]      monitor,
 
   input  logic [BANKS-1:0]      slice_write,
   input  logic [BANKS-1:0][6:0] slice_entry,
@@ -133,7 +134,7 @@
       forward_q    <= '0;
       charge_valid <= '0;
     end else begin
-      forward_q    <= lookup_valid_q & ~({PIPES{active}} & suppressed);
+      forward_q    <= lookup_valid_q & ~({PIPES{active}} & suppressed & ~monitor);
       charge_valid <= lookup_valid_q & {PIPES{active}} & ~suppressed;
     end
   end
diff -ru a/rtl/sc_regs.sv b/rtl/sc_regs.sv
--- a/rtl/sc_regs.sv
+++ b/rtl/sc_regs.sv
@@ -18,6 +18,7 @@
 
   input  logic                            init_done,
   output logic                            active,
+  output logic [PIPES-1:0]                monitor,
 
   output logic [BANKS-1:0]                access_valid,
   output logic                            access_write,
@@ -238,6 +239,7 @@
     if (rst) begin
       control_enable    <= 1'b0;
       irq_enable        <= 1'b0;
+      monitor           <= '0;
       inject_bit_a      <= '0;
       inject_bit_b      <= '0;
       inject_both       <= 1'b0;
@@ -253,6 +255,7 @@
       if (write_decode & select_control) begin
         control_enable <= command_wdata[0];
         irq_enable     <= command_wdata[1];
+        monitor        <= command_wdata[5:2];
       end
 
       // A new arming write wins over an injection taken in its decode cycle.
@@ -434,7 +437,7 @@
     end else if (low_page) begin
       case (offset)
         ADDR_ID:                read_value = {ID_VALUE, 8'(PROFILES)};
-        ADDR_CONTROL:           read_value = {30'd0, irq_enable, control_enable};
+        ADDR_CONTROL:           read_value = {26'd0, monitor, irq_enable, control_enable};
         ADDR_STATUS:            read_value = {16'd0, event_count, 6'd0, active, init_done};
         ADDR_EVENT:             read_value = event_rdata;
         ADDR_LOST_EVENTS:       read_value = lost_events;
