// Deblocked and SAO windows

module window (
  input  logic                 clk,
  input  logic                 scan_en,

  // S0: the slot's two samples and its delay-line record
  input  logic                 take,
  input  logic                 carried,
  input  logic [19:0]          carried_data,
  input  logic [19:0]          in_data,
  input  logic [79:0]          record,
  output logic [19:0]          samples,

  // SAO inputs of both lanes during S1
  output logic [1:0][9:0]      sao_center,
  output logic [1:0][7:0][9:0] sao_neighbours,

  // S2 moves the SAO window
  input  logic                 shift,
  input  logic [1:0][9:0]      sao_result,

  // ALF taps of both lanes during S3
  output logic [1:0][6:0][9:0] alf_column,
  output logic [1:0][6:0][9:0] alf_row,
  output logic [1:0][3:0][9:0] alf_diagonal,

  // Record of the slot at S3 for the delay line
  output logic [79:0]          line_record
);

  // Deblocked window, three rows of columns 2p-2 to 2p+1
  logic [3:0][9:0]      deblocked_now;
  logic [3:0][9:0]      deblocked_above;
  logic [3:0][9:0]      deblocked_top;

  // Pipeline to S2
  logic [59:0]          record_s1;
  logic [19:0]          samples_s1;
  logic [19:0]          samples_s2;

  // SAO window, rows r-1 to r-7 of columns 2p-7 to 2p
  logic [5:0][9:0]      sao_recent;
  logic [7:0][9:0]      sao_window [7];
  logic [7:0][9:0]      row_1;
  logic [7:0][9:0]      row_2;
  logic [7:0][9:0]      row_3;
  logic [3:0][9:0]      row_4;
  logic [1:0][9:0]      row_5;
  logic [1:0][9:0]      row_6;

  // Load the slot's samples from the input or the row store
  gated_register #(.WIDTH(20)) u_samples (
    .clk(clk),
    .scan_en(scan_en),
    .enable(take),
    .d(carried ? carried_data : in_data),
    .q(samples)
  );

  assign deblocked_now = {samples, record[79:60]};

  // Move the deblocked rows down with every slot
  gated_register #(.WIDTH(80)) u_deblocked (
    .clk(clk),
    .scan_en(scan_en),
    .enable(take),
    .d({deblocked_above, deblocked_now}),
    .q({deblocked_top, deblocked_above})
  );

  // Centre lane 0 on column 2p-1 and lane 1 on column 2p
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      sao_center[l] = deblocked_above[l + 1];
      sao_neighbours[l][0] = deblocked_top[l];
      sao_neighbours[l][1] = deblocked_top[l + 1];
      sao_neighbours[l][2] = deblocked_top[l + 2];
      sao_neighbours[l][3] = deblocked_above[l];
      sao_neighbours[l][4] = deblocked_above[l + 2];
      sao_neighbours[l][5] = deblocked_now[l];
      sao_neighbours[l][6] = deblocked_now[l + 1];
      sao_neighbours[l][7] = deblocked_now[l + 2];
    end
  end

  // Carry the record's SAO columns and the samples to S2
  always_ff @(posedge clk) begin
    record_s1 <= record[59:0];
    samples_s1 <= samples;
    samples_s2 <= samples_s1;
  end

  // Move the SAO window down with every slot at S2.
  // The lanes' results of the slot before stay in place through a gap, because the S0 registers that
  // feed them change only when a slot is taken.
  gated_register #(.WIDTH(60)) u_recent (
    .clk(clk),
    .scan_en(scan_en),
    .enable(shift),
    .d(record_s1),
    .q(sao_recent)
  );

  gated_register #(.WIDTH(320)) u_rows (
    .clk(clk),
    .scan_en(scan_en),
    .enable(shift),
    .d({row_5, row_4[2:1], row_3[5:2], row_2, row_1, sao_result, sao_recent}),
    .q({row_6, row_5, row_4, row_3, row_2, row_1})
  );

  // Assemble the window; rows 4 to 6 keep only the columns that the taps reach
  always_comb begin
    sao_window[0] = {sao_result, sao_recent};
    sao_window[1] = row_1;
    sao_window[2] = row_2;
    sao_window[3] = row_3;
    sao_window[4] = '0;
    sao_window[5] = '0;
    sao_window[6] = '0;
    sao_window[4][5:2] = row_4;
    sao_window[5][4:3] = row_5;
    sao_window[6][4:3] = row_6;
  end

  // Centre lane 0 on column 2p-4 and lane 1 on column 2p-3, both in row r-4
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int k = 0; k < 7; k++) begin
        alf_column[l][k] = sao_window[6 - k][3 + l];
        alf_row[l][k] = sao_window[3][l + k];
      end
      alf_diagonal[l][0] = sao_window[4][2 + l];
      alf_diagonal[l][1] = sao_window[4][4 + l];
      alf_diagonal[l][2] = sao_window[2][2 + l];
      alf_diagonal[l][3] = sao_window[2][4 + l];
    end
  end

  // Pass on the four newest SAO columns, the two results and the slot's samples
  assign line_record = {samples_s2, sao_result, sao_recent[5:2]};

endmodule
