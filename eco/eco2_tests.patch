diff -ruN -x __pycache__ -x .pytest_cache -x design.gen.json a/model/celle_alf_model.py b/model/celle_alf_model.py
--- a/model/celle_alf_model.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/celle_alf_model.py	2026-12-23 09:41:20.192265874 +0000
@@ -38,6 +38,8 @@
 # Bits of CONTROL, copied with the geometry at the start
 SAO_OFF = 0x1
 ALF_OFF = 0x2
+WHOLE = 0x4
+CONTROL_BITS = SAO_OFF | ALF_OFF | WHOLE
 
 
 @dataclass(frozen=True)
@@ -61,8 +63,8 @@
         # Reject what the registers cannot hold or the specification leaves open
         if self.slot not in (0, 1) or self.parity not in (0, 1):
             raise ValueError("slot and parity must be 0 or 1")
-        if self.control & ~(SAO_OFF | ALF_OFF):
-            raise ValueError("CONTROL holds only SAO_OFF and ALF_OFF")
+        if self.control & ~CONTROL_BITS:
+            raise ValueError("CONTROL holds only SAO_OFF, ALF_OFF and WHOLE")
         if not 0 <= self.width <= 0xFFF or not 0 <= self.height <= 0x1FFF:
             raise ValueError("WIDTH or HEIGHT does not fit its register")
         if len(self.region_x) != 3 or any(not 0 <= b <= 63 for b in self.region_x):
@@ -624,7 +626,7 @@
         region_y=tuple((region_y >> (8 * i)) & 0x7F for i in range(3)),
         slot=slot,
         parity=parity,
-        control=registers.get((slot, CONTROL_OFFSET), 0) & (SAO_OFF | ALF_OFF),
+        control=registers.get((slot, CONTROL_OFFSET), 0) & CONTROL_BITS,
     )
     return geometry, coef_sets
 
@@ -651,13 +653,15 @@
     def reset(self):
         self.started = [False, False]
         self.parity = [0, 0]
+        self.whole = [False, False]
         self.busy = [False, False]
         self.counter = [0, 0]
         self.later = None
 
-    def start(self, slot, parity):
+    def start(self, slot, parity, whole=False):
         self.started[slot] = True
         self.parity[slot] = parity
+        self.whole[slot] = whole
         self.busy[slot] = True
         self.counter[slot] = 0
         self.later = slot
@@ -673,6 +677,10 @@
         other = 1 - slot
         if not self.started[slot] or self.parity[slot] != parity:
             return False
+
+        # With the slot's WHOLE copy set, the other counter no longer grants
+        if self.whole[slot]:
+            return self.later != slot or not self.busy[other]
         return self.later != slot or not self.busy[other] or self.counter[other] > row
 
 
diff -ruN -x __pycache__ -x .pytest_cache -x design.gen.json a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	1970-01-01 00:00:00.000000000 +0000
+++ b/model/test_model.py	2026-12-23 09:41:20.193214853 +0000
@@ -223,6 +223,61 @@
     report("gate waits for the start, then grants against 120 > 100")
 
 
+def test_gate_whole_picture_rule(report):
+    # Wait for the end of slot 0's picture although 120 is above 100
+    gate = model.DependencyGate()
+    gate.start(0, 0)
+    gate.band_done(0, 120)
+    gate.start(1, 1, whole=True)
+    assert not gate.grants(1, 1, 100)
+    assert gate.grants(0, 0, 4000)
+    gate.complete(0, 200)
+    assert gate.grants(1, 1, 100)
+
+    # Ignore WHOLE on the slot that holds the earlier picture
+    gate = model.DependencyGate()
+    gate.start(0, 0, whole=True)
+    gate.start(1, 1)
+    gate.band_done(0, 120)
+    assert gate.grants(1, 1, 100)
+    assert not gate.grants(1, 1, 120)
+    assert gate.grants(0, 0, 4000)
+
+    # Take the start's copy, and grant the waiting slot once the other slot starts a newer picture
+    gate = model.DependencyGate()
+    gate.start(1, 1, whole=True)
+    gate.start(0, 0)
+    gate.band_done(0, 120)
+    gate.start(1, 0)
+    assert gate.grants(1, 0, 100)
+    gate.start(1, 1, whole=True)
+    assert not gate.grants(1, 1, 100)
+    gate.complete(1, 72)
+    gate.start(0, 1)
+    assert gate.grants(1, 1, 100)
+
+    # Clear the copies in a core reset
+    gate.reset()
+    assert gate.whole == [False, False]
+    assert not gate.grants(1, 1, 0)
+    report("with WHOLE the later slot waits for the other picture's end, whatever its counter")
+
+
+def test_whole_changes_no_sample(report):
+    geometry = model.Geometry(64, 72, slot=1)
+    rng = random.Random(23)
+    sets = random_sets(rng)
+    pictures = random_pictures(geometry, 23)
+    params = random_params(geometry, rng)
+    normal = model.filter_picture(geometry, sets, pictures, params)
+    whole = dataclasses.replace(geometry, control=model.WHOLE)
+    assert model.filter_picture(whole, sets, pictures, params) == normal
+    writes = model.csr_writes(whole, sets)
+    assert writes[-2] == (model.GEOMETRY_BASE + 8 + model.CONTROL_OFFSET, model.WHOLE)
+    assert model.geometry_from_writes(writes)[0] == whole
+    report("WHOLE is decoded from CONTROL and changes no result")
+
+
 def test_pulled_in_taps_are_point_symmetric(report):
     for dv in range(4):
         for dh in range(4):
