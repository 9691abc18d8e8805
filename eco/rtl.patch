diff -ru a/rtl/evs.sv b/rtl/evs.sv
--- a/rtl/evs.sv
+++ b/rtl/evs.sv
@@ -131,6 +131,7 @@
   logic [TYPES-1:0] head_in_miss;
   logic [TYPES-1:0] head_full;
   logic [TYPES-1:0][2:0] occupancy;
+  logic [TYPES-1:0] refill_first;
   logic [TYPES-1:0] accepted_event;
   logic [TYPES-1:0] take;
   logic [TYPES-1:0] head_resident;
@@ -162,6 +163,7 @@
       .miss_full    (miss_full[t]),
       .resident     (head_resident[t]),
       .occupancy    (occupancy[t]),
+      .refill_first (refill_first[t]),
       .accepted     (accepted_event[t])
     );
   end
@@ -284,20 +286,15 @@
 
   for (genvar b = 0; b < 2; b++) begin : g_backlog_bank
     for (genvar t = 0; t < TYPES; t++) begin : g_backlog_type
-      logic refill_first;
       logic enqueue_here;
 
-      evs_tie_low u_eco_refill_tie (
-        .low (refill_first)
-      );
-
       assign enqueue_here = write_request[t] && head_slot[t][0] == 1'(b);
 
       evs_backlog u_backlog (
         .clk             (clk),
         .rst_n           (rst_n_sync),
         .test_enable     (scan_en),
-        .refill_first    (refill_first),
+        .refill_first    (refill_first[t]),
         .skid_occupancy  (occupancy[t]),
         .port_row        (head_flow[t][FLOW_W-1:1]),
         .port_field      (head_field[t]),
@@ -401,15 +398,36 @@
     .stalled     (stalled),
     .swaps       (swaps),
     .refills     (refills),
-    .misses      (misses)
+    .misses      (misses),
+    .stall_counted (stall_counted)
   );
 
-  // registers
+  // full-flow stall flag
+  // STATUS[31] is set by any stall that a STALL counter counts and cleared at
+  // the edge at which a STATUS read is captured, where a set wins. The clear
+  // is the clk cycle that ends at that edge: status_capture is high for the
+  // ctl_clk cycle before it, and status_seen_q from its middle on.
+  logic [3:0] stall_counted;
+  logic status_capture;
+  logic status_seen_q;
+  logic status_flag_q;
   logic status_reserved;
 
-  evs_tie_low u_eco_status_tie (
-    .low (status_reserved)
-  );
+  always_ff @(posedge clk) begin
+    status_seen_q <= status_capture;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n_sync) begin
+      status_flag_q <= 1'b0;
+    end else begin
+      status_flag_q <= stall_counted != '0 || (status_flag_q && !(status_capture && status_seen_q));
+    end
+  end
+
+  assign status_reserved = status_flag_q;
+
+  // registers
 
   evs_regs u_regs (
     .ctl_clk           (ctl_clk),
@@ -442,6 +460,7 @@
     .status_waiting    (status_waiting),
     .status_max_wait   (status_max_wait),
     .status_reserved   (status_reserved),
+    .status_capture    (status_capture),
     .accepted          (accepted),
     .issued            (issued),
     .stalled           (stalled),
diff -ru a/rtl/evs_counters.sv b/rtl/evs_counters.sv
--- a/rtl/evs_counters.sv
+++ b/rtl/evs_counters.sv
@@ -18,6 +18,7 @@
   output logic [3:0][31:0] stalled,
   output logic [31:0]      swaps,
   output logic [31:0]      refills,
+  output logic [3:0]       stall_counted,
   output logic [31:0]      misses
 );
 
@@ -82,6 +83,8 @@
   end
 
   // outputs
+  assign stall_counted = increment_q[11:8];
+
   for (genvar t = 0; t < 4; t++) begin : g_type
     assign accepted[t] = count[t];
     assign issued[t] = count[4 + t];
diff -ru a/rtl/evs_ingress.sv b/rtl/evs_ingress.sv
--- a/rtl/evs_ingress.sv
+++ b/rtl/evs_ingress.sv
@@ -35,6 +35,7 @@
   input  logic               resident,
 
   output logic [2:0]         occupancy,
+  output logic               refill_first,
   output logic               accepted
 );
 
@@ -126,6 +127,22 @@
     end
   end
 
+  // refill-first select
+  // The backlog arbiters of this type put refills ahead of enqueue writes
+  // while the skid holds two events or fewer. The register is loaded from the
+  // next count, so it follows the skid in the same cycle.
+  logic above_two_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      above_two_q <= 1'b0;
+    end else begin
+      above_two_q <= count_next > 3'd2;
+    end
+  end
+
+  assign refill_first = !above_two_q;
+
   // oldest entry
   // Flow, slot and tag of the oldest entry are kept in their own registers,
   // loaded ahead from the next entry or the pins, so that the lookup starts
diff -ru a/rtl/evs_regs.sv b/rtl/evs_regs.sv
--- a/rtl/evs_regs.sv
+++ b/rtl/evs_regs.sv
@@ -45,6 +45,7 @@
   input  logic [9:0]       status_waiting,
   input  logic [15:0]      status_max_wait,
   input  logic             status_reserved,
+  output logic             status_capture,
   input  logic [3:0][31:0] accepted,
   input  logic [3:0][31:0] issued,
   input  logic [3:0][31:0] stalled,
@@ -234,6 +235,7 @@
     end
   end
 
+  assign status_capture = status_pending;
   assign s_axil_arready = read_ready;
   assign s_axil_rresp = 2'b00;
 
