module rap_top (clk_px,
    d,
    q);
 input clk_px;
 input d;
 output q;

 wire [3:0] chain;
 wire link;

 BUFx2_ASAP7_75t_SL buffer0 (.A(d),
    .Y(chain[0]));
 BUFx2_ASAP7_75t_SL buffer1 (.A(chain[0]),
    .Y(chain[1]));
 BUFx2_ASAP7_75t_SL buffer2 (.A(chain[1]),
    .Y(chain[2]));
 BUFx2_ASAP7_75t_SL buffer3 (.A(chain[2]),
    .Y(chain[3]));
 rap_port u_port0 (.clk_px(clk_px),
    .d(chain[3]),
    .q(link));
 rap_port u_port1 (.clk_px(clk_px),
    .d(link),
    .q(q));
endmodule
