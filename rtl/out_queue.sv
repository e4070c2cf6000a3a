// Output queue and east register
module out_queue #(
  parameter int PUSH_DELAY = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [19:0] push_data,
  input  logic        push_band_end,
  input  logic        push_picture_end,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [19:0] out_data,
  output logic        out_band_end,
  output logic        out_picture_end,
  output logic        refused_now,
  output logic        withhold,
  output logic        band_done,
  output logic        picture_done
);

  localparam int DEPTH = 16;
  localparam int WIDTH = 23;

  logic [PUSH_DELAY-1:0]       withheld_slots;
  logic                        store;
  logic                        advance;
  logic [DEPTH-1:0]            write_place;
  logic [DEPTH-1:0]            read_place;
  logic [4:0]                  count;
  logic                        empty;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [WIDTH-1:0]            head;
  logic                        offered;

  // Drop the offer as soon as the reset asserts, because the synchronous clear takes an edge
  assign out_valid = offered & rst_n;
  assign refused_now = out_valid & ~out_ready;

  // Flag the edge after a refused edge, where the scan takes no slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withhold <= 1'b0;
    end else begin
      withhold <= refused_now;
    end
  end

  // Delay the withhold flag to the edge where the result of the withheld slot would be pushed.
  // Every other edge stores an entry, a result or a gap, so the output moves like a pipeline that
  // stops on refused edges and every result keeps the same latency.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withheld_slots <= '0;
    end else begin
      withheld_slots <= {withheld_slots[PUSH_DELAY-2:0], withhold};
    end
  end

  assign store = ~withheld_slots[PUSH_DELAY-1];
  assign advance = ~refused_now;
  assign empty = count == 5'd0;

  // Write the entry, gaps included
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (store && write_place[i]) begin
        entries[i] <= {push, push_band_end, push_picture_end, push_data};
      end
    end
  end

  // Read the head with a one-hot pointer to keep each select under 24 loads
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entries[i] & {WIDTH{read_place[i]}});
    end
  end

  // Move the pointers and the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_place <= DEPTH'(1);
      read_place <= DEPTH'(1);
      count <= 5'd0;
    end else begin
      if (store) begin
        write_place <= {write_place[DEPTH-2:0], write_place[DEPTH-1]};
      end
      if (advance && !empty) begin
        read_place <= {read_place[DEPTH-2:0], read_place[DEPTH-1]};
      end
      count <= count + 5'(store) - 5'(advance && !empty);
    end
  end

  // Load the east register from the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered <= 1'b0;
    end else if (advance) begin
      offered <= head[WIDTH-1] & ~empty;
    end
  end

  // Hold the east flags with the offer. A gap entry or an empty queue gives no flag, so the flags
  // never take the unknown flags of a gap after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_band_end <= 1'b0;
      out_picture_end <= 1'b0;
    end else if (advance) begin
      out_band_end <= head[21] & head[WIDTH-1] & ~empty;
      out_picture_end <= head[20] & head[WIDTH-1] & ~empty;
    end
  end

  // Hold the east data with the offer
  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= head[19:0];
    end
  end

  // Report the transfer of a band or picture end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_done <= 1'b0;
      picture_done <= 1'b0;
    end else begin
      band_done <= out_valid & out_ready & out_band_end;
      picture_done <= out_valid & out_ready & out_picture_end;
    end
  end

  // Check that the withhold rule keeps the queue from overflowing
  overflow : assert property (@(posedge clk) !rst_n || !store || count < 5'(DEPTH) || (advance && !empty));

  // Check that no result arrives for a withheld slot
  slot_withheld : assert property (@(posedge clk) !rst_n || !push || store);

endmodule
