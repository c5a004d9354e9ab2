module rap_top (clk_px,
    enable,
    d,
    q);
 input clk_px;
 input enable;
 input d;
 output q;

 wire trunk;
 wire gated;
 wire link;
 wire tap0;
 wire tap1;

 BUFx4_ASAP7_75t_R root (.A(clk_px),
    .Y(trunk));
 ICGx1_ASAP7_75t_R gate (.CLK(trunk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated));
 rap_port u_port0 (.clk_px(gated),
    .d(d),
    .q(link));
 rap_port u_port1 (.clk_px(trunk),
    .d(link),
    .q(tap0));
 DFFHQNx1_ASAP7_75t_R ungated0 (.CLK(trunk),
    .D(tap0),
    .QN(tap1));
 DFFHQNx1_ASAP7_75t_R ungated1 (.CLK(trunk),
    .D(tap1),
    .QN(q));
endmodule