@@ -377,7 +432,7 @@
     assert writes[-2] == (model.GEOMETRY_BASE + 8 + model.CONTROL_OFFSET, 3)
     assert model.geometry_from_writes(writes)[0] == both
     with pytest.raises(ValueError):
-        model.Geometry(64, 64, control=4)
+        model.Geometry(64, 64, control=8)
     report("SAO_OFF and ALF_OFF match records with mode 0 and ALF off, and both pass the deblocked samples")
 
 
diff -ruN -x __pycache__ -x .pytest_cache -x design.gen.json a/tb/celle_alf_tb.sv b/tb/celle_alf_tb.sv
--- a/tb/celle_alf_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/celle_alf_tb.sv	2026-12-23 09:41:05.648270199 +0000
@@ -15,7 +15,7 @@
   localparam int START_OFFSET = 5;
   localparam int CONTROL_OFFSET = 6;
   localparam logic [31:0] GEOMETRY_MASK[5] = '{32'h0000_0fff, 32'h0000_1fff, 32'h01ff_01ff, 32'h003f_3f3f, 32'h007f_7f7f};
-  localparam logic [31:0] CONTROL_MASK = 32'h0000_0003;
+  localparam logic [31:0] CONTROL_MASK = 32'h0000_0007;
 
   // An access driven at once is acknowledged three pclk edges later. After a port reset it waits two
   // more edges for the reset synchronizer and two for the busy view to refill.
@@ -154,6 +154,7 @@
   int start_low[2] = '{0, 0};
   int start_high[2] = '{NEVER, NEVER};
   int start_parity[2] = '{0, 0};
+  bit start_whole[2] = '{0, 0};
   bit start_unfolded[2] = '{0, 0};
   int idle_since[2] = '{0, 0};
 
@@ -164,6 +165,7 @@
     logic [1:0]       busy;
     logic [1:0][12:0] counter;
     logic [1:0]       later;
+    logic [1:0]       whole;
   } gate_state_t;
 
   gate_state_t gate_now;
@@ -175,6 +177,10 @@
   int grants_seen = 0;
   int grants_checked = 0;
   int final_lagged = 0;
+  int whole_held = 0;
+  int picture_end_edge[2] = '{-1, -1};
+  int final_zero_edge[2] = '{-1, -1};
+  logic [12:0] final_shown[2] = '{'0, '0};
 
   // Driver commands
   int gap_percent[2] = '{0, 0};
@@ -196,6 +202,7 @@
   int refused_total[2] = '{0, 0};
   bit input_taken[2] = '{0, 0};
   bit input_hold[2] = '{0, 0};
+  int input_stop[2] = '{NEVER, NEVER};
   int refusal_slot[2][$];
   int refuse_first[2] = '{NEVER, NEVER};
   int refuse_last[2] = '{0, 0};
@@ -247,25 +254,30 @@
   always @(negedge clk)
     drive_pins();
 
-  function automatic gate_state_t gate_start(gate_state_t state, int s, int parity);
+  function automatic gate_state_t gate_start(gate_state_t state, int s, int parity, bit whole);
     state.started[s] = 1'b1;
     state.parity[s] = 1'(parity);
+    state.whole[s] = whole;
     state.busy[s] = 1'b1;
     state.counter[s] = '0;
     state.later = 2'(s + 1);
     return state;
   endfunction
 
