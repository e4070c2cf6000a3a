// Output transfer log

module transfer_log (
  input logic        clk,
  input logic        rst_n,
  input logic        out0_valid,
  input logic        out0_ready,
  input logic [19:0] out0_data,
  input logic        out0_band_end,
  input logic        out0_picture_end,
  input logic        out1_valid,
  input logic        out1_ready,
  input logic [19:0] out1_data,
  input logic        out1_band_end,
  input logic        out1_picture_end
);

  int    file = 0;
  int    edges = 0;
  int    release_edge = 0;
  bit    released = 1'b0;
  string path;

  initial begin
    if ($value$plusargs("transfer_log=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $error("transfer_log: cannot write %s", path);
    end
  end

  // Sample the pins 1 ps before each rising edge, where the pins and the testbench's ready have
  // settled for that edge whatever order the simulator runs the edge's events in.
  always @(negedge clk) begin
    logic [1:0]       valid;
    logic [1:0]       ready;
    logic [1:0][19:0] data;
    logic [1:0]       band_end;
    logic [1:0]       picture_end;
    #0.001;
    valid = {out1_valid, out0_valid};
    ready = {out1_ready, out0_ready};
    data = {out1_data, out0_data};
    band_end = {out1_band_end, out0_band_end};
    picture_end = {out1_picture_end, out0_picture_end};
    @(posedge clk);
    edges++;
    if (file != 0 && released)
      for (int s = 0; s < 2; s++)
        if (valid[s] !== 1'b0 && ready[s] !== 1'b0)
          $fdisplay(file, "cycle %0d out%0d data %h band_end %b picture_end %b", edges - release_edge, s, data[s],
                    band_end[s], picture_end[s]);
  end

  // Count cycles from the release of the core reset
  always @(posedge rst_n) begin
    release_edge = edges;
    released = 1'b1;
    if (file != 0)
      $fdisplay(file, "core reset released");
  end

  final
    if (file != 0)
      $fclose(file);

endmodule

bind celle_alf transfer_log u_transfer_log (
  .clk(clk),
  .rst_n(rst_n),
  .out0_valid(out0_valid),
  .out0_ready(out0_ready),
  .out0_data(out0_data),
  .out0_band_end(out0_band_end),
  .out0_picture_end(out0_picture_end),
  .out1_valid(out1_valid),
  .out1_ready(out1_ready),
  .out1_data(out1_data),
  .out1_band_end(out1_band_end),
  .out1_picture_end(out1_picture_end)
);
