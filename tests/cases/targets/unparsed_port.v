module rap_port (clk_px,
    d,
    q);
 input clk_px;
 input d;
 output q;

 wire n1;
 wire n2;

 DFFHQNx1_ASAP7_75t_R first (.CLK(clk_px),
    .D(d),
    .QN(n1));
 always @(posedge clk_px) n2 <= n1;
 INVx1_ASAP7_75t_R middle (.A(n1),
    .Y(n2));
 DFFHQNx1_ASAP7_75t_R second (.CLK(clk_px),
    .D(n2),
    .QN(q));
endmodule
