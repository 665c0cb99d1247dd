diff -ru a/rtl/lpm_counters.sv b/rtl/lpm_counters.sv
--- a/rtl/lpm_counters.sv
+++ b/rtl/lpm_counters.sv
@@ -8,6 +8,7 @@
   input  logic [7:0]  res_hit,
   input  logic        snap_toggle,
   input  logic [2:0]  snap_select,
+  input  logic        snap_clear,
   output logic        snap_seen,
   output logic        snap_known,
   output logic [47:0] snap_hit,
@@ -27,23 +28,33 @@
   logic [47:0]      pick_hit;     // mid-span stage
   logic [47:0]      pick_miss;
   logic             snap_clk;
+  logic             clear_q;      // clk copy of snap_clear
+  logic             clear_take;
+  logic [7:0]       restart;      // the pick loads in this cycle, and clears
 
   always_ff @(posedge clk) begin
     rst_q <= rst_n;
   end
 
   // COUNTERS
+  // A clearing snapshot restarts the selected slice's counters at the edge at which the pick
+  // loads, so each counter takes that edge's increment alone and no result is lost or counted twice.
   always_ff @(posedge clk) begin
     if (!rst_q) begin
       hit_count <= '0;
       miss_count <= '0;
     end else begin
       for (int i = 0; i < 8; i++) begin
-        if (res_valid[i] && res_hit[i]) begin
-          hit_count[i] <= hit_count[i] + 48'd1;
-        end
-        if (res_valid[i] && !res_hit[i]) begin
-          miss_count[i] <= miss_count[i] + 48'd1;
+        if (restart[i]) begin
+          hit_count[i] <= 48'(res_valid[i] && res_hit[i]);
+          miss_count[i] <= 48'(res_valid[i] && !res_hit[i]);
+        end else begin
+          if (res_valid[i] && res_hit[i]) begin
+            hit_count[i] <= hit_count[i] + 48'd1;
+          end
+          if (res_valid[i] && !res_hit[i]) begin
+            miss_count[i] <= miss_count[i] + 48'd1;
+          end
         end
       end
     end
@@ -77,12 +88,23 @@
 
     assign column_hit[c] = select_low ? hit_count[2 * c + 1] : hit_count[2 * c];
     assign column_miss[c] = select_low ? miss_count[2 * c + 1] : miss_count[2 * c];
+
+    // The restart is registered with snap_load, which it follows exactly, so that it reaches the
+    // counters of the slice straight from a register.
+    always_ff @(posedge clk) begin
+      restart[2 * c] <= clear_take && select_high == 2'(c) && !select_low;
+      restart[2 * c + 1] <= clear_take && select_high == 2'(c) && select_low;
+    end
   end
 
+  // snap_clear changes with the toggle and holds until the B response, as snap_select does
   always_ff @(posedge clk) begin
     select_high <= snap_select[2:1];
+    clear_q <= snap_clear;
   end
 
+  assign clear_take = rst_q && snap_take && clear_q;
+
   // The counters lag the result registers by one edge, so the pick loads one edge after the
   // request is seen and then holds every result registered before the request edge. The snapshot
   // takes the pick one edge later, before the toggle can reach the B response.
diff -ru a/rtl/lpm_regs.sv b/rtl/lpm_regs.sv
--- a/rtl/lpm_regs.sv
+++ b/rtl/lpm_regs.sv
@@ -37,6 +37,7 @@
   input  logic         err_event,
   output logic         snap_toggle,
   output logic [2:0]   snap_select,
+  output logic         snap_clear,
   input  logic         snap_seen,
   input  logic         snap_known,
   input  logic [47:0]  snap_hit,
@@ -44,7 +45,7 @@
   output logic         irq
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4c50_4d01;
+  localparam logic [31:0] ID_VALUE = 32'h4c50_4d02;
   localparam logic [31:0] CONFIG_VALUE = 32'h0000_0084;
   localparam logic [3:0]  TARGET_LAST = 4'd8;
 
@@ -204,9 +205,11 @@
     if (!areset_q) begin
       snap_toggle <= 1'b0;
       snap_select <= '0;
+      snap_clear <= 1'b0;
     end else if (write_select) begin
       snap_toggle <= !snap_toggle;
       snap_select <= wr_data[2:0];
+      snap_clear <= wr_data[8];
     end
   end
 
diff -ru a/rtl/lpm_top.sv b/rtl/lpm_top.sv
--- a/rtl/lpm_top.sv
+++ b/rtl/lpm_top.sv
@@ -181,6 +181,7 @@
   logic             err_event;
   logic             snap_toggle;
   logic [2:0]       snap_select;
+  logic             snap_clear;
   logic             snap_seen;
   logic             snap_known;
   logic [47:0]      snap_hit;
@@ -571,6 +572,7 @@
     .res_hit     (res_hit),
     .snap_toggle (snap_toggle),
     .snap_select (snap_select),
+    .snap_clear  (snap_clear),
     .snap_seen   (snap_seen),
     .snap_known  (snap_known),
     .snap_hit    (snap_hit),
@@ -650,6 +652,7 @@
     .err_event        (err_event),
     .snap_toggle      (snap_toggle),
     .snap_select      (snap_select),
+    .snap_clear       (snap_clear),
     .snap_seen        (snap_seen),
     .snap_known       (snap_known),
     .snap_hit         (snap_hit),
