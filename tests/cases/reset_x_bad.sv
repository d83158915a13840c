// A bind credit counter that misses its reset, which must leave cmd_ready unknown
`timescale 1ns/1ps

module reset_x_bad;

  reset_x_tb bench ();

  initial begin
    wait (bench.dut.cmd_rst_n_q === 1'b1);
    @(negedge bench.clk);
    force bench.dut.u_cmd.credits_q[3] = 'x;
    @(negedge bench.clk);
    release bench.dut.u_cmd.credits_q[3];
  end

endmodule
