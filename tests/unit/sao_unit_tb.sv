// SAO unit testbench
module sao_unit_tb;

  localparam int LATENCY = 2;
  localparam int CASES = 40000;
  localparam int EDGE_TABLE [4][4] = '{
    '{0, -1, 0, 1},
    '{-1, 0, 1, 0},
    '{-1, -1, 1, 1},
    '{-1, 1, 1, -1}
  };

  logic            clk = 1'b0;
  logic            in_valid = 1'b0;
  logic [9:0]      center = '0;
  logic [7:0][9:0] neighbours = '0;
  logic [3:0]      available = '0;
  logic [2:0]      mode = '0;
  logic [4:0]      band = '0;
  logic [23:0]     offsets = '0;
  logic            out_valid;
  logic [9:0]      result;

  int unsigned     expected [$];
  int unsigned     due [$];
  int              cycle = 0;
  int              checked = 0;
  int              errors = 0;
  int              sent = 0;

  sao_unit dut (
    .clk        (clk),
    .in_valid   (in_valid),
    .center     (center),
    .neighbours (neighbours),
    .available  (available),
    .mode       (mode),
    .pair_mode  (mode),
    .band       (band),
    .offsets    (offsets),
    .out_valid  (out_valid),
    .result     (result)
  );

  always #5 clk = ~clk;

  // Look up the neighbour at (dy, dx)
  function automatic int neighbour_at(int dy, int dx);
    int index;
    index = (dy + 1) * 3 + (dx + 1);
    if (index > 4) begin
      index = index - 1;
    end
    return int'(neighbours[index]);
  endfunction

  // Tell whether the neighbour at (dy, dx) lies inside the unit
  function automatic bit in_unit(int dy, int dx);
    bit row_ok;
    bit column_ok;
    row_ok = (dy == 0) || (dy < 0 && available[0]) || (dy > 0 && available[1]);
    column_ok = (dx == 0) || (dx < 0 && available[2]) || (dx > 0 && available[3]);
    return row_ok && column_ok;
  endfunction

  function automatic int sign(int value);
    return value > 0 ? 1 : (value < 0 ? -1 : 0);
  endfunction

  function automatic int offset_of(int k);
    logic signed [5:0] raw;
    raw = offsets[6 * k +: 6];
    return int'(raw);
  endfunction

  // Compute the SAO result as the specification states it
  function automatic int model();
    int a;
    int offset;
    int k;
    int dy0;
    int dx0;
    int dy1;
    int dx1;
    int e;
    int value;
    a = int'(center);
    offset = 0;
    if (mode == 3'd1) begin
      k = ((a >> 5) - int'(band)) & 31;
      if (k < 4) begin
        offset = offset_of(k);
      end
    end else if (mode >= 3'd2 && mode <= 3'd5) begin
      // Take the neighbour positions from the table of edge classes
      dy0 = EDGE_TABLE[int'(mode) - 2][0];
      dx0 = EDGE_TABLE[int'(mode) - 2][1];
      dy1 = EDGE_TABLE[int'(mode) - 2][2];
      dx1 = EDGE_TABLE[int'(mode) - 2][3];
      if (in_unit(dy0, dx0) && in_unit(dy1, dx1)) begin
        e = sign(a - neighbour_at(dy0, dx0)) + sign(a - neighbour_at(dy1, dx1));
        case (e)
          -2: offset = offset_of(0);
          -1: offset = offset_of(1);
          1: offset = offset_of(2);
          2: offset = offset_of(3);
          default: offset = 0;
        endcase
      end
    end
    value = a + offset;
    if (value < 0) begin
      value = 0;
    end
    if (value > 1023) begin
      value = 1023;
    end
    return value;
  endfunction

  // Draw a sample near a level so that ties and edges are frequent
  function automatic logic [9:0] near(int level);
    int value;
    value = level + int'($urandom_range(0, 6)) - 3;
    if ($urandom_range(0, 7) == 0) begin
      value = int'($urandom_range(0, 1023));
    end
    if (value < 0) begin
      value = 0;
    end
    if (value > 1023) begin
      value = 1023;
    end
    return 10'(value);
  endfunction

  // Draw one input of the given kind
  task automatic draw(int kind);
    int level;
    mode = 3'($urandom_range(0, 7));
    available = 4'($urandom_range(0, 15));
    band = 5'($urandom_range(0, 31));
    offsets = 24'($urandom);
    case ($urandom_range(0, 3))
      0: level = 0;
      1: level = 1023;
      default: level = int'($urandom_range(0, 1023));
    endcase
    center = near(level);
    for (int i = 0; i < 8; i++) begin
      neighbours[i] = near(level);
    end
    if (kind == 1) begin
      // Use extreme offsets next to both clip limits
      for (int k = 0; k < 4; k++) begin
        offsets[6 * k +: 6] = $urandom_range(0, 1) != 0 ? 6'b100000 : 6'b011111;
      end
      center = $urandom_range(0, 1) != 0 ? 10'(int'($urandom_range(0, 31))) : 10'(1023 - int'($urandom_range(0, 31)));
    end
    if (kind == 2) begin
      // Cross the wrap from band 31 to band 0
      mode = 3'd1;
      band = 5'(28 + $urandom_range(0, 3));
      center = 10'($urandom_range(0, 1) != 0 ? $urandom_range(0, 127) : $urandom_range(896, 1023));
    end
    if (kind == 3) begin
      // Force an edge class with any neighbour pattern
      mode = 3'(2 + $urandom_range(0, 3));
    end
  endtask

  // Compare each result with the model at its due cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (due.size() > 0 && due[0] == cycle) begin
      if (!out_valid) begin
        $display("sao_unit: ERROR cycle %0d: out_valid low, result expected", cycle);
        errors++;
      end else if (int'(result) != int'(expected[0])) begin
        $display("sao_unit: ERROR cycle %0d: result %0d, model %0d", cycle, result, expected[0]);
        errors++;
      end
      checked++;
      void'(due.pop_front());
      void'(expected.pop_front());
    end else if (cycle > LATENCY && out_valid) begin
      $display("sao_unit: ERROR cycle %0d: out_valid high with no result due", cycle);
      errors++;
    end
  end

  // Drive inputs after each rising edge
  initial begin
    int kind;
    if (!$value$plusargs("seed=%d", kind)) begin
      kind = 1;
    end
    void'($urandom(kind));
    $display("sao_unit: %0d cases, latency %0d", CASES, LATENCY);
    repeat (4) @(posedge clk);
    while (sent < CASES) begin
      #1;
      in_valid = $urandom_range(0, 4) != 0;
      kind = sent < 10000 ? 0 : (sent / 10000);
      draw(kind);
      if (in_valid) begin
        expected.push_back(model());
        due.push_back(cycle + LATENCY);
        sent++;
        if (sent % 10000 == 0) begin
          $display("sao_unit: %0d sent, %0d checked, %0d errors", sent, checked, errors);
        end
      end
      @(posedge clk);
    end
    #1;
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    if (errors == 0 && checked == CASES) begin
      $display("sao_unit: %0d checked, 0 errors", checked);
      $display("BENCH PASS");
    end else begin
      $display("sao_unit: %0d checked, %0d errors", checked, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(CASES * 40 + 1000);
    $display("sao_unit: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
