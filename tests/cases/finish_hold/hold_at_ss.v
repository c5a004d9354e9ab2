// Bad input of the finish's hold scan: an input captured behind a chain of clock buffers.
module hold_at_ss (clk, scan_en, data_in, data_out);
  input clk;
  input scan_en;
  input data_in;
  output data_out;

  wire clock_1, clock_2, clock_3, clock_4, clock_5, clock_6, clock_7, clock_8;

  BUFx2_ASAP7_75t_R u_clock_1 (.A(clk), .Y(clock_1));
  BUFx2_ASAP7_75t_R u_clock_2 (.A(clock_1), .Y(clock_2));
  BUFx2_ASAP7_75t_R u_clock_3 (.A(clock_2), .Y(clock_3));
  BUFx2_ASAP7_75t_R u_clock_4 (.A(clock_3), .Y(clock_4));
  BUFx2_ASAP7_75t_R u_clock_5 (.A(clock_4), .Y(clock_5));
  BUFx2_ASAP7_75t_R u_clock_6 (.A(clock_5), .Y(clock_6));
  BUFx2_ASAP7_75t_R u_clock_7 (.A(clock_6), .Y(clock_7));
  BUFx2_ASAP7_75t_R u_clock_8 (.A(clock_7), .Y(clock_8));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clock_8), .D(data_in), .QN(data_out));
endmodule
