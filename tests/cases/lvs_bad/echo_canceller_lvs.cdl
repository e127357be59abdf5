* echo_canceller LVS netlist with planted faults
* ==============================================================================
* echo_canceller_lvs.cdl: LVS SPICE netlist with planted faults
* ==============================================================================

* An include that does not exist, no VSS on the subcircuit, no VDD on Xu_buf,
* y[0] labelled y<0> in the layout, and b reaching no instance
.include "sg13g2_missing.cdl"

.SUBCKT echo_canceller a b y[0] y[1] VDD
Xu_inv n1 a VDD VSS sg13g2_inv_1
Xu_buf y[0] n1 VSS sg13g2_buf_1
Xu_tie y[1] VDD VSS sg13g2_tiehi
.ENDS echo_canceller
