// Scan chains with one flop out of shift

module celle_alf (clk, pclk, rst_n, prst_n, scan_en, scan_in, scan_out);
  input clk;
  input pclk;
  input rst_n;
  input prst_n;
  input scan_en;
  input [16:0] scan_in;
  output [16:0] scan_out;

  wire chain0_link;
  SDFHx1_ASAP7_75t_R \chain0.stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_link));
  SDFHx1_ASAP7_75t_R \chain0.stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_link), .QN(scan_out[0]));

  wire chain1_link;
  SDFHx1_ASAP7_75t_R \chain1.stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_link));
  SDFHx1_ASAP7_75t_R \chain1.stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_link), .QN(scan_out[1]));

  wire chain2_link;
  wire chain2_first;
  wire chain2_inverted;
  SDFHx1_ASAP7_75t_R \chain2.stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_first));
  INVx1_ASAP7_75t_R chain2_inverter (.A(chain2_first), .Y(chain2_inverted));
  BUFx2_ASAP7_75t_R chain2_buffer (.A(chain2_inverted), .Y(chain2_link));
  SDFHx1_ASAP7_75t_R \chain2.stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_link), .QN(scan_out[2]));

  wire chain3_link;
  SDFHx1_ASAP7_75t_R \chain3.stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_link));
  SDFHx1_ASAP7_75t_R \chain3.stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_link), .QN(scan_out[3]));

  wire chain4_link;
  SDFHx1_ASAP7_75t_R \chain4.stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_link));
  SDFHx1_ASAP7_75t_R \chain4.stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_link), .QN(scan_out[4]));

  wire chain5_link;
  SDFHx1_ASAP7_75t_R \chain5.stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_link));
  SDFHx1_ASAP7_75t_R \chain5.stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(chain5_link), .QN(scan_out[5]));

  wire chain6_link;
  SDFHx1_ASAP7_75t_R \chain6.stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_link));
  SDFHx1_ASAP7_75t_R \chain6.stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_link), .QN(scan_out[6]));

  wire chain7_link;
  SDFHx1_ASAP7_75t_R \chain7.stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_link));
  SDFHx1_ASAP7_75t_R \chain7.stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain7_link), .QN(scan_out[7]));

  wire chain8_link;
  SDFHx1_ASAP7_75t_R \chain8.stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_link));
  SDFHx1_ASAP7_75t_R \chain8.stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain8_link), .QN(scan_out[8]));

  wire chain9_link;
  SDFHx1_ASAP7_75t_R \chain9.stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_link));
  SDFHx1_ASAP7_75t_R \chain9.stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain9_link), .QN(scan_out[9]));

  wire chain10_link;
  SDFHx1_ASAP7_75t_R \chain10.stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_link));
  SDFHx1_ASAP7_75t_R \chain10.stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain10_link), .QN(scan_out[10]));

  wire chain11_link;
  SDFHx1_ASAP7_75t_R \chain11.stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_link));
  SDFHx1_ASAP7_75t_R \chain11.stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain11_link), .QN(scan_out[11]));

  wire chain12_link;
  SDFHx1_ASAP7_75t_R \chain12.stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_link));
  SDFHx1_ASAP7_75t_R \chain12.stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain12_link), .QN(scan_out[12]));

  wire chain13_link;
  SDFHx1_ASAP7_75t_R \chain13.stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_link));
  SDFHx1_ASAP7_75t_R \chain13.stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain13_link), .QN(scan_out[13]));

  wire chain14_link;
  SDFHx1_ASAP7_75t_R \chain14.stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_link));
  SDFHx1_ASAP7_75t_R \chain14.stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain14_link), .QN(scan_out[14]));

  wire chain15_link;
  SDFHx1_ASAP7_75t_R \chain15.stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_link));
  SDFHx1_ASAP7_75t_R \chain15.stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain15_link), .QN(scan_out[15]));

  wire chain16_link;
  SDFHx1_ASAP7_75t_R \chain16.stage[0]$_DFF_P_  (.CLK(pclk), .D(1'b0), .SE(scan_en), .SI(scan_in[16]), .QN(chain16_link));
  SDFHx1_ASAP7_75t_R \chain16.stage[1]$_DFF_P_  (.CLK(pclk), .D(1'b0), .SE(scan_en), .SI(chain16_link), .QN(scan_out[16]));

endmodule
