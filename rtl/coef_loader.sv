// Coefficient and CTU parameter sets

module coef_loader #(
  parameter int SLOT = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Start and geometry
  input  logic                 copy_geometry,
  input  logic                 launch,
  input  logic                 launch_steps,
  input  logic [11:0]          width,
  input  logic [12:0]          height,
  input  logic [17:0]          region_x,
  input  logic [20:0]          region_y,
  output logic                 ready,

  // Slot at the head of the scan
  input  logic                 take,
  input  logic                 release_sets,
  input  logic                 capture,
  input  logic                 parity,
  input  logic                 param_write,
  input  logic                 param_odd,
  input  logic [5:0]           param_index,
  input  logic [1:0][1:0][3:0] sao_select,
  input  logic [2:0]           in_sao_mode,
  input  logic [4:0]           in_sao_band,
  input  logic [23:0]          in_sao_offset,
  input  logic                 in_alf_on,

  // Coefficient store read port
  output logic                 coef_request,
  output logic [6:0]           coef_address,
  input  logic                 coef_grant,
  input  logic                 coef_valid,
  input  logic [63:0]          coef_data,

  // CTU records kept in the row store
  output logic                 record_read,
  output logic [5:0]           record_read_address,
  input  logic                 record_valid,
  input  logic [65:0]          record_data,
  output logic                 record_write,
  output logic [5:0]           record_write_address,
  output logic [65:0]          record_write_data,

  // Sets selected by the tags
  output logic [3:0][71:0]     coef_sets,
  output logic [3:0]           alf_on_sets,
  output logic [1:0][2:0]      sao_mode,
  output logic [1:0][2:0]      sao_pair_mode,
  output logic [1:0][4:0]      sao_band,
  output logic [1:0][23:0]     sao_offsets
);

  localparam int DELAY = 9;
  localparam logic [5:0] SET_BASE = 6'(18 * SLOT);

  // Region bounds copied at the start
  logic [2:0][5:0]       bound_x;
  logic [2:0][6:0]       bound_y;
  logic [11:0]           width_copy;
  logic [12:0]           height_copy;
  logic [5:0]            ctu_last;
  logic [6:0]            band_last;

  // Step being loaded
  logic [6:0]            step_band;
  logic [1:0]            step_component;
  logic [5:0]            step_ctu;
  logic [1:0]            step_ctu_odd;
  logic                  step_parity;
  logic                  steps_left;
  logic [6:0]            following_band;
  logic [1:0]            following_component;
  logic [5:0]            following_ctu;
  logic                  following_exists;

  // Load sequence
  logic [DELAY-1:0]      release_delay;
  logic                  begin_load;
  logic                  launched;
  logic                  choosing;
  logic                  fetching;
  logic [2:0]            requests;
  logic [1:0]            returns;
  logic [1:0]            rx;
  logic [1:0]            ry_upper;
  logic [1:0]            ry_own;
  logic [5:0]            set_upper;
  logic [5:0]            set_own;
  logic [5:0]            chosen_set;
  logic [1:0]            loaded;

  // CTU records: {alf_on, offsets, band, mode}, entry {parity, own row}
  logic [3:0][32:0]      records;
  logic [32:0]           captured;
  logic [65:0]           hold;
  logic [32:0]           upper_record;
  logic                  write_request;
  logic [7:0]            write_fields;
  logic [3:0]            write_parity;
  logic                  write_odd;
  logic [1:0][34:0]      lane_next;
  logic [1:0][34:0]      lane_record;

  // Copy the bounds
  always_ff @(posedge clk) begin
    if (copy_geometry) begin
      for (int k = 0; k < 3; k++) begin
        bound_x[k] <= region_x[6 * k +: 6];
        bound_y[k] <= region_y[7 * k +: 7];
      end
      width_copy <= width;
      height_copy <= height;
    end
  end

  // Find the last CTU column and band
  always_ff @(posedge clk) begin
    if (launch) begin
      ctu_last <= 6'((width_copy - 12'd1) >> 6);
      band_last <= 7'((height_copy - 13'd1) >> 6);
    end
  end

  // Delay the release until the last slot of the step before has left S8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_delay <= '0;
      launched <= 1'b0;
    end else begin
      release_delay <= {release_delay[DELAY-2:0], take & release_sets};
      launched <= launch;
    end
  end

  assign begin_load = launched | (release_delay[DELAY-1] & steps_left);

  // Find the step after the one being loaded
  always_comb begin
    following_band = step_band;
    following_component = step_component;
    following_ctu = step_ctu + 6'd1;
    following_exists = 1'b1;
    if (step_ctu == ctu_last) begin
      following_ctu = 6'd0;
      if (step_component == 2'd2) begin
        following_component = 2'd0;
        following_band = step_band + 7'd1;
        following_exists = step_band != band_last;
      end else begin
        following_component = step_component + 2'd1;
      end
    end
  end

  // Walk through the steps, with two copies of the CTU's low bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_left <= 1'b0;
    end else if (launch_steps) begin
      step_band <= 7'd0;
      step_component <= 2'd0;
      step_ctu <= 6'd0;
      step_ctu_odd <= 2'b00;
      step_parity <= 1'b0;
      steps_left <= 1'b1;
    end else if (fetching && coef_valid && returns == 2'd3) begin
      step_band <= following_band;
      step_component <= following_component;
      step_ctu <= following_ctu;
      step_ctu_odd <= {2{following_ctu[0]}};
      step_parity <= ~step_parity;
      steps_left <= following_exists;
    end
  end

  // Sequence the load
  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      choosing <= 1'b0;
      fetching <= 1'b0;
      ready <= 1'b0;
      loaded <= 2'b00;
      requests <= 3'd0;
      returns <= 2'd0;
    end else begin
      if (begin_load) begin
        choosing <= 1'b1;
        loaded[step_parity] <= 1'b0;
      end
      if (choosing) begin
        choosing <= 1'b0;
        fetching <= 1'b1;
        requests <= 3'd0;
        returns <= 2'd0;
      end
      if (coef_grant) begin
        requests <= requests + 3'd1;
      end
      if (fetching && coef_valid) begin
        returns <= returns + 2'd1;
        if (returns == 2'd3) begin
          fetching <= 1'b0;
          ready <= 1'b1;
          loaded[step_parity] <= 1'b1;
        end
      end
    end
  end

  // Count the region bounds at most the CTU column and row
  always_comb begin
    rx = 2'(step_ctu >= bound_x[0]) + 2'(step_ctu >= bound_x[1]) + 2'(step_ctu >= bound_x[2]);
    ry_upper = 2'(step_band - 7'd1 >= bound_y[0]) + 2'(step_band - 7'd1 >= bound_y[1])
             + 2'(step_band - 7'd1 >= bound_y[2]);
    ry_own = 2'(step_band >= bound_y[0]) + 2'(step_band >= bound_y[1]) + 2'(step_band >= bound_y[2]);
  end

  // Choose the set numbers of the upper and own CTU rows
  always_ff @(posedge clk) begin
    if (begin_load) begin
      if (step_component == 2'd0) begin
        set_upper <= SET_BASE + {2'b00, ry_upper, rx};
        set_own <= SET_BASE + {2'b00, ry_own, rx};
      end else begin
        set_upper <= SET_BASE + 6'd15 + {4'd0, step_component};
        set_own <= SET_BASE + 6'd15 + {4'd0, step_component};
      end
    end
  end

  // Request the four words: upper c0 to c7, upper c8, own c0 to c7, own c8
  assign coef_request = fetching & (requests != 3'd4);
  assign chosen_set = requests[1] ? set_own : set_upper;
  assign coef_address = {chosen_set, requests[0]};

  // Store the returned words
  for (genvar e = 0; e < 4; e++) begin : sets
    localparam logic OWN = 1'(e % 2);
    localparam logic PARITY = 1'(e / 2);

    gated_register #(.WIDTH(64)) u_taps (
      .clk(clk),
      .scan_en(scan_en),
      .enable(fetching & coef_valid & (returns == {OWN, 1'b0}) & (step_parity == PARITY)),
      .d(coef_data),
      .q(coef_sets[e][63:0])
    );

    gated_register #(.WIDTH(8)) u_centre (
      .clk(clk),
      .scan_en(scan_en),
      .enable(fetching & coef_valid & (returns == {OWN, 1'b1}) & (step_parity == PARITY)),
      .d(coef_data[7:0]),
      .q(coef_sets[e][71:64])
    );
  end

  // Keep the record word read from the row store
  gated_register #(.WIDTH(66)) u_hold (
    .clk(clk),
    .scan_en(scan_en),
    .enable(record_valid),
    .d(record_data),
    .q(hold)
  );

  // Read the word of the next even CTU once the odd one has left the hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_read <= 1'b0;
    end else begin
      record_read <= release_delay[DELAY-1] & steps_left & (step_ctu[0] | (step_ctu == ctu_last))
                   & following_exists & (following_band != 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (begin_load) begin
      record_read_address <= {following_component, following_ctu[4:1]};
    end
  end

  // Fill the CTU records: the own row from the input, the upper row from the hold
  assign captured = {in_alf_on, in_sao_offset, in_sao_band, in_sao_mode};

  // Pick the upper record from the hold, with one copy of the CTU's low bit for every 17 bits
  always_comb begin
    for (int k = 0; k < 33; k++) begin
      upper_record[k] = step_ctu_odd[k / 17] ? hold[33 + k] : hold[k];
    end
  end

  for (genvar e = 0; e < 4; e++) begin : entries
    localparam logic PARITY = 1'(e / 2);

    if (e % 2 == 1) begin : own
      gated_register #(.WIDTH(33)) u_record (
        .clk(clk),
        .scan_en(scan_en),
        .enable(take & capture & (parity == PARITY)),
        .d(captured),
        .q(records[e])
      );
    end else begin : upper
      gated_register #(.WIDTH(33)) u_record (
        .clk(clk),
        .scan_en(scan_en),
        .enable(release_delay[DELAY-1] & steps_left & (step_band != 7'd0) & (step_parity == PARITY)),
        .d(upper_record),
        .q(records[e])
      );
    end
    assign alf_on_sets[e] = records[e][32];
  end

  // Write the own records of an odd CTU and the one before it, or of the last CTU alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      record_write <= 1'b0;
    end else begin
      write_request <= take & param_write;
      record_write <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    write_fields <= {param_index, parity, param_odd};
    if (write_request) begin
      record_write_address <= write_fields[7:2];
      write_parity <= {4{write_fields[1]}};
      write_odd <= write_fields[0];
    end
  end

  // Pick the word's two records, with one copy of the parity for every 17 bits
  always_comb begin
    for (int k = 0; k < 33; k++) begin
      record_write_data[33 + k] = records[{write_parity[(33 + k) / 17], 1'b1}][k];
      record_write_data[k] = records[{write_parity[k / 17] ^ write_odd, 1'b1}][k];
    end
  end

  // Select each lane's SAO parameters for S1, in two copies of the select
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_next[l] = '0;
      for (int copy = 0; copy < 2; copy++) begin
        for (int e = 0; e < 4; e++) begin
          if (sao_select[l][copy][e]) begin
            lane_next[l][16 * copy +: 16] = lane_next[l][16 * copy +: 16] | records[e][16 * copy +: 16];
          end
        end
      end
      lane_next[l][34:32] = lane_next[l][2:0];
    end
  end

  // Keep a second copy of the mode for the SAO neighbour choice, because synthesis can fold the
  // mode decode into all 20 neighbour multiplexers and one copy would then drive over 24 loads.
  for (genvar l = 0; l < 2; l++) begin : lanes
    gated_register #(.WIDTH(35)) u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .enable(take),
      .d(lane_next[l]),
      .q(lane_record[l])
    );
    assign sao_mode[l] = lane_record[l][2:0];
    assign sao_band[l] = lane_record[l][7:3];
    assign sao_offsets[l] = lane_record[l][31:8];
    assign sao_pair_mode[l] = lane_record[l][34:32];
  end

  // Check that every step's sets are loaded before the step after it is released
  sets_in_time : assert property (@(posedge clk) !rst_n || !(take && release_sets) || (!choosing && !fetching && loaded[parity]));

  // Check that the store never returns more words than were asked for
  returns_expected : assert property (@(posedge clk) !rst_n || !coef_valid || fetching);

endmodule
