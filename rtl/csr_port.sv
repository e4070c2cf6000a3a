// Register port

module csr_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             csr_req,
  input  logic             csr_write,
  input  logic [9:0]       csr_addr,
  input  logic [31:0]      csr_wdata,
  output logic             csr_ack,
  output logic [31:0]      csr_rdata,

  output logic [1:0]       start_request,
  output logic [1:0]       start_parity,
  output logic [1:0][11:0] width,
  output logic [1:0][12:0] height,
  output logic [1:0][8:0]  owned_first,
  output logic [1:0][8:0]  owned_last,
  output logic [1:0][17:0] region_x,
  output logic [1:0][20:0] region_y,
  input  logic [1:0]       start_ack,
  input  logic [1:0]       core_busy,
  input  logic             core_ready,

  output logic             coef_write,
  output logic [6:0]       coef_write_address,
  output logic [63:0]      coef_write_data,
  output logic [63:0]      coef_write_mask
);

  localparam logic [9:0] COEF_END = 10'h090;
  localparam logic [9:0] COEF_SLOT1 = 10'h048;
  localparam logic [5:0] SLOT_PAGE = 6'h10;
  localparam logic [9:0] STATUS_ADDRESS = 10'h110;
  localparam int REGISTERS = 5;
  localparam int START_INDEX = 5;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;

  logic        request_pin;
  logic        write_pin;
  logic [9:0]  address_pin;
  logic [31:0] wdata_pin;

  logic [1:0]  ack_seen;
  logic [1:0]  busy_seen;
  logic        ready_seen;
  logic        ready_before;
  logic [2:0]  refill;

  logic [1:0]  slot_busy;
  logic        access;
  logic        writing;
  logic        is_coef;
  logic        coef_slot;
  logic        is_slot_register;
  logic        slot;
  logic [2:0]  index;
  logic        is_status;
  logic        refused_write;
  logic        refused_start;
  logic        core_reset_seen;
  logic [1:0]  start_written;
  logic [1:0]  start_accepted;

  logic        error_write;
  logic        error_start;
  logic        error_core_reset;
  logic [31:0] read_value;

  // Register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= csr_req;
    end
  end

  always_ff @(posedge clk) begin
    write_pin <= csr_write;
    address_pin <= csr_addr;
    wdata_pin <= csr_wdata;
  end

  // Synchronize the core's levels
  // The busy and acknowledge views reset to high, so a port reset never opens a running slot.
  for (genvar s = 0; s < 2; s++) begin : g_view
    cdc_bit_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
      .clk(clk),
      .rst_n(rst_n),
      .data_in(start_ack[s]),
      .data_out(ack_seen[s])
    );

    cdc_bit_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
      .clk(clk),
      .rst_n(rst_n),
      .data_in(core_busy[s]),
      .data_out(busy_seen[s])
    );
  end

  cdc_bit_sync #(.RESET_VALUE(1'b0)) u_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(core_ready),
    .data_out(ready_seen)
  );

  // Count the edges that refill the synchronizers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill <= '0;
    end else begin
      refill <= {refill[1:0], 1'b1};
    end
  end

  // Decode the access
  assign access = state == ACCESS;
  assign writing = access & write_pin;
  assign is_coef = address_pin < COEF_END;
  assign coef_slot = address_pin >= COEF_SLOT1;
  assign is_slot_register = address_pin[9:4] == SLOT_PAGE;
  assign slot = address_pin[3];
  assign index = address_pin[2:0];
  assign is_status = address_pin == STATUS_ADDRESS;

  // Combine the busy view of each slot
  assign slot_busy = start_request | ack_seen | busy_seen;

  // Refuse writes and starts to busy slots
  assign refused_write = writing & ((is_coef & slot_busy[coef_slot])
                                    | (is_slot_register & (int'(index) < REGISTERS) & slot_busy[slot]));
  assign refused_start = |(start_written & ~start_accepted);

  for (genvar s = 0; s < 2; s++) begin : g_start
    assign start_written[s] = writing & is_slot_register & (slot == s) & (int'(index) == START_INDEX) & wdata_pin[0];
    assign start_accepted[s] = start_written[s] & ~slot_busy[s] & ready_seen;
  end

  // Step the access handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request_pin && refill[2]) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state <= ACKNOWLEDGE;
          csr_ack <= 1'b1;
          csr_rdata <= write_pin ? '0 : read_value;
        end
        default: begin
          if (!request_pin) begin
            state <= IDLE;
            csr_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Write the coefficient store in 32-bit halves
  assign coef_write = writing & is_coef & ~slot_busy[coef_slot];
  assign coef_write_address = address_pin[7:1];
  assign coef_write_data = {wdata_pin, wdata_pin};
  assign coef_write_mask = address_pin[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};

  // Hold each geometry register behind its own clock gate
  for (genvar s = 0; s < 2; s++) begin : g_geometry
    logic [REGISTERS-1:0] load;
    logic [REGISTERS-1:0] register_clk;
    logic [11:0]          width_value;
    logic [12:0]          height_value;
    logic [8:0]           first_value;
    logic [8:0]           last_value;
    logic [17:0]          region_x_value;
    logic [20:0]          region_y_value;

    for (genvar r = 0; r < REGISTERS; r++) begin : g_gate
      assign load[r] = ~rst_n | (writing & is_slot_register & (slot == s) & (int'(index) == r) & ~slot_busy[s]);

      clock_gate u_gate (
        .clk(clk),
        .enable(load[r]),
        .test_enable(scan_en),
        .gated_clk(register_clk[r])
      );
    end

    always_ff @(posedge register_clk[0]) begin
      if (!rst_n) begin
        width_value <= '0;
      end else begin
        width_value <= {wdata_pin[11:3], 3'b000};
      end
    end

    always_ff @(posedge register_clk[1]) begin
      if (!rst_n) begin
        height_value <= '0;
      end else begin
        height_value <= {wdata_pin[12:1], 1'b0};
      end
    end

    always_ff @(posedge register_clk[2]) begin
      if (!rst_n) begin
        first_value <= '0;
        last_value <= '0;
      end else begin
        first_value <= wdata_pin[8:0];
        last_value <= wdata_pin[24:16];
      end
    end

    always_ff @(posedge register_clk[3]) begin
      if (!rst_n) begin
        region_x_value <= '0;
      end else begin
        region_x_value <= {wdata_pin[21:16], wdata_pin[13:8], wdata_pin[5:0]};
      end
    end

    always_ff @(posedge register_clk[4]) begin
      if (!rst_n) begin
        region_y_value <= '0;
      end else begin
        region_y_value <= {wdata_pin[22:16], wdata_pin[14:8], wdata_pin[6:0]};
      end
    end

    assign width[s] = width_value;
    assign height[s] = height_value;
    assign owned_first[s] = first_value;
    assign owned_last[s] = last_value;
    assign region_x[s] = region_x_value;
    assign region_y[s] = region_y_value;
  end

  // Raise a start request and drop it on the acknowledge
  // A core reset cancels the request, because the core ignores one that it has not seen low.
  for (genvar s = 0; s < 2; s++) begin : g_request
    logic request;
    logic request_parity;

    always_ff @(posedge clk) begin
      if (!rst_n || !ready_seen) begin
        request <= 1'b0;
      end else if (start_accepted[s]) begin
        request <= 1'b1;
      end else if (ack_seen[s]) begin
        request <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_parity <= 1'b0;
      end else if (start_accepted[s]) begin
        request_parity <= wdata_pin[1];
      end
    end

    assign start_request[s] = request;
    assign start_parity[s] = request_parity;
  end

  // Watch for a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_before <= 1'b0;
    end else begin
      ready_before <= ready_seen;
    end
  end

  assign core_reset_seen = ready_before & ~ready_seen;

  // Set and clear the error bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_write <= 1'b0;
      error_start <= 1'b0;
      error_core_reset <= 1'b0;
    end else begin
      if (refused_write) begin
        error_write <= 1'b1;
      end else if (writing && is_status && wdata_pin[8]) begin
        error_write <= 1'b0;
      end

      if (refused_start) begin
        error_start <= 1'b1;
      end else if (writing && is_status && wdata_pin[9]) begin
        error_start <= 1'b0;
      end

      if (core_reset_seen) begin
        error_core_reset <= 1'b1;
      end else if (writing && is_status && wdata_pin[10]) begin
        error_core_reset <= 1'b0;
      end
    end
  end

  // Select the read data
  always_comb begin
    read_value = '0;
    if (is_slot_register) begin
      case (index)
        3'd0: read_value[11:0] = width[slot];
        3'd1: read_value[12:0] = height[slot];
        3'd2: begin
          read_value[8:0] = owned_first[slot];
          read_value[24:16] = owned_last[slot];
        end
        3'd3: begin
          read_value[5:0] = region_x[slot][5:0];
          read_value[13:8] = region_x[slot][11:6];
          read_value[21:16] = region_x[slot][17:12];
        end
        3'd4: begin
          read_value[6:0] = region_y[slot][6:0];
          read_value[14:8] = region_y[slot][13:7];
          read_value[22:16] = region_y[slot][20:14];
        end
        default: read_value = '0;
      endcase
    end else if (is_status) begin
      read_value[1:0] = slot_busy;
      read_value[2] = ready_seen;
      read_value[8] = error_write;
      read_value[9] = error_start;
      read_value[10] = error_core_reset;
    end
  end

endmodule
