// Celle-ALF testbench
module celle_alf_tb;
  import celle_alf_reference::*;

  localparam int WATCHDOG_EDGES = 150000;
  localparam int STALL_EDGES = 6000;
  localparam int ERROR_LIMIT = 20;
  localparam int NEVER = 32'h7fff_ffff;

  // Six refused edges after a set release push the row read of slot 3 onto the record read, nine edges after the release
  localparam int REFUSAL_BURST = 6;

  localparam int STATUS_ADDRESS = 'h110;
  localparam int GEOMETRY_BASE = 'h100;
  localparam int START_OFFSET = 5;
  localparam logic [31:0] GEOMETRY_MASK[5] = '{32'h0000_0fff, 32'h0000_1fff, 32'h01ff_01ff, 32'h003f_3f3f, 32'h007f_7f7f};

  // Run options
  string test_name;
  int seed;
  real period_ns;
  random_source source;
  random_source drive_source[2];

  // Clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic prst_n;

  // Pins
  logic [1:0]       in_valid;
  logic [1:0]       in_ready;
  logic [1:0][19:0] in_data;
  logic [1:0][2:0]  in_sao_mode;
  logic [1:0][4:0]  in_sao_band;
  logic [1:0][23:0] in_sao_offset;
  logic [1:0]       in_alf_on;
  logic [1:0]       in_first;
  logic [1:0]       out_valid;
  logic [1:0]       out_ready;
  logic [1:0][19:0] out_data;
  logic [1:0]       out_band_end;
  logic [1:0]       out_picture_end;
  logic             gate_req;
  logic             gate_slot;
  logic             gate_parity;
  logic [12:0]      gate_row;
  logic             gate_grant;
  logic [12:0]      gate_final0;
  logic [12:0]      gate_final1;
  logic             csr_req;
  logic             csr_write;
  logic [9:0]       csr_addr;
  logic [31:0]      csr_wdata;
  logic             csr_ack;
  logic [31:0]      csr_rdata;
  logic             scan_en;
  logic [16:0]      scan_in;
  logic [16:0]      scan_out;

  celle_alf dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .prst_n           (prst_n),
    .in0_valid        (in_valid[0]),
    .in0_ready        (in_ready[0]),
    .in0_data         (in_data[0]),
    .in0_sao_mode     (in_sao_mode[0]),
    .in0_sao_band     (in_sao_band[0]),
    .in0_sao_offset   (in_sao_offset[0]),
    .in0_alf_on       (in_alf_on[0]),
    .in0_first        (in_first[0]),
    .in1_valid        (in_valid[1]),
    .in1_ready        (in_ready[1]),
    .in1_data         (in_data[1]),
    .in1_sao_mode     (in_sao_mode[1]),
    .in1_sao_band     (in_sao_band[1]),
    .in1_sao_offset   (in_sao_offset[1]),
    .in1_alf_on       (in_alf_on[1]),
    .in1_first        (in_first[1]),
    .out0_valid       (out_valid[0]),
    .out0_ready       (out_ready[0]),
    .out0_data        (out_data[0]),
    .out0_band_end    (out_band_end[0]),
    .out0_picture_end (out_picture_end[0]),
    .out1_valid       (out_valid[1]),
    .out1_ready       (out_ready[1]),
    .out1_data        (out_data[1]),
    .out1_band_end    (out_band_end[1]),
    .out1_picture_end (out_picture_end[1]),
    .gate_req         (gate_req),
    .gate_slot        (gate_slot),
    .gate_parity      (gate_parity),
    .gate_row         (gate_row),
    .gate_grant       (gate_grant),
    .gate_final0      (gate_final0),
    .gate_final1      (gate_final1),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Core clock from +period_ns, register port clock at 4 ns
  initial begin
    int total_ps;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk = 1'b0;
    forever begin
      #((total_ps / 2) * 0.001);
      clk = 1'b1;
      #((total_ps - total_ps / 2) * 0.001);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #1.3;
    forever begin
      #2.0;
      pclk = 1'b1;
      #2.0;
      pclk = 1'b0;
    end
  end

  // Core domain state
  slot_tracker tracker[2];
  int edge_count = 0;
  int watchdog_edges = WATCHDOG_EDGES;
  int reset_edges = 0;
  int release_edges = 0;

  // Track each slot's start (0 idle, 1 requested, 2 running)
  int start_state[2] = '{0, 0};
  int start_low[2] = '{0, 0};
  int start_high[2] = '{NEVER, NEVER};
  int start_parity[2] = '{0, 0};
  bit start_unfolded[2] = '{0, 0};
  int idle_since[2] = '{0, 0};

  // Dependency gate model
  typedef struct packed {
    logic [1:0]       started;
    logic [1:0]       parity;
    logic [1:0]       busy;
    logic [1:0][12:0] counter;
    logic [1:0]       later;
  } gate_state_t;

  gate_state_t gate_now;
  gate_state_t gate_lag1;
  gate_state_t gate_lag2;
  bit gate_armed_lag2 = 1;
  logic [15:0] gate_request_lag1 = '0;
  logic [15:0] gate_request_lag2 = '0;
  int grants_seen = 0;
  int grants_checked = 0;
  int final_lagged = 0;

  // Driver commands
  int gap_percent[2] = '{0, 0};
  int gap_long_percent[2] = '{0, 0};
  int gap_parity[2] = '{-1, -1};
  int gap_left[2] = '{0, 0};
  bit first_noise[2] = '{0, 0};
  bit idle_offer[2] = '{0, 0};
  bit drive_enable[2] = '{0, 0};
  int offered_kind[2] = '{0, 0};
  int offered_index[2] = '{0, 0};
  int ready_random_percent[2] = '{0, 0};
  bit ready_band_hold[2] = '{0, 0};
  bit ready_bottom_hold[2] = '{0, 0};
  bit ready_picture_end_hold[2] = '{0, 0};
  int ready_hold_left[2] = '{0, 0};
  bit band_held[2] = '{0, 0};
  bit bottom_held[2] = '{0, 0};
  int refused_total[2] = '{0, 0};
  bit input_taken[2] = '{0, 0};
  bit input_hold[2] = '{0, 0};
  int refusal_slot[2][$];
  int refuse_first[2] = '{NEVER, NEVER};
  int refuse_last[2] = '{0, 0};

  // Gate request command
  bit gate_command = 0;
  bit gate_command_done = 0;
  bit gate_raised = 0;
  int gate_command_slot = 0;
  int gate_command_parity = 0;
  int gate_command_row = 0;
  int gate_command_hold = 0;
  int gate_command_release = -1;
  int gate_command_release_delay = 0;
  int gate_release_left = -1;
  int gate_hold_left = 0;
  int gate_grant_edge = 0;

  // Register port model
  logic [31:0] store_half[144];
  bit store_written[144];
  logic [31:0] geometry_model[2][5];
  bit csr_lock = 0;

  // Print the pins around a failure with +trace_from=EDGE +trace_edges=N
  int trace_from = -1;
  int trace_edges = 40;

  // Observe every core edge
  always @(posedge clk) begin
    edge_count++;
    if (trace_from >= 0 && edge_count >= trace_from && edge_count < trace_from + trace_edges)
      $display("trace %0d: in v%b r%b f%b | out v%b r%b be%b pe%b | gate req%b s%b p%b row %0d grant %b final %0d %0d",
               edge_count, in_valid, in_ready, in_first, out_valid, out_ready, out_band_end, out_picture_end,
               gate_req, gate_slot, gate_parity, gate_row, gate_grant, gate_final0, gate_final1);
    observe_edge(edge_count);
    if (edge_count > watchdog_edges) begin
      fail($sformatf("watchdog: run %s passed %0d edges", test_name, watchdog_edges));
      finish_run();
    end
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  // Drive the core pins between edges
  always @(negedge clk)
    drive_pins();

  function automatic gate_state_t gate_start(gate_state_t state, int s, int parity);
    state.started[s] = 1'b1;
    state.parity[s] = 1'(parity);
    state.busy[s] = 1'b1;
    state.counter[s] = '0;
    state.later = 2'(s + 1);
    return state;
  endfunction

  function automatic bit gate_rule(gate_state_t state, int s, int parity, int row);
    int other;
    other = 1 - s;
    if (!state.started[s] || int'(state.parity[s]) != parity)
      return 0;
    return int'(state.later) != s + 1 || !state.busy[other] || int'(state.counter[other]) > row;
  endfunction

  // Decide the gate for the state after edge j, over every order of the starts that may have happened
  function automatic void gate_decide(gate_state_t state, int j, int s, int parity, int row, output bit allowed, output bit required);
    allowed = 0;
    required = 1;
    for (int applied0 = 0; applied0 < 2; applied0++)
      for (int applied1 = 0; applied1 < 2; applied1++)
        for (int order = 0; order < 2; order++) begin
          gate_state_t trial;
          bit ok;
          int applied[2];
          applied[0] = applied0;
          applied[1] = applied1;
          ok = 1;
          for (int x = 0; x < 2; x++) begin
            if (applied[x] && !(start_unfolded[x] && j >= start_low[x]))
              ok = 0;
            if (!applied[x] && start_unfolded[x] && j >= start_high[x])
              ok = 0;
          end
          if (order == 1 && !(applied0 && applied1))
            ok = 0;
          if (ok) begin
            bit verdict;
            trial = state;
            if (order == 0) begin
              if (applied0)
                trial = gate_start(trial, 0, start_parity[0]);
              if (applied1)
                trial = gate_start(trial, 1, start_parity[1]);
            end else begin
              trial = gate_start(trial, 1, start_parity[1]);
              trial = gate_start(trial, 0, start_parity[0]);
            end
            verdict = gate_rule(trial, s, parity, row);
            allowed |= verdict;
            required &= verdict;
          end
        end
  endfunction

  function automatic void reset_core_model();
    gate_now = '0;
    gate_lag1 = '0;
    gate_lag2 = '0;
    gate_armed_lag2 = 1;
    gate_request_lag1 = '0;
    gate_request_lag2 = '0;
    for (int s = 0; s < 2; s++) begin
      start_state[s] = 0;
      start_unfolded[s] = 0;
      start_high[s] = NEVER;
      idle_since[s] = edge_count;
      if (tracker[s] != null && tracker[s].picture != null && !tracker[s].done) begin
        $display("[edge %0d] slot %0d: picture %s abandoned by the core reset after %0d of %0d results",
                 edge_count, s, tracker[s].picture.name, tracker[s].results_checked, tracker[s].picture.results.size());
        tracker[s].clear();
      end
    end
  endfunction

  // Check and record everything sampled at edge k
  function automatic void observe_edge(int k);
    bit allowed;
    bit required;
    logic [12:0] final_pin[2];
    final_pin[0] = gate_final0;
    final_pin[1] = gate_final1;

    // Hold the model in reset while the core is
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      for (int s = 0; s < 2; s++)
        tracker[s].record_edge(k, 1'b0);
      if (reset_edges >= 2) begin
        if (in_ready !== 2'b00 || out_valid !== 2'b00 || gate_grant !== 1'b0 || gate_final0 !== '0 || gate_final1 !== '0)
          fail($sformatf("edge %0d: outputs not idle during the core reset (in_ready %b out_valid %b grant %b final %0d %0d)",
                         k, in_ready, out_valid, gate_grant, gate_final0, gate_final1));
      end
      reset_core_model();
      return;
    end
    reset_edges = 0;
    release_edges++;

    // Check the control outputs for unknowns
    if ($isunknown({in_ready, out_valid, gate_grant, gate_final0, gate_final1}))
      fail($sformatf("edge %0d: unknown control output (in_ready %b out_valid %b grant %b final %h %h)",
                     k, in_ready, out_valid, gate_grant, gate_final0, gate_final1));

    // Check the grant decided at edge k-1 against the state after edge k-2
    gate_decide(gate_lag1, k - 2, int'(gate_request_lag2[14]), int'(gate_request_lag2[13]), int'(gate_request_lag2[12:0]), allowed, required);
    allowed &= gate_armed_lag2 & gate_request_lag2[15];
    required &= gate_armed_lag2 & gate_request_lag2[15];
    if (gate_grant === 1'b1) begin
      grants_seen++;
      gate_grant_edge = k;
      if (!allowed)
        fail($sformatf("edge %0d: gate_grant without a registered request whose rule holds (request %b slot %0d parity %0d row %0d, armed %b)",
                       k, gate_request_lag2[15], gate_request_lag2[14], gate_request_lag2[13], gate_request_lag2[12:0], gate_armed_lag2));
    end else if (required) begin
      fail($sformatf("edge %0d: no gate_grant although the rule held for slot %0d parity %0d row %0d (final %0d %0d)",
                     k, gate_request_lag2[14], gate_request_lag2[13], gate_request_lag2[12:0], gate_lag1.counter[0], gate_lag1.counter[1]));
    end
    if (required)
      grants_checked++;
    gate_armed_lag2 = gate_grant === 1'b1 ? 1'b0 : (!gate_request_lag1[15] ? 1'b1 : gate_armed_lag2);
    gate_request_lag2 = gate_request_lag1;
    gate_request_lag1 = {gate_req, gate_slot, gate_parity, gate_row};
    gate_lag2 = gate_lag1;
    gate_lag1 = gate_now;

    for (int s = 0; s < 2; s++) begin
      bit refused;
      bit in_taken;
      bit out_taken;
      slot_tracker t;
      t = tracker[s];
      refused = out_valid[s] && !out_ready[s];
      in_taken = in_valid[s] && in_ready[s];
      out_taken = out_valid[s] && out_ready[s];
      t.record_edge(k, refused);
      if (refused)
        refused_total[s]++;
      input_taken[s] = in_taken;

      // Check the final-row counter, which may show one edge late
      if (final_pin[s] !== gate_lag1.counter[s] && final_pin[s] !== gate_lag2.counter[s]
          && !(start_unfolded[s] && final_pin[s] === '0)) begin
        fail($sformatf("edge %0d: gate_final%0d is %0d, expected %0d", k, s, final_pin[s], gate_lag1.counter[s]));
      end else if (final_pin[s] !== gate_lag1.counter[s]) begin
        final_lagged++;
      end

      // Check in_ready against refusals and idle slots
      if (in_ready[s] && k > 1 && t.refused_at(k - 1))
        fail($sformatf("edge %0d: in%0d_ready high in the cycle after a refused edge", k, s));
      if (in_ready[s] && start_state[s] == 0 && k >= idle_since[s] + 2 && release_edges > 3)
        fail($sformatf("edge %0d: in%0d_ready high while slot %0d is idle", k, s, s));
      if (in_ready[s] && start_state[s] == 1) begin
        if (k - 1 < start_low[s]) begin
          fail($sformatf("edge %0d: in%0d_ready high before the start could reach the core", k, s));
        end else begin
          start_state[s] = 2;
          start_high[s] = k - 1;
          $display("[edge %0d] slot %0d: started, taking input", k, s);
        end
      end

      // Take input transfers
      if (in_taken) begin
        t.last_activity_edge = k;
        if (start_state[s] != 2 || t.picture == null) begin
          fail($sformatf("edge %0d: in%0d transfer taken while slot %0d is idle", k, s, s));
        end else if (offered_kind[s] == 1) begin
          t.junk_taken++;
        end else if (offered_kind[s] == 2) begin
          if (offered_index[s] != t.inputs_taken)
            fail($sformatf("edge %0d: bench offered input %0d, expected %0d", k, offered_index[s], t.inputs_taken));
          t.input_edge[t.inputs_taken] = k;
          if (t.inputs_taken == 0)
            t.first_input_edge = k;
          t.inputs_taken++;
        end
      end
      t.advance(k);
      if (in_taken && offered_kind[s] == 2 && t.picture != null && t.picture.input_slot[t.inputs_taken - 1] >= t.next_slot)
        fail($sformatf("edge %0d: slot %0d took input %0d while its scan was at a slot that needs no input",
                       k, s, t.inputs_taken - 1));

      // Check output transfers in order, with their latency
      if (out_taken) begin
        t.last_activity_edge = k;
        if ($isunknown({out_data[s], out_band_end[s], out_picture_end[s]}))
          fail($sformatf("edge %0d: out%0d transfer with unknown bits", k, s));
        if (t.picture == null || t.done || t.results_checked >= t.picture.results.size()) begin
          fail($sformatf("edge %0d: out%0d transfer that no picture expects (data %h)", k, s, out_data[s]));
        end else begin
          result_t want;
          int taken_edge;
          int latency;
          want = t.picture.results[t.results_checked];
          if (out_data[s] !== want.data || out_band_end[s] !== want.band_end || out_picture_end[s] !== want.picture_end)
            fail($sformatf("edge %0d: slot %0d picture %s transfer %0d (band %0d component %0d pair %0d row %0d): expected data %h band_end %0d picture_end %0d, got %h %0d %0d",
                           k, s, t.picture.name, t.results_checked, want.band, want.component, want.pair, want.row,
                           want.data, want.band_end, want.picture_end, out_data[s], out_band_end[s], out_picture_end[s]));
          if (want.completing_slot >= t.next_slot) begin
            fail($sformatf("edge %0d: slot %0d transfer %0d left before its completing slot %0d was taken",
                           k, s, t.results_checked, want.completing_slot));
          end else begin
            taken_edge = t.slot_edge[want.completing_slot];
            latency = k - taken_edge - t.refused_between(taken_edge, k);
            if (t.latency_value < 0)
              t.latency_value = latency;
            if (latency != LATENCY || latency > LATENCY_LIMIT)
              fail($sformatf("edge %0d: slot %0d transfer %0d (band %0d component %0d pair %0d row %0d) latency %0d, expected %0d",
                             k, s, t.results_checked, want.band, want.component, want.pair, want.row, latency, LATENCY));
            t.latency_results++;
            if (t.refused_between(0, k) > 0 && t.refused_between(taken_edge, k) == 0)
              t.latency_after_refusal++;
          end
          t.results_checked++;
          t.last_output_edge = k;

          // Follow the final-row counter and the slot's busy level
          if (want.band_end) begin
            gate_now.counter[s] = 13'(t.picture.band_end_counter[want.band]);
            band_held[s] = 0;
            $display("[edge %0d] slot %0d: band %0d of %s done, final-row counter %0d", k, s, want.band, t.picture.name,
                     t.picture.band_end_counter[want.band]);
          end
          if (want.picture_end) begin
            gate_now.busy[s] = 1'b0;
            t.done = 1;
            t.pictures_done++;
            start_state[s] = 0;
            idle_since[s] = k;
            bottom_held[s] = 0;
            $display("[edge %0d] slot %0d: picture %s done, %0d transfers, first input at edge %0d", k, s,
                     t.picture.name, t.results_checked, t.first_input_edge);
          end
        end
      end

      // Fold a start into the model once every state that could precede it has been judged
      if (start_unfolded[s] && start_high[s] != NEVER && k - 2 >= start_high[s]) begin
        gate_now = gate_start(gate_now, s, start_parity[s]);
        gate_lag1 = gate_start(gate_lag1, s, start_parity[s]);
        gate_lag2 = gate_start(gate_lag2, s, start_parity[s]);
        start_unfolded[s] = 0;
      end

      // Catch a stalled picture
      if (t.picture != null && !t.done && start_state[s] == 2 && k - t.last_activity_edge > STALL_EDGES
          && ready_hold_left[s] == 0 && !ready_picture_end_hold[s]) begin
        fail($sformatf("edge %0d: slot %0d made no progress for %0d edges (%0d of %0d inputs, %0d of %0d results)",
                       k, s, STALL_EDGES, t.inputs_taken, t.picture.inputs.size(), t.results_checked, t.picture.results.size()));
        t.last_activity_edge = k;
      end
    end
  endfunction

  // Set the inputs, ready and gate pins for the next edge
  function automatic void drive_pins();
    for (int s = 0; s < 2; s++) begin
      slot_tracker t;
      bit ready;
      t = tracker[s];

      // Offer input, junk or a gap
      offered_kind[s] = 0;
      if (t.picture != null && drive_enable[s] && !t.done) begin
        if (input_taken[s]) begin
          input_taken[s] = 0;
          if (drive_source[s].chance(gap_percent[s]))
            gap_left[s] = drive_source[s].chance(gap_long_percent[s]) ? drive_source[s].range(2, 40) : 1;
          if (gap_parity[s] >= 0 && (t.inputs_taken % 2) == gap_parity[s])
            gap_left[s] = 1;
        end
      end
      if (!rst_n || t.picture == null || !drive_enable[s] || t.done) begin
        in_valid[s] = idle_offer[s] && rst_n;
        in_first[s] = 1'b1;
        in_data[s] = 20'(drive_source[s].next());
        in_sao_mode[s] = 3'(drive_source[s].next());
        in_sao_band[s] = 5'(drive_source[s].next());
        in_sao_offset[s] = 24'(drive_source[s].next());
        in_alf_on[s] = 1'(drive_source[s].next());
        if (idle_offer[s] && rst_n)
          offered_kind[s] = 1;
      end else if (input_hold[s]) begin
        in_valid[s] = 1'b0;
        in_data[s] = 'x;
      end else if (gap_left[s] > 0) begin
        gap_left[s]--;
        in_valid[s] = 1'b0;
        in_data[s] = 'x;
      end else if (t.junk_taken < t.junk_wanted) begin
        in_valid[s] = 1'b1;
        in_first[s] = 1'b0;
        in_data[s] = 20'(drive_source[s].next());
        in_sao_mode[s] = 3'(drive_source[s].next());
        in_sao_band[s] = 5'(drive_source[s].next());
        in_sao_offset[s] = 24'(drive_source[s].next());
        in_alf_on[s] = 1'(drive_source[s].next());
        offered_kind[s] = 1;
      end else if (t.inputs_taken < t.picture.inputs.size()) begin
        input_transfer_t item;
        item = t.picture.inputs[t.inputs_taken];
        in_valid[s] = 1'b1;
        in_data[s] = item.data;
        in_sao_mode[s] = item.sao_mode;
        in_sao_band[s] = item.sao_band;
        in_sao_offset[s] = item.sao_offset;
        in_alf_on[s] = item.alf_on;
        in_first[s] = item.first | (first_noise[s] & drive_source[s].chance(20));
        offered_kind[s] = 2;
        offered_index[s] = t.inputs_taken;
      end else begin
        in_valid[s] = 1'b0;
      end

      // Hold ready low at band ends, at the bottom and at random
      ready = 1'b1;
      if (t.picture != null && !t.done && rst_n) begin
        if (ready_band_hold[s] && out_valid[s] && out_band_end[s] && !band_held[s]) begin
          band_held[s] = 1;
          ready_hold_left[s] = drive_source[s].range(3, 60);
        end
        if (ready_bottom_hold[s] && !bottom_held[s] && t.results_checked < t.picture.results.size()) begin
          result_t head;
          head = t.picture.results[t.results_checked];
          if (head.band == t.picture.band_count - 1 && head.row >= t.picture.plane_height(head.component) - 4) begin
            bottom_held[s] = 1;
            ready_hold_left[s] = drive_source[s].range(20, 80);
          end
        end
        if (ready_hold_left[s] > 0) begin
          ready_hold_left[s]--;
          ready = 1'b0;
        end
        if (ready_random_percent[s] > 0 && drive_source[s].chance(ready_random_percent[s]))
          ready = 1'b0;
        if (ready_picture_end_hold[s] && out_valid[s] && out_picture_end[s])
          ready = 1'b0;

        // Refuse a burst of edges after each listed scan slot is taken
        if (refusal_slot[s].size() > 0 && t.next_slot > refusal_slot[s][0]) begin
          refuse_first[s] = t.slot_edge[refusal_slot[s][0]] + 1;
          refuse_last[s] = t.slot_edge[refusal_slot[s][0]] + REFUSAL_BURST;
          void'(refusal_slot[s].pop_front());
        end
        if (edge_count + 1 >= refuse_first[s] && edge_count + 1 <= refuse_last[s])
          ready = 1'b0;
      end
      out_ready[s] = ready;
    end

    // Raise a gate request, hold it until the grant and a little longer
    if (gate_command && !gate_raised) begin
      bit go;
      go = gate_command_release < 0;
      if (gate_command_release >= 0 && out_valid[gate_command_release] && out_picture_end[gate_command_release]
          && ready_picture_end_hold[gate_command_release])
        go = 1;
      if (go) begin
        gate_req = 1'b1;
        gate_slot = 1'(gate_command_slot);
        gate_parity = 1'(gate_command_parity);
        gate_row = 13'(gate_command_row);
        gate_raised = 1;
        gate_hold_left = -1;
        gate_release_left = gate_command_release_delay;
      end
    end else if (gate_command && gate_raised) begin
      if (gate_hold_left < 0 && gate_grant === 1'b1)
        gate_hold_left = gate_command_hold;
      if (gate_hold_left == 0) begin
        gate_req = 1'b0;
        gate_row = 13'(drive_source[0].next());
        gate_command = 0;
        gate_raised = 0;
        gate_command_done = 1;
      end else if (gate_hold_left > 0) begin
        gate_hold_left--;
      end
    end

    // Let the held picture end go, in the cycle of the request or later
    if (gate_command && gate_raised && gate_command_release >= 0 && gate_release_left >= 0) begin
      if (gate_release_left == 0) begin
        ready_picture_end_hold[gate_command_release] = 0;
        out_ready[gate_command_release] = 1'b1;
      end
      gate_release_left--;
    end
  endfunction

  // Serve register port accesses, four-phase on pclk
  bit csr_go = 0;
  bit csr_done = 0;
  bit csr_request_write;
  int csr_request_address;
  logic [31:0] csr_request_data;
  logic [31:0] csr_response;

  initial begin
    forever begin
      int waited;
      while (!csr_go)
        @(negedge pclk);
      @(negedge pclk);
      csr_write = csr_request_write;
      csr_addr = 10'(csr_request_address);
      csr_wdata = csr_request_data;
      csr_req = 1'b1;
      waited = 0;
      do begin
        @(negedge pclk);
        waited++;
        if (csr_ack === 1'b1 && waited <= 2)
          fail($sformatf("csr_ack rose %0d edges after csr_req was sampled", waited - 1));
        if (waited > 500) begin
          fail($sformatf("no csr_ack for the access to %h", csr_request_address));
          break;
        end
      end while (csr_ack !== 1'b1);
      if (csr_request_write === 1'b0 && $isunknown(csr_rdata))
        fail($sformatf("unknown csr_rdata for the read of %h", csr_request_address));
      csr_response = csr_rdata;
      csr_req = 1'b0;
      waited = 0;
      do begin
        @(negedge pclk);
        waited++;
        if (waited > 500) begin
          fail("csr_ack stays high");
          break;
        end
      end while (csr_ack !== 1'b0);
      csr_go = 0;
      csr_done = 1;
    end
  end

  task automatic csr_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] read_data);
    while (csr_go || csr_lock)
      @(negedge pclk);
    csr_lock = 1;
    csr_request_write = write;
    csr_request_address = address;
    csr_request_data = data;
    csr_done = 0;
    csr_go = 1;
    while (!csr_done)
      @(negedge pclk);
    read_data = csr_response;
    csr_lock = 0;
  endtask

  task automatic csr_write_word(input int address, input logic [31:0] data);
    logic [31:0] ignored;
    csr_access(1'b1, address, data, ignored);
  endtask

  task automatic csr_read_word(input int address, output logic [31:0] data);
    csr_access(1'b0, address, 32'h0, data);
  endtask

  task automatic read_status(output logic [31:0] status);
    csr_read_word(STATUS_ADDRESS, status);
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== (value & mask))
      fail($sformatf("STATUS is %h after %s, expected %h under mask %h", status, what, value, mask));
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[2] && polls < 100);
    if (!status[2])
      fail("CORE_READY never rose");
  endtask

  task automatic wait_port_idle(input int s);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[s] && polls < 100);
    if (status[s])
      fail($sformatf("BUSY%0d never fell", s));
  endtask

  // Wait for the core domain, just after an edge
  task automatic core_sync();
    @(posedge clk);
    #0.1;
  endtask

  task automatic core_wait(input int edges);
    repeat (edges)
      @(posedge clk);
    #0.1;
  endtask

  // Write the coefficient sets of a slot, keeping the store model
  task automatic write_coefficients(input int s, input int coef[SETS_PER_SLOT][9], input bit accepted, input int sets_mask);
    for (int k = 0; k < SETS_PER_SLOT; k++) begin
      if (sets_mask[k]) begin
        logic [31:0] half[4];
        half[0] = {8'(coef[k][3]), 8'(coef[k][2]), 8'(coef[k][1]), 8'(coef[k][0])};
        half[1] = {8'(coef[k][7]), 8'(coef[k][6]), 8'(coef[k][5]), 8'(coef[k][4])};
        half[2] = {24'(source.next()), 8'(coef[k][8])};
        half[3] = source.next();
        for (int h = 0; h < 4; h++) begin
          int address;
          address = 4 * (SETS_PER_SLOT * s + k) + h;
          csr_write_word(address, half[h]);
          if (accepted) begin
            store_half[address] = half[h];
            store_written[address] = 1;
          end
        end
      end
    end
  endtask

  // Copy a slot's sets from the store model
  function automatic void snapshot_coefficients(picture_reference p);
    for (int k = 0; k < SETS_PER_SLOT; k++) begin
      int base;
      base = 4 * (SETS_PER_SLOT * p.slot + k);
      for (int h = 0; h < 3; h++)
        if (!store_written[base + h])
          fail($sformatf("bench: set %0d used before it was written", SETS_PER_SLOT * p.slot + k));
      for (int j = 0; j < 4; j++) begin
        p.coef[k][j] = int'($signed(store_half[base][8 * j +: 8]));
        p.coef[k][4 + j] = int'($signed(store_half[base + 1][8 * j +: 8]));
      end
      p.coef[k][8] = int'($signed(store_half[base + 2][7:0]));
    end
  endfunction

  task automatic write_geometry(input picture_reference p, input bit accepted);
    logic [31:0] value[5];
    value[0] = 32'(p.width);
    value[1] = 32'(p.height);
    value[2] = 32'(p.owned_first) | (32'(p.owned_last) << 16);
    value[3] = 32'(p.bound_x[0]) | (32'(p.bound_x[1]) << 8) | (32'(p.bound_x[2]) << 16);
    value[4] = 32'(p.bound_y[0]) | (32'(p.bound_y[1]) << 8) | (32'(p.bound_y[2]) << 16);
    for (int r = 0; r < 5; r++) begin
      csr_write_word(GEOMETRY_BASE + 8 * p.slot + r, value[r]);
      if (accepted)
        geometry_model[p.slot][r] = value[r] & GEOMETRY_MASK[r];
    end
  endtask

  task automatic check_geometry(input int s, input string what);
    for (int r = 0; r < 5; r++) begin
      logic [31:0] value;
      csr_read_word(GEOMETRY_BASE + 8 * s + r, value);
      if (value !== geometry_model[s][r])
        fail($sformatf("register %h reads %h after %s, expected %h", GEOMETRY_BASE + 8 * s + r, value, what, geometry_model[s][r]));
    end
  endtask

  // Load a picture's sets and geometry into an idle slot and build its expected results
  task automatic program_picture(input picture_reference p, input int sets_mask);
    write_coefficients(p.slot, p.coef, 1'b1, sets_mask);
    write_geometry(p, 1'b1);
    snapshot_coefficients(p);
    p.build();
  endtask

  // Start a programmed picture and hand it to the drivers
  task automatic start_picture(input picture_reference p, input int junk);
    int s;
    s = p.slot;
    core_sync();
    tracker[s].assign_picture(p, junk);
    tracker[s].last_activity_edge = edge_count;
    drive_enable[s] = 1;
    start_parity[s] = p.parity;
    start_low[s] = edge_count;
    start_high[s] = NEVER;
    start_state[s] = 1;
    start_unfolded[s] = 1;
    $display("[edge %0d] slot %0d: start %s, %0dx%0d, parity %0d, owned groups %0d to %0d, %0d inputs, %0d results",
             edge_count, s, p.name, p.width, p.height, p.parity, p.owned_first, p.owned_last, p.inputs.size(), p.results.size());
    csr_write_word(GEOMETRY_BASE + 8 * s + START_OFFSET, 32'(1 | (p.parity << 1)));
  endtask

  task automatic wait_picture(input int s);
    while (tracker[s].picture != null && !tracker[s].done)
      @(posedge clk);
    core_sync();
  endtask

  task automatic run_picture(input picture_reference p, input int junk);
    program_picture(p, 18'h3ffff);
    start_picture(p, junk);
  endtask

  // Make a picture with random content, records and coefficients
  function automatic picture_reference make_picture(int s, int width, int height, string name, int parity);
    picture_reference p;
    int kinds[$];
    p = new(s, width, height, name);
    p.parity = parity;
    kinds = '{0, 1, 2, 3, 4, 5, 6};
    p.fill_ctu_regions(source, kinds);
    p.fill_ctu_params(source, 80, 20);
    p.fill_coefficients(source, -1);
    p.bound_x[0] = source.range(0, 4);
    p.bound_x[1] = source.range(0, 4);
    p.bound_x[2] = source.range(0, 63);
    p.bound_y[0] = source.range(0, 3);
    p.bound_y[1] = source.range(0, 3);
    p.bound_y[2] = source.range(0, 127);
    return p;
  endfunction

  // Reset both domains and wait for the port
  task automatic reset_both();
    logic [31:0] status;
    rst_n = 1'b0;
    prst_n = 1'b0;
    #40;
    @(negedge pclk);
    prst_n = 1'b1;
    #7.3;
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    expect_status(32'h0000_0307, 32'h0000_0004, "reset");
    read_status(status);
    $display("[edge %0d] reset done, STATUS %h", edge_count, status);
    csr_write_word(STATUS_ADDRESS, 32'h0000_0700);
    expect_status(32'h0000_0707, 32'h0000_0004, "clearing STATUS after reset");
  endtask

  // Print the figures and the verdict
  task automatic finish_run();
    int latency;
    latency = -1;
    for (int s = 0; s < 2; s++) begin
      if (tracker[s].picture != null && !tracker[s].done)
        fail($sformatf("slot %0d: picture %s unfinished, %0d of %0d results", s, tracker[s].picture.name,
                       tracker[s].results_checked, tracker[s].picture.results.size()));
      if (tracker[s].latency_value >= 0)
        latency = tracker[s].latency_value;
      $display("slot %0d: %0d pictures, %0d results checked for latency, %0d of them after a refusal, %0d refused edges",
               s, tracker[s].pictures_done, tracker[s].latency_results, tracker[s].latency_after_refusal, refused_total[s]);
    end
    $display("gate: %0d grants, %0d decisions required, final-row counters shown one edge late %0d times",
             grants_seen, grants_checked, final_lagged);
    if (latency >= 0)
      $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE cycles %0d", edge_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  // Check csr_ack in and after the port reset
  int port_reset_edges = 0;
  always @(posedge pclk) begin
    if (!prst_n) begin
      port_reset_edges++;
      if (port_reset_edges >= 2 && csr_ack !== 1'b0)
        fail("csr_ack high during the port reset");
    end else begin
      port_reset_edges = 0;
      if ($isunknown(csr_ack))
        fail("unknown csr_ack after the port reset");
    end
  end

  task automatic set_ready_policy(input int s, input int random_percent, input bit band_hold, input bit bottom_hold);
    core_sync();
    ready_random_percent[s] = random_percent;
    ready_band_hold[s] = band_hold;
    ready_bottom_hold[s] = bottom_hold;
  endtask

  task automatic set_gap_policy(input int s, input int percent, input int long_percent, input int parity);
    core_sync();
    gap_percent[s] = percent;
    gap_long_percent[s] = long_percent;
    gap_parity[s] = parity;
  endtask

  // Raise a gate request and leave it to the driver
  task automatic gate_issue(input int s, input int parity, input int row, input int hold, input int release_slot, input int release_delay);
    while (gate_command)
      @(posedge clk);
    core_sync();
    gate_command_slot = s;
    gate_command_parity = parity;
    gate_command_row = row;
    gate_command_hold = hold;
    gate_command_release = release_slot;
    gate_command_release_delay = release_delay;
    gate_command_done = 0;
    gate_command = 1;
    $display("[edge %0d] gate: request for slot %0d, parity %0d, row %0d", edge_count, s, parity, row);
  endtask

  task automatic gate_wait();
    while (!gate_command_done)
      @(posedge clk);
    core_sync();
    $display("[edge %0d] gate: granted at edge %0d", edge_count, gate_grant_edge);
  endtask

  task automatic wait_counter(input int s, input int value);
    while (int'(gate_now.counter[s]) < value)
      @(posedge clk);
    core_sync();
  endtask

  task automatic wait_results(input int s, input int count);
    while (tracker[s].picture == null || (tracker[s].results_checked < count && !tracker[s].done))
      @(posedge clk);
    core_sync();
  endtask

  // Run a sustained workload with ready always high
  task automatic test_workload();
    picture_reference p[2];
    real rate[2];
    real lower;
    p[0] = make_picture(0, 256, 136, "workload0", 0);
    p[1] = make_picture(1, 256, 136, "workload1", 1);
    program_picture(p[0], 18'h3ffff);
    program_picture(p[1], 18'h3ffff);
    start_picture(p[0], 0);
    start_picture(p[1], 0);
    wait_picture(0);
    wait_picture(1);
    lower = 10.0;
    for (int s = 0; s < 2; s++) begin
      rate[s] = 2.0 * tracker[s].results_checked / (tracker[s].last_output_edge - tracker[s].first_input_edge + 1);
      $display("slot %0d: %0d samples in %0d cycles, %0.3f samples per cycle", s, 2 * tracker[s].results_checked,
               tracker[s].last_output_edge - tracker[s].first_input_edge + 1, rate[s]);
      if (rate[s] < lower)
        lower = rate[s];
    end
    $display("FIGURE samples_per_cycle %0.3f", lower);
  endtask

  // Offer input with gaps of one and many cycles, and junk before the first transfer
  task automatic test_gaps();
    picture_reference p[2];
    first_noise[0] = 1;
    set_gap_policy(0, 20, 10, -1);
    set_gap_policy(1, 0, 0, 0);
    p[0] = make_picture(0, 128, 72, "gaps_random", 0);
    p[1] = make_picture(1, 64, 136, "gaps_after_even", 1);
    program_picture(p[0], 18'h3ffff);
    program_picture(p[1], 18'h3ffff);
    start_picture(p[0], 5);
    start_picture(p[1], 0);
    wait_picture(1);
    set_gap_policy(1, 0, 0, 1);
    wait_port_idle(1);
    p[1] = make_picture(1, 96, 72, "gaps_after_odd", 0);
    program_picture(p[1], 18'h0f00f);
    start_picture(p[1], 2);
    wait_picture(0);
    set_gap_policy(0, 50, 0, -1);
    wait_port_idle(0);
    p[0] = make_picture(0, 32, 72, "gaps_single", 1);
    program_picture(p[0], 18'h30001);
    start_picture(p[0], 0);
    wait_picture(0);
    wait_picture(1);
  endtask

  // Hold the writeback off at band ends, at the bottom and at random
  task automatic test_backpressure();
    picture_reference p[2];
    set_ready_policy(0, 10, 1, 1);
    set_ready_policy(1, 35, 0, 1);
    p[0] = make_picture(0, 128, 136, "held_bands", 0);
    p[1] = make_picture(1, 64, 72, "held_random", 1);
    program_picture(p[0], 18'h3ffff);
    program_picture(p[1], 18'h3ffff);
    start_picture(p[0], 0);
    start_picture(p[1], 0);
    wait_picture(1);
    wait_port_idle(1);
    set_ready_policy(1, 0, 0, 0);
    p[1] = make_picture(1, 64, 72, "ready_again", 0);
    program_picture(p[1], 18'h30003);
    start_picture(p[1], 0);
    wait_results(0, 3000);
    set_ready_policy(0, 0, 1, 1);
    wait_picture(0);
    wait_picture(1);
  endtask

  // Cover the widest pictures, heights that are not multiples of 64, narrow pictures and owned groups inside the width
  task automatic test_edges();
    picture_reference p;
    picture_reference wide[2];

    // Fill all three row store macros in both slots, with bit 8 of the pair counts set in slot 0
    watchdog_edges = 2 * WATCHDOG_EDGES;
    wide[0] = make_picture(0, 2040, 66, "wide_2040", 0);
    wide[1] = make_picture(1, 2048, 66, "full_width", 1);
    program_picture(wide[0], 18'h3ffff);
    program_picture(wide[1], 18'h3ffff);
    start_picture(wide[0], 0);
    start_picture(wide[1], 0);
    wait_picture(0);
    wait_picture(1);
    wait_port_idle(0);
    wait_port_idle(1);
    fork
      begin
        p = make_picture(0, 16, 66, "narrow_66", 0);
        run_picture(p, 0);
        wait_picture(0);
        wait_port_idle(0);
        p = make_picture(0, 16, 8, "smallest", 1);
        program_picture(p, 18'h30001);
        start_picture(p, 0);
        wait_picture(0);
        wait_port_idle(0);
        p = make_picture(0, 24, 130, "narrow_130", 0);
        p.owned_first = 1;
        p.owned_last = 4;
        program_picture(p, 18'h3ffff);
        start_picture(p, 0);
        wait_picture(0);
      end
      begin
        picture_reference q;

        // Set bit 8 of the pair counts in slot 1 with a short picture
        q = make_picture(1, 1544, 8, "wide_1544", 0);
        run_picture(q, 0);
        wait_picture(1);
        wait_port_idle(1);
        q = make_picture(1, 64, 130, "owned_3_12", 1);
        q.owned_first = 3;
        q.owned_last = 12;
        run_picture(q, 0);
        wait_picture(1);
        wait_port_idle(1);
        q = make_picture(1, 64, 74, "owned_first_group", 0);
        q.owned_first = 0;
        q.owned_last = 0;
        program_picture(q, 18'h3ffff);
        start_picture(q, 0);
        wait_picture(1);
        wait_port_idle(1);
        q = make_picture(1, 40, 72, "owned_last_group", 1);
        q.owned_first = 9;
        q.owned_last = 9;
        program_picture(q, 18'h3ffff);
        start_picture(q, 0);
        wait_picture(1);
      end
    join
  endtask

  // Give every SAO class extreme offsets, with ALF mostly off so that SAO shows through
  function automatic void sao_records(picture_reference p, int alf_on_percent);
    int index;
    index = source.range(0, 7);
    for (int c = 0; c < 3; c++)
      for (int r = 0; r < p.band_count; r++)
        for (int q = 0; q < p.ctu_columns; q++) begin
          int offsets[4];
          for (int k = 0; k < 4; k++)
            offsets[k] = source.chance(60) ? (source.chance(50) ? -32 : 31) : source.range(-32, 31);
          p.set_ctu(c, r, q, index % 8, source.range(0, 31), offsets, source.chance(alf_on_percent));
          index++;
        end
  endfunction

  task automatic test_sao();
    picture_reference p[2];
    int kinds[$];
    p[0] = make_picture(0, 128, 72, "sao_only", 0);
    kinds = '{0, 3, 4, 5, 6};
    p[0].fill_ctu_regions(source, kinds);
    sao_records(p[0], 0);
    p[1] = make_picture(1, 96, 136, "sao_with_alf", 1);
    sao_records(p[1], 50);
    program_picture(p[0], 18'h3ffff);
    program_picture(p[1], 18'h3ffff);
    start_picture(p[0], 0);
    start_picture(p[1], 0);
    wait_picture(0);
    wait_port_idle(0);
    p[0] = make_picture(0, 64, 72, "sao_band_edges", 1);
    kinds = '{1, 2, 5};
    p[0].fill_ctu_regions(source, kinds);
    sao_records(p[0], 0);
    program_picture(p[0], 18'h30001);
    start_picture(p[0], 0);
    wait_picture(0);
    wait_picture(1);
  endtask

  // Filter with extreme coefficients, a flat bright area and clipping at both ends
  task automatic test_coef();
    picture_reference p[2];
    int clipped_low;
    int clipped_high;
    int flat;
    p[0] = new(0, 128, 72, "coef_regions");
    p[0].bound_x = '{1, 2, 63};
    p[0].bound_y = '{1, 127, 127};
    p[0].fill_coefficients(source, 2);
    for (int j = 0; j < 8; j++) begin
      p[0].coef[0][j] = 2;
      p[0].coef[1][j] = 127;
      p[0].coef[4][j] = -128;
      p[0].coef[16][j] = 2;
    end
    p[0].coef[0][8] = 32;
    p[0].coef[1][8] = 127;
    p[0].coef[4][8] = 127;
    p[0].coef[16][8] = 32;
    for (int c = 0; c < 3; c++)
      for (int r = 0; r < p[0].band_count; r++)
        for (int q = 0; q < p[0].ctu_columns; q++) begin
          int offsets[4];
          offsets = '{0, 0, 0, 0};
          p[0].set_ctu(c, r, q, 0, 0, offsets, 1);
        end
    for (int c = 0; c < 3; c++) begin
      int size;
      size = p[0].ctu_size(c);
      for (int y = 0; y < p[0].plane_height(c); y++)
        for (int x = 0; x < p[0].plane_width(c); x++) begin
          int value;
          if (c == 1 || (y < size && x < size))
            value = 600;
          else if (c == 2)
            value = source.chance(50) ? 1023 : 0;
          else
            value = source.range(0, 1023);
          p[0].sample[p[0].at(c, y, x)] = value;
        end
    end
    p[1] = make_picture(1, 64, 136, "coef_extremes", 1);
    p[1].fill_coefficients(source, 2);
    p[1].fill_ctu_params(source, 100, 50);
    program_picture(p[0], 18'h3ffff);
    program_picture(p[1], 18'h3ffff);
    clipped_low = 0;
    clipped_high = 0;
    flat = 0;
    foreach (p[0].results[i]) begin
      for (int h = 0; h < 2; h++) begin
        logic [9:0] value;
        value = p[0].results[i].data[10 * h +: 10];
        clipped_low += value == 0;
        clipped_high += value == 1023;
        flat += value == 600;
      end
    end
    $display("coef_regions: %0d results at 0, %0d at 1023, %0d at 600", clipped_low, clipped_high, flat);
    if (clipped_low == 0 || clipped_high == 0 || flat < 64 * 60)
      fail("bench: coef_regions does not reach both clips and the flat area");
    start_picture(p[0], 0);
    start_picture(p[1], 0);
    wait_picture(0);
    wait_picture(1);
  endtask

  // Check that moving any region bound to either end changes the expected results
  function automatic void check_region_reach(picture_reference p);
    result_t expected[$];
    expected = p.results;
    for (int axis = 0; axis < 2; axis++)
      for (int i = 0; i < 3; i++)
        for (int end_value = 0; end_value < 2; end_value++) begin
          int kept;
          int changed;
          kept = axis == 0 ? p.bound_x[i] : p.bound_y[i];
          if (axis == 0)
            p.bound_x[i] = end_value == 0 ? 0 : 63;
          else
            p.bound_y[i] = end_value == 0 ? 0 : 127;
          p.build();
          changed = 0;
          foreach (expected[j])
            changed += expected[j].data !== p.results[j].data;
          if (changed == 0)
            fail($sformatf("bench: %s does not show %s bound %0d moved to %0d", p.name, axis == 0 ? "REGION_X" : "REGION_Y", i,
                           axis == 0 ? p.bound_x[i] : p.bound_y[i]));
          if (axis == 0)
            p.bound_x[i] = kept;
          else
            p.bound_y[i] = kept;
        end
    p.build();
  endfunction

  // Start two programmed pictures of one geometry and offer their first transfers at the same edge
  task automatic start_in_step(input picture_reference p[2]);
    input_hold[0] = 1;
    input_hold[1] = 1;
    start_picture(p[0], 0);
    start_picture(p[1], 0);
    while (start_state[0] != 2 || start_state[1] != 2)
      @(posedge clk);
    core_sync();
    input_hold[0] = 0;
    input_hold[1] = 0;
    $display("[edge %0d] both slots started, offering input together", edge_count);
  endtask

  // Give every CTU a class and ALF switch unlike the CTU above
  function automatic void stacked_records(picture_reference p);
    for (int c = 0; c < 3; c++)
      for (int r = 0; r < p.band_count; r++)
        for (int q = 0; q < p.ctu_columns; q++) begin
          int offsets[4];
          for (int k = 0; k < 4; k++)
            offsets[k] = source.range(-32, 31);
          p.set_ctu(c, r, q, 1 + (r + q + c) % 5, source.range(0, 31), offsets, (r + q + c) % 2);
        end
  endfunction

  // Find the scan slot that releases the sets of CTU 3, which is slot 0 of the CTU's third pair
  localparam int RELEASE_PLACES[4][2] = '{'{1, 0}, '{1, 1}, '{1, 2}, '{2, 0}};

  function automatic int release_slot(picture_reference p, int band, int component);
    int pair;
    pair = component == 0 ? 3 * 32 + 2 : 3 * 16 + 2;
    return p.band_slot_base[3 * band + component] + pair * p.slots_per_pair(component, band);
  endfunction

  // Give every CTU a different set, region and class, luma and chroma
  task automatic test_ctu();
    picture_reference p[2];
    int kinds[$];
    int met;
    p[0] = make_picture(0, 128, 136, "regions_2x3", 0);
    p[0].bound_x = '{1, 63, 63};
    p[0].bound_y = '{1, 2, 127};
    p[1] = make_picture(1, 192, 72, "regions_3x2", 1);
    p[1].bound_x = '{1, 2, 63};
    p[1].bound_y = '{1, 127, 127};
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 3; c++)
        for (int r = 0; r < p[s].band_count; r++)
          for (int q = 0; q < p[s].ctu_columns; q++) begin
            int offsets[4];
            for (int k = 0; k < 4; k++)
              offsets[k] = source.range(-32, 31);
            p[s].set_ctu(c, r, q, (r * 3 + q + c) % 6 + (r % 2) * 2, source.range(0, 31), offsets, (r + q + c) % 4 != 3);
          end
      p[s].fill_coefficients(source, 0);
    end
    program_picture(p[0], 18'h3ffff);
    program_picture(p[1], 18'h3ffff);
    start_picture(p[0], 0);
    start_picture(p[1], 0);
    wait_picture(0);
    wait_picture(1);
    wait_port_idle(0);
    wait_port_idle(1);

    // Reach every region bound in tall pictures that run in step, so that both loaders ask the store together
    kinds = '{0, 2, 4, 6};
    for (int s = 0; s < 2; s++) begin
      p[s] = new(s, 72, 264, $sformatf("tall_regions%0d", s));
      p[s].parity = s;
      p[s].bound_x = '{1, 1, 1};
      p[s].bound_y = '{1, 2, 3};
      p[s].fill_ctu_regions(source, kinds);
      p[s].fill_ctu_params(source, 100, 20);
      p[s].fill_coefficients(source, 0);
      program_picture(p[s], 18'h3ffff);
      check_region_reach(p[s]);
    end
    start_in_step(p);
    wait_picture(0);
    wait_picture(1);
    foreach (tracker[0].slot_edge[i])
      if (tracker[0].slot_edge[i] != tracker[1].slot_edge[i]) begin
        fail($sformatf("bench: the tall pictures left step at scan slot %0d (edges %0d and %0d)", i,
                       tracker[0].slot_edge[i], tracker[1].slot_edge[i]));
        break;
      end
    wait_port_idle(0);
    wait_port_idle(1);

    // Delay the row read after the release of CTU 3 onto the record read of the CTU after the last
    for (int s = 0; s < 2; s++) begin
      p[s] = make_picture(s, 320, 136, $sformatf("record_reads%0d", s), s);
      stacked_records(p[s]);
      program_picture(p[s], 18'h3ffff);
      refusal_slot[s].delete();
      foreach (RELEASE_PLACES[i])
        refusal_slot[s].push_back(release_slot(p[s], RELEASE_PLACES[i][0], RELEASE_PLACES[i][1]));
      start_picture(p[s], 0);
    end
    wait_picture(0);
    wait_picture(1);
    met = 0;
    for (int s = 0; s < 2; s++)
      foreach (RELEASE_PLACES[i]) begin
        int slot;
        slot = release_slot(p[s], RELEASE_PLACES[i][0], RELEASE_PLACES[i][1]);
        met += tracker[s].slot_edge[slot + 3] - tracker[s].slot_edge[slot] == 9;
      end
    $display("record reads met by a row read at %0d of %0d places", met, 2 * $size(RELEASE_PLACES));
    if (met != 2 * $size(RELEASE_PLACES))
      fail("bench: the refusals did not move every row read onto its record read");
  endtask

  // Check the register map, refusals and error bits
  task automatic test_csr();
    picture_reference p[2];
    logic [31:0] value;
    int refused_coef[SETS_PER_SLOT][9];
    int unmapped[6];

    // Read reset values and unmapped addresses
    for (int s = 0; s < 2; s++)
      check_geometry(s, "reset");
    unmapped = '{'h000, 'h047, 'h095, 'h106, 'h111, 'h3ff};
    foreach (unmapped[i]) begin
      csr_write_word(unmapped[i] == 'h095 ? 'h095 : 'h3ff, 32'hffff_ffff);
      csr_read_word(unmapped[i], value);
      if (value !== 32'h0)
        fail($sformatf("address %h reads %h, expected 0", unmapped[i], value));
    end

    // Write legal geometry with the spare bits above each field set, and read it back
    for (int s = 0; s < 2; s++)
      for (int r = 0; r < 5; r++) begin
        value = source.next();
        if (r == 0)
          value[2:0] = 3'b000;
        if (r == 1)
          value[0] = 1'b0;
        csr_write_word(GEOMETRY_BASE + 8 * s + r, value);
        geometry_model[s][r] = value & GEOMETRY_MASK[r];
      end
    for (int s = 0; s < 2; s++)
      check_geometry(s, "writes with spare bits");

    // Start slot 0, then try to change it while it runs
    p[0] = make_picture(0, 128, 72, "csr_first", 0);
    program_picture(p[0], 18'h3ffff);
    start_picture(p[0], 3);
    expect_status(32'h0000_0307, 32'h0000_0005, "start of slot 0");
    for (int k = 0; k < SETS_PER_SLOT; k++)
      for (int j = 0; j < 9; j++)
        refused_coef[k][j] = source.range(-128, 127);
    write_coefficients(0, refused_coef, 1'b0, 18'h10001);
    expect_status(32'h0000_0307, 32'h0000_0105, "a COEF write to busy slot 0");
    csr_write_word(GEOMETRY_BASE + 1, 32'd8);
    check_geometry(0, "a refused HEIGHT write");
    csr_write_word(GEOMETRY_BASE + START_OFFSET, 32'd1);
    expect_status(32'h0000_0307, 32'h0000_0305, "a START of busy slot 0");

    // Clear the error bits one at a time, writing the read-only bits too
    csr_write_word(STATUS_ADDRESS, 32'h0000_0107);
    expect_status(32'h0000_0307, 32'h0000_0205, "clearing ERR_WRITE");
    csr_write_word(STATUS_ADDRESS, 32'h0000_0200);
    expect_status(32'h0000_0307, 32'h0000_0005, "clearing ERR_START");

    // Load and start slot 1 while slot 0 runs
    p[1] = make_picture(1, 64, 136, "csr_second", 1);
    program_picture(p[1], 18'h3ffff);
    start_picture(p[1], 0);
    expect_status(32'h0000_0307, 32'h0000_0007, "start of slot 1");
    wait_picture(0);
    wait_port_idle(0);

    // Start slot 0 again with the sets that the refused writes left alone
    p[0] = make_picture(0, 32, 72, "csr_after_refusal", 1);
    write_geometry(p[0], 1'b1);
    snapshot_coefficients(p[0]);
    p[0].build();
    start_picture(p[0], 0);
    wait_picture(0);
    wait_port_idle(0);

    // Start with WIDTH below 16, then HEIGHT below 8, which does nothing
    csr_write_word(GEOMETRY_BASE + 0, 32'd8);
    csr_write_word(GEOMETRY_BASE + 1, 32'd72);
    geometry_model[0][0] = 32'd8;
    geometry_model[0][1] = 32'd72;
    csr_write_word(GEOMETRY_BASE + START_OFFSET, 32'd1);
    core_wait(300);
    expect_status(32'h0000_0305, 32'h0000_0004, "a start with WIDTH 8");
    csr_write_word(GEOMETRY_BASE + 0, 32'd64);
    csr_write_word(GEOMETRY_BASE + 1, 32'd6);
    geometry_model[0][0] = 32'd64;
    geometry_model[0][1] = 32'd6;
    csr_write_word(GEOMETRY_BASE + START_OFFSET, 32'd1);
    core_wait(300);
    check_geometry(0, "starts that do nothing");
    wait_picture(1);
    wait_port_idle(1);
    expect_status(32'h0000_0707, 32'h0000_0004, "the end of both pictures");
  endtask

  // Meet gate requests with starts and completions, in both slot orders
  task automatic test_gate();
    picture_reference p[3];

    // Request slot 0 before any start
    p[0] = make_picture(0, 64, 136, "gate_first", 0);
    p[1] = make_picture(1, 64, 136, "gate_second", 1);
    program_picture(p[0], 18'h3ffff);
    program_picture(p[1], 18'h3ffff);
    gate_issue(0, 0, 0, 2, -1, 0);
    core_wait(40);
    start_picture(p[0], 0);
    gate_wait();

    // Request slot 1 before its start, while slot 0 at 56 is not above row 56
    gate_issue(1, 1, 56, 0, -1, 0);
    wait_counter(0, 56);
    start_picture(p[1], 0);
    gate_wait();
    if (int'(gate_now.counter[0]) <= 56)
      fail("gate granted slot 1 before slot 0 passed row 56");

    // Request slot 0 after slot 1 started the later picture
    gate_issue(0, 0, 4000, 1, -1, 0);
    gate_wait();

    // Request in the same cycle as the completion of slot 0
    core_sync();
    ready_picture_end_hold[0] = 1;
    ready_picture_end_hold[1] = 1;
    gate_issue(1, 1, 4000, 0, 0, 0);
    gate_wait();
    wait_picture(0);
    wait_port_idle(0);

    // Request for slot 0 with the next parity, raised before its start
    p[2] = make_picture(0, 64, 72, "gate_third", 1);
    program_picture(p[2], 18'h30001);
    gate_issue(0, 1, 0, 3, -1, 0);
    core_wait(25);
    start_picture(p[2], 0);
    gate_wait();

    // Request slot 1, now the earlier picture
    gate_issue(1, 1, 50, 0, -1, 0);
    gate_wait();

    // Request one cycle before the completion of slot 1
    gate_issue(0, 1, 4000, 0, 1, 1);
    gate_wait();
    wait_picture(1);
    wait_picture(0);
  endtask

  // Reset the core alone in mid-traffic, then offer a transfer and a start right after it
  task automatic test_core_reset();
    picture_reference p[2];
    logic [31:0] status;
    set_ready_policy(0, 20, 0, 0);
    p[0] = make_picture(0, 128, 72, "abandoned0", 0);
    p[1] = make_picture(1, 64, 136, "abandoned1", 1);
    program_picture(p[0], 18'h3ffff);
    program_picture(p[1], 18'h3ffff);
    start_picture(p[0], 0);
    start_picture(p[1], 0);
    wait_results(0, 700);

    // Pulse rst_n alone
    @(negedge clk);
    idle_offer[0] = 1;
    idle_offer[1] = 1;
    rst_n = 1'b0;
    $display("[edge %0d] core reset asserted", edge_count);
    core_wait(30);
    @(negedge clk);
    rst_n = 1'b1;
    $display("[edge %0d] core reset released", edge_count);
    drive_enable[0] = 0;
    drive_enable[1] = 0;

    // Start slot 0 in the first port cycle after the reset
    csr_write_word(GEOMETRY_BASE + START_OFFSET, 32'd1);
    read_status(status);
    $display("[edge %0d] STATUS %h after a start in the first cycle after the core reset", edge_count, status);
    if (!status[9] || status[0])
      fail($sformatf("a start right after the core reset was not refused (STATUS %h)", status));
    if (!status[10])
      fail($sformatf("CORE_RESET not set after the core reset (STATUS %h)", status));

    // Offer transfers marked first while the slots are idle
    core_wait(400);
    wait_core_ready();
    expect_status(32'h0000_0407, 32'h0000_0404, "the core reset");

    // CORE_RESET clears only on a STATUS write with bit 10 set: a write of ones to an unmapped
    // address, whose data the pins hold until the next access, and a STATUS write of ones to
    // every bit but 10 leave it set
    csr_write_word('h3ff, 32'hffff_ffff);
    expect_status(32'h0000_0707, 32'h0000_0604, "a write of ones to an unmapped address");
    csr_write_word(STATUS_ADDRESS, 32'hffff_fbff);
    expect_status(32'h0000_0707, 32'h0000_0404, "a STATUS write of ones to every bit but 10");
    csr_write_word(STATUS_ADDRESS, 32'h0000_0700);
    expect_status(32'h0000_0707, 32'h0000_0004, "clearing the error bits");
    core_sync();
    idle_offer[0] = 0;
    idle_offer[1] = 0;
    set_ready_policy(0, 0, 0, 0);

    // Start again with the registers and sets that the port kept
    p[0] = make_picture(0, 128, 72, "after_reset0", 1);
    p[1] = make_picture(1, 64, 72, "after_reset1", 0);
    p[0].bound_x = '{int'(geometry_model[0][3][5:0]), int'(geometry_model[0][3][13:8]), int'(geometry_model[0][3][21:16])};
    p[0].bound_y = '{int'(geometry_model[0][4][6:0]), int'(geometry_model[0][4][14:8]), int'(geometry_model[0][4][22:16])};
    p[1].bound_x = '{int'(geometry_model[1][3][5:0]), int'(geometry_model[1][3][13:8]), int'(geometry_model[1][3][21:16])};
    p[1].bound_y = '{int'(geometry_model[1][4][6:0]), int'(geometry_model[1][4][14:8]), int'(geometry_model[1][4][22:16])};
    csr_write_word(GEOMETRY_BASE + 8 + 1, 32'd72);
    geometry_model[1][1] = 32'd72;
    check_geometry(0, "the core reset");
    for (int s = 0; s < 2; s++) begin
      snapshot_coefficients(p[s]);
      p[s].build();
      start_picture(p[s], 0);
    end
    wait_picture(0);
    wait_picture(1);
  endtask

  // Reset the port alone in mid-picture, then write COEF and start right after it
  task automatic test_port_reset();
    picture_reference p[2];
    int refused_coef[SETS_PER_SLOT][9];
    int edges;
    p[0] = make_picture(0, 128, 72, "through_port_reset", 0);
    program_picture(p[0], 18'h3ffff);
    p[1] = make_picture(1, 64, 72, "after_port_reset", 1);
    write_coefficients(1, p[1].coef, 1'b1, 18'h3ffff);
    start_picture(p[0], 0);
    wait_results(0, 400);

    // Pulse prst_n alone
    @(negedge pclk);
    prst_n = 1'b0;
    $display("[edge %0d] port reset asserted", edge_count);
    repeat (5)
      @(negedge pclk);
    prst_n = 1'b1;
    $display("[edge %0d] port reset released", edge_count);
    for (int s = 0; s < 2; s++)
      for (int r = 0; r < 5; r++)
        geometry_model[s][r] = '0;

    // Write a COEF half of busy slot 0 at once, and count edges to the ack
    for (int k = 0; k < SETS_PER_SLOT; k++)
      for (int j = 0; j < 9; j++)
        refused_coef[k][j] = source.range(-128, 127);
    csr_write = 1'b1;
    csr_addr = 10'(4 * 16);
    csr_wdata = 32'h5a5a_5a5a;
    csr_req = 1'b1;
    edges = 0;
    do begin
      @(negedge pclk);
      edges++;
    end while (csr_ack !== 1'b1 && edges < 100);
    $display("[edge %0d] first access after the port reset acknowledged %0d edges after the release", edge_count, edges);
    if (edges < 5)
      fail($sformatf("access acknowledged %0d pclk edges after the port reset, before the busy view refilled", edges));
    csr_req = 1'b0;
    do
      @(negedge pclk);
    while (csr_ack !== 1'b0);
    write_coefficients(0, refused_coef, 1'b0, 18'h30001);
    csr_write_word(GEOMETRY_BASE + START_OFFSET, 32'd1);
    expect_status(32'h0000_0307, 32'h0000_0305, "a COEF write and a start after the port reset");
    check_geometry(0, "the port reset");
    check_geometry(1, "the port reset");

    // Load and start idle slot 1
    write_geometry(p[1], 1'b1);
    snapshot_coefficients(p[1]);
    p[1].build();
    start_picture(p[1], 0);
    wait_picture(0);
    wait_port_idle(0);

    // Restart slot 0 from the sets that the refused writes left alone
    p[0] = make_picture(0, 64, 72, "after_port_reset0", 1);
    write_geometry(p[0], 1'b1);
    snapshot_coefficients(p[0]);
    p[0].build();
    start_picture(p[0], 0);
    wait_picture(0);
    wait_picture(1);
  endtask

  // Hold the Python model's cases
  localparam int CASE_WORDS = 65536;
  logic [63:0] case_length[4];
  logic [63:0] case_csr[1024];
  logic [63:0] case_in[CASE_WORDS];
  logic [63:0] case_out[CASE_WORDS];

  function automatic input_transfer_t case_input(logic [63:0] word);
    input_transfer_t item;
    item.data = word[19:0];
    item.sao_mode = word[22:20];
    item.sao_band = word[27:23];
    item.sao_offset = word[51:28];
    item.alf_on = word[52];
    item.first = word[53];
    return item;
  endfunction

  // Load one of the Python model's cases and hold the bench model to it
  task automatic prepare_case(input string name, output picture_reference p);
    string prefix;
    input_transfer_t inputs[$];
    int s;
    int parity;
    int width;
    int height;
    logic [31:0] registers[2][5];
    p = null;
    prefix = {"tests/cases/", name};
    for (int i = 0; i < 4; i++)
      case_length[i] = '0;
    $readmemh({prefix, ".len.hex"}, case_length);
    $readmemh({prefix, ".csr.hex"}, case_csr);
    $readmemh({prefix, ".in.hex"}, case_in);
    $readmemh({prefix, ".out.hex"}, case_out);
    $display("case %s: %0d register writes, %0d input transfers, %0d output transfers", name,
             case_length[0], case_length[1], case_length[2]);
    if (case_length[0] == 0 || case_length[1] == 0 || case_length[2] == 0 || case_length[0] > 1024
        || case_length[1] > CASE_WORDS || case_length[2] > CASE_WORDS) begin
      fail($sformatf("case %s missing or too large", name));
      return;
    end

    // Find the slot and wait until it is idle
    s = -1;
    parity = 0;
    for (int i = 0; i < int'(case_length[0]); i++)
      if (case_csr[i][41:32] >= 10'h100 && case_csr[i][41:32] < 10'h110 && case_csr[i][34:32] == 3'(START_OFFSET)) begin
        s = int'(case_csr[i][35]);
        parity = int'(case_csr[i][1]);
      end
    if (s < 0) begin
      fail($sformatf("case %s starts no slot", name));
      return;
    end
    if (tracker[s].picture != null) begin
      wait_picture(s);
      wait_port_idle(s);
    end

    // Apply the register writes up to the start
    for (int i = 0; i < 2; i++)
      for (int r = 0; r < 5; r++)
        registers[i][r] = '0;
    for (int i = 0; i < int'(case_length[0]); i++) begin
      int address;
      logic [31:0] data;
      address = int'(case_csr[i][41:32]);
      data = case_csr[i][31:0];
      if (!(address >= 'h100 && address < 'h110 && (address & 7) == START_OFFSET)) begin
        csr_write_word(address, data);
        if (address < 'h90) begin
          store_half[address] = data;
          store_written[address] = 1;
        end else if (address >= 'h100 && address < 'h110 && (address & 7) < 5) begin
          registers[(address >> 3) & 1][address & 7] = data;
          geometry_model[(address >> 3) & 1][address & 7] = data & GEOMETRY_MASK[address & 7];
        end
      end
    end
    // Rebuild the picture from the writes and the input transfers
    width = int'(registers[s][0][11:0]);
    height = int'(registers[s][1][12:0]);
    p = new(s, width, height, name);
    p.parity = parity;
    p.owned_first = int'(registers[s][2][8:0]);
    p.owned_last = int'(registers[s][2][24:16]);
    for (int i = 0; i < 3; i++) begin
      p.bound_x[i] = int'(registers[s][3][8 * i +: 6]);
      p.bound_y[i] = int'(registers[s][4][8 * i +: 7]);
    end
    for (int i = 0; i < int'(case_length[1]); i++)
      inputs.push_back(case_input(case_in[i]));
    p.load_inputs(inputs);
    snapshot_coefficients(p);
    p.build();

    // Compare the two models before the design
    if (p.inputs.size() != int'(case_length[1]))
      fail($sformatf("case %s: %0d input transfers, the bench lists %0d", name, case_length[1], p.inputs.size()));
    foreach (p.inputs[i])
      if (i < int'(case_length[1]) && p.inputs[i] !== case_input(case_in[i])) begin
        fail($sformatf("case %s: input transfer %0d differs from the bench's order", name, i));
        break;
      end
    if (p.results.size() != int'(case_length[2]))
      fail($sformatf("case %s: %0d output transfers, the bench expects %0d", name, case_length[2], p.results.size()));
    foreach (p.results[i]) begin
      if (i < int'(case_length[2]) && {p.results[i].picture_end, p.results[i].band_end, p.results[i].data} !== case_out[i][21:0]) begin
        fail($sformatf("case %s: transfer %0d (band %0d component %0d pair %0d row %0d): Python model %h, bench model %h", name, i,
                       p.results[i].band, p.results[i].component, p.results[i].pair, p.results[i].row, case_out[i][21:0],
                       {p.results[i].picture_end, p.results[i].band_end, p.results[i].data}));
        break;
      end
    end
    $display("case %s: slot %0d, %0dx%0d, the bench model and the Python model agree on %0d transfers", name, s, width, height,
             p.results.size());
  endtask

  // Run the Python model's cases, two at a time where their slots differ
  task automatic test_model_case();
    string names[$];
    string list;
    picture_reference p;
    list = "bands,owned,extreme";
    void'($value$plusargs("cases=%s", list));
    begin
      string word;
      word = "";
      for (int i = 0; i < list.len(); i++) begin
        if (list[i] == ",") begin
          names.push_back(word);
          word = "";
        end else begin
          word = {word, string'(list[i])};
        end
      end
      if (word.len() > 0)
        names.push_back(word);
    end
    foreach (names[i]) begin
      prepare_case(names[i], p);
      if (p == null)
        continue;
      if (error_count == 0)
        start_picture(p, 0);
    end
    wait_picture(0);
    wait_picture(1);
  endtask

  // Give each run its own process, which keeps the simulator's build small
  bit test_go = 0;
  bit test_known = 0;
  int tests_done = 0;

  initial begin
    while (!test_go)
      #10;
    if (test_name == "workload") begin
      test_known = 1;
      test_workload();
      tests_done++;
    end
  end

  initial begin
    while (!test_go)
      #10;
    if (test_name == "gaps") begin
      test_known = 1;
      test_gaps();
      tests_done++;
    end
  end

  initial begin
    while (!test_go)
      #10;
    if (test_name == "backpressure") begin
      test_known = 1;
      test_backpressure();
      tests_done++;
    end
  end

  initial begin
    while (!test_go)
      #10;
    if (test_name == "edges") begin
      test_known = 1;
      test_edges();
      tests_done++;
    end
  end

  initial begin
    while (!test_go)
      #10;
    if (test_name == "sao") begin
      test_known = 1;
      test_sao();
      tests_done++;
    end
  end

  initial begin
    while (!test_go)
      #10;
    if (test_name == "coef") begin
      test_known = 1;
      test_coef();
      tests_done++;
    end
  end

  initial begin
    while (!test_go)
      #10;
    if (test_name == "ctu") begin
      test_known = 1;
      test_ctu();
      tests_done++;
    end
  end

  initial begin
    while (!test_go)
      #10;
    if (test_name == "csr") begin
      test_known = 1;
      test_csr();
      tests_done++;
    end
  end

  initial begin
    while (!test_go)
      #10;
    if (test_name == "gate") begin
      test_known = 1;
      test_gate();
      tests_done++;
    end
  end

  initial begin
    while (!test_go)
      #10;
    if (test_name == "core_reset") begin
      test_known = 1;
      test_core_reset();
      tests_done++;
    end
  end

  initial begin
    while (!test_go)
      #10;
    if (test_name == "port_reset") begin
      test_known = 1;
      test_port_reset();
      tests_done++;
    end
  end

  initial begin
    while (!test_go)
      #10;
    if (test_name == "model_case") begin
      test_known = 1;
      test_model_case();
      tests_done++;
    end
  end

  // Run the test named by +test
  initial begin
    tracker[0] = new(0);
    tracker[1] = new(1);
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_edges=%d", trace_edges));
    source = new(seed);
    drive_source[0] = new(seed * 3 + 1);
    drive_source[1] = new(seed * 5 + 2);
    for (int a = 0; a < 144; a++) begin
      store_half[a] = '0;
      store_written[a] = 0;
    end
    for (int s = 0; s < 2; s++)
      for (int r = 0; r < 5; r++)
        geometry_model[s][r] = '0;
    in_valid = '0;
    in_data = '0;
    in_sao_mode = '0;
    in_sao_band = '0;
    in_sao_offset = '0;
    in_alf_on = '0;
    in_first = '0;
    out_ready = '1;
    gate_req = 1'b0;
    gate_slot = 1'b0;
    gate_parity = 1'b0;
    gate_row = '0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    gate_now = '0;
    gate_lag1 = '0;
    gate_lag2 = '0;
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    reset_both();
    test_go = 1;
    #20;
    if (!test_known)
      fail($sformatf("unknown test %s", test_name));
    while (tests_done == 0 && error_count == 0)
      @(posedge clk);
    finish_run();
  end

endmodule
