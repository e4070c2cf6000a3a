// Picture slot

module picture #(
  parameter int SLOT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Start and geometry
  input  logic        start,
  input  logic [11:0] width,
  input  logic [12:0] height,
  input  logic [8:0]  owned_first,
  input  logic [8:0]  owned_last,
  input  logic [17:0] region_x,
  input  logic [20:0] region_y,
  output logic        busy,
  output logic [12:0] final_rows,

  // West
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [19:0] in_data,
  input  logic [2:0]  in_sao_mode,
  input  logic [4:0]  in_sao_band,
  input  logic [23:0] in_sao_offset,
  input  logic        in_alf_on,
  input  logic        in_first,

  // East
  output logic        out_valid,
  input  logic        out_ready,
  output logic [19:0] out_data,
  output logic        out_band_end,
  output logic        out_picture_end,

  // Coefficient store read port
  output logic        coef_request,
  output logic [6:0]  coef_address,
  input  logic        coef_grant,
  input  logic        coef_valid,
  input  logic [63:0] coef_data
);

  localparam int LAST_STAGE = 8;

  // Scan head
  logic                   copy_geometry;
  logic                   launch;
  logic                   launch_loader;
  logic                   launch_steps;
  logic                   sets_ready;
  logic                   take;
  logic                   carried;
  logic [4:0][1:0]        carried_row;
  logic [4:0][1:0]        carried_phase;
  logic [1:0]             pair_phase;
  logic                   stage;
  logic [1:0]             stage_row;
  logic                   store_write;
  logic                   store_read;
  logic                   store_read_first;
  logic                   band_start;
  logic                   line_read_now;
  logic [5:0]             line_read_address;
  logic [3:0]             line_odd;
  logic                   line_pair;
  logic [5:0]             line_write_address;
  logic [3:0]             sao_available;
  logic [1:0][1:0][3:0]   sao_select;
  logic [1:0]             alf_dv;
  logic [1:0][1:0]        alf_dh;
  logic [1:0]             alf_tag;
  logic                   result;
  logic                   band_end;
  logic                   picture_end;
  logic                   capture;
  logic                   parity;
  logic                   param_write;
  logic                   param_odd;
  logic [5:0]             param_index;
  logic                   release_sets;

  // Queue
  logic                   refused_now;
  logic                   withhold;
  logic                   band_done;
  logic                   picture_done;

  // Records between the loader and the row store
  logic                   record_read;
  logic [5:0]             record_read_address;
  logic                   record_valid;
  logic [65:0]            record_data;
  logic                   record_write;
  logic [5:0]             record_write_address;
  logic [65:0]            record_write_data;

  // Sets
  logic [3:0][71:0]       coef_sets;
  logic [3:0]             alf_on_sets;
  logic [1:0][2:0]        sao_mode;
  logic [1:0][2:0]        sao_pair_mode;
  logic [1:0][4:0]        sao_band;
  logic [1:0][23:0]       sao_offsets;

  // Window and lanes
  logic [19:0]            carried_data;
  logic [19:0]            samples;
  logic [79:0]            line_record_s0;
  logic [79:0]            line_record_s3;
  logic [1:0][9:0]        sao_center;
  logic [1:0][7:0][9:0]   sao_neighbours;
  logic [1:0][6:0][9:0]   alf_column;
  logic [1:0][6:0][9:0]   alf_row;
  logic [1:0][3:0][9:0]   alf_diagonal;
  logic [1:0]             sao_out_valid;
  logic [1:0][9:0]        sao_result;
  logic [1:0]             alf_out_valid;
  logic [1:0][9:0]        alf_result;

  // Slot pipeline
  logic [LAST_STAGE:0]    valid;
  logic [21:0]            slot_s0;
  logic [3:0]             available_s0;
  logic [1:0]             dv_s0;
  logic [1:0][1:0]        dh_s0;
  logic [1:0]             tag_s0;
  logic                   pair_s0;
  logic [5:0]             address_s0;
  logic [LAST_STAGE:1][2:0] flags;
  logic [14:0]            slot_s1;
  logic [1:0]             dv_s1;
  logic [1:0][1:0]        dh_s1;
  logic [1:0]             tag_s1;
  logic [6:0]             slot_s2;
  logic                   pair_s2;
  logic [5:0]             address_s2;

  // Final rows
  logic [12:0]            height_copy;
  logic [12:0]            next_final;

  // Scan the bands and hold the next slots
  band_scan u_scan (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .width(width),
    .height(height),
    .owned_first(owned_first),
    .owned_last(owned_last),
    .copy_geometry(copy_geometry),
    .launch(launch),
    .launch_loader(launch_loader),
    .launch_steps(launch_steps),
    .busy(busy),
    .picture_done(picture_done),
    .sets_ready(sets_ready),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_first(in_first),
    .refused_now(refused_now),
    .withhold(withhold),
    .take(take),
    .carried(carried),
    .carried_row(carried_row),
    .carried_phase(carried_phase),
    .pair_phase(pair_phase),
    .stage(stage),
    .stage_row(stage_row),
    .store_write(store_write),
    .store_read(store_read),
    .store_read_first(store_read_first),
    .band_start(band_start),
    .line_read_now(line_read_now),
    .line_read_address(line_read_address),
    .line_odd(line_odd),
    .line_pair(line_pair),
    .line_write_address(line_write_address),
    .sao_available(sao_available),
    .sao_select(sao_select),
    .alf_dv(alf_dv),
    .alf_dh(alf_dh),
    .alf_tag(alf_tag),
    .result(result),
    .band_end(band_end),
    .picture_end(picture_end),
    .capture(capture),
    .parity(parity),
    .param_write(param_write),
    .param_odd(param_odd),
    .param_index(param_index),
    .release_sets(release_sets)
  );

  // Load the coefficient sets and keep the CTU records
  coef_loader #(.SLOT(SLOT)) u_loader (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .copy_geometry(copy_geometry),
    .launch(launch_loader),
    .launch_steps(launch_steps),
    .width(width),
    .height(height),
    .region_x(region_x),
    .region_y(region_y),
    .ready(sets_ready),
    .take(take),
    .release_sets(release_sets),
    .capture(capture),
    .parity(parity),
    .param_write(param_write),
    .param_odd(param_odd),
    .param_index(param_index),
    .sao_select(sao_select),
    .in_sao_mode(in_sao_mode),
    .in_sao_band(in_sao_band),
    .in_sao_offset(in_sao_offset),
    .in_alf_on(in_alf_on),
    .coef_request(coef_request),
    .coef_address(coef_address),
    .coef_grant(coef_grant),
    .coef_valid(coef_valid),
    .coef_data(coef_data),
    .record_read(record_read),
    .record_read_address(record_read_address),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_write(record_write),
    .record_write_address(record_write_address),
    .record_write_data(record_write_data),
    .coef_sets(coef_sets),
    .alf_on_sets(alf_on_sets),
    .sao_mode(sao_mode),
    .sao_pair_mode(sao_pair_mode),
    .sao_band(sao_band),
    .sao_offsets(sao_offsets)
  );

  // Carry four rows into the next band
  row_store u_rows (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .take(take),
    .carried_row(carried_row),
    .carried_phase(carried_phase),
    .pair_phase(pair_phase),
    .carried_data(carried_data),
    .stage(stage),
    .stage_row(stage_row),
    .samples(samples),
    .store_write(store_write),
    .store_read(store_read),
    .store_read_first(store_read_first),
    .band_start(band_start),
    .record_read(record_read),
    .record_read_address(record_read_address),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_write(record_write),
    .record_write_address(record_write_address),
    .record_write_data(record_write_data)
  );

  // Delay the previous columns by one pair
  delay_line u_line (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .take(take),
    .line_read_now(line_read_now),
    .line_read_address(line_read_address),
    .line_odd(line_odd),
    .record(line_record_s0),
    .write_valid(valid[2]),
    .write_pair(pair_s2),
    .write_address(address_s2),
    .write_record(line_record_s3)
  );

  // Gather the deblocked and SAO windows
  window u_window (
    .clk(clk),
    .scan_en(scan_en),
    .take(take),
    .carried(carried),
    .carried_data(carried_data),
    .in_data(in_data),
    .record(line_record_s0),
    .samples(samples),
    .sao_center(sao_center),
    .sao_neighbours(sao_neighbours),
    .shift(valid[1]),
    .sao_result(sao_result),
    .alf_column(alf_column),
    .alf_row(alf_row),
    .alf_diagonal(alf_diagonal),
    .line_record(line_record_s3)
  );

  // Filter the left column of each pair in lane 0 and the right one in lane 1
  for (genvar l = 0; l < 2; l++) begin : lanes
    lane u_lane (
      .clk(clk),
      .sao_valid(valid[0]),
      .sao_center(sao_center[l]),
      .sao_neighbours(sao_neighbours[l]),
      .sao_available(available_s0),
      .sao_mode(sao_mode[l]),
      .sao_pair_mode(sao_pair_mode[l]),
      .sao_band(sao_band[l]),
      .sao_offsets(sao_offsets[l]),
      .sao_out_valid(sao_out_valid[l]),
      .sao_result(sao_result[l]),
      .alf_dv(dv_s1),
      .alf_dh(dh_s1[l]),
      .alf_tag(tag_s1),
      .alf_valid(valid[2]),
      .alf_column(alf_column[l]),
      .alf_row(alf_row[l]),
      .alf_diagonal(alf_diagonal[l]),
      .coef_sets(coef_sets),
      .alf_on_sets(alf_on_sets),
      .alf_out_valid(alf_out_valid[l]),
      .alf_result(alf_result[l])
    );
  end

  // Register the slot's reach, tags and flags at S0
  gated_register #(.WIDTH(22)) u_slot (
    .clk(clk),
    .scan_en(scan_en),
    .enable(take),
    .d({sao_available, alf_dv, alf_dh, alf_tag, line_pair, line_write_address, result, band_end, picture_end}),
    .q(slot_s0)
  );

  assign {available_s0, dv_s0, dh_s0, tag_s0, pair_s0, address_s0} = slot_s0[21:3];

  // Carry the slot down the free-running stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST_STAGE-1:0], take};
    end
  end

  // Hand the reach and tag to the lanes after S1, because each lane keeps its own copies at S2
  always_ff @(posedge clk) begin
    flags <= {flags[LAST_STAGE-1:1], slot_s0[2:0]};
    slot_s1 <= {dv_s0, dh_s0, tag_s0, pair_s0, address_s0};
    slot_s2 <= slot_s1[6:0];
  end

  assign {dv_s1, dh_s1, tag_s1} = slot_s1[14:7];
  assign {pair_s2, address_s2} = slot_s2;

  // Queue the two results of a row
  out_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(valid[LAST_STAGE] & flags[LAST_STAGE][2]),
    .push_data({alf_result[1], alf_result[0]}),
    .push_band_end(flags[LAST_STAGE][1]),
    .push_picture_end(flags[LAST_STAGE][0]),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_band_end(out_band_end),
    .out_picture_end(out_picture_end),
    .refused_now(refused_now),
    .withhold(withhold),
    .band_done(band_done),
    .picture_done(picture_done)
  );

  // Count the final rows: 64n+56 after band n, the height after the last band
  always_ff @(posedge clk) begin
    if (copy_geometry) begin
      height_copy <= height;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || launch) begin
      final_rows <= 13'd0;
      next_final <= 13'd56;
    end else if (band_done) begin
      final_rows <= picture_done ? height_copy : next_final;
      next_final <= next_final + 13'd64;
    end
  end

  // Check that both lanes carry every slot of the pipeline
  lanes_in_step : assert property (@(posedge clk) !rst_n || ((!valid[2] || sao_out_valid == 2'b11)
                                                           && (!valid[LAST_STAGE] || alf_out_valid == 2'b11)));

endmodule
