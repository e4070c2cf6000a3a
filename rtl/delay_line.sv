// Column delay line

module delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Slot at the head of the scan
  input  logic        take,
  input  logic        line_read_now,
  input  logic [5:0]  line_read_address,
  input  logic [3:0]  line_odd,
  output logic [79:0] record,

  // Slot at S3
  input  logic        write_valid,
  input  logic        write_pair,
  input  logic [5:0]  write_address,
  input  logic [79:0] write_record
);

  logic         read_now;
  logic [4:0]   read_last;
  logic         write_now;
  logic         write_pending;
  logic [5:0]   pending_address;
  logic [255:0] read_data;
  logic [159:0] fetched;
  logic [79:0]  record_next;
  logic [79:0]  odd_kept;
  logic [4:0]   load_odd;
  logic [79:0]  staged;
  logic [159:0] write_word;
  logic         load_stage;
  logic         load_pair;

  // Give the read priority; a write that meets it goes one cycle later from its register
  assign read_now = line_read_now;
  assign write_now = write_pending & ~read_now;

  sram_64x256 u_sram (
    .clk(clk),
    .enable(read_now | write_now),
    .write(~read_now),
    .address(read_now ? line_read_address : pending_address),
    .write_data({96'd0, write_word}),
    .read_data(read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= '0;
      write_pending <= 1'b0;
    end else begin
      read_last <= {5{read_now}};
      write_pending <= load_pair | (write_pending & ~write_now);
    end
  end

  // Register every word read
  gated_register #(.WIDTH(160)) u_fetched (
    .clk(clk),
    .scan_en(scan_en),
    .enable(read_last[4]),
    .d(read_data[159:0]),
    .q(fetched)
  );

  // Give an even slot its record from the word read when the slot before reached the head, and an
  // odd slot the odd half of that word. Each copy of the odd flag and of the read flag selects 20
  // bits. The fourth padding slot of an odd slot count gets the word read last, which no result
  // reads.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      if (line_odd[g]) begin
        record_next[20 * g +: 20] = load_odd[g] ? fetched[80 + 20 * g +: 20] : odd_kept[20 * g +: 20];
      end else begin
        record_next[20 * g +: 20] = read_last[g] ? read_data[20 * g +: 20] : fetched[20 * g +: 20];
      end
    end
  end

  gated_register #(.WIDTH(80)) u_record (
    .clk(clk),
    .scan_en(scan_en),
    .enable(take),
    .d(record_next),
    .q(record)
  );

  // Copy the odd record a cycle after the even slot is taken, before the next word arrives;
  // an odd slot taken in that cycle reads it from the fetched word itself
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_odd <= '0;
    end else begin
      load_odd <= {5{take & ~line_odd[0]}};
    end
  end

  gated_register #(.WIDTH(80)) u_odd (
    .clk(clk),
    .scan_en(scan_en),
    .enable(load_odd[4]),
    .d(fetched[159:80]),
    .q(odd_kept)
  );

  // Stage an even slot's record and write it with the odd one after it
  assign load_stage = write_valid & ~write_pair;
  assign load_pair = write_valid & write_pair;

  gated_register #(.WIDTH(80)) u_staged (
    .clk(clk),
    .scan_en(scan_en),
    .enable(load_stage),
    .d(write_record),
    .q(staged)
  );

  gated_register #(.WIDTH(166)) u_write (
    .clk(clk),
    .scan_en(scan_en),
    .enable(load_pair),
    .d({write_address, write_record, staged}),
    .q({pending_address, write_word})
  );

  // Check that a held write has gone before the next one arrives
  write_in_time : assert property (@(posedge clk) !rst_n || !load_pair || !write_pending || write_now);

endmodule
