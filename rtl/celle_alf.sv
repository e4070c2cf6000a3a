// Celle-ALF top level

module celle_alf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        prst_n,

  input  logic        in0_valid,
  output logic        in0_ready,
  input  logic [19:0] in0_data,
  input  logic [2:0]  in0_sao_mode,
  input  logic [4:0]  in0_sao_band,
  input  logic [23:0] in0_sao_offset,
  input  logic        in0_alf_on,
  input  logic        in0_first,

  input  logic        in1_valid,
  output logic        in1_ready,
  input  logic [19:0] in1_data,
  input  logic [2:0]  in1_sao_mode,
  input  logic [4:0]  in1_sao_band,
  input  logic [23:0] in1_sao_offset,
  input  logic        in1_alf_on,
  input  logic        in1_first,

  output logic        out0_valid,
  input  logic        out0_ready,
  output logic [19:0] out0_data,
  output logic        out0_band_end,
  output logic        out0_picture_end,

  output logic        out1_valid,
  input  logic        out1_ready,
  output logic [19:0] out1_data,
  output logic        out1_band_end,
  output logic        out1_picture_end,

  input  logic        gate_req,
  input  logic        gate_slot,
  input  logic        gate_parity,
  input  logic [12:0] gate_row,
  output logic        gate_grant,
  output logic [12:0] gate_final0,
  output logic [12:0] gate_final1,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [9:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  logic             core_rst_n;
  logic             port_rst_n;

  logic [1:0]       start_request;
  logic [1:0]       request_parity;
  logic [1:0][11:0] request_width;
  logic [1:0][12:0] request_height;
  logic [1:0][8:0]  request_owned_first;
  logic [1:0][8:0]  request_owned_last;
  logic [1:0][17:0] request_region_x;
  logic [1:0][20:0] request_region_y;
  logic [1:0]       start_ack;
  logic [1:0]       core_busy;
  logic             core_ready;

  logic             coef_write;
  logic [6:0]       coef_write_address;
  logic [63:0]      coef_write_data;
  logic [63:0]      coef_write_mask;

  logic [1:0]       start;
  logic [1:0]       parity;
  logic [1:0][11:0] width;
  logic [1:0][12:0] height;
  logic [1:0][8:0]  owned_first;
  logic [1:0][8:0]  owned_last;
  logic [1:0][17:0] region_x;
  logic [1:0][20:0] region_y;
  logic [1:0]       picture_busy;

  logic [1:0]       coef_request;
  logic [1:0][6:0]  coef_address;
  logic [1:0]       coef_grant;
  logic [1:0]       coef_valid;
  logic [63:0]      coef_data;

  // Release each reset in its own domain
  cdc_reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_rst_n)
  );

  cdc_reset_sync u_port_reset (
    .clk(pclk),
    .reset_in_n(prst_n),
    .reset_out_n(port_rst_n)
  );

  // Serve the register port
  csr_port u_port (
    .clk(pclk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .start_request(start_request),
    .start_parity(request_parity),
    .width(request_width),
    .height(request_height),
    .owned_first(request_owned_first),
    .owned_last(request_owned_last),
    .region_x(request_region_x),
    .region_y(request_region_y),
    .start_ack(start_ack),
    .core_busy(core_busy),
    .core_ready(core_ready),
    .coef_write(coef_write),
    .coef_write_address(coef_write_address),
    .coef_write_data(coef_write_data),
    .coef_write_mask(coef_write_mask)
  );

  // Take the starts into the core
  slot_control u_slots (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start_request(start_request),
    .request_parity(request_parity),
    .request_width(request_width),
    .request_height(request_height),
    .request_owned_first(request_owned_first),
    .request_owned_last(request_owned_last),
    .request_region_x(request_region_x),
    .request_region_y(request_region_y),
    .start_ack(start_ack),
    .core_busy(core_busy),
    .core_ready(core_ready),
    .picture_busy(picture_busy),
    .start(start),
    .parity(parity),
    .width(width),
    .height(height),
    .owned_first(owned_first),
    .owned_last(owned_last),
    .region_x(region_x),
    .region_y(region_y)
  );

  // Decide the gate requests
  dep_gate u_gate (
    .clk(clk),
    .rst_n(core_rst_n),
    .gate_req(gate_req),
    .gate_slot(gate_slot),
    .gate_parity(gate_parity),
    .gate_row(gate_row),
    .gate_grant(gate_grant),
    .gate_final0(gate_final0),
    .gate_final1(gate_final1),
    .start(start),
    .start_parity(parity),
    .start_height(height),
    .out_valid({out1_valid, out0_valid}),
    .out_ready({out1_ready, out0_ready}),
    .out_band_end({out1_band_end, out0_band_end}),
    .out_picture_end({out1_picture_end, out0_picture_end})
  );

  // Share the coefficient store
  coef_store u_coef (
    .clk(clk),
    .rst_n(core_rst_n),
    .write_clk(pclk),
    .write_enable(coef_write),
    .write_address(coef_write_address),
    .write_data(coef_write_data),
    .write_mask(coef_write_mask),
    .coef_request(coef_request),
    .coef_address(coef_address),
    .coef_grant(coef_grant),
    .coef_valid(coef_valid),
    .coef_data(coef_data)
  );

  // Filter slot 0
  picture #(.SLOT(0)) u_picture0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(start[0]),
    .width(width[0]),
    .height(height[0]),
    .owned_first(owned_first[0]),
    .owned_last(owned_last[0]),
    .region_x(region_x[0]),
    .region_y(region_y[0]),
    .busy(picture_busy[0]),
    .final_rows(),
    .in_valid(in0_valid),
    .in_ready(in0_ready),
    .in_data(in0_data),
    .in_sao_mode(in0_sao_mode),
    .in_sao_band(in0_sao_band),
    .in_sao_offset(in0_sao_offset),
    .in_alf_on(in0_alf_on),
    .in_first(in0_first),
    .out_valid(out0_valid),
    .out_ready(out0_ready),
    .out_data(out0_data),
    .out_band_end(out0_band_end),
    .out_picture_end(out0_picture_end),
    .coef_request(coef_request[0]),
    .coef_address(coef_address[0]),
    .coef_grant(coef_grant[0]),
    .coef_valid(coef_valid[0]),
    .coef_data(coef_data)
  );

  // Filter slot 1
  picture #(.SLOT(1)) u_picture1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(start[1]),
    .width(width[1]),
    .height(height[1]),
    .owned_first(owned_first[1]),
    .owned_last(owned_last[1]),
    .region_x(region_x[1]),
    .region_y(region_y[1]),
    .busy(picture_busy[1]),
    .final_rows(),
    .in_valid(in1_valid),
    .in_ready(in1_ready),
    .in_data(in1_data),
    .in_sao_mode(in1_sao_mode),
    .in_sao_band(in1_sao_band),
    .in_sao_offset(in1_sao_offset),
    .in_alf_on(in1_alf_on),
    .in_first(in1_first),
    .out_valid(out1_valid),
    .out_ready(out1_ready),
    .out_data(out1_data),
    .out_band_end(out1_band_end),
    .out_picture_end(out1_picture_end),
    .coef_request(coef_request[1]),
    .coef_address(coef_address[1]),
    .coef_grant(coef_grant[1]),
    .coef_valid(coef_valid[1]),
    .coef_data(coef_data)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
