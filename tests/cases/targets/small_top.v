module rap_top (clk_px,
    d,
    q);
 input clk_px;
 input d;
 output q;

 wire link;

 rap_port u_port0 (.clk_px(clk_px),
    .d(d),
    .q(link));
 rap_port u_port1 (.clk_px(clk_px),
    .d(link),
    .q(q));
endmodule
