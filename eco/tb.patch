--- a/tb/evs_tb.sv
+++ b/tb/evs_tb.sv
@@ -260,6 +260,35 @@
   bit write_stalled;
   logic [31:0] stalled_rdata;
 
+  // capture of the read in flight, the edge at which rvalid rose
+  longint register_step;
+  bit read_is_status;
+  bit read_captured;
+  bit status_across_reset;
+  longint read_present_edge;
+  longint read_capture_edge;
+
+  // STATUS reads presented from a list of earliest edges, arvalid held
+  // between them, so that equal edges give the fastest rate the port takes
+  longint status_read_at [$];
+  longint status_capture [$];
+  logic [31:0] status_value [$];
+
+  // STATUS[31] as the pins let us know it. A read reports every set from
+  // the capture edge of the previous STATUS read to the edge before its own
+  // capture edge. A stall that a test plans is known to the edge, and any
+  // other traffic only tells where a stall is possible: a stall needs three
+  // events of one flow and type accepted and not yet issued.
+  longint flag_window_from;
+  bit flag_window_open;
+  longint known_from [$];
+  longint known_until [$];
+  longint possible_from [$];
+  longint possible_until [$];
+  bit flag_exact;
+  int crowded;
+  int flag_judged;
+
   // clocks
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
@@ -295,6 +324,17 @@
     read_stalled = 1'b0;
     write_stalled = 1'b0;
     stalled_rdata = '0;
+    read_is_status = 1'b0;
+    read_captured = 1'b0;
+    status_across_reset = 1'b0;
+    register_step = 0;
+    read_present_edge = 0;
+    read_capture_edge = 0;
+    flag_window_from = 0;
+    flag_window_open = 1'b0;
+    flag_exact = 1'b0;
+    crowded = 0;
+    flag_judged = 0;
     write_wanted = 1'b0;
     read_wanted = 1'b0;
     write_address = '0;
@@ -401,6 +441,85 @@
     latency_until = last;
   endfunction
 
+  // STATUS[31]
+
+  function automatic void flag_known(input longint first, input longint last);
+    known_from.push_back(first);
+    known_until.push_back(last);
+  endfunction
+
+  function automatic void flag_possible(input longint first, input longint last);
+    int n;
+    n = possible_until.size();
+    if (n != 0 && first >= possible_from[n - 1] && first <= possible_until[n - 1] + 1) begin
+      if (last > possible_until[n - 1]) possible_until[n - 1] = last;
+    end else begin
+      possible_from.push_back(first);
+      possible_until.push_back(last);
+    end
+  endfunction
+
+  // STATUS[31] of a read captured at edge capture: 1, 0, or -1 where the
+  // pins leave it open. The read returns the flag of the cycle that ends at
+  // capture. The clk reset pin is sampled first at rst_fall, and the
+  // synchronized reset clears the flag at rst_fall + 2 or rst_fall + 3 and
+  // holds it clear until after the pin rises.
+  function automatic int flag_expected(input longint capture);
+    longint from;
+    bit open;
+    from = flag_window_from;
+    open = flag_window_open;
+    if (capture - 1 == rst_fall + CLK_RESET_DELAY - 1) return -1;
+    if (capture - 1 >= rst_fall + CLK_RESET_DELAY) begin
+      if (capture - 1 <= rst_rise + 1) return 0;
+      if (rst_rise > from) begin
+        from = rst_rise;
+        open = 1'b0;
+      end
+    end
+    foreach (known_from[i])
+      if (known_from[i] >= from && known_until[i] < capture) return 1;
+    foreach (known_from[i])
+      if (known_until[i] >= from && known_from[i] < capture) open = 1'b1;
+    if (!flag_exact) begin
+      foreach (possible_from[i])
+        if (possible_until[i] >= from && possible_from[i] < capture) open = 1'b1;
+    end
+    return open ? -1 : 0;
+  endfunction
+
+  // A read captured at edge capture clears the flag there, and a set at
+  // that edge goes to the next read.
+  function automatic void flag_read(input longint capture);
+    longint firsts [$];
+    longint lasts [$];
+    flag_window_from = capture;
+    flag_window_open = 1'b0;
+    firsts = known_from;
+    lasts = known_until;
+    known_from.delete();
+    known_until.delete();
+    foreach (firsts[i]) begin
+      if (lasts[i] < capture) continue;
+      if (firsts[i] >= capture) flag_known(firsts[i], lasts[i]);
+      else flag_possible(capture, lasts[i]);
+    end
+    while (possible_until.size() != 0 && possible_until[0] < capture) begin
+      void'(possible_from.pop_front());
+      void'(possible_until.pop_front());
+    end
+  endfunction
+
+  task automatic flag_check(input logic value);
+    int expected;
+    expected = flag_expected(read_capture_edge);
+    if (expected >= 0) flag_judged++;
+    if (expected >= 0 && value !== 1'(expected))
+      fail($sformatf("STATUS[31] reads %0d, captured at edge %0d, expected %0d for the sets from edge %0d",
+                     value, read_capture_edge, expected, flag_window_from));
+    flag_read(read_capture_edge);
+  endtask
+
   // scoreboard
   function automatic void drop_events();
     for (int t = 0; t < TYPES; t++) begin
@@ -416,6 +535,7 @@
       slot_free_from[s] = 0;
       slot_touched[s] = 1'b0;
     end
+    crowded = 0;
   endfunction
 
   function automatic void record_transfer(input int t);
@@ -424,6 +544,7 @@
     held_field[t][f].push_back(in_field[t]);
     held_edge[t][f].push_back(cycle);
     held_total++;
+    if (held_field[t][f].size() == 3) crowded++;
     accepted[t]++;
     last_transfer[t] = cycle;
     slot_touched[f % SLOTS] = 1'b1;
@@ -460,6 +581,7 @@
         if (held_field[t][f][0] !== out_field[t])
           fail($sformatf("port %0d flow %0d issued field %h, expected %h (accepted at edge %0d)",
                          t, f, out_field[t], held_field[t][f][0], held_edge[t][f][0]));
+        if (held_field[t][f].size() == 3) crowded--;
         void'(held_field[t][f].pop_front());
         void'(held_edge[t][f].pop_front());
         held_total--;
@@ -552,7 +674,7 @@
         return wait_limit_value;
       end
       ADDR_STATUS[11:2]: begin
-        mask = 32'h8000_0000;
+        mask = 32'h0;
         return 32'h0;
       end
       default: begin
@@ -603,6 +725,7 @@
     bit ar_taken;
     bit w_taken;
     logic [31:0] mask;
+    register_step = cycle;
 
     // requests taken at the last edge
     if (write_taken) begin
@@ -626,6 +749,12 @@
     if (read_wanted && !s_axil_arvalid && !read_waits_response && cycle >= read_from) begin
       s_axil_arvalid = 1'b1;
       s_axil_araddr = read_address;
+      read_present_edge = cycle;
+    end else if (!read_wanted && !s_axil_arvalid && status_read_at.size() != 0 && status_read_at[0] <= cycle) begin
+      void'(status_read_at.pop_front());
+      s_axil_arvalid = 1'b1;
+      s_axil_araddr = ADDR_STATUS;
+      read_present_edge = cycle;
     end
     // A response that was not taken at the last edge stays, unchanged, until it
     // is taken. A ctl_clk reset may drop it, so the rule rests from the reset
@@ -662,6 +791,41 @@
         && (s_axil_awready || s_axil_wready || s_axil_arready))
       fail("register port ready while a domain is in reset");
 
