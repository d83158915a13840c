// A top netlist around eight copies of the bad slice
module srt (a, y);
  input a;
  output [7:0] y;
  wire n1;

  BUFx2_ASAP7_75t_R u_in (.A(a), .Y(n1));
  srt_slice u_slice0 (.a(n1), .y(y[0]));
  srt_slice u_slice1 (.a(n1), .y(y[1]));
  srt_slice u_slice2 (.a(n1), .y(y[2]));
  srt_slice u_slice3 (.a(n1), .y(y[3]));
  srt_slice u_slice4 (.a(n1), .y(y[4]));
  srt_slice u_slice5 (.a(n1), .y(y[5]));
  srt_slice u_slice6 (.a(n1), .y(y[6]));
  srt_slice u_slice7 (.a(n1), .y(y[7]));
endmodule
