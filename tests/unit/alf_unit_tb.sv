// ALF unit testbench
module alf_unit_tb;

  localparam int LATENCY = 6;
  localparam int BATCHES = 400;
  localparam int BATCH_SIZE = 100;
  localparam int TAP_TABLE [8][2] = '{
    '{-3, 0},
    '{-2, 0},
    '{-1, -1},
    '{-1, 0},
    '{-1, 1},
    '{0, -3},
    '{0, -2},
    '{0, -1}
  };

  logic             clk = 1'b0;
  logic             in_valid = 1'b0;
  logic [6:0][9:0]  column = '0;
  logic [6:0][9:0]  row = '0;
  logic [3:0][9:0]  diagonal = '0;
  logic [1:0]       dv = '0;
  logic [1:0]       dh = '0;
  logic [1:0]       tag = '0;
  logic [3:0][71:0] coef_sets = '0;
  logic [3:0]       alf_on_sets = '0;
  logic             out_valid;
  logic [9:0]       result;

  int unsigned      expected [$];
  int unsigned      due [$];
  int               cycle = 0;
  int               checked = 0;
  int               errors = 0;
  int               sent = 0;
  int               clipped_low = 0;
  int               clipped_high = 0;
  int               passed_through = 0;

  alf_unit dut (
    .clk         (clk),
    .in_valid    (in_valid),
    .column      (column),
    .row         (row),
    .diagonal    (diagonal),
    .dv          ({4{dv}}),
    .dh          ({4{dh}}),
    .tag         (tag),
    .coef_sets   (coef_sets),
    .alf_on_sets (alf_on_sets),
    .out_valid   (out_valid),
    .result      (result)
  );

  always #5 clk = ~clk;

  // Look up the SAO sample at (dy, dx) among the taps of the window
  function automatic int sample_at(int dy, int dx);
    if (dx == 0) begin
      return int'(column[dy + 3]);
    end
    if (dy == 0) begin
      return int'(row[dx + 3]);
    end
    return int'(diagonal[(dy > 0 ? 2 : 0) + (dx > 0 ? 1 : 0)]);
  endfunction

  function automatic int pull(int distance, int reach);
    int size;
    size = distance < 0 ? -distance : distance;
    if (size > reach) begin
      size = reach;
    end
    return distance < 0 ? -size : size;
  endfunction

  function automatic int coefficient(int set, int k);
    logic signed [7:0] raw;
    raw = coef_sets[set][8 * k +: 8];
    return int'(raw);
  endfunction

  // Compute the ALF result as the specification states it
  function automatic int model(output int unclipped);
    int sum;
    int dy;
    int dx;
    int value;
    sum = coefficient(int'(tag), 8) * sample_at(0, 0);
    for (int k = 0; k < 8; k++) begin
      dy = pull(TAP_TABLE[k][0], int'(dv));
      dx = pull(TAP_TABLE[k][1], int'(dh));
      sum = sum + coefficient(int'(tag), k) * (sample_at(dy, dx) + sample_at(-dy, -dx));
    end
    value = (sum + 32) >>> 6;
    unclipped = value;
    if (value < 0) begin
      value = 0;
    end
    if (value > 1023) begin
      value = 1023;
    end
    if (!alf_on_sets[tag]) begin
      value = int'(column[3]);
    end
    return value;
  endfunction

  function automatic logic [9:0] sample(int level, int spread);
    int value;
    value = level + int'($urandom_range(0, 2 * spread)) - spread;
    if (value < 0) begin
      value = 0;
    end
    if (value > 1023) begin
      value = 1023;
    end
    return 10'(value);
  endfunction

  // Fill the window around a level, with the same centre in column and row
  task automatic draw_window(int level, int spread);
    for (int i = 0; i < 7; i++) begin
      column[i] = sample(level, spread);
      row[i] = sample(level, spread);
    end
    for (int i = 0; i < 4; i++) begin
      diagonal[i] = sample(level, spread);
    end
    row[3] = column[3];
  endtask

  // Load four coefficient sets of the given kind
  task automatic draw_sets(int kind);
    int total;
    int c;
    for (int set = 0; set < 4; set++) begin
      total = 0;
      for (int k = 0; k < 8; k++) begin
        case (kind)
          0: c = int'($urandom_range(0, 32)) - 16;
          1: c = int'($urandom_range(0, 255)) - 128;
          default: c = $urandom_range(0, 1) != 0 ? 127 : -128;
        endcase
        coef_sets[set][8 * k +: 8] = 8'(c);
        total = total + c;
      end
      c = 64 - 2 * total;
      if (kind != 0 || c > 127 || c < -128) begin
        c = kind == 2 ? ($urandom_range(0, 1) != 0 ? 127 : -128) : int'($urandom_range(0, 255)) - 128;
      end
      coef_sets[set][64 +: 8] = 8'(c);
    end
    alf_on_sets = 4'($urandom_range(0, 15));
    if ($urandom_range(0, 3) != 0) begin
      alf_on_sets = 4'b1111;
    end
  endtask

  // Queue the model result of the current input
  task automatic send();
    int unclipped;
    expected.push_back(model(unclipped));
    due.push_back(cycle + LATENCY);
    sent++;
    if (alf_on_sets[tag]) begin
      if (unclipped < 0) begin
        clipped_low++;
      end
      if (unclipped > 1023) begin
        clipped_high++;
      end
    end else begin
      passed_through++;
    end
  endtask

  // Compare each result with the model at its due cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (due.size() > 0 && due[0] == cycle) begin
      if (!out_valid) begin
        $display("alf_unit: ERROR cycle %0d: out_valid low, result expected", cycle);
        errors++;
      end else if (int'(result) != int'(expected[0])) begin
        $display("alf_unit: ERROR cycle %0d: result %0d, model %0d", cycle, result, expected[0]);
        errors++;
      end
      checked++;
      void'(due.pop_front());
      void'(expected.pop_front());
    end else if (cycle > LATENCY && out_valid) begin
      $display("alf_unit: ERROR cycle %0d: out_valid high with no result due", cycle);
      errors++;
    end
  end

  initial begin
    int seed;
    int kind;
    int level;
    int unclipped;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("alf_unit: %0d batches of %0d, latency %0d", BATCHES, BATCH_SIZE, LATENCY);
    repeat (8) @(posedge clk);

    // Check the flat area at 600, first alone and then behind other inputs
    #1;
    for (int set = 0; set < 4; set++) begin
      for (int k = 0; k < 8; k++) begin
        coef_sets[set][8 * k +: 8] = 8'd2;
      end
      coef_sets[set][64 +: 8] = 8'd32;
    end
    alf_on_sets = 4'b1111;
    for (int i = 0; i < 32; i++) begin
      draw_window(600, 0);
      dv = 2'(i);
      dh = 2'(i / 4);
      tag = 2'(i / 8);
      in_valid = 1'b1;
      if (model(unclipped) != 600) begin
        $display("alf_unit: ERROR model gives %0d for the flat area at 600", model(unclipped));
        errors++;
      end
      send();
      @(posedge clk);
      #1;
    end
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    $display("alf_unit: flat area at 600 sent, %0d checked, %0d errors", checked, errors);

    // Run batches of random, wide and extreme coefficient sets
    for (int batch = 0; batch < BATCHES; batch++) begin
      #1;
      kind = batch % 4 == 3 ? 2 : (batch % 4 == 2 ? 1 : 0);
      draw_sets(kind);
      for (int i = 0; i < BATCH_SIZE; i++) begin
        case ($urandom_range(0, 3))
          0: level = 0;
          1: level = 1023;
          default: level = int'($urandom_range(0, 1023));
        endcase
        draw_window(level, kind == 0 ? int'($urandom_range(0, 512)) : 1023);
        if (kind == 2 && $urandom_range(0, 1) != 0) begin
          // Put the extremes on the taps that meet each sign of coefficient
          for (int j = 0; j < 7; j++) begin
            column[j] = $urandom_range(0, 1) != 0 ? 10'd1023 : 10'd0;
            row[j] = $urandom_range(0, 1) != 0 ? 10'd1023 : 10'd0;
          end
          row[3] = column[3];
        end
        dv = 2'($urandom_range(0, 3));
        dh = 2'($urandom_range(0, 3));
        tag = 2'($urandom_range(0, 3));
        in_valid = $urandom_range(0, 5) != 0;
        if (in_valid) begin
          send();
        end
        @(posedge clk);
        #1;
      end
      in_valid = 1'b0;
      repeat (LATENCY + 1) @(posedge clk);
      if ((batch + 1) % 100 == 0) begin
        $display("alf_unit: %0d batches, %0d checked, %0d errors", batch + 1, checked, errors);
      end
    end

    repeat (LATENCY + 2) @(posedge clk);
    $display("alf_unit: clipped at 0 %0d, at 1023 %0d, ALF off %0d", clipped_low, clipped_high, passed_through);
    if (clipped_low == 0 || clipped_high == 0 || passed_through == 0) begin
      $display("alf_unit: ERROR a clip or the ALF-off case was never reached");
      errors++;
    end
    if (errors == 0 && checked == sent) begin
      $display("alf_unit: %0d checked, 0 errors", checked);
      $display("BENCH PASS");
    end else begin
      $display("alf_unit: %0d of %0d checked, %0d errors", checked, sent, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(BATCHES * (BATCH_SIZE + LATENCY + 2) * 10 + 10000);
    $display("alf_unit: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
