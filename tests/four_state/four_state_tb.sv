// Four-state idle testbench

`timescale 1ns/100fs

module four_state_tb;

  localparam int RESET_EDGES = 12;
  localparam int IDLE_EDGES = 400;

  // Run the core at 889 ps and the port at 4 ns
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic prst_n;

  always #0.4445 clk = ~clk;
  always #2.0 pclk = ~pclk;

  // Collect the outputs
  logic        in0_ready;
  logic        in1_ready;
  logic        out0_valid;
  logic        out1_valid;
  logic [19:0] out0_data;
  logic [19:0] out1_data;
  logic        out0_band_end;
  logic        out1_band_end;
  logic        out0_picture_end;
  logic        out1_picture_end;
  logic        gate_grant;
  logic [12:0] gate_final0;
  logic [12:0] gate_final1;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic [16:0] scan_out;

  // Tie every input to its idle level
  celle_alf dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .prst_n           (prst_n),
    .in0_valid        (1'b0),
    .in0_ready        (in0_ready),
    .in0_data         (20'd0),
    .in0_sao_mode     (3'd0),
    .in0_sao_band     (5'd0),
    .in0_sao_offset   (24'd0),
    .in0_alf_on       (1'b0),
    .in0_first        (1'b0),
    .in1_valid        (1'b0),
    .in1_ready        (in1_ready),
    .in1_data         (20'd0),
    .in1_sao_mode     (3'd0),
    .in1_sao_band     (5'd0),
    .in1_sao_offset   (24'd0),
    .in1_alf_on       (1'b0),
    .in1_first        (1'b0),
    .out0_valid       (out0_valid),
    .out0_ready       (1'b1),
    .out0_data        (out0_data),
    .out0_band_end    (out0_band_end),
    .out0_picture_end (out0_picture_end),
    .out1_valid       (out1_valid),
    .out1_ready       (1'b1),
    .out1_data        (out1_data),
    .out1_band_end    (out1_band_end),
    .out1_picture_end (out1_picture_end),
    .gate_req         (1'b0),
    .gate_slot        (1'b0),
    .gate_parity      (1'b0),
    .gate_row         (13'd0),
    .gate_grant       (gate_grant),
    .gate_final0      (gate_final0),
    .gate_final1      (gate_final1),
    .csr_req          (1'b0),
    .csr_write        (1'b0),
    .csr_addr         (10'd0),
    .csr_wdata        (32'd0),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .scan_en          (1'b0),
    .scan_in          (17'd0),
    .scan_out         (scan_out)
  );

  // Gather the control outputs, widened to the counters' width
  localparam int CONTROLS = 12;
  localparam string NAMES[CONTROLS] = '{"in0_ready", "in1_ready", "out0_valid", "out1_valid",
                                        "out0_band_end", "out1_band_end", "out0_picture_end",
                                        "out1_picture_end", "gate_grant", "gate_final0",
                                        "gate_final1", "csr_ack"};
  localparam int WIDTHS[CONTROLS] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 13, 13, 1};
  logic [CONTROLS-1:0][12:0] controls;
  int unknown_edges[CONTROLS];
  bit checking = 1'b0;
  int checked_edges = 0;

  assign controls = {13'(in0_ready), 13'(in1_ready), 13'(out0_valid), 13'(out1_valid),
                     13'(out0_band_end), 13'(out1_band_end), 13'(out0_picture_end),
                     13'(out1_picture_end), 13'(gate_grant), gate_final0, gate_final1, 13'(csr_ack)};

  // Count the core edges at which each control output is unknown
  always @(posedge clk) begin
    if (checking) begin
      checked_edges++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[CONTROLS-1-i])) begin
          unknown_edges[i]++;
        end
      end
    end
  end

  initial begin
    // Assert both resets before the first clock edge, so that the synchronizers see a falling edge
    #0.1;
    rst_n = 1'b0;
    prst_n = 1'b0;
    $display("four_state: holding both resets for %0d core edges", RESET_EDGES);
    repeat (RESET_EDGES) @(posedge clk);

    // Release the port, then the core
    @(negedge pclk);
    prst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("four_state: resets released at %0.1f ns", $realtime);

    // Idle and watch the control outputs from the first edge after the release
    checking = 1'b1;
    repeat (IDLE_EDGES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    // Report each control output at the end and its unknown edges
    for (int i = 0; i < CONTROLS; i++) begin
      string bits;
      bits = $sformatf("%b", controls[CONTROLS-1-i]);
      $display("four_state: %s %s unknown %0d of %0d edges", NAMES[i], bits.substr(13 - WIDTHS[i], 12),
               unknown_edges[i], checked_edges);
    end
    $display("four_state: idle run done");
    $finish;
  end

endmodule
