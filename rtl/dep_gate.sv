// Dependency gate

module dep_gate (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             gate_req,
  input  logic             gate_slot,
  input  logic             gate_parity,
  input  logic [12:0]      gate_row,
  output logic             gate_grant,
  output logic [12:0]      gate_final0,
  output logic [12:0]      gate_final1,

  input  logic [1:0]       start,
  input  logic [1:0]       start_parity,
  input  logic [1:0][12:0] start_height,
  input  logic [1:0]       out_valid,
  input  logic [1:0]       out_ready,
  input  logic [1:0]       out_band_end,
  input  logic [1:0]       out_picture_end
);

  logic        request;
  logic        request_slot;
  logic        request_parity;
  logic [12:0] request_row;
  logic        wait_low;

  logic [1:0]  started;
  logic [1:0]  picture_parity;
  logic        later_slot;
  logic [1:0]       running;
  logic [1:0][12:0] final_rows;

  logic [1:0]  started_next;
  logic [1:0]  parity_next;
  logic        later_next;
  logic        other;
  logic        deciding;
  logic        parity_met;
  logic        reference_met;
  logic        rule_holds;

  // Register the request pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_slot <= 1'b0;
      request_parity <= 1'b0;
      request_row <= '0;
    end else begin
      request <= gate_req;
      request_slot <= gate_slot;
      request_parity <= gate_parity;
      request_row <= gate_row;
    end
  end

  // Apply this cycle's starts to the picture order
  // Slot 1 counts as the later picture when both slots start in one cycle.
  for (genvar s = 0; s < 2; s++) begin : g_next
    assign started_next[s] = started[s] | start[s];
    assign parity_next[s] = start[s] ? start_parity[s] : picture_parity[s];
  end

  assign later_next = start[1] | (~start[0] & later_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
      picture_parity <= '0;
      later_slot <= 1'b0;
    end else begin
      started <= started_next;
      picture_parity <= parity_next;
      later_slot <= later_next;
    end
  end

  // Count the final rows at the transfer of each band's last result
  // The counters follow the east pins themselves, so a completion at the edge that registers a
  // request is already in the state that decides it.
  for (genvar s = 0; s < 2; s++) begin : g_count
    logic        band_sent;
    logic        active;
    logic [12:0] rows;
    logic [12:0] rows_next_band;

    assign band_sent = out_valid[s] & out_ready[s] & out_band_end[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active <= 1'b0;
        rows <= '0;
        rows_next_band <= '0;
      end else if (start[s]) begin
        active <= 1'b1;
        rows <= '0;
        rows_next_band <= 13'd56;
      end else if (band_sent) begin
        active <= active & ~out_picture_end[s];
        rows <= out_picture_end[s] ? start_height[s] : rows_next_band;
        rows_next_band <= rows_next_band + 13'd64;
      end
    end

    assign running[s] = active;
    assign final_rows[s] = rows;
  end

  assign gate_final0 = final_rows[0];
  assign gate_final1 = final_rows[1];

  // Decide the registered request
  assign other = ~request_slot;
  assign deciding = request & ~wait_low;
  assign parity_met = started_next[request_slot] & (parity_next[request_slot] == request_parity);
  assign reference_met = (later_next != request_slot) | ~running[other] | (final_rows[other] > request_row);
  assign rule_holds = parity_met & reference_met;

  // Grant once and wait for the request to fall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_grant <= 1'b0;
      wait_low <= 1'b0;
    end else begin
      gate_grant <= deciding & rule_holds;
      if (deciding && rule_holds) begin
        wait_low <= 1'b1;
      end else if (!request) begin
        wait_low <= 1'b0;
      end
    end
  end

  // Check that every grant answers a request whose rule held
  grant_follows_rule : assert property (@(posedge clk) disable iff (!rst_n)
    !gate_grant || $past(deciding && rule_holds));

endmodule
