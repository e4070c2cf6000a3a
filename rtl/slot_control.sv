// Core side of the slot starts

module slot_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       start_request,
  input  logic [1:0]       request_parity,
  input  logic [1:0][11:0] request_width,
  input  logic [1:0][12:0] request_height,
  input  logic [1:0][8:0]  request_owned_first,
  input  logic [1:0][8:0]  request_owned_last,
  input  logic [1:0][17:0] request_region_x,
  input  logic [1:0][20:0] request_region_y,
  output logic [1:0]       start_ack,
  output logic [1:0]       core_busy,
  output logic             core_ready,

  input  logic [1:0]       picture_busy,
  output logic [1:0]       start,
  output logic [1:0]       parity,
  output logic [1:0][11:0] width,
  output logic [1:0][12:0] height,
  output logic [1:0][8:0]  owned_first,
  output logic [1:0][8:0]  owned_last,
  output logic [1:0][17:0] region_x,
  output logic [1:0][20:0] region_y
);

  localparam int MIN_WIDTH = 16;
  localparam int MIN_HEIGHT = 8;
  localparam int MAX_WIDTH = 2048;
  localparam int MAX_HEIGHT = 4320;

  typedef enum logic [1:0] {
    WAIT_LOW,
    ARMED,
    COPIED,
    ACKNOWLEDGED
  } handshake_state_t;

  logic [3:0] ready_count;

  // Hold CORE_READY low for 16 cycles after a reset
  // A short core reset would otherwise slip between two port clock edges, and the port would never
  // cancel a request that the core now ignores.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= '0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 4'd1;
      core_ready <= &ready_count;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    handshake_state_t state;
    logic        request_seen;
    logic        capture;
    logic        geometry_clk;
    logic        usable;
    logic        acknowledge;
    logic        start_pulse;
    logic        busy_level;
    logic        parity_copy;
    logic [11:0] width_copy;
    logic [12:0] height_copy;
    logic [8:0]  first_copy;
    logic [8:0]  last_copy;
    logic [17:0] region_x_copy;
    logic [20:0] region_y_copy;

    // Synchronize the start request
    // The synchronizer resets to high, so only a real sample can arm the handshake after a reset.
    cdc_bit_sync #(.RESET_VALUE(1'b1)) u_request_sync (
      .clk(clk),
      .rst_n(rst_n),
      .data_in(start_request[s]),
      .data_out(request_seen)
    );

    // Copy the geometry on the first sight of the request
    // The port holds a request for at least one port clock period and clears the geometry no earlier
    // than the request, so a copy taken within three core cycles of the rise sees stable registers.
    assign capture = (state == ARMED) & request_seen;

    clock_gate u_geometry_gate (
      .clk(clk),
      .enable(capture),
      .test_enable(scan_en),
      .gated_clk(geometry_clk)
    );

    always_ff @(posedge geometry_clk) begin
      parity_copy <= request_parity[s];
      width_copy <= request_width[s];
      height_copy <= request_height[s];
      first_copy <= request_owned_first[s];
      last_copy <= request_owned_last[s];
      region_x_copy <= request_region_x[s];
      region_y_copy <= request_region_y[s];
    end

    // Accept only geometry inside the specified range
    assign usable = (int'(width_copy) >= MIN_WIDTH)
                  & (int'(width_copy) <= MAX_WIDTH)
                  & (int'(height_copy) >= MIN_HEIGHT)
                  & (int'(height_copy) <= MAX_HEIGHT)
                  & (last_copy >= first_copy)
                  & ({1'b0, last_copy} < width_copy[11:2]);

    // Acknowledge and start from the copy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= WAIT_LOW;
        acknowledge <= 1'b0;
        start_pulse <= 1'b0;
      end else begin
        start_pulse <= 1'b0;
        case (state)
          WAIT_LOW: begin
            if (!request_seen) begin
              state <= ARMED;
            end
          end
          ARMED: begin
            if (request_seen) begin
              state <= COPIED;
            end
          end
          COPIED: begin
            state <= ACKNOWLEDGED;
            acknowledge <= 1'b1;
            start_pulse <= usable;
          end
          default: begin
            if (!request_seen) begin
              state <= ARMED;
              acknowledge <= 1'b0;
            end
          end
        endcase
      end
    end

    // Report the slot busy from the acknowledge on
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_level <= 1'b0;
      end else begin
        busy_level <= picture_busy[s] | acknowledge;
      end
    end

    assign start_ack[s] = acknowledge;
    assign start[s] = start_pulse;
    assign core_busy[s] = busy_level;
    assign parity[s] = parity_copy;
    assign width[s] = width_copy;
    assign height[s] = height_copy;
    assign owned_first[s] = first_copy;
    assign owned_last[s] = last_copy;
    assign region_x[s] = region_x_copy;
    assign region_y[s] = region_y_copy;
  end

endmodule
