module rap_top (clk_px,
    d,
    q);
 input clk_px;
 input d;
 output q;

 wire clk_late;
 wire clk_later;
 wire held;
 wire link;

 DFFHQNx1_ASAP7_75t_R top_reg (.CLK(clk_px),
    .D(d),
    .QN(held));
 BUFx2_ASAP7_75t_R clock_delay0 (.A(clk_px),
    .Y(clk_late));
 BUFx2_ASAP7_75t_R clock_delay1 (.A(clk_late),
    .Y(clk_later));
 rap_port u_port0 (.clk_px(clk_later),
    .d(held),
    .q(link));
 rap_port u_port1 (.clk_px(clk_later),
    .d(link),
    .q(q));
endmodule
