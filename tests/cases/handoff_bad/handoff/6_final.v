// ==============================================================================
// 6_final.v: small netlist for the hand-off checks' planted faults
// ==============================================================================

module echo_canceller (clk,
    d,
    q,
    r);
 input clk;
 input d;
 output q;
 input r;

 wire n1;

 sg13g2_dfrbpq_1 u_flop (.CLK(clk),
    .D(d),
    .RESET_B(r),
    .Q(n1));
 sg13g2_buf_1 u_buf (.A(n1),
    .X(q));
endmodule