+    // read response, ahead of a new read taken at the same edge
+    if (s_axil_rvalid && read_waits_response && !read_captured && cycle >= ctl_rst_fall + CTL_RESET_DELAY) begin
+      read_captured = 1'b1;
+      read_capture_edge = cycle - 2;
+      if (read_is_status) begin
+        flag_check(s_axil_rdata[31]);
+        status_capture.push_back(read_capture_edge);
+        status_value.push_back(s_axil_rdata);
+      end
+    end
+    if (status_across_reset && s_axil_rvalid && cycle < ctl_rst_fall + CTL_RESET_DELAY) begin
+      status_across_reset = 1'b0;
+      read_capture_edge = cycle - 2;
+      flag_check(s_axil_rdata[31]);
+      status_capture.push_back(read_capture_edge);
+      status_value.push_back(s_axil_rdata);
+    end
+    if (status_across_reset && cycle >= ctl_rst_fall + CTL_RESET_DELAY) begin
+      status_across_reset = 1'b0;
+      flag_window_from = cycle;
+      flag_window_open = 1'b1;
+    end
+    if (s_axil_rvalid && s_axil_rready && cycle >= ctl_rst_fall + CTL_RESET_DELAY) begin
+      if (!read_waits_response) begin
+        fail("rvalid without a read");
+      end else begin
+        read_waits_response = 1'b0;
+        read_done = 1'b1;
+        read_data = s_axil_rdata;
+        if (((s_axil_rdata ^ read_expect) & read_expect_mask) != 0)
+          fail($sformatf("read of %h returned %h, expected %h under mask %h",
+                         read_address, s_axil_rdata, read_expect, read_expect_mask));
+      end
+    end
+
     // handshakes, the read ahead of a write taken at the same edge
     ar_taken = s_axil_arvalid && s_axil_arready;
     w_taken = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
@@ -669,6 +833,9 @@
       read_expect = register_expect(s_axil_araddr, mask);
       read_expect_mask = mask;
       read_accept_edge = cycle;
+      read_address = s_axil_araddr;
+      read_is_status = s_axil_araddr[11:2] == ADDR_STATUS[11:2];
+      read_captured = 1'b0;
       read_waits_response = 1'b1;
       read_taken = 1'b1;
       read_wanted = 1'b0;
@@ -696,18 +863,6 @@
         end
       end
     end
-    if (s_axil_rvalid && s_axil_rready && cycle >= ctl_rst_fall + CTL_RESET_DELAY) begin
-      if (!read_waits_response) begin
-        fail("rvalid without a read");
-      end else begin
-        read_waits_response = 1'b0;
-        read_done = 1'b1;
-        read_data = s_axil_rdata;
-        if (((s_axil_rdata ^ read_expect) & read_expect_mask) != 0)
-          fail($sformatf("read of %h returned %h, expected %h under mask %h",
-                         read_address, s_axil_rdata, read_expect, read_expect_mask));
-      end
-    end
   endtask
 
   // resets at the pins
@@ -727,7 +882,10 @@
       ctl_rst_fall = cycle;
       ctl_rst_rise = NEVER;
 
-      // a response owed now is dropped
+      // A response owed now is dropped. A STATUS read among them is captured
+      // if rvalid rises before the reset acts, and clears the flag then.
+      status_across_reset = read_waits_response && read_is_status && !read_captured;
+      status_read_at.delete();
       write_wanted = 1'b0;
       read_wanted = 1'b0;
       write_waits_response = 1'b0;
@@ -776,6 +934,7 @@
       if (cycle == rst_rise + READY_BOUND && ready_back == 0 && ctrl_value[3:0] != 0)
         fail($sformatf("ingress ready not back %0d edges after the reset", READY_BOUND));
       drive_ingress();
+      if (crowded != 0) flag_possible(cycle, cycle + 4);
     end
 
     if (!ctl_clk && cycle >= ctl_rst_fall + CTL_RESET_DELAY) begin
@@ -798,6 +957,7 @@
   // test steps
 
   task automatic finish();
