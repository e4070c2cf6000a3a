// Netlist with three SLVT cells in ten

module celle_alf (a, b, y);
  input a;
  input b;
  output [9:0] y;

  NAND2xp33_ASAP7_75t_R cell_0 (.A(a), .B(b), .Y(y[0]));
  NAND2xp33_ASAP7_75t_R cell_1 (.A(a), .B(b), .Y(y[1]));
  NOR2xp33_ASAP7_75t_L cell_2 (.A(a), .B(b), .Y(y[2]));
  NOR2xp33_ASAP7_75t_L cell_3 (.A(a), .B(b), .Y(y[3]));
  INVx1_ASAP7_75t_R cell_4 (.A(a), .Y(y[4]));
  INVx1_ASAP7_75t_R cell_5 (.A(b), .Y(y[5]));
  BUFx2_ASAP7_75t_R cell_6 (.A(a), .Y(y[6]));
  NAND2xp33_ASAP7_75t_SL cell_7 (.A(a), .B(b), .Y(y[7]));
  NAND2xp33_ASAP7_75t_SL cell_8 (.A(a), .B(b), .Y(y[8]));
  INVx1_ASAP7_75t_SL cell_9 (.A(b), .Y(y[9]));
  FILLERxp5_ASAP7_75t_R fill_0 ();

endmodule