-  function automatic bit gate_rule(gate_state_t state, int s, int parity, int row);
+  // With the slot's WHOLE copy set, the other slot's counter no longer grants
+  function automatic bit gate_rule(gate_state_t state, int s, int parity, int row, bit counter_only);
     int other;
     other = 1 - s;
     if (!state.started[s] || int'(state.parity[s]) != parity)
       return 0;
+    if (state.whole[s] && !counter_only)
+      return int'(state.later) != s + 1 || !state.busy[other];
     return int'(state.later) != s + 1 || !state.busy[other] || int'(state.counter[other]) > row;
   endfunction
 
   // Decide the gate for the state after edge j, over every order of the starts that may have happened
-  function automatic void gate_decide(gate_state_t state, int j, int s, int parity, int row, output bit allowed, output bit required);
+  function automatic void gate_decide(gate_state_t state, int j, int s, int parity, int row, bit counter_only,
+                                      output bit allowed, output bit required);
     allowed = 0;
     required = 1;
     for (int applied0 = 0; applied0 < 2; applied0++)
@@ -290,14 +302,14 @@
             trial = state;
             if (order == 0) begin
               if (applied0)
-                trial = gate_start(trial, 0, start_parity[0]);
+                trial = gate_start(trial, 0, start_parity[0], start_whole[0]);
               if (applied1)
-                trial = gate_start(trial, 1, start_parity[1]);
+                trial = gate_start(trial, 1, start_parity[1], start_whole[1]);
             end else begin
-              trial = gate_start(trial, 1, start_parity[1]);
-              trial = gate_start(trial, 0, start_parity[0]);
+              trial = gate_start(trial, 1, start_parity[1], start_whole[1]);
+              trial = gate_start(trial, 0, start_parity[0], start_whole[0]);
             end
-            verdict = gate_rule(trial, s, parity, row);
+            verdict = gate_rule(trial, s, parity, row, counter_only);
             allowed |= verdict;
             required &= verdict;
           end
@@ -328,6 +340,8 @@
   function automatic void observe_edge(int k);
     bit allowed;
     bit required;
+    bit counter_allowed;
+    bit counter_required;
     logic [12:0] final_pin[2];
     final_pin[0] = gate_final0;
     final_pin[1] = gate_final1;
@@ -355,9 +369,16 @@
                      k, in_ready, out_valid, gate_grant, gate_final0, gate_final1));
 
     // Check the grant decided at edge k-1 against the state after edge k-2
