// Clock-gated register

module gated_register #(
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUPS = (WIDTH + 23) / 24;
  localparam int SIZE = (WIDTH + GROUPS - 1) / GROUPS;

  // Clock each group of at most 24 flip-flops through its own gate
  for (genvar g = 0; g < GROUPS; g++) begin : groups
    localparam int LOW = g * SIZE;
    localparam int HIGH = (LOW + SIZE > WIDTH) ? WIDTH - 1 : LOW + SIZE - 1;
    logic                gated_clk;
    logic [HIGH-LOW:0]   stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = stored;
  end

endmodule
