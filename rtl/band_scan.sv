// Band and slot scan

module band_scan (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Start and geometry
  input  logic                   start,
  input  logic [11:0]            width,
  input  logic [12:0]            height,
  input  logic [8:0]             owned_first,
  input  logic [8:0]             owned_last,
  output logic                   copy_geometry,
  output logic                   launch,
  output logic                   launch_loader,
  output logic                   launch_steps,
  output logic                   busy,
  input  logic                   picture_done,
  input  logic                   sets_ready,

  // West handshake
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic                   in_first,

  // Output queue
  input  logic                   refused_now,
  input  logic                   withhold,

  // Slot at the head, used with take
  output logic                   take,
  output logic                   carried,
  output logic [4:0][1:0]        carried_row,
  output logic [4:0][1:0]        carried_phase,
  output logic [1:0]             pair_phase,
  output logic                   stage,
  output logic [1:0]             stage_row,
  output logic                   store_write,
  output logic                   store_read,
  output logic                   store_read_first,
  output logic                   band_start,
  output logic                   line_read_now,
  output logic [5:0]             line_read_address,
  output logic [3:0]             line_odd,
  output logic                   line_pair,
  output logic [5:0]             line_write_address,
  output logic [3:0]             sao_available,
  output logic [1:0][1:0][3:0]   sao_select,
  output logic [1:0]             alf_dv,
  output logic [1:0][1:0]        alf_dh,
  output logic [1:0]             alf_tag,
  output logic                   result,
  output logic                   band_end,
  output logic                   picture_end,
  output logic                   capture,
  output logic                   parity,
  output logic                   param_write,
  output logic                   param_odd,
  output logic [5:0]             param_index,
  output logic                   release_sets
);

  // Keep is_input first: the queue reads it from the top bit
  typedef struct packed {
    logic                 is_input;
    logic                 carried;
    logic [4:0][1:0]      carried_row;
    logic [4:0][1:0]      carried_phase;
    logic [1:0]           pair_phase;
    logic                 stage;
    logic [1:0]           stage_row;
    logic                 store_write;
    logic                 store_read;
    logic                 store_read_first;
    logic                 band_start;
    logic                 line_read;
    logic [5:0]           line_read_address;
    logic [3:0]           line_odd;
    logic                 line_pair;
    logic [5:0]           line_write_address;
    logic [3:0]           sao_available;
    logic [1:0][1:0][3:0] sao_select;
    logic [1:0]           alf_dv;
    logic [1:0][1:0]      alf_dh;
    logic [1:0]           alf_tag;
    logic                 result;
    logic                 band_end;
    logic                 picture_end;
    logic                 capture;
    logic                 parity;
    logic                 param_write;
    logic                 param_odd;
    logic [5:0]           param_index;
    logic                 release_sets;
  } slot_t;

  localparam int PLACE_BITS = 16;
  localparam int PLACES = ($bits(slot_t) + PLACE_BITS - 1) / PLACE_BITS;

  // Geometry copied at the start
  logic        launch_next;
  logic        launch_sizes;
  logic [11:0] width_copy;
  logic [12:0] height_copy;
  logic [8:0]  group_first;
  logic [8:0]  group_last;
  logic [10:0] luma_pairs;
  logic [9:0]  chroma_pairs;
  logic [6:0]  band_last;
  logic [6:0]  luma_rows_last;
  logic [5:0]  ctu_last;

  // Generator position, up to four slots ahead of the head
  logic        prime;
  logic        prepare;
  logic        running;
  logic [6:0]  band;
  logic [1:0]  component;
  logic [1:0]  component_ahead;
  logic [10:0] pair;
  logic [6:0]  slot;
  logic [1:0]  slot_low;
  logic [1:0]  phase;
  logic [4:0]  ctu_pair;
  logic [1:0]  since_flip;
  logic        step_parity;
  logic [5:0]  ctu;

  // Constants of the component being generated
  logic [10:0] pairs;
  logic [10:0] pairs_less;
  logic [10:0] pairs_more;
  logic [6:0]  slot_last;
  logic [6:0]  slot_before;
  logic [6:0]  slot_third;
  logic [6:0]  slot_kept;
  logic [6:0]  slot_unit;
  logic [6:0]  input_last;
  logic        band_carried;
  logic        band_final;
  logic        slots_odd;
  logic [10:0] owned_low;
  logic [10:0] owned_high;
  logic [4:0]  ctu_mask;

  // Constants of the component that follows
  logic [1:0]  next_component;
  logic [6:0]  next_band;
  logic        next_carried;
  logic        next_final;
  logic [6:0]  rows_final;
  logic [6:0]  rows_band;
  logic [6:0]  slot_count;
  logic        luma_next;
  logic [6:0]  upcoming_band;
  logic [1:0]  upcoming_component;
  logic        upcoming_carried;
  logic        upcoming_final;
  logic [6:0]  upcoming_slots;
  logic [10:0] upcoming_pairs;
  logic [10:0] upcoming_low;
  logic [10:0] upcoming_high;

  // Generated slot, its register and the queue of three slots, the head first
  slot_t       generated;
  slot_t       staged;
  logic        staged_valid;
  logic        push;
  slot_t       head;
  logic [2:0][$bits(slot_t)-1:0] entries;
  logic [2:0]  write_place;
  logic [PLACES-1:0][2:0] read_place;
  logic [2:0]  read_next;
  logic        second_input;
  logic [2:0]  queued;
  logic        head_fresh;
  logic        advance;
  logic        first_seen;
  logic        take_input;
  logic        take_other;
  logic        next_input;

  // Generator decode terms
  logic        real_pair;
  logic        pair_zero;
  logic        pair_two;
  logic        pair_three;
  logic        pair_padding;
  logic        pair_final;
  logic        owned;
  logic        slot_final;
  logic        flip_here;
  logic        flip_before;
  logic        sao_own;
  logic        alf_own;
  logic [1:0]  sao_tag_left;
  logic [1:0]  sao_tag_right;
  logic [1:0]  reach_top;
  logic [1:0]  reach_bottom;
  logic        ctu_wrap;
  logic        flip_next;

  // Copy the geometry with the start, and begin on the next cycle if it is usable
  assign copy_geometry = start & ~busy & ~launch;
  assign launch_next = copy_geometry & (width >= 12'd16) & (height >= 13'd8);

  // Register the launch, with copies for the sizes below and for the loader's sizes and steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch <= 1'b0;
      launch_sizes <= 1'b0;
      launch_loader <= 1'b0;
      launch_steps <= 1'b0;
    end else begin
      launch <= launch_next;
      launch_sizes <= launch_next;
      launch_loader <= launch_next;
      launch_steps <= launch_next;
    end
  end

  // Stay busy until the last result has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (launch) begin
      busy <= 1'b1;
    end else if (picture_done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_geometry) begin
      width_copy <= width;
      height_copy <= height;
      group_first <= owned_first;
      group_last <= owned_last;
    end
  end

  // Derive the sizes that every component uses
  assign luma_pairs = width_copy[11:1];
  assign chroma_pairs = width_copy[11:2];
  assign luma_rows_last = height_copy[5:0] == 6'd0 ? 7'd64 : {1'b0, height_copy[5:0]};

  always_ff @(posedge clk) begin
    if (launch_sizes) begin
      band_last <= 7'((height_copy - 13'd1) >> 6);
      ctu_last <= 6'((width_copy - 12'd1) >> 6);
    end
  end

  // Work out the constants of the component after the current one, a cycle ahead of their use
  always_comb begin
    if (component == 2'd2) begin
      next_component = 2'd0;
      next_band = band + 7'd1;
    end else begin
      next_component = component + 2'd1;
      next_band = band;
    end
    next_carried = next_band != 7'd0;
    next_final = next_band == band_last;
    rows_final = next_component == 2'd0 ? luma_rows_last : {1'b0, luma_rows_last[6:1]};
    rows_band = next_component == 2'd0 ? 7'd64 : 7'd32;
    slot_count = (next_carried ? 7'd4 : 7'd0) + (next_final ? rows_final + 7'd4 : rows_band);
  end

  // Tell from the component's copy whether luma follows, for the wide constants below
  assign luma_next = component_ahead == 2'd2;

  always_ff @(posedge clk) begin
    upcoming_band <= next_band;
    upcoming_component <= next_component;
    upcoming_carried <= next_carried;
    upcoming_final <= next_final;
    upcoming_slots <= slot_count;
    upcoming_pairs <= luma_next ? luma_pairs : {1'b0, chroma_pairs};
    upcoming_low <= (luma_next ? {1'b0, group_first, 1'b0} : {2'b00, group_first}) + 11'd2;
    upcoming_high <= (luma_next ? {1'b0, group_last, 1'b1} : {2'b00, group_last}) + 11'd2;
  end

  // Advance the generator whenever its register can move on
  assign slot_final = slot == slot_last;
  assign pair_final = pair == pairs_more;
  assign ctu_wrap = ctu_pair == ctu_mask;
  assign flip_next = ctu_wrap & (pair < pairs_less);
  assign push = staged_valid & ~queued[2];
  assign advance = running & (~staged_valid | push);

  // Sequence the start: prime the constants, load them, then run to the last slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prime <= 1'b0;
      prepare <= 1'b0;
      running <= 1'b0;
    end else if (launch) begin
      prime <= 1'b1;
      prepare <= 1'b0;
      running <= 1'b0;
    end else if (prime) begin
      prime <= 1'b0;
      prepare <= 1'b1;
    end else if (prepare) begin
      prepare <= 1'b0;
      running <= 1'b1;
    end else if (advance && slot_final && pair_final && component == 2'd2 && band_final) begin
      running <= 1'b0;
    end
  end

  // Step through slots, pairs, components and bands.
  // The start poses as the end of the last component of band -1, so the first constants are primed
  // like any others. The component has a copy for the wide constants, and the slot's two low bits a
  // copy for the row and delay-line fields of the slot.
  always_ff @(posedge clk) begin
    if (launch) begin
      band <= 7'h7f;
      component <= 2'd2;
      component_ahead <= 2'd2;
    end else if (prepare || (advance && slot_final && pair_final)) begin
      band <= upcoming_band;
      component <= upcoming_component;
      component_ahead <= upcoming_component;
      pair <= 11'd0;
      slot <= 7'd0;
      slot_low <= 2'd0;
      phase <= 2'd0;
      ctu_pair <= 5'd0;
      since_flip <= 2'd0;
      step_parity <= prepare ? 1'b0 : ~step_parity;
      ctu <= 6'd0;
      pairs <= upcoming_pairs;
      pairs_less <= upcoming_pairs - 11'd1;
      pairs_more <= upcoming_pairs + 11'd1;
      slot_last <= upcoming_slots - 7'd1;
      slot_before <= upcoming_slots - 7'd2;
      slot_third <= upcoming_slots - 7'd3;
      slot_kept <= upcoming_slots - 7'd4;
      slot_unit <= upcoming_slots - 7'd5;
      input_last <= upcoming_slots - (upcoming_final ? 7'd5 : 7'd1);
      band_carried <= upcoming_carried;
      band_final <= upcoming_final;
      slots_odd <= upcoming_slots[0];
      owned_low <= upcoming_low;
      owned_high <= upcoming_high;
      ctu_mask <= upcoming_component == 2'd0 ? 5'd31 : 5'd15;
    end else if (advance && slot_final) begin
      slot <= 7'd0;
      slot_low <= 2'd0;
      pair <= pair + 11'd1;
      phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
      ctu_pair <= ctu_wrap ? 5'd0 : ctu_pair + 5'd1;
      if (flip_next) begin
        since_flip <= 2'd0;
        step_parity <= ~step_parity;
        ctu <= ctu + 6'd1;
      end else if (since_flip != 2'd3) begin
        since_flip <= since_flip + 2'd1;
      end
    end else if (advance) begin
      slot <= slot + 7'd1;
      slot_low <= slot_low + 2'd1;
    end
  end

  // Decode the generated slot
  assign real_pair = pair < pairs;
  assign pair_zero = pair == 11'd0;
  assign pair_two = pair == 11'd2;
  assign pair_three = pair == 11'd3;
  assign pair_padding = pair == pairs;
  assign owned = (pair >= owned_low) & (pair <= owned_high);
  assign flip_here = since_flip == 2'd0;
  assign flip_before = since_flip == 2'd1;
  assign sao_own = ~(band_carried & (slot <= 7'd4));
  assign alf_own = ~(band_carried & (slot <= 7'd7));
  assign sao_tag_right = {step_parity, sao_own};
  assign sao_tag_left = {step_parity ^ flip_here, sao_own};
  assign reach_top = slot <= 7'd6 ? slot[1:0] : 2'd3;

  // Count the rows left below the slot's ALF row
  always_comb begin
    if (slot_final) begin
      reach_bottom = 2'd0;
    end else if (slot == slot_before) begin
      reach_bottom = 2'd1;
    end else if (slot == slot_third) begin
      reach_bottom = 2'd2;
    end else begin
      reach_bottom = 2'd3;
    end
  end

  // Describe the slot
  always_comb begin
    generated.is_input = real_pair & (~band_carried | (slot >= 7'd4)) & (slot <= input_last);
    generated.carried = band_carried & (slot < 7'd4);
    generated.carried_row = {5{slot_low}};
    generated.carried_phase = {5{phase}};
    generated.pair_phase = phase;
    generated.stage = real_pair & ~band_final & (slot >= slot_kept);
    generated.stage_row = slot_low - slot_kept[1:0];
    generated.store_write = real_pair & ~band_final & slot_final & ((phase == 2'd2) | (pair == pairs_less));
    generated.store_read = (slot == 7'd3)
                         & ((real_pair & (phase == 2'd2) & (pair < pairs_less) & band_carried)
                          | (pair_final & (component == 2'd2 ? ~band_final : band_carried)));
    generated.store_read_first = pair_final & (component == 2'd2);
    generated.band_start = (component == 2'd0) & pair_zero & (slot == 7'd0);

    // Read the word of the slots after this one. An even slot stages its record and the odd slot
    // after it writes both. With an odd slot count the last slot, the fourth padding slot, has no
    // word of its own: no result reads its record (doc/specification.rst, Delay line), so no word
    // is read for it and its record is not kept.
    generated.line_read = slot_final | (slot[0] & ~(slots_odd & (slot == slot_before)));
    generated.line_read_address = slot_final ? 6'd0 : 6'((slot + 7'd1) >> 1);
    generated.line_odd = {4{slot_low[0]}};
    generated.line_pair = slot_low[0];
    generated.line_write_address = slot[6:1];

    // SAO works one row and one column behind the scan
    generated.sao_available = {real_pair, ~pair_zero, slot <= slot_unit, slot >= 7'd2};
    for (int copy = 0; copy < 2; copy++) begin
      generated.sao_select[0][copy] = 4'b0001 << sao_tag_left;
      generated.sao_select[1][copy] = 4'b0001 << sao_tag_right;
    end

    // ALF works four rows and two pairs behind the scan
    generated.alf_dv = reach_top < reach_bottom ? reach_top : reach_bottom;
    if (pair_two) begin
      generated.alf_dh[0] = 2'd0;
      generated.alf_dh[1] = 2'd1;
    end else if (pair_three) begin
      generated.alf_dh[0] = 2'd2;
      generated.alf_dh[1] = 2'd3;
    end else if (pair_final) begin
      generated.alf_dh[0] = 2'd1;
      generated.alf_dh[1] = 2'd0;
    end else if (pair_padding) begin
      generated.alf_dh[0] = 2'd3;
      generated.alf_dh[1] = 2'd2;
    end else begin
      generated.alf_dh[0] = 2'd3;
      generated.alf_dh[1] = 2'd3;
    end
    generated.alf_tag = {step_parity ^ (flip_here | flip_before), alf_own};
    generated.result = owned & (slot >= 7'd4);
    generated.band_end = owned & (slot >= 7'd4) & (component == 2'd2) & (pair == owned_high) & slot_final;
    generated.picture_end = owned & (slot >= 7'd4) & (component == 2'd2) & (pair == owned_high) & slot_final
                          & band_final;

    // Take the CTU record from the first row of the CTU's first pair
    generated.capture = real_pair & flip_here & (slot == (band_carried ? 7'd4 : 7'd0));
    generated.parity = step_parity;
    generated.param_write = real_pair & flip_here & (slot == (band_carried ? 7'd4 : 7'd0)) & ~band_final
                          & (ctu[0] | (ctu == ctu_last));
    generated.param_odd = ctu[0];
    generated.param_index = {component, ctu[4:1]};
    generated.release_sets = (since_flip == 2'd2) & (slot == 7'd0);
  end

  // Register the generated slot
  gated_register #(.WIDTH($bits(slot_t))) u_staged (
    .clk(clk),
    .scan_en(scan_en),
    .enable(advance),
    .d(generated),
    .q(staged)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= advance | (staged_valid & ~push);
    end
  end

  // Queue the slots so that the generator never waits on the take.
  // The take moves only the read place, which has a copy for every 16 bits of the head and its own turn.
  for (genvar k = 0; k < 3; k++) begin : queue
    gated_register #(.WIDTH($bits(slot_t))) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(push & write_place[k]),
      .d(staged),
      .q(entries[k])
    );
  end

  // Read the head through the one-hot read place
  always_comb begin
    for (int b = 0; b < $bits(slot_t); b++) begin
      head[b] = |(read_place[b / PLACE_BITS] & {entries[2][b], entries[1][b], entries[0][b]});
    end
  end

  assign read_next = {read_place[0][1:0], read_place[0][2]};
  assign second_input = |(read_next & {entries[2][$bits(slot_t)-1], entries[1][$bits(slot_t)-1],
                                      entries[0][$bits(slot_t)-1]});

  // Move the places
  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      write_place <= 3'b001;
      read_place <= {PLACES{3'b001}};
    end else begin
      if (push) begin
        write_place <= {write_place[1:0], write_place[2]};
      end
      if (take) begin
        for (int c = 0; c < PLACES; c++) begin
          read_place[c] <= {read_place[c][1:0], read_place[c][2]};
        end
      end
    end
  end

  // Mark a head in its first cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_fresh <= 1'b0;
    end else begin
      head_fresh <= take | ~queued[0];
    end
  end

  // Count the queued slots as a thermometer code
  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      queued <= 3'b000;
    end else if (take && !push) begin
      queued <= {1'b0, queued[2:1]};
    end else if (push && !take) begin
      queued <= {queued[1:0], 1'b1};
    end
  end

  // Take a slot: an input slot with its transfer, any other slot unless the edge follows a refusal
  assign take_input = in_valid & in_ready & (first_seen | in_first);
  assign take_other = busy & queued[0] & ~head.is_input & ~withhold;
  assign take = take_input | take_other;

  // Drop transfers until the first of the picture
  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      first_seen <= 1'b0;
    end else if (in_valid && in_ready && in_first) begin
      first_seen <= 1'b1;
    end
  end

  // Predict whether the head after this edge needs input
  always_comb begin
    if (take) begin
      next_input = queued[1] ? second_input : push & staged.is_input;
    end else begin
      next_input = queued[0] ? head.is_input : push & staged.is_input;
    end
  end

  // Offer ready only for an input slot, and never after a refused edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= busy & ~picture_done & sets_ready & ~refused_now & next_input;
    end
  end

  // Read the delay line once, in the first cycle of a slot at the head
  assign line_read_now = queued[0] & head_fresh & head.line_read;

  // Present the head
  assign carried = head.carried;
  assign carried_row = head.carried_row;
  assign carried_phase = head.carried_phase;
  assign pair_phase = head.pair_phase;
  assign stage = head.stage;
  assign stage_row = head.stage_row;
  assign store_write = head.store_write;
  assign store_read = head.store_read;
  assign store_read_first = head.store_read_first;
  assign band_start = head.band_start;
  assign line_read_address = head.line_read_address;
  assign line_odd = head.line_odd;
  assign line_pair = head.line_pair;
  assign line_write_address = head.line_write_address;
  assign sao_available = head.sao_available;
  assign sao_select = head.sao_select;
  assign alf_dv = head.alf_dv;
  assign alf_dh = head.alf_dh;
  assign alf_tag = head.alf_tag;
  assign result = head.result;
  assign band_end = head.band_end;
  assign picture_end = head.picture_end;
  assign capture = head.capture;
  assign parity = head.parity;
  assign param_write = head.param_write;
  assign param_odd = head.param_odd;
  assign param_index = head.param_index;
  assign release_sets = head.release_sets;

  // Check that ready is offered only for an input slot at the head
  ready_matches_head : assert property (@(posedge clk) !rst_n || !in_ready || (queued[0] && head.is_input));

  // Check that the generator keeps the head filled once the scan has begun
  head_filled : assert property (@(posedge clk) !rst_n || !first_seen || queued[0] || !running);

  // Check that the queue never loses a slot
  no_overflow : assert property (@(posedge clk) !rst_n || !(queued[2] && push && !take));

endmodule
