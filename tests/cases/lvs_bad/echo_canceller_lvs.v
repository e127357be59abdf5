// ==============================================================================
// echo_canceller_lvs.v: LVS Verilog netlist with planted faults
// ==============================================================================

// No VSS on the module, no VDD on u_buf, y[1] assigned from a port, and b
// with no pin label
module echo_canceller (a,
    b,
    y,
    VDD);
 input a;
 input b;
 output [1:0] y;
 inout VDD;

 wire n1;

 sg13g2_inv_1 u_inv (.VDD(VDD),
    .VSS(VSS),
    .A(a),
    .Y(n1));
 sg13g2_buf_1 u_buf (.VSS(VSS),
    .A(n1),
    .X(y[0]));
 assign y[1] = a;
endmodule
