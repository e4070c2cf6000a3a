// Output queue testbench
module out_queue_tb;

  localparam int PUSH_DELAY = 9;
  localparam int LATENCY = 11;
  localparam int EDGES = 60000;
  localparam int RESET_EDGE = 30000;

  typedef struct {
    int         slot_edge;
    logic [19:0] data;
    logic       band_end;
    logic       picture_end;
  } item_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        push = 1'b0;
  logic [19:0] push_data = '0;
  logic        push_band_end = 1'b0;
  logic        push_picture_end = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [19:0] out_data;
  logic        out_band_end;
  logic        out_picture_end;
  logic        refused_now;
  logic        withhold;
  logic        band_done;
  logic        picture_done;

  item_t       scheduled [int];
  item_t       expected [$];
  int          refused_before [EDGES + 100];
  bit          band_transfer [EDGES + 100];
  bit          picture_transfer [EDGES + 100];
  int          edge_count = 0;
  int          transfers = 0;
  int          refusals = 0;
  int          errors = 0;
  int          deepest = 0;
  int          stall_mode = 0;

  out_queue #(
    .PUSH_DELAY (PUSH_DELAY)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .push             (push),
    .push_data        (push_data),
    .push_band_end    (push_band_end),
    .push_picture_end (push_picture_end),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_band_end     (out_band_end),
    .out_picture_end  (out_picture_end),
    .refused_now      (refused_now),
    .withhold         (withhold),
    .band_done        (band_done),
    .picture_done     (picture_done)
  );

  always #5 clk = ~clk;

  // Check the port at every edge
  always @(posedge clk) begin
    int now;
    int latency;
    item_t item;
    now = edge_count + 1;
    edge_count <= now;
    refused_before[now] = refused_before[now - 1];
    band_transfer[now] = 1'b0;
    picture_transfer[now] = 1'b0;
    if (!rst_n) begin
      if (out_valid) begin
        $display("out_queue: ERROR edge %0d: out_valid high in reset", now);
        errors++;
      end
    end else begin
      if (refused_now != (out_valid && !out_ready)) begin
        $display("out_queue: ERROR edge %0d: refused_now %0b", now, refused_now);
        errors++;
      end
      if (withhold != (refused_before[now - 1] != refused_before[now - 2])) begin
        $display("out_queue: ERROR edge %0d: withhold %0b", now, withhold);
        errors++;
      end
      if (band_done != band_transfer[now - 1] || picture_done != picture_transfer[now - 1]) begin
        $display("out_queue: ERROR edge %0d: band_done %0b picture_done %0b", now, band_done, picture_done);
        errors++;
      end
      if (out_valid && !out_ready) begin
        refused_before[now] = refused_before[now] + 1;
        refusals++;
      end
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          $display("out_queue: ERROR edge %0d: transfer with no result sent", now);
          errors++;
        end else begin
          item = expected.pop_front();
          latency = now - item.slot_edge - (refused_before[now - 1] - refused_before[item.slot_edge - 1]);
          if (out_data != item.data || out_band_end != item.band_end || out_picture_end != item.picture_end) begin
            $display("out_queue: ERROR edge %0d: data %h, model %h", now, out_data, item.data);
            errors++;
          end
          if (latency != LATENCY) begin
            $display("out_queue: ERROR edge %0d: latency %0d from slot edge %0d", now, latency, item.slot_edge);
            errors++;
          end
          band_transfer[now] = out_band_end;
          picture_transfer[now] = out_picture_end;
          transfers++;
        end
      end
      if (expected.size() > deepest) begin
        deepest = expected.size();
      end
    end
  end

  // Pick the ready pattern of a stretch of the run
  function automatic logic ready_draw();
    case (stall_mode)
      0: return 1'b1;
      1: return $urandom_range(0, 1) != 0;
      2: return $urandom_range(0, 9) == 0;
      default: return $urandom_range(0, 9) != 0;
    endcase
  endfunction

  // Drive the scan model and the writeback between edges
  initial begin
    int seed;
    int slot_edge;
    item_t item;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("out_queue: %0d edges, latency %0d", EDGES, LATENCY);
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    while (edge_count < EDGES) begin
      slot_edge = edge_count + 1;
      if (slot_edge % 2000 == 0) begin
        stall_mode = int'($urandom_range(0, 3));
      end

      // Reset in mid-traffic, dropping every result in flight
      if (slot_edge >= RESET_EDGE && slot_edge < RESET_EDGE + 3) begin
        rst_n = 1'b0;
        scheduled.delete();
        expected.delete();
      end else begin
        rst_n = 1'b1;
      end

      // Take a slot unless the previous edge was refused
      if (rst_n && !withhold && $urandom_range(0, 7) != 0 && $urandom_range(0, 3) != 0) begin
        item.slot_edge = slot_edge;
        item.data = 20'($urandom);
        item.band_end = $urandom_range(0, 7) == 0;
        item.picture_end = item.band_end && $urandom_range(0, 3) == 0;
        scheduled[slot_edge + PUSH_DELAY] = item;
      end

      // Push the result whose slot was taken nine edges ago
      push = 1'b0;
      if (scheduled.exists(slot_edge)) begin
        item = scheduled[slot_edge];
        scheduled.delete(slot_edge);
        push = 1'b1;
        push_data = item.data;
        push_band_end = item.band_end;
        push_picture_end = item.picture_end;
        expected.push_back(item);
      end else begin
        push_data = 20'($urandom);
        push_band_end = $urandom_range(0, 1) != 0;
        push_picture_end = $urandom_range(0, 1) != 0;
      end

      out_ready = ready_draw();
      @(posedge clk);
      #1;
      if (edge_count % 10000 == 0) begin
        $display("out_queue: %0d edges, %0d transfers, %0d refused, %0d errors", edge_count, transfers, refusals, errors);
      end
    end

    // Drain with the writeback ready
    push = 1'b0;
    out_ready = 1'b1;
    repeat (40) @(posedge clk);
    if (expected.size() != 0) begin
      $display("out_queue: ERROR %0d results never left", expected.size());
      errors++;
    end
    $display("out_queue: deepest backlog %0d results", deepest);
    if (errors == 0) begin
      $display("out_queue: %0d transfers, %0d refused edges, 0 errors", transfers, refusals);
      $display("BENCH PASS");
    end else begin
      $display("out_queue: %0d transfers, %0d errors", transfers, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(EDGES * 10 + 10000);
    $display("out_queue: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
