// Read-back top of revision G

module readback_top (
    clk,
    csr_ack,
    csr_req,
    csr_write,
    gate_grant,
    gate_parity,
    gate_req,
    gate_slot,
    in0_alf_on,
    in0_first,
    in0_ready,
    in0_valid,
    in1_alf_on,
    in1_first,
    in1_ready,
    in1_valid,
    out0_band_end,
    out0_picture_end,
    out0_ready,
    out0_valid,
    out1_band_end,
    out1_picture_end,
    out1_ready,
    out1_valid,
    pclk,
    prst_n,
    rst_n,
    scan_en,
    csr_addr,
    csr_rdata,
    csr_wdata,
    gate_final0,
    gate_final1,
    gate_row,
    in0_data,
    in0_sao_band,
    in0_sao_second_band,
    in0_sao_mode,
    in0_sao_offset,
    in1_data,
    in1_sao_band,
    in1_sao_second_band,
    in1_sao_mode,
    in1_sao_offset,
    out0_data,
    out1_data,
    scan_in,
    scan_out
);
    input clk;
    output csr_ack;
    input csr_req;
    input csr_write;
    output gate_grant;
    input gate_parity;
    input gate_req;
    input gate_slot;
    input in0_alf_on;
    input in0_first;
    output in0_ready;
    input in0_valid;
    input in1_alf_on;
    input in1_first;
    output in1_ready;
    input in1_valid;
    output out0_band_end;
    output out0_picture_end;
    input out0_ready;
    output out0_valid;
    output out1_band_end;
    output out1_picture_end;
    input out1_ready;
    output out1_valid;
    input pclk;
    input prst_n;
    input rst_n;
    input scan_en;
    input [9:0] csr_addr;
    output [31:0] csr_rdata;
    input [31:0] csr_wdata;
    output [12:0] gate_final0;
    output [12:0] gate_final1;
    input [12:0] gate_row;
    input [19:0] in0_data;
    input [4:0] in0_sao_band;
    input [4:0] in0_sao_second_band;
    input [2:0] in0_sao_mode;
    input [23:0] in0_sao_offset;
    input [19:0] in1_data;
    input [4:0] in1_sao_band;
    input [4:0] in1_sao_second_band;
    input [2:0] in1_sao_mode;
    input [23:0] in1_sao_offset;
    output [19:0] out0_data;
    output [19:0] out1_data;
    input [16:0] scan_in;
    output [16:0] scan_out;

    celle_alf u_block (
        .clk(clk),
        .csr_ack(csr_ack),
        .csr_req(csr_req),
        .csr_write(csr_write),
        .gate_grant(gate_grant),
        .gate_parity(gate_parity),
        .gate_req(gate_req),
        .gate_slot(gate_slot),
        .in0_alf_on(in0_alf_on),
        .in0_first(in0_first),
        .in0_ready(in0_ready),
        .in0_valid(in0_valid),
        .in1_alf_on(in1_alf_on),
        .in1_first(in1_first),
        .in1_ready(in1_ready),
        .in1_valid(in1_valid),
        .out0_band_end(out0_band_end),
        .out0_picture_end(out0_picture_end),
        .out0_ready(out0_ready),
        .out0_valid(out0_valid),
        .out1_band_end(out1_band_end),
        .out1_picture_end(out1_picture_end),
        .out1_ready(out1_ready),
        .out1_valid(out1_valid),
        .pclk(pclk),
        .prst_n(prst_n),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .csr_addr(csr_addr),
        .csr_rdata(csr_rdata),
        .csr_wdata(csr_wdata),
        .gate_final0(gate_final0),
        .gate_final1(gate_final1),
        .gate_row(gate_row),
        .in0_data(in0_data),
        .in0_sao_band(in0_sao_band),
        .in0_sao_second_band(in0_sao_second_band),
        .in0_sao_mode(in0_sao_mode),
        .in0_sao_offset(in0_sao_offset),
        .in1_data(in1_data),
        .in1_sao_band(in1_sao_band),
        .in1_sao_second_band(in1_sao_second_band),
        .in1_sao_mode(in1_sao_mode),
        .in1_sao_offset(in1_sao_offset),
        .out0_data(out0_data),
        .out1_data(out1_data),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );
endmodule