+    $display("STATUS[31] judged in %0d reads", flag_judged);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
@@ -909,7 +1069,7 @@
   task automatic check_settled();
     logic [31:0] value;
     register_read(ADDR_STATUS, value);
-    if (value[5:0] != 6'(touched_slots()) || value[6] || value[25:16] != 0 || value[31])
+    if (value[5:0] != 6'(touched_slots()) || value[6] || value[25:16] != 0)
       fail($sformatf("STATUS %h after drain, expected %0d resident slots and nothing waiting",
                      value, touched_slots()));
     register_check(ADDR_MAX_WAIT, 32'h0, 32'h0000_FFFF);
@@ -1582,6 +1742,305 @@
     end
   endtask
 
+  // Refill wait at the pins. For each network grant that leaves a flow's next
+  // event behind it (accepted before that grant, so the refill must bring it
+  // to the head), the wait runs from that grant to the earliest edge at which
+  // the flow's next event could have been granted. That is the end of the
+  // slot's mask, or the edge after the last network grant decision that
+  // shows the slot without a head: a grant that passed over the slot in
+  // round-robin order, or no grant at all. Grants are three edges before the
+  // issues seen.
+  task automatic refill_waits(input longint first, input longint last, input longint latency,
+                              output longint worst, output int judged);
+    int grant_slot [longint];
+    longint grants [int][$];
+    longint transfers [int][$];
+    longint grant;
+    longint next_grant;
+    longint earliest;
+    int slot;
+    int previous;
+    bit passed;
+
+    foreach (issue_record[k]) begin
+      if (issue_record[k].port != T_NET) continue;
+      grant_slot[issue_record[k].clock_edge - 3] = issue_record[k].flow % SLOTS;
+      grants[issue_record[k].flow].push_back(issue_record[k].clock_edge - 3);
+    end
+    foreach (transfer_record[k])
+      if (transfer_record[k].port == T_NET) transfers[transfer_record[k].flow].push_back(transfer_record[k].clock_edge);
+
+    worst = 0;
+    judged = 0;
+    foreach (grants[flow]) begin
+      slot = flow % SLOTS;
+      for (int rank = 0; rank + 1 < grants[flow].size(); rank++) begin
+        grant = grants[flow][rank];
+        next_grant = grants[flow][rank + 1];
+        if (grant < first || grant > last) continue;
+        if (rank + 1 >= transfers[flow].size() || transfers[flow][rank + 1] >= grant) continue;
+
+        earliest = grant + latency;
+        previous = slot;
+        for (longint d = grant + 1; d < next_grant; d++) begin
+          if (!grant_slot.exists(d)) begin
+            if (d >= grant + latency) earliest = d + 1;
+            continue;
+          end
+          passed = 1'b0;
+          for (int q = (previous + 1) % SLOTS; q != grant_slot[d]; q = (q + 1) % SLOTS) if (q == slot) passed = 1'b1;
+          if (passed && d >= grant + latency) earliest = d + 1;
+          previous = grant_slot[d];
+        end
+        judged++;
+        if (earliest - grant > worst) worst = earliest - grant;
+      end
+    end
+  endtask
+
+  // Refill workload (DR-29). Flows 0, 2, ... sit in even slots, so their
+  // network events all use the network macro of bank 0, at network latency
+  // 8. An application event of latency 15 holds each slot while its first
+  // two network events arrive, and from then on each flow gets one network
+  // event in its own cycle of every 8-cycle frame. Each flow then holds two
+  // events at every grant, so every grant leaves a refill and every new event
+  // is a position-1 write while other flows' refills wait. With n flows the
+  // port offers n events per frame.
+  task automatic refill_workload(input int flows, output longint worst, output longint ready_low);
+    localparam longint FRAME = 8;
+    localparam longint FRAMES = 120;
+    localparam longint SETTLE = 20 * FRAME;
+    longint start;
+    longint accepted_start;
+    int judged;
+    real rate;
+
+    register_write(ADDR_LATENCY, 32'h0000_88F8);
+    for (int k = 0; k < flows; k++) send(T_FBK, 2 * k);
+    drain();
+
+    record_start();
+    start = cycle + 10;
+    for (int k = 0; k < flows; k++) send(T_APP, 2 * k, start + longint'(k));
+    for (longint m = 0; m < FRAMES; m++)
+      for (int k = 0; k < flows; k++) send(T_NET, 2 * k, start + 3 + FRAME * m + longint'(k));
+
+    // the port from the end of the first frames on
+    while (cycle < start + SETTLE) @(posedge clk);
+    accepted_start = accepted[T_NET];
+    ready_low = 0;
+    while (cycle < start + FRAME * FRAMES) begin
+      @(posedge clk);
+      if (!in_ready[T_NET]) ready_low++;
+    end
+    rate = real'(accepted[T_NET] - accepted_start) / real'(FRAME * FRAMES - SETTLE);
+    drain(6000);
+    record_check($sformatf("refill workload, %0d flows", flows));
+    refill_waits(start + SETTLE, start + FRAME * FRAMES, FRAME, worst, judged);
+    $display("refill workload, %0d events per %0d-cycle frame: %0d refills judged, longest wait %0d cycles, %0.2f events taken per cycle, ready low in %0d cycles",
+             flows, FRAME, judged, worst, rate, ready_low);
+    if (judged < FRAMES)
+      fail($sformatf("refill workload, %0d flows: only %0d grants left a refill", flows, judged));
+    register_write(ADDR_LATENCY, 32'h0000_8888);
+  endtask
+
+  // Each event of the workload takes two cycles of its macro, its write and
+  // the refill that reads it back, so one event in every second cycle is the
+  // highest rate at which the skid can drain. There a refill read goes first
+  // in the cycle after its pop, its head is back 5 cycles after the pop and
+  // can be granted in the next one, inside the 8-cycle mask, so no refill
+  // may keep a flow beyond its mask. At one event per cycle the skid stays
+  // at three or more and the writes win, as DR-29 states, and the figure is
+  // only printed.
+  task automatic refill_rates();
+    localparam longint BOUND = 8;
+    string label;
+    int errors_before;
+    longint worst;
+    longint ready_low;
+
+    label = "refill workload";
+    errors_before = errors;
+    refill_workload(4, worst, ready_low);
+    $display("FIGURE refill_wait_cycles %0d", worst);
+    if (worst > BOUND)
+      fail($sformatf("%s: a refill kept its flow %0d cycles after the pop at one event in every second cycle, bound %0d",
+                     label, worst, BOUND));
+    if (ready_low != 0)
+      fail($sformatf("%s: ready low in %0d cycles at one event in every second cycle, so the skid did not drain", label, ready_low));
+    refill_workload(8, worst, ready_low);
+    $display("FIGURE refill_wait_line_rate_cycles %0d", worst);
+    case_end(label, errors_before);
+  endtask
+
+  // Refill first (B-step). Flow 0 holds two network events behind an
+  // application event of latency 15, so its first network grant at edge g
+  // pops a head with a second event behind it. The network latency is 1, so
+  // no mask hides the refill, and flow 0 can be granted again at g + 6 when
+  // the refill read is granted at g + 2. Flows 2 to 12, of the same bank,
+  // each hold a network head behind their application, timer and feedback
+  // events, and their second network events reach the macro as position-1
+  // writes in every cycle from g + 1, when the refill request first waits.
+  // With two events or fewer in the skid the refill must go first. With
+  // backlog set, a third event of flow 1 (full, in the other bank) holds the
+  // port until g + 1, so that the writes begin with three or four events in
+  // the skid and must win again, as in the A-step.
+  task automatic refill_first(input bit backlog);
+    localparam int WRITERS = 6;
+    localparam int FLOW = 0;
+    localparam int FULL = 1;
+    string label;
+    int errors_before;
+    int writers [WRITERS];
+    longint t;
+    longint g;
+    longint full_pop;
+    longint seen;
+
+    label = backlog ? "refill first, writes behind a full flow" : "refill first";
+    errors_before = errors;
+    for (int i = 0; i < WRITERS; i++) writers[i] = 2 + 2 * i;
+    register_write(ADDR_LATENCY, 32'h0000_88F1);
+    send(T_FBK, FLOW);
+    send(T_FBK, FULL);
+    foreach (writers[i]) send(T_FBK, writers[i]);
+    drain();
+
+    record_start();
+    t = cycle + 10;
+    g = t + WRITERS + 2 + 17;
+    full_pop = g - 2;
+
+    // application port in time order
+    foreach (writers[i]) send(T_APP, writers[i], t + longint'(i));
+    send(T_APP, FULL, full_pop - 17);
+    send(T_APP, FLOW, g - 17);
+
+    // the writers' timer and feedback events keep their network heads back
+    foreach (writers[i]) begin
+      send(T_TMR, writers[i], t + WRITERS + 2 + longint'(i));
+      send(T_FBK, writers[i], t + WRITERS + 2 + longint'(i));
+    end
+
+    // network port in time order
+    if (backlog) begin
+      send(T_NET, FULL, full_pop - 14);
+      send(T_NET, FULL, full_pop - 13);
+    end
+    send(T_NET, FLOW, g - 14);
+    send(T_NET, FLOW, g - 13);
+    foreach (writers[i]) send(T_NET, writers[i], g - 12 + longint'(i));
+    if (backlog) begin
+      send(T_NET, FULL, g - 12 + WRITERS);
+      foreach (writers[i]) send(T_NET, writers[i], g - 11 + WRITERS + longint'(i));
+    end else begin
+      foreach (writers[i]) send(T_NET, writers[i], g + 1 + longint'(i));
+    end
+    drain();
+    record_check(label);
+
+    // grants, three edges before the issues
+    seen = issue_edge(T_NET, FLOW, 1) - 3;
+    $display("%s: flow %0d granted at g and again at %s, the writers' second events taken from %s to %s",
+             label, FLOW, edge_name(seen - g, "g"), edge_name(transfer_edge(T_NET, writers[0], 1) - g, "g"),
+             edge_name(transfer_edge(T_NET, writers[WRITERS - 1], 1) - g, "g"));
+    if (issue_edge(T_NET, FLOW, 0) - 3 != g)
+      fail($sformatf("%s: flow %0d first granted at edge %0d, planned %0d", label, FLOW, issue_edge(T_NET, FLOW, 0) - 3, g));
+    if (!backlog && seen != g + 6)
+      fail($sformatf("%s: flow %0d granted again at g + %0d, but a refill read granted at g + 2 gives g + 6",
+                     label, FLOW, seen - g));
+    if (backlog && seen <= g + 6)
+      fail($sformatf("%s: flow %0d granted again at g + %0d, so its refill passed writes with three or four events in the skid",
+                     label, FLOW, seen - g));
+    register_write(ADDR_LATENCY, 32'h0000_8888);
+    case_end(label, errors_before);
+  endtask
+
+  // Refill bursts (R-6). In every 48-cycle period the network port sends 16
+  // events at one per cycle into the even slots' macro and then idles. Six
+  // flows hold their first network event as a head behind an application
+  // event of latency 15 and a timer event, so their second events are
+  // position-1 writes in the last six cycles of the burst. Flows 0 and 2
+  // each hold two network events behind a feedback event of latency 12 and
+  // pop the first, which leaves a refill, as those writes begin. The A-step
+  // gives every write the macro, so both refills wait for the burst to end.
+  // The skid holds one event during the burst and each refill that goes
+  // first leaves one more, so on the B-step the two refills take the skid to
+  // three, and a third refill in the same burst would wait as well.
+  task automatic refill_bursts();
+    localparam longint PERIOD = 48;
+    localparam longint PERIODS = 30;
+    localparam longint SETTLE = 4;
+    localparam longint WINDOW = 8;
+    localparam int POPPING = 2;
+    localparam int WRITERS = 6;
+    localparam longint WRITES_FROM = 2 * POPPING + WRITERS;
+    string label;
+    int errors_before;
+    longint start;
+    longint s;
+    longint worst;
+    longint ready_low;
+    int judged;
+
+    label = "refill bursts";
+    errors_before = errors;
+    register_write(ADDR_LATENCY, 32'h0000_C8F8);
+    for (int k = 0; k < POPPING + WRITERS; k++) send(T_FBK, 2 * k);
+    drain();
+
+    // each port in time order
+    record_start();
+    start = cycle + 20;
+    for (longint m = 0; m < PERIODS; m++) begin
+      s = start + PERIOD * m;
+      for (int j = 0; j < POPPING; j++) send(T_FBK, 2 * j, s - 4 + longint'(j));
+      for (int i = 0; i < WRITERS; i++) send(T_APP, 2 * (POPPING + i), s + longint'(i));
+      for (int i = 0; i < WRITERS; i++) send(T_TMR, 2 * (POPPING + i), s + 6 + longint'(i));
+      for (int j = 0; j < POPPING; j++) begin
+        send(T_NET, 2 * j, s + 2 * longint'(j));
+        send(T_NET, 2 * j, s + 2 * longint'(j) + 1);
+      end
+      for (int i = 0; i < WRITERS; i++) send(T_NET, 2 * (POPPING + i), s + 2 * POPPING + longint'(i));
+      for (int i = 0; i < WRITERS; i++) send(T_NET, 2 * (POPPING + i), s + WRITES_FROM + longint'(i));
+    end
+
+    while (cycle < start + PERIOD * SETTLE) @(posedge clk);
+    ready_low = 0;
+    while (cycle < start + PERIOD * PERIODS) begin
+      @(posedge clk);
+      if (!in_ready[T_NET]) ready_low++;
+    end
+    drain(6000);
+    record_check(label);
+
+    // the aim: the writes in a row, each pop as they begin
+    for (longint m = SETTLE; m < PERIODS; m++) begin
+      s = start + PERIOD * m;
+      for (int i = 0; i < WRITERS; i++)
+        if (transfer_edge(T_NET, 2 * (POPPING + i), 2 * int'(m) + 1) != s + WRITES_FROM + longint'(i))
+          fail($sformatf("%s: flow %0d wrote its second event at edge %0d, planned %0d", label, 2 * (POPPING + i),
+                         transfer_edge(T_NET, 2 * (POPPING + i), 2 * int'(m) + 1), s + WRITES_FROM + longint'(i)));
+      for (int j = 0; j < POPPING; j++)
+        if (issue_edge(T_NET, 2 * j, 2 * int'(m)) - 3 != s + WRITES_FROM + longint'(j))
+          fail($sformatf("%s: flow %0d popped at edge %0d, planned %0d", label, 2 * j,
+                         issue_edge(T_NET, 2 * j, 2 * int'(m)) - 3, s + WRITES_FROM + longint'(j)));
+    end
+
+    refill_waits(start + PERIOD * SETTLE, start + PERIOD * PERIODS, WINDOW, worst, judged);
+    $display("%s, 16 events then 32 idle cycles: %0d refills judged, longest wait %0d cycles, ready low in %0d cycles",
+             label, judged, worst, ready_low);
+    $display("FIGURE refill_wait_burst_cycles %0d", worst);
+    if (worst > WINDOW)
+      fail($sformatf("%s: a refill kept its flow %0d cycles after the pop, bound %0d", label, worst, WINDOW));
+    if (judged < POPPING * (PERIODS - SETTLE))
+      fail($sformatf("%s: only %0d grants left a refill", label, judged));
+    if (ready_low != 0)
+      fail($sformatf("%s: ready low in %0d cycles, so the bursts did not run at one event per cycle", label, ready_low));
+    register_write(ADDR_LATENCY, 32'h0000_8888);
+    case_end(label, errors_before);
+  endtask
+
   task automatic test_popenq();
     popenq_sweep();
     register_write(ADDR_LATENCY, 32'h0000_1010);
@@ -1598,6 +2057,14 @@
     refill_behind_miss_write();
     check_counters();
     check_settled();
+
+    // B-step refill order
+    refill_first(1'b0);
+    refill_first(1'b1);
+    refill_rates();
+    refill_bursts();
+    check_counters();
+    check_settled();
   endtask
 
   // Another flow of the slot takes it over. Two more events of the flow on
@@ -2433,6 +2900,238 @@
     wait_past_counter_range();
   endtask
 
+  // stall flag
+
+  // an edge named from a reference edge, as T - 3
+  function automatic string edge_name(input longint offset, input string reference = "T");
+    if (offset == 0) return reference;
+    return (offset < 0) ? $sformatf("%s - %0d", reference, -offset) : $sformatf("%s + %0d", reference, offset);
+  endfunction
+
+  // first edge at or after n at which a register request can be presented
+  function automatic longint register_edge(input longint n);
+    return n + (n - register_step) % 2;
+  endfunction
+
+  // edges from presenting a STATUS read on a quiet port to its capture
+  task automatic status_read_delay(output longint delay);
+    int answered;
+    answered = status_capture.size();
+    status_read_at.push_back(register_edge(cycle + 4));
+    while (status_capture.size() == answered) @(posedge clk);
+    delay = status_capture[answered] - read_present_edge;
+  endtask
+
+  task automatic wait_status_reads(input int count, input longint bound = 2000);
+    longint start;
+    start = cycle;
+    while (status_capture.size() < count && cycle - start < bound) @(posedge clk);
+    if (status_capture.size() < count) begin
+      fail($sformatf("%0d of %0d STATUS reads answered", status_capture.size(), count));
+      finish();
+    end
+  endtask
+
+  // One full-flow stall of flow f at port t, for the cycles from edge
+  // g - stall to edge g - 1, where g is the grant of the flow's first event
+  // of type t. The flow is resident and idle. An event on port mask at
+  // g - 2 - L masks its slot for the latency L of that type, two events on
+  // port t arrive during the mask, and a third one is looked up in each stall
+  // cycle until the grant pops the first. Each stall cycle n sets the flag at
+  // edge n + 2.
+  task automatic plan_stall(input int t, input int mask, input int f, input longint g, input int stall = 1);
+    longint at;
+    at = g - 2 - longint'(latency_at(mask, g));
+    send(mask, f, at);
+    send(t, f, at + 1);
+    send(t, f, at + 2);
+    send(t, f, g - longint'(stall));
+    for (longint n = g - longint'(stall); n < g; n++) flag_known(n + 2, n + 2);
+  endtask
+
+  // the planned grant seen at the pins, three edges after it
+  task automatic stall_check(input string label, input int t, input int f, input longint g);
+    if (issue_edge(t, f, 0) != g + 3)
+      fail($sformatf("%s: the stall of flow %0d at port %0d missed its aim, first issue at edge %0d, planned %0d",
+                     label, f, t, issue_edge(t, f, 0), g + 3));
+  endtask
+
+  task automatic stall_counters(output logic [31:0] values [TYPES]);
+    for (int t = 0; t < TYPES; t++) counter_read(ADDR_STALL + 12'(4 * t), values[t]);
+  endtask
+
+  task automatic stall_rise(input string label, input logic [31:0] start [TYPES], input int expected [TYPES]);
+    logic [31:0] value;
+    for (int t = 0; t < TYPES; t++) begin
+      counter_read(ADDR_STALL + 12'(4 * t), value);
+      if (value - start[t] != 32'(expected[t]))
+        fail($sformatf("%s: STALL[%0d] rose by %0d, planned %0d", label, t, value - start[t], expected[t]));
+    end
+  endtask
+
+  // DR-10, DR-24 and DR-26. A one-cycle stall sets the flag at each edge
+  // from T - 3 to T + 3 around the capture edge T of a STATUS read, first
+  // with the flag clear and then with it set by a stall on another port at
+  // T - 5. A set before T must be in the value read and a set at T or later
+  // in the next read. With fastest set the reads follow each other at the
+  // fastest rate the port takes, otherwise 40 edges apart.
+  task automatic flag_around_read(input bit fastest);
+    localparam int OFFSETS = 7;
+    localparam int CASES = 2 * OFFSETS;
+    localparam int READS_PER_CASE = 4;
+    string label;
+    int errors_before;
+    int net_flows [CASES];
+    int tmr_flows [OFFSETS];
+    int planned [TYPES];
+    logic [31:0] stall_before [TYPES];
+    longint delay;
+    longint first;
+    longint spacing;
+    longint capture [$];
+    longint g;
+    int reads;
+    int read_index;
+    int offset;
+    bit set_before;
+    int base;
+    logic value;
+    logic next_value;
+    string state;
+
+    label = fastest ? "flag around a read, reads at the fastest rate" : "flag around a read";
+    errors_before = errors;
+
+    // residents, one slot each
+    for (int c = 0; c < CASES; c++) net_flows[c] = 1 + c;
+    for (int c = 0; c < OFFSETS; c++) tmr_flows[c] = 1 + CASES + c;
+    foreach (net_flows[c]) send(T_FBK, net_flows[c]);
+    foreach (tmr_flows[c]) send(T_FBK, tmr_flows[c]);
+    drain();
+    stall_counters(stall_before);
+
+    // a read that clears the flag, and the delay to capture
+    status_read_delay(delay);
+    flag_exact = 1'b1;
+    record_start();
+
+    reads = READS_PER_CASE * CASES + 2;
+    spacing = fastest ? 6 : 40;
+    base = status_capture.size();
+    first = register_edge(cycle + 40);
+    for (int i = 0; i < reads; i++) status_read_at.push_back(fastest ? first : first + spacing * longint'(i));
+    for (int i = 0; i < reads; i++) capture.push_back(first + delay + spacing * longint'(i));
+
+    for (int t = 0; t < TYPES; t++) planned[t] = 0;
+    for (int c = 0; c < CASES; c++) begin
+      set_before = c >= OFFSETS;
+      offset = c % OFFSETS - 3;
+      read_index = 2 + READS_PER_CASE * c;
+
+      // each port sends in the order planned, so the earlier stall first
+      if (set_before) begin
+        plan_stall(T_TMR, T_APP, tmr_flows[c - OFFSETS], capture[read_index] - 6);
+        planned[T_TMR]++;
+      end
+      plan_stall(T_NET, T_APP, net_flows[c], capture[read_index] + longint'(offset) - 1);
+      planned[T_NET]++;
+    end
+    wait_status_reads(base + reads, spacing * longint'(reads) + 200);
+    drain();
+    flag_exact = 1'b0;
+    record_check(label);
+
+    // the aim, then each read against the rule
+    for (int i = 0; i < reads; i++) begin
+      if (status_capture[base + i] != capture[i]) begin
+        fail($sformatf("%s: read %0d captured at edge %0d, planned %0d", label, i, status_capture[base + i], capture[i]));
+        break;
+      end
+    end
+    for (int c = 0; c < CASES; c++) begin
+      set_before = c >= OFFSETS;
+      offset = c % OFFSETS - 3;
+      read_index = 2 + READS_PER_CASE * c;
+      g = capture[read_index] + longint'(offset) - 1;
+      stall_check(label, T_NET, net_flows[c], g);
+      if (set_before) stall_check(label, T_TMR, tmr_flows[c - OFFSETS], capture[read_index] - 6);
+      value = status_value[base + read_index][31];
+      next_value = status_value[base + read_index + 1][31];
+      state = set_before ? "set" : "clear";
+      $display("%s: flag %s, set at %s: the read captured at T returns %0d, the next read %0d", label, state,
+               edge_name(offset), value, next_value);
+      if (value !== (offset < 0 || set_before))
+        fail($sformatf("%s: flag %s, set at %s, the read captured at T returned %0d", label, state, edge_name(offset), value));
+      if (next_value !== (offset >= 0))
+        fail($sformatf("%s: flag %s, set at %s, the next read returned %0d", label, state, edge_name(offset), next_value));
+    end
+    for (int i = 0; i < 2; i++)
+      if (status_value[base + i][31] !== 1'b0) fail($sformatf("%s: read %0d without a stall returned 1", label, i));
+    stall_rise(label, stall_before, planned);
+    case_end(label, errors_before);
+  endtask
+
+  // A stall of 44 cycles behind three other types of its flow, at latency
+  // 15, under reads at the fastest rate: every read whose window holds a
+  // stall cycle returns 1, and the read after the stall clears the flag.
+  task automatic flag_across_reads();
+    localparam int READS = 16;
+    localparam int FLOW = 11;
+    string label;
+    int errors_before;
+    int planned [TYPES];
+    logic [31:0] stall_before [TYPES];
+    longint delay;
+    longint first;
+    longint at;
+    int base;
+    int ones;
+
+    label = "flag under a stall across several reads";
+    errors_before = errors;
+    register_write(ADDR_LATENCY, 32'h0000_FFFF);
+    send(T_NET, FLOW);
+    drain();
+    stall_counters(stall_before);
+    status_read_delay(delay);
+    flag_exact = 1'b1;
+    record_start();
+
+    base = status_capture.size();
+    first = register_edge(cycle + 20);
+    for (int i = 0; i < READS; i++) status_read_at.push_back(first);
+
+    // application first, then timer, feedback and network in turn
+    at = first + delay + 3 * 6;
+    send(T_APP, FLOW, at);
+    send(T_TMR, FLOW, at + 1);
+    send(T_FBK, FLOW, at + 1);
+    send(T_NET, FLOW, at + 1);
+    send(T_NET, FLOW, at + 2);
+    send(T_NET, FLOW, at + 3);
+    for (longint e = at + 5; e <= at + 48; e++) flag_known(e, e);
+    wait_status_reads(base + READS);
+    drain();
+    flag_exact = 1'b0;
+    record_check(label);
+    if (issue_edge(T_NET, FLOW, 0) != at + 50)
+      fail($sformatf("%s: network issue at edge %0d, planned %0d", label, issue_edge(T_NET, FLOW, 0), at + 50));
+
+    ones = 0;
+    for (int i = 0; i < READS; i++) begin
+      if (i > 0 && status_capture[base + i] - status_capture[base + i - 1] != 6)
+        fail($sformatf("%s: reads captured %0d edges apart, the port takes one every 6", label,
+                       status_capture[base + i] - status_capture[base + i - 1]));
+      ones += status_value[base + i][31];
+    end
+    $display("%s: %0d of %0d reads returned 1", label, ones, READS);
+    for (int t = 0; t < TYPES; t++) planned[t] = 0;
+    planned[T_NET] = 44;
+    stall_rise(label, stall_before, planned);
+    register_write(ADDR_LATENCY, 32'h0000_8888);
+    case_end(label, errors_before);
+  endtask
+
   task automatic test_regs();
     logic [31:0] value;
     logic [31:0] previous;
@@ -2446,7 +3145,7 @@
     register_check(ADDR_CTRL, 32'h0000_000F);
     register_check(ADDR_LATENCY, 32'h0000_8888);
     register_check(ADDR_WAIT_LIMIT, 32'h0000_0100);
-    register_check(ADDR_STATUS, 32'h0, 32'h83FF_007F);
+    register_check(ADDR_STATUS, 32'h0, 32'h03FF_007F);
     register_check(ADDR_MAX_WAIT, 32'h0, 32'h0000_FFFF);
     for (int k = 0; k < 15; k++) register_check(ADDR_ACCEPTED + 12'(4 * k), 32'h0);
 
@@ -2529,7 +3228,7 @@
     register_check(ADDR_SWAPS, 32'(flows.size()));
     register_check(ADDR_REFILLS, 32'h0);
     for (int t = 0; t < TYPES; t++) register_check(ADDR_STALL + 12'(4 * t), 32'h0);
-    register_check(ADDR_STATUS, 32'(flows.size()), 32'h83FF_007F);
+    register_check(ADDR_STATUS, 32'(flows.size()), 32'h03FF_007F);
     register_check(ADDR_MAX_WAIT, 32'h0, 32'h0000_FFFF);
 
     // one refill: two events held while the slot is masked
@@ -2612,6 +3311,152 @@
     drain();
     check_counters();
     check_settled();
+
+    // B-step flag
+    flag_around_read(1'b0);
+    flag_around_read(1'b1);
+    flag_across_reads();
+    check_counters();
+    check_settled();
+  endtask
+
+  // fill flow f's slot from a quiet block, so that it is resident and idle
+  task automatic make_resident(input int f);
+    send(T_FBK, f);
+    drain();
+  endtask
+
+  // a one-cycle stall of flow f on the network port, planned from now
+  task automatic set_flag(input string label, input int f);
+    longint g;
+    record_start();
+    g = cycle + 20;
+    plan_stall(T_NET, T_APP, f, g);
+    drain();
+    record_check(label);
+    stall_check(label, T_NET, f, g);
+  endtask
+
+  task automatic status_flag(input string label, input logic expected, input longint present = 0);
+    int answered;
+    answered = status_capture.size();
+    status_read_at.push_back(present);
+    wait_status_reads(answered + 1);
+    if (status_value[answered][31] !== expected)
+      fail($sformatf("%s: STATUS[31] read %0d, captured at edge %0d, expected %0d", label,
+                     status_value[answered][31], status_capture[answered], expected));
+  endtask
+
+  // Each reset alone with the flag set, a STATUS read in the first cycle after
+  // it, and resets around a STATUS read (DR-31, DR-32).
+  task automatic flag_and_resets();
+    localparam int FLOW = 9;
+    string label;
+    int errors_before;
+    longint delay;
+    longint present;
+    longint capture;
+    longint pin;
+    int answered;
+    logic returned;
+
+    // rst_n alone clears the flag, and a stall after the sweep sets it again
+    label = "flag and the clk reset";
+    errors_before = errors;
+    empty_slots();
+    make_resident(FLOW);
+    set_flag(label, FLOW);
+    rst_request = 1'b1;
+    cycles(8);
+    rst_request = 1'b0;
+    status_flag(label, 1'b0, cycle);
+    $display("%s: STATUS read presented as the reset pin rose, captured %0d edges after it", label,
+             status_capture[status_capture.size() - 1] - rst_rise);
+
+    // an event presented in the sweep is taken at the first ready edge
+    send(T_FBK, FLOW);
+    wait_ready(150);
+    drain();
+    if (last_transfer[T_FBK] != ready_back)
+      fail($sformatf("%s: event presented in the sweep taken at edge %0d, ready back at %0d", label,
+                     last_transfer[T_FBK], ready_back));
+    set_flag(label, FLOW);
+    status_flag(label, 1'b1);
+    status_flag(label, 1'b0);
+    case_end(label, errors_before);
+
+    // ctl_rst_n alone keeps the flag for the first read after it
+    label = "flag and the ctl_clk reset";
+    errors_before = errors;
+    set_flag(label, FLOW);
+    ctl_rst_request = 1'b1;
+    cycles(8);
+    ctl_rst_request = 1'b0;
+    status_flag(label, 1'b1, cycle);
+    $display("%s: STATUS read presented as the reset pin rose, captured %0d edges after it", label,
+             status_capture[status_capture.size() - 1] - ctl_rst_rise);
+    status_flag(label, 1'b0);
+    case_end(label, errors_before);
+
+    // DR-31. A STATUS read with the flag set and rready low, and the ctl_clk
+    // reset pin falling from before the read is presented to after its
+    // capture. A read accepted before the pin falls is captured before the
+    // reset acts and clears the flag, so the response that the reset drops
+    // takes the stall with it. A read that the reset keeps out leaves the
+    // flag for the first read after the reset.
+    label = "ctl_clk reset around a STATUS read (DR-31)";
+    errors_before = errors;
+    status_read_delay(delay);
+    for (int offset = -2; offset <= 7; offset++) begin
+      set_flag(label, FLOW);
+      answered = status_capture.size();
+      present = register_edge(cycle + 10);
+      pin = present + longint'(offset);
+      hold_rready = 1'b1;
+      status_read_at.push_back(present);
+      while (cycle < pin - 1) @(posedge clk);
+      ctl_rst_request = 1'b1;
+      cycles(8);
+      ctl_rst_request = 1'b0;
+      hold_rready = 1'b0;
+      cycles(4);
+      capture = (status_capture.size() > answered) ? status_capture[answered] : -1;
+      returned = (status_capture.size() > answered) ? status_value[answered][31] : 1'bx;
+      $display("%s: read presented at P, reset pin fell at %s, %s", label, edge_name(offset, "P"),
+               (capture < 0) ? "read not taken"
+                             : $sformatf("read captured at %s and returned %0d", edge_name(capture - present, "P"), returned));
+      if (capture >= 0 && returned !== 1'b1)
+        fail($sformatf("%s: the read captured before the reset returned %0d", label, returned));
+      status_flag(label, capture < 0, cycle);
+      if (capture < 0) status_flag(label, 1'b0);
+    end
+    case_end(label, errors_before);
+
+    // DR-32. A STATUS read with the flag set, and the clk reset pin falling
+    // around its capture. The read returns the flag of the cycle that ends
+    // at its capture edge, clear once the synchronized reset has acted, and
+    // the reset clears the flag for the next read in any case.
+    label = "clk reset around a STATUS read (DR-32)";
+    errors_before = errors;
+    for (int offset = -5; offset <= 1; offset++) begin
+      empty_slots();
+      make_resident(FLOW);
+      set_flag(label, FLOW);
+      answered = status_capture.size();
+      present = register_edge(cycle + 10);
+      pin = present + delay + longint'(offset);
+      status_read_at.push_back(present);
+      while (cycle < pin - 1) @(posedge clk);
+      rst_request = 1'b1;
+      cycles(8);
+      rst_request = 1'b0;
+      wait_status_reads(answered + 1);
+      $display("%s: pin fell at %s of the planned capture, read captured %0d edges after the pin fell, returned %0d",
+               label, edge_name(offset), status_capture[answered] - rst_fall, status_value[answered][31]);
+      status_flag(label, 1'b0);
+      wait_ready(150);
+    end
+    case_end(label, errors_before);
   endtask
 
   task automatic test_rst();
@@ -2730,6 +3575,11 @@
     drain(6000);
     check_counters();
     check_settled();
+
+    // B-step flag
+    flag_and_resets();
+    check_counters();
+    check_settled();
   endtask
 
   task automatic test_random();
