// Integrated clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Use the kit cell, whose latch holds the enable while clk is high
  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
