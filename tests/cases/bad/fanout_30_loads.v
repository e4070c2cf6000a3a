// Register with 30 loads

module celle_alf (clk, a, y, z, gated_clk);
  input clk;
  input a;
  output [29:0] y;
  output [6:0] z;
  output gated_clk;
  wire select;
  wire select_left;
  wire select_right;
  wire enable;

  // one lane register behind a buffer pair, read by 30 cells
  DFFHQNx1_ASAP7_75t_R \u_picture0.lanes[0].u_lane.u_alf.select_s4[0]$_DFF_P_  (.CLK(clk), .D(a), .QN(select));
  BUFx2_ASAP7_75t_R select_buffer_left (.A(select), .Y(select_left));
  BUFx2_ASAP7_75t_R select_buffer_right (.A(select), .Y(select_right));
  NAND2xp33_ASAP7_75t_R load_0 (.A(select_left), .B(a), .Y(y[0]));
  NAND2xp33_ASAP7_75t_R load_1 (.A(select_left), .B(a), .Y(y[1]));
  NAND2xp33_ASAP7_75t_R load_2 (.A(select_left), .B(a), .Y(y[2]));
  NAND2xp33_ASAP7_75t_R load_3 (.A(select_left), .B(a), .Y(y[3]));
  NAND2xp33_ASAP7_75t_R load_4 (.A(select_left), .B(a), .Y(y[4]));
  NAND2xp33_ASAP7_75t_R load_5 (.A(select_left), .B(a), .Y(y[5]));
  NAND2xp33_ASAP7_75t_R load_6 (.A(select_left), .B(a), .Y(y[6]));
  NAND2xp33_ASAP7_75t_R load_7 (.A(select_left), .B(a), .Y(y[7]));
  NAND2xp33_ASAP7_75t_R load_8 (.A(select_left), .B(a), .Y(y[8]));
  NAND2xp33_ASAP7_75t_R load_9 (.A(select_left), .B(a), .Y(y[9]));
  NAND2xp33_ASAP7_75t_R load_10 (.A(select_left), .B(a), .Y(y[10]));
  NAND2xp33_ASAP7_75t_R load_11 (.A(select_left), .B(a), .Y(y[11]));
  NAND2xp33_ASAP7_75t_R load_12 (.A(select_left), .B(a), .Y(y[12]));
  NAND2xp33_ASAP7_75t_R load_13 (.A(select_left), .B(a), .Y(y[13]));
  NAND2xp33_ASAP7_75t_R load_14 (.A(select_left), .B(a), .Y(y[14]));
  NAND2xp33_ASAP7_75t_R load_15 (.A(select_right), .B(a), .Y(y[15]));
  NAND2xp33_ASAP7_75t_R load_16 (.A(select_right), .B(a), .Y(y[16]));
  NAND2xp33_ASAP7_75t_R load_17 (.A(select_right), .B(a), .Y(y[17]));
  NAND2xp33_ASAP7_75t_R load_18 (.A(select_right), .B(a), .Y(y[18]));
  NAND2xp33_ASAP7_75t_R load_19 (.A(select_right), .B(a), .Y(y[19]));
  NAND2xp33_ASAP7_75t_R load_20 (.A(select_right), .B(a), .Y(y[20]));
  NAND2xp33_ASAP7_75t_R load_21 (.A(select_right), .B(a), .Y(y[21]));
  NAND2xp33_ASAP7_75t_R load_22 (.A(select_right), .B(a), .Y(y[22]));
  NAND2xp33_ASAP7_75t_R load_23 (.A(select_right), .B(a), .Y(y[23]));
  NAND2xp33_ASAP7_75t_R load_24 (.A(select_right), .B(a), .Y(y[24]));
  NAND2xp33_ASAP7_75t_R load_25 (.A(select_right), .B(a), .Y(y[25]));
  NAND2xp33_ASAP7_75t_R load_26 (.A(select_right), .B(a), .Y(y[26]));
  NAND2xp33_ASAP7_75t_R load_27 (.A(select_right), .B(a), .Y(y[27]));
  NAND2xp33_ASAP7_75t_R load_28 (.A(select_right), .B(a), .Y(y[28]));
  NAND2xp33_ASAP7_75t_R load_29 (.A(select_right), .B(a), .Y(y[29]));

  // one register for each other checked name, with a single load
  DFFHQNx1_ASAP7_75t_R \u_picture0.u_window.shift[0]$_DFF_P_  (.CLK(clk), .D(a), .QN(z[0]));
  DFFHQNx1_ASAP7_75t_R \u_picture0.u_loader.region[0]$_DFF_P_  (.CLK(clk), .D(a), .QN(z[1]));
  DFFHQNx1_ASAP7_75t_R \u_picture0.u_scan.take$_SDFF_PP0_  (.CLK(clk), .D(a), .QN(z[2]));
  DFFHQNx1_ASAP7_75t_R \u_picture0.u_slot.groups[0].q[0]$_DFF_P_  (.CLK(clk), .D(a), .QN(z[3]));
  DFFHQNx1_ASAP7_75t_R \u_picture0.valid[2]$_SDFF_PP0_  (.CLK(clk), .D(a), .QN(z[4]));
  DFFHQNx1_ASAP7_75t_R \u_picture0.flags[8][2]$_DFF_P_  (.CLK(clk), .D(a), .QN(z[5]));
  DFFHQNx1_ASAP7_75t_R \u_picture0.slot_s12[1][0]$_DFF_P_  (.CLK(clk), .D(a), .QN(z[6]));

  // an enable register outside the checked names
  DFFHQNx1_ASAP7_75t_R \u_slots.advance$_DFF_P_  (.CLK(clk), .D(a), .QN(enable));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));

endmodule
