// A slice netlist with too many SLVT cells and too much hold buffering
module srt_slice (a, y);
  input a;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;

  BUFx2_ASAP7_75t_R u_in (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_first (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_second (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_SL u_third (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_SL u_fourth (.A(n4), .Y(n5));
  HB4xp67_ASAP7_75t_R hold1 (.A(n5), .Y(n6));
  HB4xp67_ASAP7_75t_R hold2 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_R u_middle (.A(n7), .Y(n8));
  BUFx2_ASAP7_75t_R u_last (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_R u_out (.A(n9), .Y(y));
endmodule
