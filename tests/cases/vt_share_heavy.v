// Netlist with too many SLVT cells, for the SLVT share check
module heavy (input a, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u3 (.A(n2), .Y(n3));
  TAPCELL_ASAP7_75t_L tap1 ();
  BUFx2_ASAP7_75t_SL u4 (.A(n3), .Y(y));
endmodule
