// Filter lane

module lane (
  input  logic              clk,

  // SAO at S1 and S2
  input  logic              sao_valid,
  input  logic [9:0]        sao_center,
  input  logic [7:0][9:0]   sao_neighbours,
  input  logic [3:0]        sao_available,
  input  logic [2:0]        sao_mode,
  input  logic [2:0]        sao_pair_mode,
  input  logic [4:0]        sao_band,
  input  logic [23:0]       sao_offsets,
  output logic              sao_out_valid,
  output logic [9:0]        sao_result,

  // Reach and set tag of the slot at S2
  input  logic [1:0]        alf_dv,
  input  logic [1:0]        alf_dh,
  input  logic [1:0]        alf_tag,

  // ALF from S3 to S8
  input  logic              alf_valid,
  input  logic [6:0][9:0]   alf_column,
  input  logic [6:0][9:0]   alf_row,
  input  logic [3:0][9:0]   alf_diagonal,
  input  logic [3:0][71:0]  coef_sets,
  input  logic [3:0]        alf_on_sets,
  output logic              alf_out_valid,
  output logic [9:0]        alf_result
);

  logic [3:0][1:0] dv_s2;
  logic [3:0][1:0] dh_s2;
  logic [1:0]      tag_s2;

  sao_unit u_sao (
    .clk(clk),
    .in_valid(sao_valid),
    .center(sao_center),
    .neighbours(sao_neighbours),
    .available(sao_available),
    .mode(sao_mode),
    .pair_mode(sao_pair_mode),
    .band(sao_band),
    .offsets(sao_offsets),
    .out_valid(sao_out_valid),
    .result(sao_result)
  );

  // Register the lane's own reach and tag for S3, the reach in four copies
  always_ff @(posedge clk) begin
    tag_s2 <= alf_tag;
    for (int copy = 0; copy < 4; copy++) begin
      dv_s2[copy] <= alf_dv;
      dh_s2[copy] <= alf_dh;
    end
  end

  alf_unit u_alf (
    .clk(clk),
    .in_valid(alf_valid),
    .column(alf_column),
    .row(alf_row),
    .diagonal(alf_diagonal),
    .dv(dv_s2),
    .dh(dh_s2),
    .tag(tag_s2),
    .coef_sets(coef_sets),
    .alf_on_sets(alf_on_sets),
    .out_valid(alf_out_valid),
    .result(alf_result)
  );

endmodule