-    gate_decide(gate_lag1, k - 2, int'(gate_request_lag2[14]), int'(gate_request_lag2[13]), int'(gate_request_lag2[12:0]), allowed, required);
+    gate_decide(gate_lag1, k - 2, int'(gate_request_lag2[14]), int'(gate_request_lag2[13]), int'(gate_request_lag2[12:0]), 1'b0,
+                allowed, required);
     allowed &= gate_armed_lag2 & gate_request_lag2[15];
     required &= gate_armed_lag2 & gate_request_lag2[15];
+
+    // Count the decisions that the counter rule alone would have granted
+    gate_decide(gate_lag1, k - 2, int'(gate_request_lag2[14]), int'(gate_request_lag2[13]), int'(gate_request_lag2[12:0]), 1'b1,
+                counter_allowed, counter_required);
+    if (counter_required && gate_armed_lag2 && gate_request_lag2[15] && !allowed)
+      whole_held++;
     if (gate_grant === 1'b1) begin
       grants_seen++;
       gate_grant_edge = k;
@@ -397,6 +418,9 @@
       end else if (final_pin[s] !== gate_lag1.counter[s]) begin
         final_lagged++;
       end
+      if (final_pin[s] === '0 && final_shown[s] !== '0)
+        final_zero_edge[s] = k;
+      final_shown[s] = final_pin[s];
 
       // Check in_ready against refusals and idle slots
       if (in_ready[s] && k > 1 && t.refused_at(k - 1))
@@ -477,6 +501,7 @@
           end
           if (want.picture_end) begin
             gate_now.busy[s] = 1'b0;
+            picture_end_edge[s] = k;
             t.done = 1;
             t.pictures_done++;
             start_state[s] = 0;
@@ -490,15 +515,15 @@
 
       // Fold a start into the model once every state that could precede it has been judged
       if (start_unfolded[s] && start_high[s] != NEVER && k - 2 >= start_high[s]) begin
-        gate_now = gate_start(gate_now, s, start_parity[s]);
-        gate_lag1 = gate_start(gate_lag1, s, start_parity[s]);
-        gate_lag2 = gate_start(gate_lag2, s, start_parity[s]);
+        gate_now = gate_start(gate_now, s, start_parity[s], start_whole[s]);
+        gate_lag1 = gate_start(gate_lag1, s, start_parity[s], start_whole[s]);
+        gate_lag2 = gate_start(gate_lag2, s, start_parity[s], start_whole[s]);
         start_unfolded[s] = 0;
       end
 
       // Catch a stalled picture
       if (t.picture != null && !t.done && start_state[s] == 2 && k - t.last_activity_edge > STALL_EDGES
-          && ready_hold_left[s] == 0 && !ready_picture_end_hold[s]) begin
+          && ready_hold_left[s] == 0 && !ready_picture_end_hold[s] && !input_hold[s] && t.inputs_taken < input_stop[s]) begin
         fail($sformatf("edge %0d: slot %0d made no progress for %0d edges (%0d of %0d inputs, %0d of %0d results)",
                        k, s, STALL_EDGES, t.inputs_taken, t.picture.inputs.size(), t.results_checked, t.picture.results.size()));
         t.last_activity_edge = k;
@@ -534,7 +559,7 @@
         in_alf_on[s] = 1'(drive_source[s].next());
         if (idle_offer[s] && rst_n)
           offered_kind[s] = 1;
-      end else if (input_hold[s]) begin
+      end else if (input_hold[s] || t.inputs_taken >= input_stop[s]) begin
         in_valid[s] = 1'b0;
         in_data[s] = 'x;
       end else if (gap_left[s] > 0) begin
@@ -859,13 +884,14 @@
     tracker[s].last_activity_edge = edge_count;
     drive_enable[s] = 1;
     start_parity[s] = p.parity;
+    start_whole[s] = control_model[s][2];
     start_low[s] = edge_count;
     start_high[s] = NEVER;
     start_state[s] = 1;
     start_unfolded[s] = 1;
-    $display("[edge %0d] slot %0d: start %s, %0dx%0d, parity %0d, owned groups %0d to %0d, SAO_OFF %0d ALF_OFF %0d, %0d inputs, %0d results",
+    $display("[edge %0d] slot %0d: start %s, %0dx%0d, parity %0d, owned groups %0d to %0d, SAO_OFF %0d ALF_OFF %0d WHOLE %0d, %0d inputs, %0d results",
              edge_count, s, p.name, p.width, p.height, p.parity, p.owned_first, p.owned_last, p.sao_off, p.alf_off,
-             p.inputs.size(), p.results.size());
+             control_model[s][2], p.inputs.size(), p.results.size());
     if ({p.alf_off, p.sao_off} != control_model[s][1:0])
       fail($sformatf("bench: %s was built with bypass bits %b, CONTROL holds %b", p.name, {p.alf_off, p.sao_off}, control_model[s][1:0]));
     csr_write_word(GEOMETRY_BASE + 8 * s + START_OFFSET, 32'(1 | (p.parity << 1)));
@@ -933,8 +959,8 @@
       $display("slot %0d: %0d pictures, %0d results checked for latency, %0d of them after a refusal, %0d refused edges",
                s, tracker[s].pictures_done, tracker[s].latency_results, tracker[s].latency_after_refusal, refused_total[s]);
     end
-    $display("gate: %0d grants, %0d decisions required, final-row counters shown one edge late %0d times",
-             grants_seen, grants_checked, final_lagged);
+    $display("gate: %0d grants, %0d decisions required, %0d held by WHOLE, final-row counters shown one edge late %0d times",
+             grants_seen, grants_checked, whole_held, final_lagged);
     if (latency >= 0)
       $display("FIGURE latency_cycles %0d", latency);
     $display("FIGURE cycles %0d", edge_count);
@@ -996,8 +1022,9 @@
     $display("[edge %0d] gate: granted at edge %0d", edge_count, gate_grant_edge);
   endtask
 
+  // Wait for the counter of the slot's current picture, once its start is in the model
   task automatic wait_counter(input int s, input int value);
-    while (int'(gate_now.counter[s]) < value)
+    while (int'(gate_now.counter[s]) < value || start_unfolded[s])
       @(posedge clk);
     core_sync();
   endtask
@@ -1439,6 +1466,7 @@
     for (int s = 0; s < 2; s++)
       check_geometry(s, "CONTROL writes with spare bits");
     write_control(0, 32'hffff_fffd, 1'b1);
+    write_control(1, 32'hffff_fffb, 1'b1);
     for (int s = 0; s < 2; s++) begin
       csr_write_word(GEOMETRY_BASE + 8 * s + 7, 32'hffff_ffff);
       csr_read_word(GEOMETRY_BASE + 8 * s + 7, value);
@@ -1478,16 +1506,29 @@
     expect_status(32'h0000_0307, 32'h0000_0105, "a CONTROL write to busy slot 0");
     check_control(0, "a refused CONTROL write");
     csr_write_word(STATUS_ADDRESS, 32'h0000_0100);
+
+    // Try to set WHOLE in busy slot 0
+    write_control(0, 32'h0000_0005, 1'b0);
+    expect_status(32'h0000_0307, 32'h0000_0105, "a CONTROL write of WHOLE to busy slot 0");
+    check_control(0, "a refused CONTROL write of WHOLE");
+    csr_write_word(STATUS_ADDRESS, 32'h0000_0100);
     write_control(1, 32'h0000_0003, 1'b1);
     check_control(1, "a CONTROL write to idle slot 1");
     write_control(1, 32'h0000_0000, 1'b1);
     expect_status(32'h0000_0307, 32'h0000_0005, "CONTROL writes to idle slot 1");
 
-    // Load and start slot 1 while slot 0 runs
+    // Load and start slot 1 with WHOLE while slot 0 runs, then try to clear WHOLE
+    write_control(1, 32'h0000_0004, 1'b1);
+    check_control(1, "a write of WHOLE alone");
     p[1] = make_picture(1, 64, 136, "csr_second", 1);
     program_picture(p[1], 18'h3ffff);
     start_picture(p[1], 0);
     expect_status(32'h0000_0307, 32'h0000_0007, "start of slot 1");
+    write_control(1, 32'h0000_0003, 1'b0);
+    expect_status(32'h0000_0307, 32'h0000_0107, "a CONTROL write clearing WHOLE of busy slot 1");
+    check_control(1, "a refused CONTROL write clearing WHOLE");
+    csr_write_word(STATUS_ADDRESS, 32'h0000_0100);
+    expect_status(32'h0000_0307, 32'h0000_0007, "clearing ERR_WRITE");
     wait_picture(0);
     wait_port_idle(0);
 
@@ -1573,6 +1614,296 @@
     gate_wait();
     wait_picture(1);
     wait_picture(0);
+
+    // Then the same gate with WHOLE set
+    test_gate_whole();
+  endtask
+
+  // Give a slot's next picture the other parity, so that a request raised before its start waits for it
+  function automatic int next_parity(int s);
+    return 1 - start_parity[s];
+  endfunction
+
+  // Find the first input transfer of a band
+  function automatic int band_first_input(picture_reference p, int band);
+    for (int i = p.band_slot_base[3 * band]; i < p.slot_input.size(); i++)
+      if (p.slot_input[i] >= 0)
+        return p.slot_input[i];
+    return NEVER;
+  endfunction
+
+  // Load a picture's geometry over the sets already in the store
+  task automatic program_geometry(input picture_reference p);
+    write_geometry(p, 1'b1);
+    snapshot_coefficients(p);
+    p.build();
+  endtask
+
+  task automatic wait_started(input int s);
+    while (start_state[s] != 2)
+      @(posedge clk);
+    core_sync();
+  endtask
+
+  task automatic wait_both_idle();
+    wait_picture(0);
+    wait_picture(1);
+    wait_port_idle(0);
+    wait_port_idle(1);
+  endtask
+
+  // Check that a request waited for the other picture and was granted two edges after its last result
+  task automatic expect_grant_after_end(input int other, input int held, input string what);
+    if (gate_grant_edge != picture_end_edge[other] + 2)
+      fail($sformatf("%s: granted at edge %0d, expected edge %0d, in the cycle after slot %0d's last result at edge %0d",
+                     what, gate_grant_edge, picture_end_edge[other] + 2, other, picture_end_edge[other]));
+    if (whole_held == held)
+      fail($sformatf("bench: %s never held a request that the counter rule would grant", what));
+    $display("[edge %0d] %s: %0d decisions held by WHOLE, granted at edge %0d after slot %0d's last result at edge %0d",
+             edge_count, what, whole_held - held, gate_grant_edge, other, picture_end_edge[other]);
+  endtask
+
+  // Later slot with WHOLE: the counter above the row does not grant, the other picture's end does
+  task automatic gate_whole_later();
+    picture_reference p[2];
+    int held;
+    wait_both_idle();
+    $display("[edge %0d] phase whole_later: WHOLE on the later slot, the earlier counter passes the row", edge_count);
+    write_control(0, 32'h0, 1'b1);
+    write_control(1, 32'h4, 1'b1);
+    p[0] = make_picture(0, 64, 136, "whole_earlier", next_parity(0));
+    p[1] = make_picture(1, 32, 72, "whole_later", next_parity(1));
+    program_geometry(p[0]);
+    program_geometry(p[1]);
+    start_picture(p[0], 0);
+    wait_started(0);
+    start_picture(p[1], 0);
+    wait_started(1);
+    wait_counter(0, 56);
+    held = whole_held;
+    gate_issue(1, p[1].parity, 40, 0, -1, 0);
+    wait_counter(0, 120);
+    core_wait(20);
+    $display("[edge %0d] whole_later: counter %0d above row 40, request still waiting", edge_count, gate_now.counter[0]);
+    if (gate_command_done)
+      fail("whole_later: granted while the earlier picture runs");
+    gate_wait();
+    expect_grant_after_end(0, held, "whole_later");
+  endtask
+
+  // Earlier slot alone with WHOLE: every decision is the counter rule's
+  task automatic gate_whole_earlier();
+    picture_reference p[2];
+    wait_both_idle();
+    $display("[edge %0d] phase whole_earlier: WHOLE on the earlier slot alone", edge_count);
+    write_control(0, 32'h4, 1'b1);
+    write_control(1, 32'h0, 1'b1);
+    p[0] = make_picture(0, 64, 72, "earlier_whole", next_parity(0));
+    p[1] = make_picture(1, 32, 72, "later_plain", next_parity(1));
+    program_geometry(p[0]);
+    program_geometry(p[1]);
+    start_picture(p[0], 0);
+    wait_started(0);
+    gate_issue(0, p[0].parity, 4000, 0, -1, 0);
+    gate_wait();
+    start_picture(p[1], 0);
+    wait_started(1);
+    gate_issue(0, p[0].parity, 4000, 0, -1, 0);
+    gate_wait();
+    gate_issue(1, p[1].parity, 40, 0, -1, 0);
+    gate_wait();
+    if (tracker[0].done)
+      fail("whole_earlier: the later slot waited for the whole earlier picture");
+  endtask
+
+  // Requests waiting in the cycle of the slot's own start. The first start, with WHOLE clear after a clear
+  // copy, times the grant against gate_final1 falling, and the last, with WHOLE clear after a set copy,
+  // must grant at the same time.
+  task automatic gate_whole_own_start();
+    picture_reference p[2];
+    int held;
+    int offset;
+    int calibration;
+    calibration = 0;
+    for (int round = 0; round < 3; round++) begin
+      bit whole;
+      whole = round == 1;
+      wait_both_idle();
+      $display("[edge %0d] phase whole_own_start: request waiting for the slot's start, which sets WHOLE to %0d", edge_count, whole);
+      write_control(0, 32'h0, 1'b1);
+      write_control(1, whole ? 32'h4 : 32'h0, 1'b1);
+      p[0] = make_picture(0, 64, 72, $sformatf("own_start_earlier%0d", round), next_parity(0));
+      p[1] = make_picture(1, 32, 72, $sformatf("own_start_later%0d", round), next_parity(1));
+      program_geometry(p[0]);
+      program_geometry(p[1]);
+      start_picture(p[0], 0);
+      wait_counter(0, 56);
+      held = whole_held;
+      gate_issue(1, p[1].parity, 40, 0, -1, 0);
+      core_wait(20);
+      start_picture(p[1], 0);
+      gate_wait();
+      if (whole) begin
+        expect_grant_after_end(0, held, "whole_own_start");
+      end else begin
+        offset = gate_grant_edge - final_zero_edge[1];
+        $display("[edge %0d] whole_own_start: granted at edge %0d on the counter, %0d edges after gate_final1 fell", edge_count,
+                 gate_grant_edge, offset);
+        if (tracker[0].done)
+          fail("whole_own_start: a start with WHOLE clear, but the request waited for the earlier picture");
+        if (round == 0)
+          calibration = offset;
+        else if (offset != calibration)
+          fail($sformatf("whole_own_start: after a copy with WHOLE set, the grant came %0d edges after gate_final1 fell, against %0d before",
+                         offset, calibration));
+      end
+    end
+  endtask
+
+  // Requests of the later slot with WHOLE, one after another across a start of the other slot
+  task automatic gate_whole_other_start();
+    picture_reference p[2];
+    int requests;
+    wait_both_idle();
+    $display("[edge %0d] phase whole_other_start: requests of the later slot across the other slot's start", edge_count);
+    write_control(0, 32'h0, 1'b1);
+    write_control(1, 32'h4, 1'b1);
+    p[1] = make_picture(1, 32, 72, "other_start_later", next_parity(1));
+    program_geometry(p[1]);
+    start_picture(p[1], 0);
+    wait_started(1);
+    p[0] = make_picture(0, 32, 72, "other_start_new", next_parity(0));
+    program_geometry(p[0]);
+    requests = 0;
+    fork
+      start_picture(p[0], 0);
+      while (start_state[0] != 2) begin
+        gate_issue(1, p[1].parity, 4000, 0, -1, 0);
+        gate_wait();
+        requests++;
+      end
+    join
+    $display("[edge %0d] whole_other_start: %0d requests granted around the start", edge_count, requests);
+  endtask
+
+  // Both slots with WHOLE, and a request raised one cycle before the earlier picture's last result
+  task automatic gate_whole_both();
+    picture_reference p[2];
+    int held;
+    wait_both_idle();
+    $display("[edge %0d] phase whole_both: WHOLE on both slots", edge_count);
+    write_control(0, 32'h4, 1'b1);
+    write_control(1, 32'h4, 1'b1);
+    p[0] = make_picture(0, 64, 72, "both_whole0", next_parity(0));
+    p[1] = make_picture(1, 32, 72, "both_whole1", next_parity(1));
+    program_geometry(p[0]);
+    program_geometry(p[1]);
+    start_picture(p[0], 0);
+    wait_started(0);
+    start_picture(p[1], 0);
+    wait_started(1);
+    gate_issue(0, p[0].parity, 4000, 0, -1, 0);
+    gate_wait();
+    core_sync();
+    ready_picture_end_hold[0] = 1;
+    held = whole_held;
+    gate_issue(1, p[1].parity, 0, 0, 0, 1);
+    gate_wait();
+    expect_grant_after_end(0, held, "whole_both");
+  endtask
+
+  // A start with out-of-range geometry leaves the gate's copy of WHOLE
+  task automatic gate_whole_kept();
+    picture_reference p[2];
+    int held;
+    wait_both_idle();
+    $display("[edge %0d] phase whole_kept: a start that does nothing, with WHOLE clear, after one with WHOLE set", edge_count);
+    write_control(0, 32'h0, 1'b1);
+    write_control(1, 32'h4, 1'b1);
+    p[0] = make_picture(0, 64, 136, "kept_earlier", next_parity(0));
+    p[1] = make_picture(1, 16, 8, "kept_later", next_parity(1));
+    program_geometry(p[0]);
+    program_geometry(p[1]);
+    start_picture(p[0], 0);
+    wait_started(0);
+    start_picture(p[1], 0);
+    wait_picture(1);
+    wait_port_idle(1);
+    write_control(1, 32'h0, 1'b1);
+    csr_write_word(GEOMETRY_BASE + 8, 32'd8);
+    geometry_model[1][0] = 32'd8;
+    csr_write_word(GEOMETRY_BASE + 8 + START_OFFSET, 32'(1 | (p[1].parity << 1)));
+    core_wait(100);
+    wait_port_idle(1);
+    expect_status(32'h0000_0302, 32'h0000_0000, "a start of slot 1 with WIDTH 8");
+    if (tracker[0].done)
+      fail("bench: kept_earlier ended before the request");
+    wait_counter(0, 56);
+    held = whole_held;
+    gate_issue(1, p[1].parity, 40, 0, -1, 0);
+    gate_wait();
+    expect_grant_after_end(0, held, "whole_kept");
+  endtask
+
+  // Run the workload's two pictures, the later one with WHOLE, fetching each band only after its grant
+  task automatic whole_workload();
+    picture_reference p[2];
+    int first;
+    int last;
+    int waited;
+    real rate;
+    wait_both_idle();
+    $display("[edge %0d] phase whole_workload: the later slot's bands wait for their grants, WHOLE set", edge_count);
+    write_control(0, 32'h0, 1'b1);
+    write_control(1, 32'h4, 1'b1);
+    p[0] = make_picture(0, 256, 136, "whole_workload0", next_parity(0));
+    p[1] = make_picture(1, 256, 136, "whole_workload1", next_parity(1));
+    program_geometry(p[0]);
+    program_geometry(p[1]);
+    input_stop[1] = 0;
+    start_picture(p[0], 0);
+    wait_started(0);
+    start_picture(p[1], 0);
+    waited = -1;
+    for (int n = 0; n < p[1].band_count; n++) begin
+      int row;
+      row = 64 * n + 95 < p[1].height - 1 ? 64 * n + 95 : p[1].height - 1;
+      gate_issue(1, p[1].parity, row, 0, -1, 0);
+      gate_wait();
+      if (waited < 0)
+        waited = gate_grant_edge - tracker[0].first_input_edge;
+      input_stop[1] = n + 1 < p[1].band_count ? band_first_input(p[1], n + 1) : NEVER;
+      tracker[1].last_activity_edge = edge_count;
+      while (n + 1 < p[1].band_count && tracker[1].inputs_taken < input_stop[1])
+        @(posedge clk);
+    end
+    wait_picture(0);
+    wait_picture(1);
+
+    // Count both pictures from the first input to the last result
+    first = tracker[0].first_input_edge < tracker[1].first_input_edge ? tracker[0].first_input_edge : tracker[1].first_input_edge;
+    last = tracker[0].last_output_edge > tracker[1].last_output_edge ? tracker[0].last_output_edge : tracker[1].last_output_edge;
+    rate = 2.0 * (tracker[0].results_checked + tracker[1].results_checked) / (last - first + 1);
+    for (int s = 0; s < 2; s++)
+      $display("whole workload: slot %0d, %0d samples in %0d cycles from its first input, %0.3f samples per cycle", s,
+               2 * tracker[s].results_checked, tracker[s].last_output_edge - tracker[s].first_input_edge + 1,
+               2.0 * tracker[s].results_checked / (tracker[s].last_output_edge - tracker[s].first_input_edge + 1));
+    $display("whole workload: first grant %0d cycles after the first input, %0d samples of both pictures in %0d cycles",
+             waited, 2 * (tracker[0].results_checked + tracker[1].results_checked), last - first + 1);
+    $display("whole workload: %0.3f samples per cycle", rate);
+  endtask
+
+  // Apply the whole-picture rule in every case of the interface's table
+  task automatic test_gate_whole();
+    watchdog_edges = 3 * WATCHDOG_EDGES;
+    gate_whole_later();
+    gate_whole_earlier();
+    gate_whole_own_start();
+    gate_whole_other_start();
+    gate_whole_both();
+    gate_whole_kept();
+    whole_workload();
+    wait_both_idle();
   endtask
 
   // Pulse rst_n alone, offering transfers marked first to the idle slots
@@ -1681,6 +2012,64 @@
     end
     wait_picture(0);
     wait_picture(1);
+    core_reset_whole();
+  endtask
+
+  // Hold a request of the later slot under WHOLE through a core reset, and start again
+  task automatic core_reset_whole();
+    picture_reference p[2];
+    int held;
+    int parity;
+    wait_both_idle();
+    $display("[edge %0d] phase whole_core_reset: a request waiting under WHOLE, then a core reset", edge_count);
+    write_control(0, 32'h0000_0000, 1'b1);
+    write_control(1, 32'h0000_0004, 1'b1);
+    p[0] = make_picture(0, 64, 136, "whole_abandoned0", next_parity(0));
+    p[1] = make_picture(1, 64, 136, "whole_abandoned1", next_parity(1));
+    parity = p[1].parity;
+    program_geometry(p[0]);
+    program_geometry(p[1]);
+    start_picture(p[0], 0);
+    wait_started(0);
+    start_picture(p[1], 0);
+    wait_started(1);
+    wait_counter(0, 56);
+    held = whole_held;
+    gate_issue(1, parity, 40, 0, -1, 0);
+    wait_results(0, tracker[0].results_checked + 300);
+    if (gate_command_done || whole_held == held)
+      fail("whole_core_reset: the request did not wait for the earlier picture before the reset");
+    pulse_core_reset();
+
+    // Read CONTROL of slot 1 in the first port cycle after the reset, which the port keeps
+    @(negedge pclk);
+    access_at_once(1'b0, GEOMETRY_BASE + 8 + CONTROL_OFFSET, 32'h0, ACCESS_EDGES);
+    if (at_once_data !== control_model[1])
+      fail($sformatf("CONTROL of slot 1 reads %h in the first cycle after the core reset, expected %h", at_once_data, control_model[1]));
+    wait_core_ready();
+    csr_write_word(STATUS_ADDRESS, 32'h0000_0700);
+    core_sync();
+    idle_offer[0] = 0;
+    idle_offer[1] = 0;
+    core_wait(100);
+    $display("[edge %0d] whole_core_reset: the request is still up, with no start since the reset", edge_count);
+    if (gate_command_done)
+      fail("whole_core_reset: granted with no start since the core reset");
+
+    // Start slot 0 alone, which grants nothing to slot 1, then slot 1 with WHOLE copied again
+    p[0] = make_picture(0, 64, 136, "whole_after_reset0", next_parity(0));
+    program_geometry(p[0]);
+    start_picture(p[0], 0);
+    wait_counter(0, 56);
+    if (gate_command_done)
+      fail("whole_core_reset: granted slot 1, which has not started since the core reset");
+    p[1] = make_picture(1, 32, 72, "whole_after_reset1", parity);
+    program_geometry(p[1]);
+    held = whole_held;
+    start_picture(p[1], 0);
+    gate_wait();
+    expect_grant_after_end(0, held, "whole_core_reset");
+    wait_picture(1);
   endtask
 
   // Pulse prst_n alone
@@ -1700,6 +2089,8 @@
   endtask
 
   // Drive an access in the first port cycle, and check the edges to the ack
+  logic [31:0] at_once_data;
+
   task automatic access_at_once(input bit write, input int address, input logic [31:0] data, input int earliest);
     int edges;
     csr_lock = 1;
@@ -1712,6 +2103,7 @@
       @(negedge pclk);
       edges++;
     end while (csr_ack !== 1'b1 && edges < 100);
+    at_once_data = csr_rdata;
     $display("[edge %0d] first access, to %h, acknowledged %0d edges after the release", edge_count, address, edges);
     if (edges < earliest)
       fail($sformatf("access to %h acknowledged %0d pclk edges after the reset, expected %0d or more", address, edges, earliest));
@@ -1789,6 +2181,45 @@
     start_picture(p[1], 0);
     wait_picture(0);
     wait_picture(1);
+    port_reset_whole();
+  endtask
+
+  // Reset the port while a request of the later slot waits under WHOLE
+  task automatic port_reset_whole();
+    picture_reference p[2];
+    int held;
+    wait_both_idle();
+    $display("[edge %0d] phase whole_port_reset: a request waiting under WHOLE, then a port reset", edge_count);
+    write_control(0, 32'h0000_0000, 1'b1);
+    write_control(1, 32'h0000_0004, 1'b1);
+    p[0] = make_picture(0, 64, 136, "whole_port_reset0", next_parity(0));
+    p[1] = make_picture(1, 64, 136, "whole_port_reset1", next_parity(1));
+    program_geometry(p[0]);
+    program_geometry(p[1]);
+    start_picture(p[0], 0);
+    wait_started(0);
+    start_picture(p[1], 0);
+    wait_started(1);
+    wait_counter(0, 56);
+    held = whole_held;
+    gate_issue(1, p[1].parity, 40, 0, -1, 0);
+    core_wait(50);
+    pulse_port_reset();
+
+    // Read CONTROL of busy slot 1 in the first cycle after the reset, then try to set WHOLE again
+    access_at_once(1'b0, GEOMETRY_BASE + 8 + CONTROL_OFFSET, 32'h0, PORT_RESET_ACK_EDGES);
+    if (at_once_data !== 32'h0)
+      fail($sformatf("CONTROL of slot 1 reads %h in the first cycle after the port reset, expected 0", at_once_data));
+    write_control(1, 32'h0000_0004, 1'b0);
+    expect_status(32'h0000_0107, 32'h0000_0107, "a CONTROL write of WHOLE to busy slot 1 after the port reset");
+    check_control(1, "a refused CONTROL write after the port reset");
+    csr_write_word(STATUS_ADDRESS, 32'h0000_0100);
+    $display("[edge %0d] whole_port_reset: CONTROL reads 0 in the port, the request still waits", edge_count);
+    if (gate_command_done)
+      fail("whole_port_reset: granted while the earlier picture runs, after the port reset");
+    gate_wait();
+    expect_grant_after_end(0, held, "whole_port_reset");
+    wait_picture(1);
   endtask
 
   // Hold the Python model's cases
