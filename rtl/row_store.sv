// Carried row store

module row_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Slot at the head of the scan
  input  logic        take,
  input  logic [4:0][1:0] carried_row,
  input  logic [4:0][1:0] carried_phase,
  input  logic [1:0]  pair_phase,
  output logic [19:0] carried_data,
  input  logic        stage,
  input  logic [1:0]  stage_row,
  input  logic [19:0] samples,
  input  logic        store_write,
  input  logic        store_read,
  input  logic        store_read_first,
  input  logic        band_start,

  // CTU records, two to a word
  input  logic        record_read,
  input  logic [5:0]  record_read_address,
  output logic        record_valid,
  output logic [65:0] record_data,
  input  logic        record_write,
  input  logic [5:0]  record_write_address,
  input  logic [65:0] record_write_data
);

  localparam logic [9:0] RECORD_BASE = 10'd720;
  localparam int COPIES = 11;

  // Requests of the slot just taken
  logic                      stage_request;
  logic [3:0]                stage_group;
  logic                      write_request;
  logic                      read_request;
  logic                      read_first;
  logic                      band_reset;

  // Word pointers, reset at each band
  logic [9:0]                write_pointer;
  logic [9:0]                read_pointer;

  // Pending accesses
  logic                      data_write_pending;
  logic [9:0]                data_write_address;
  logic                      data_read_pending;
  logic [9:0]                data_read_address;
  logic                      record_write_pending;
  logic [9:0]                record_write_target;
  logic                      record_read_pending;
  logic [9:0]                record_read_target;

  // Access presented to the macros
  logic                      access_valid;
  logic                      access_write;
  logic [7:0]                access_address;
  logic [2:0]                access_macro;
  logic [COPIES-1:0]         access_record;
  logic                      grant_data_read;
  logic                      grant_record_read;
  logic                      grant_data_write;
  logic                      grant_record_write;
  logic [255:0]              write_word;

  // Read back one cycle after the access
  logic                      back_valid;
  logic                      back_record;
  logic [COPIES-1:0][2:0]    back_macro;
  logic [2:0][255:0]         macro_data;
  logic [239:0]              read_word;

  // Carried words
  logic [11:0][19:0]         staging;
  logic [11:0][19:0]         current;

  // Collect the four kept rows of three pairs from the slot's samples, one cycle after the take
  for (genvar g = 0; g < 12; g++) begin : stage_groups
    gated_register #(.WIDTH(20)) u_stage (
      .clk(clk),
      .scan_en(scan_en),
      .enable(stage_request & (stage_group == 4'(g))),
      .d(samples),
      .q(staging[g])
    );
  end

  // Register the requests of the slot taken, off the path of the take
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_request <= 1'b0;
      write_request <= 1'b0;
      read_request <= 1'b0;
      band_reset <= 1'b0;
    end else begin
      stage_request <= take & stage;
      write_request <= take & store_write;
      read_request <= take & store_read;
      band_reset <= take & band_start;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= store_read_first;
    stage_group <= {pair_phase, stage_row};
  end

  // Queue the data accesses
  always_ff @(posedge clk) begin
    if (band_reset) begin
      write_pointer <= 10'd0;
    end else if (write_request) begin
      write_pointer <= write_pointer + 10'd1;
    end
    if (write_request) begin
      data_write_address <= write_pointer;
    end
    if (read_request) begin
      read_pointer <= read_first ? 10'd1 : read_pointer + 10'd1;
      data_read_address <= read_first ? 10'd0 : read_pointer;
    end
    if (record_write) begin
      record_write_target <= RECORD_BASE + {4'd0, record_write_address};
    end
    if (record_read) begin
      record_read_target <= RECORD_BASE + {4'd0, record_read_address};
    end
  end

  // Serve one access a cycle: reads first, so a read always sees the word before its rewrite
  assign grant_data_read = data_read_pending;
  assign grant_record_read = record_read_pending & ~data_read_pending;
  assign grant_data_write = data_write_pending & ~data_read_pending & ~record_read_pending;
  assign grant_record_write = record_write_pending & ~data_read_pending & ~record_read_pending
                            & ~data_write_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_write_pending <= 1'b0;
      data_read_pending <= 1'b0;
      record_write_pending <= 1'b0;
      record_read_pending <= 1'b0;
      access_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      data_write_pending <= (data_write_pending & ~grant_data_write) | write_request;
      data_read_pending <= (data_read_pending & ~grant_data_read) | read_request;
      record_write_pending <= (record_write_pending & ~grant_record_write) | record_write;
      record_read_pending <= (record_read_pending & ~grant_record_read) | record_read;
      access_valid <= grant_data_read | grant_record_read | grant_data_write | grant_record_write;
      back_valid <= access_valid & ~access_write;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= grant_data_write | grant_record_write;
    access_record <= {COPIES{grant_record_read | grant_record_write}};
    if (grant_data_read) begin
      access_address <= data_read_address[7:0];
      access_macro <= 3'b001 << data_read_address[9:8];
    end else if (grant_record_read) begin
      access_address <= record_read_target[7:0];
      access_macro <= 3'b001 << record_read_target[9:8];
    end else if (grant_data_write) begin
      access_address <= data_write_address[7:0];
      access_macro <= 3'b001 << data_write_address[9:8];
    end else begin
      access_address <= record_write_target[7:0];
      access_macro <= 3'b001 << record_write_target[9:8];
    end
  end

  // Build the write word from the staging or the records
  always_comb begin
    for (int k = 0; k < 256; k++) begin
      if (access_record[k / 24]) begin
        write_word[k] = k < 66 ? record_write_data[k % 66] : 1'b0;
      end else begin
        write_word[k] = k < 240 ? staging[k / 20 % 12][k % 20] : 1'b0;
      end
    end
  end

  // Three macros, selected by the top address bits
  for (genvar m = 0; m < 3; m++) begin : macros
    sram_256x256 u_sram (
      .clk(clk),
      .enable(access_valid & access_macro[m]),
      .write(access_write),
      .address(access_address),
      .write_data(write_word),
      .read_data(macro_data[m])
    );
  end

  // Register which macro answers, one copy of the select for each 24 bits
  always_ff @(posedge clk) begin
    back_record <= access_record[0];
    for (int copy = 0; copy < COPIES; copy++) begin
      back_macro[copy] <= access_macro;
    end
  end

  always_comb begin
    for (int k = 0; k < 240; k++) begin
      read_word[k] = (back_macro[k / 24][0] & macro_data[0][k])
                   | (back_macro[k / 24][1] & macro_data[1][k])
                   | (back_macro[k / 24][2] & macro_data[2][k]);
    end
  end

  // Keep the word of the next three pairs
  gated_register #(.WIDTH(240)) u_current (
    .clk(clk),
    .scan_en(scan_en),
    .enable(back_valid & ~back_record),
    .d(read_word),
    .q(current)
  );

  // Pick the carried row, one copy of the select for every four bits
  always_comb begin
    for (int k = 0; k < 20; k++) begin
      unique case (carried_phase[k / 4])
        2'd0: carried_data[k] = current[{2'b00, carried_row[k / 4]}][k];
        2'd1: carried_data[k] = current[{2'b01, carried_row[k / 4]}][k];
        default: carried_data[k] = current[{2'b10, carried_row[k / 4]}][k];
      endcase
    end
  end
  assign record_valid = back_valid & back_record;
  assign record_data = read_word[65:0];

  // Check that no request arrives while one of its kind still waits
  single_data_write : assert property (@(posedge clk) !rst_n || !write_request || !data_write_pending);
  single_data_read : assert property (@(posedge clk) !rst_n || !read_request || !data_read_pending);
  single_record_write : assert property (@(posedge clk) !rst_n || !record_write || !record_write_pending);
  single_record_read : assert property (@(posedge clk) !rst_n || !record_read || !record_read_pending);

endmodule
