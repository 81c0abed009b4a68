// Netlist with two of three cells in SLVT, above the 35% cap
module slvt_over (input a, input b, output y);
  wire n1, n2;
  NAND2xp5_ASAP7_75t_SL u_first (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_third (.A(n2), .Y(y));
endmodule
