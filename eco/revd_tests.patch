diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -53,7 +53,8 @@
     "top": "celle_alf_tb",
     "files": [
       "tb/celle_alf_reference.sv",
-      "tb/celle_alf_tb.sv"
+      "tb/celle_alf_tb.sv",
+      "tb/reset_access_tb.sv"
     ],
     "inc": [],
     "data": [
diff -ruN a/tb/macro_clock_checks.sv b/tb/macro_clock_checks.sv
--- a/tb/macro_clock_checks.sv
+++ b/tb/macro_clock_checks.sv
@@ -0,0 +1,200 @@
+// Gated macro clock checks
+
+// Copies of the free-running clocks, the scan enable and the resets, taken at the pins of celle_alf
+package macro_clocks;
+  logic core_clk = 1'b0;
+  logic port_clk = 1'b0;
+  logic scan_en = 1'b0;
+  logic core_rst_n = 1'b1;
+  logic port_rst_n = 1'b1;
+  int   core_edges = 0;
+  int   port_edges = 0;
+endpackage
+
+module macro_clock_pins (
+  input logic clk,
+  input logic pclk,
+  input logic scan_en,
+  input logic rst_n,
+  input logic prst_n
+);
+
+  always @(clk)
+    macro_clocks::core_clk = clk;
+
+  always @(pclk)
+    macro_clocks::port_clk = pclk;
+
+  always @(scan_en)
+    macro_clocks::scan_en = scan_en;
+
+  always @(rst_n)
+    macro_clocks::core_rst_n = rst_n;
+
+  always @(prst_n)
+    macro_clocks::port_rst_n = prst_n;
+
+  always @(posedge clk)
+    macro_clocks::core_edges++;
+
+  always @(posedge pclk)
+    macro_clocks::port_edges++;
+
+endmodule
+
+// Check one gated macro port against its free-running clock. In every free cycle with scan_en low,
+// the gated clock must rise exactly once, at the free edge, when the enable was high before that
+// edge, and never when it was low. Cycles are judged only after the domain's reset has acted, because
+// gate-level runs start from random states.
+module gated_clock_check #(
+  parameter bit PORT_CLOCK = 1'b0,
+  parameter string PORT_NAME = "clk"
+) (
+  input logic gated_clk,
+  input logic enable
+);
+
+  logic free_clk;
+  logic reset_n;
+  int   free_edges;
+
+  assign free_clk = PORT_CLOCK ? macro_clocks::port_clk : macro_clocks::core_clk;
+  assign reset_n = PORT_CLOCK ? macro_clocks::port_rst_n : macro_clocks::core_rst_n;
+  assign free_edges = PORT_CLOCK ? macro_clocks::port_edges : macro_clocks::core_edges;
+
+  // Keep the enable's value from before the current time step, since the free edge and the
+  // registers that it clocks share that step.
+  logic enable_settled = 1'bx;
+  logic enable_step_start = 1'bx;
+  realtime enable_change_time = 0.0;
+
+  always @(enable) begin
+    if ($realtime != enable_change_time) begin
+      enable_step_start = enable_settled;
+      enable_change_time = $realtime;
+    end
+    enable_settled = enable;
+  end
+
+  string name = $sformatf("%m");
+
+  // Wait for three free edges in reset before judging
+  int  reset_edges = 0;
+  bit  armed = 1'b0;
+  realtime edge_time = 0.0;
+  logic expected = 1'bx;
+  logic scan_before = 1'bx;
+  int  rises = 0;
+  int  pending_rises = 0;
+  realtime pending_time = 0.0;
+  int  accesses = 0;
+  int  core_release_edge = -1;
+  int  port_release_edge = -1;
+
+  // Take the enable at each free edge, and any gated rise already seen in this time step
+  always @(posedge free_clk) begin
+    if (reset_n === 1'b0 && reset_edges < 3)
+      reset_edges++;
+    edge_time = $realtime;
+    expected = (enable_change_time == $realtime) ? enable_step_start : enable_settled;
+    rises = 0;
+    if (pending_rises > 0 && pending_time == $realtime) begin
+      rises = pending_rises;
+      pending_rises = 0;
+    end
+  end
+
+  // Count gated rises, at the free edge or away from it
+  always @(posedge gated_clk) begin
+    if (gated_clk === 1'b1) begin
+      if ($realtime == edge_time) begin
+        rises++;
+      end else begin
+        if (armed && pending_rises > 0 && pending_time != $realtime && scan_before === 1'b0)
+          celle_alf_reference::fail($sformatf("%m: gated %s clock rose at %0.3f ns, away from every free edge",
+                                              PORT_NAME, pending_time));
+        if (pending_time != $realtime)
+          pending_rises = 0;
+        pending_time = $realtime;
+        pending_rises++;
+      end
+    end
+  end
+
+  // Judge the cycle in the middle of the free clock's period. In shift every gate passes every edge.
+  int shift_cycles = 0;
+
+  always @(negedge free_clk) begin
+    if (armed && scan_before === 1'b0 && macro_clocks::scan_en === 1'b0) begin
+      if (pending_rises > 0)
+        celle_alf_reference::fail($sformatf("%m: gated %s clock rose at %0.3f ns, away from every free edge",
+                                            PORT_NAME, pending_time));
+      if (expected === 1'b1 && rises != 1)
+        celle_alf_reference::fail($sformatf("%m: access at the %s edge at %0.3f ns got %0d gated edges, expected 1",
+                                            PORT_NAME, edge_time, rises));
+      if (expected === 1'b0 && rises != 0)
+        celle_alf_reference::fail($sformatf("%m: %0d gated %s edges at %0.3f ns without an access",
+                                            rises, PORT_NAME, edge_time));
+      if (expected === 1'b1) begin
+        accesses++;
+        report_first_access();
+      end
+    end else if (armed && scan_before === 1'b1 && macro_clocks::scan_en === 1'b1) begin
+      shift_cycles++;
+      if (pending_rises > 0)
+        celle_alf_reference::fail($sformatf("%m: gated %s clock rose at %0.3f ns in shift, away from every free edge",
+                                            PORT_NAME, pending_time));
+      if (rises != 1)
+        celle_alf_reference::fail($sformatf("%m: shift cycle at the %s edge at %0.3f ns got %0d gated edges, expected 1",
+                                            PORT_NAME, edge_time, rises));
+    end
+    if (scan_before === 1'b1 && macro_clocks::scan_en === 1'b0)
+      $display("[%s edge %0d] %s: %0d shift cycles checked", PORT_NAME, free_edges, name, shift_cycles);
+    pending_rises = 0;
+    scan_before = macro_clocks::scan_en;
+    if (reset_edges >= 3)
+      armed = 1'b1;
+  end
+
+  // Print the first access after each reset's release
+  always @(posedge macro_clocks::core_rst_n)
+    core_release_edge = free_edges;
+
+  always @(posedge macro_clocks::port_rst_n)
+    port_release_edge = free_edges;
+
+  function automatic void report_first_access();
+    if (core_release_edge >= 0)
+      $display("[%s edge %0d] %s: first access, %0d edges after the core reset's release, %0d accesses checked",
+               PORT_NAME, free_edges, name, free_edges - core_release_edge, accesses);
+    if (port_release_edge >= 0)
+      $display("[%s edge %0d] %s: first access, %0d edges after the port reset's release, %0d accesses checked",
+               PORT_NAME, free_edges, name, free_edges - port_release_edge, accesses);
+    core_release_edge = -1;
+    port_release_edge = -1;
+  endfunction
+
+endmodule
+
+bind celle_alf macro_clock_pins u_macro_clock_pins (
+  .clk(clk),
+  .pclk(pclk),
+  .scan_en(scan_en),
+  .rst_n(rst_n),
+  .prst_n(prst_n)
+);
+
+bind fakeram7_256x256 gated_clock_check #(.PORT_CLOCK(1'b0), .PORT_NAME("clk")) u_clock_check (
+  .gated_clk(clk),
+  .enable(ce_in)
+);
+
+bind fakeregfile_128x64 gated_clock_check #(.PORT_CLOCK(1'b0), .PORT_NAME("clk")) u_read_clock_check (
+  .gated_clk(rclk),
+  .enable(ren_in)
+);
+
+bind fakeregfile_128x64 gated_clock_check #(.PORT_CLOCK(1'b1), .PORT_NAME("pclk")) u_write_clock_check (
+  .gated_clk(wclk),
+  .enable(wen_in)
+);
diff -ruN a/tb/reset_access_tb.sv b/tb/reset_access_tb.sv
--- a/tb/reset_access_tb.sv
+++ b/tb/reset_access_tb.sv
@@ -0,0 +1,425 @@
+// Reset and first access testbench
+module celle_alf_reset_tb;
+  import celle_alf_reference::*;
+
+  localparam int WATCHDOG_EDGES = 60000;
+  localparam int STATUS_ADDRESS = 'h110;
+  localparam int GEOMETRY_BASE = 'h100;
+
+  // An access driven at once after a port reset waits two pclk edges for the reset synchronizer,
+  // three for the busy view to refill and two for the access itself.
+  localparam int ACCESS_EDGES = 3;
+  localparam int PORT_RESET_ACK_EDGES = 7;
+
+  real period_ns;
+  random_source source;
+
+  logic clk;
+  logic pclk;
+  logic rst_n;
+  logic prst_n;
+
+  logic [1:0]       in_valid;
+  logic [1:0]       in_ready;
+  logic [1:0][19:0] in_data;
+  logic [1:0][2:0]  in_sao_mode;
+  logic [1:0][4:0]  in_sao_band;
+  logic [1:0][23:0] in_sao_offset;
+  logic [1:0]       in_alf_on;
+  logic [1:0]       in_first;
+  logic [1:0]       out_valid;
+  logic [1:0][19:0] out_data;
+  logic [1:0]       out_band_end;
+  logic [1:0]       out_picture_end;
+  logic             gate_grant;
+  logic [12:0]      gate_final0;
+  logic [12:0]      gate_final1;
+  logic             csr_req;
+  logic             csr_write;
+  logic [9:0]       csr_addr;
+  logic [31:0]      csr_wdata;
+  logic             csr_ack;
+  logic [31:0]      csr_rdata;
+  logic             scan_en;
+  logic [16:0]      scan_in;
+  logic [16:0]      scan_out;
+
+  celle_alf dut (
+    .clk              (clk),
+    .rst_n            (rst_n),
+    .pclk             (pclk),
+    .prst_n           (prst_n),
+    .in0_valid        (in_valid[0]),
+    .in0_ready        (in_ready[0]),
+    .in0_data         (in_data[0]),
+    .in0_sao_mode     (in_sao_mode[0]),
+    .in0_sao_band     (in_sao_band[0]),
+    .in0_sao_offset   (in_sao_offset[0]),
+    .in0_alf_on       (in_alf_on[0]),
+    .in0_first        (in_first[0]),
+    .in1_valid        (in_valid[1]),
+    .in1_ready        (in_ready[1]),
+    .in1_data         (in_data[1]),
+    .in1_sao_mode     (in_sao_mode[1]),
+    .in1_sao_band     (in_sao_band[1]),
+    .in1_sao_offset   (in_sao_offset[1]),
+    .in1_alf_on       (in_alf_on[1]),
+    .in1_first        (in_first[1]),
+    .out0_valid       (out_valid[0]),
+    .out0_ready       (1'b1),
+    .out0_data        (out_data[0]),
+    .out0_band_end    (out_band_end[0]),
+    .out0_picture_end (out_picture_end[0]),
+    .out1_valid       (out_valid[1]),
+    .out1_ready       (1'b1),
+    .out1_data        (out_data[1]),
+    .out1_band_end    (out_band_end[1]),
+    .out1_picture_end (out_picture_end[1]),
+    .gate_req         (1'b0),
+    .gate_slot        (1'b0),
+    .gate_parity      (1'b0),
+    .gate_row         (13'd0),
+    .gate_grant       (gate_grant),
+    .gate_final0      (gate_final0),
+    .gate_final1      (gate_final1),
+    .csr_req          (csr_req),
+    .csr_write        (csr_write),
+    .csr_addr         (csr_addr),
+    .csr_wdata        (csr_wdata),
+    .csr_ack          (csr_ack),
+    .csr_rdata        (csr_rdata),
+    .scan_en          (scan_en),
+    .scan_in          (scan_in),
+    .scan_out         (scan_out)
+  );
+
+  // Core clock from +period_ns, register port clock at 4 ns
+  initial begin
+    int total_ps;
+    period_ns = 0.889;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
+    clk = 1'b0;
+    forever begin
+      #((total_ps / 2) * 0.001);
+      clk = 1'b1;
+      #((total_ps - total_ps / 2) * 0.001);
+      clk = 1'b0;
+    end
+  end
+
+  initial begin
+    pclk = 1'b0;
+    #1.3;
+    forever begin
+      #2.0;
+      pclk = 1'b1;
+      #2.0;
+      pclk = 1'b0;
+    end
+  end
+
+  // Pictures in flight, one a slot
+  picture_reference picture[2];
+  bit running[2] = '{0, 0};
+  bit done[2] = '{0, 0};
+  int next_input[2] = '{0, 0};
+  int next_result[2] = '{0, 0};
+  bit offer_taken[2] = '{0, 0};
+  int edge_count = 0;
+
+  always @(posedge clk) begin
+    edge_count++;
+    if (edge_count > WATCHDOG_EDGES) begin
+      fail($sformatf("watchdog: %0d edges passed", WATCHDOG_EDGES));
+      finish_run();
+    end
+  end
+
+  // Offer each running slot's inputs and check its results. Both only change at the rising edge, so
+  // what the falling edge sees is what the next rising edge takes.
+  always @(negedge clk) begin
+    for (int s = 0; s < 2; s++) begin
+      if (offer_taken[s])
+        next_input[s]++;
+      offer_taken[s] = 0;
+      in_valid[s] = 1'b0;
+      if (running[s] && rst_n) begin
+        if (next_input[s] < picture[s].inputs.size()) begin
+          input_transfer_t item;
+          item = picture[s].inputs[next_input[s]];
+          in_valid[s] = 1'b1;
+          in_data[s] = item.data;
+          in_sao_mode[s] = item.sao_mode;
+          in_sao_band[s] = item.sao_band;
+          in_sao_offset[s] = item.sao_offset;
+          in_alf_on[s] = item.alf_on;
+          in_first[s] = item.first;
+          offer_taken[s] = in_ready[s] === 1'b1;
+        end
+        if (out_valid[s] === 1'b1)
+          check_result(s);
+      end
+    end
+  end
+
+  function automatic void check_result(int s);
+    result_t want;
+    if (next_result[s] >= picture[s].results.size()) begin
+      fail($sformatf("slot %0d: result after the last of %s", s, picture[s].name));
+      return;
+    end
+    want = picture[s].results[next_result[s]];
+    if (out_data[s] !== want.data || out_band_end[s] !== want.band_end || out_picture_end[s] !== want.picture_end)
+      fail($sformatf("slot %0d: result %0d of %s is %h be%b pe%b, expected %h be%b pe%b", s, next_result[s],
+                     picture[s].name, out_data[s], out_band_end[s], out_picture_end[s], want.data, want.band_end,
+                     want.picture_end));
+    next_result[s]++;
+    if (want.picture_end) begin
+      $display("[edge %0d] slot %0d: picture %s done, %0d results", edge_count + 1, s, picture[s].name, next_result[s]);
+      running[s] = 0;
+      done[s] = 1;
+    end
+  endfunction
+
+  // Register port access, driven on the falling edge
+  int access_edges;
+
+  task automatic csr_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] read_data);
+    csr_write = write;
+    csr_addr = 10'(address);
+    csr_wdata = data;
+    csr_req = 1'b1;
+    access_edges = 0;
+    do begin
+      @(negedge pclk);
+      access_edges++;
+    end while (csr_ack !== 1'b1 && access_edges < 100);
+    read_data = csr_rdata;
+    if (csr_ack !== 1'b1)
+      fail($sformatf("access to %h not acknowledged", address));
+    csr_req = 1'b0;
+    do
+      @(negedge pclk);
+    while (csr_ack !== 1'b0);
+  endtask
+
+  task automatic csr_write_word(input int address, input logic [31:0] data);
+    logic [31:0] unused;
+    csr_access(1'b1, address, data, unused);
+  endtask
+
+  task automatic read_status(output logic [31:0] status);
+    csr_access(1'b0, STATUS_ADDRESS, 32'h0, status);
+  endtask
+
+  // Write one COEF half of a picture's set
+  function automatic logic [31:0] coef_half(picture_reference p, int set, int half);
+    logic [31:0] word;
+    word = '0;
+    for (int j = 0; j < 4; j++)
+      if (half < 2)
+        word[8 * j +: 8] = 8'(p.coef[set][4 * half + j]);
+    if (half == 2)
+      word = {24'h0, 8'(p.coef[set][8])};
+    return word;
+  endfunction
+
+  function automatic int coef_address(picture_reference p, int set, int half);
+    return 4 * (SETS_PER_SLOT * p.slot + set) + half;
+  endfunction
+
+  task automatic write_coefficients(picture_reference p);
+    for (int k = 0; k < SETS_PER_SLOT; k++)
+      for (int h = 0; h < 3; h++)
+        csr_write_word(coef_address(p, k, h), coef_half(p, k, h));
+  endtask
+
+  task automatic write_geometry(picture_reference p);
+    int base;
+    base = GEOMETRY_BASE + 8 * p.slot;
+    csr_write_word(base, 32'(p.width));
+    csr_write_word(base + 1, 32'(p.height));
+    csr_write_word(base + 2, {7'h0, 9'(p.owned_last), 7'h0, 9'(p.owned_first)});
+    csr_write_word(base + 3, {10'h0, 6'(p.bound_x[2]), 2'h0, 6'(p.bound_x[1]), 2'h0, 6'(p.bound_x[0])});
+    csr_write_word(base + 4, {9'h0, 7'(p.bound_y[2]), 1'h0, 7'(p.bound_y[1]), 1'h0, 7'(p.bound_y[0])});
+    csr_write_word(base + 6, 32'h0);
+  endtask
+
+  task automatic start(picture_reference p);
+    @(negedge clk);
+    picture[p.slot] = p;
+    next_input[p.slot] = 0;
+    next_result[p.slot] = 0;
+    done[p.slot] = 0;
+    running[p.slot] = 1;
+    csr_write_word(GEOMETRY_BASE + 8 * p.slot + 5, {30'h0, 1'(p.parity), 1'b1});
+    $display("[edge %0d] slot %0d: started %s, %0dx%0d, %0d results", edge_count, p.slot, p.name, p.width, p.height,
+             p.results.size());
+  endtask
+
+  function automatic picture_reference make_picture(int s, int width, int height, string name);
+    picture_reference p;
+    int kinds[$];
+    p = new(s, width, height, name);
+    kinds = '{0, 1, 2, 3, 4, 5, 6};
+    p.fill_ctu_regions(source, kinds);
+    p.fill_ctu_params(source, 80, 20);
+    p.fill_coefficients(source, -1);
+    p.bound_x = '{1, 2, 63};
+    p.bound_y = '{1, 127, 127};
+    return p;
+  endfunction
+
+  task automatic wait_core_ready();
+    logic [31:0] status;
+    do
+      read_status(status);
+    while (!status[2]);
+  endtask
+
+  // Reset the port with a COEF write in flight, from OFFSET falling pclk edges after its request
+  task automatic port_reset_in_write(picture_reference p, int set, int half, int offset);
+    csr_write = 1'b1;
+    csr_addr = 10'(coef_address(p, set, half));
+    csr_wdata = coef_half(p, set, half);
+    csr_req = 1'b1;
+    repeat (offset)
+      @(negedge pclk);
+    prst_n = 1'b0;
+    $display("[edge %0d] port reset asserted %0d pclk edges into a COEF write", edge_count, offset);
+    repeat (2)
+      @(negedge pclk);
+    csr_req = 1'b0;
+    repeat (3)
+      @(negedge pclk);
+    prst_n = 1'b1;
+    $display("[edge %0d] port reset released", edge_count);
+  endtask
+
+  // Write the next COEF half in the first pclk cycle after a reset
+  task automatic write_at_once(picture_reference p, int set, int half, int earliest, string after);
+    logic [31:0] unused;
+    csr_access(1'b1, coef_address(p, set, half), coef_half(p, set, half), unused);
+    $display("[edge %0d] COEF write to %h in the first pclk cycle after the %s, acknowledged %0d edges after the release",
+             edge_count, coef_address(p, set, half), after, access_edges);
+    if (access_edges < earliest)
+      fail($sformatf("COEF write acknowledged %0d pclk edges after the %s, expected %0d or more", access_edges, after,
+                     earliest));
+    if (access_edges > earliest + 1)
+      fail($sformatf("COEF write acknowledged %0d pclk edges after the %s, expected %0d", access_edges, after,
+                     earliest));
+  endtask
+
+  task automatic finish_run();
+    $display("FIGURE cycles %0d", edge_count);
+    if (error_count == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL: %0d errors in run reset_access", error_count);
+    $finish;
+  endtask
+
+  initial begin
+    logic [31:0] status;
+    picture_reference through;
+    picture_reference after[2];
+    int seed;
+
+    seed = 1;
+    void'($value$plusargs("seed=%d", seed));
+    source = new(seed);
+    in_valid = '0;
+    in_data = '0;
+    in_sao_mode = '0;
+    in_sao_band = '0;
+    in_sao_offset = '0;
+    in_alf_on = '0;
+    in_first = '0;
+    csr_req = 1'b0;
+    csr_write = 1'b0;
+    csr_addr = '0;
+    csr_wdata = '0;
+    scan_en = 1'b0;
+    scan_in = '0;
+    $display("run reset_access, seed %0d, clk period %0.3f ns", seed, period_ns);
+
+    // Shift for 40 core cycles with both domains in reset, which opens every clock gate, then reset
+    // both again. Scan flops take zeros, and the memories' contents are rewritten before use.
+    rst_n = 1'b0;
+    prst_n = 1'b0;
+    #10;
+    @(negedge clk);
+    scan_en = 1'b1;
+    repeat (40)
+      @(negedge clk);
+    scan_en = 1'b0;
+    $display("[edge %0d] shift ended", edge_count);
+    #40;
+    @(negedge pclk);
+    prst_n = 1'b1;
+    #7.3;
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_core_ready();
+    csr_write_word(STATUS_ADDRESS, 32'h0000_0700);
+
+    // Run slot 1 as traffic for the core's macros
+    through = make_picture(1, 128, 136, "through_resets");
+    through.build();
+    write_coefficients(through);
+    write_geometry(through);
+    start(through);
+
+    // Load slot 0's sets. Then spoil one half before each port reset, which comes at a different point
+    // of a COEF write each time, and write that half again in the first pclk cycle after the reset.
+    after[0] = make_picture(0, 64, 136, "after_resets0");
+    after[0].build();
+    write_coefficients(after[0]);
+    for (int offset = 0; offset < 5; offset++) begin
+      int set;
+      int half;
+      set = offset < 3 ? 0 : 4;
+      half = offset % 3;
+      csr_write_word(coef_address(after[0], set, half), ~coef_half(after[0], set, half));
+      port_reset_in_write(after[0], 17, 3, offset);
+      write_at_once(after[0], set, half, PORT_RESET_ACK_EDGES, "port reset");
+    end
+    if (!running[1])
+      fail("slot 1 ended before the core reset");
+
+    // Reset the core alone while slot 1 runs, and write spoiled halves of slot 0 during and right after it
+    for (int half = 0; half < 3; half++)
+      csr_write_word(coef_address(after[0], 16 + half / 2, half % 2), ~coef_half(after[0], 16 + half / 2, half % 2));
+    @(negedge clk);
+    rst_n = 1'b0;
+    running[1] = 0;
+    $display("[edge %0d] core reset asserted, slot 1 at %0d of %0d results", edge_count, next_result[1],
+             through.results.size());
+    csr_write_word(coef_address(after[0], 16, 1), coef_half(after[0], 16, 1));
+    repeat (30)
+      @(negedge clk);
+    rst_n = 1'b1;
+    $display("[edge %0d] core reset released", edge_count);
+    @(negedge pclk);
+    write_at_once(after[0], 16, 0, ACCESS_EDGES, "core reset");
+    csr_write_word(coef_address(after[0], 17, 0), coef_half(after[0], 17, 0));
+
+    // Start both slots as soon as the core is ready, slot 1 with the sets that it kept
+    wait_core_ready();
+    csr_write_word(STATUS_ADDRESS, 32'h0000_0700);
+    write_geometry(after[0]);
+    start(after[0]);
+    after[1] = make_picture(1, 64, 72, "after_resets1");
+    after[1].coef = through.coef;
+    after[1].build();
+    write_geometry(after[1]);
+    start(after[1]);
+    wait (done[0] && done[1]);
+    read_status(status);
+    if (status[10:8] != 3'b000)
+      fail($sformatf("error bits set at the end (STATUS %h)", status));
+    finish_run();
+  end
+
+endmodule
