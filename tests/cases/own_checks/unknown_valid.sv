// Bad input of the sign-off's own checks: every port's response valid is unknown from 2 us on.
module own_check_fault;
  initial begin
    #2000;
    force rap_tb.port_rsp_valid = 'x;
  end
endmodule

bind rap_tb own_check_fault u_own_check_fault ();
