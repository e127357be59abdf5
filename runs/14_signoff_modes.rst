.. ===========================================================================
.. 14_signoff_modes.rst : repair in the sign-off modes, stopped at global route
.. ===========================================================================

=================================================
Run 14: Repair in the Sign-off Modes (Stopped)
=================================================

1 What was run
==============

``make signoff THREADS=8`` in an empty build folder, first at commit
1939cbe and then, after the first attempt failed in global placement, at
commit 3c22055. The run was stopped in global routing after 56 minutes,
for the reason given in section 4.

The changes under test were the frozen outline given as numbers, repair and
reports in the sign-off modes (setup in func and capture, hold in shift,
capture and func) instead of a merged mode with ``test_mode`` free, larger
setup margins after placement and after the tree, the east output registers
at their pins, and the two-round ECO with driver sizing.

2 Placement fence
=================

The first attempt put the 36 east output registers in an exclusive fence of
30 x 222 um at the east core edge. The fence's overflow stayed at 1.0966 in
every placer iteration, and the first timing-driven pass stopped on the
reset net, which reaches the fenced registers:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin _311880_/X: wire step options empty

The same database placed without the fence passed that pass. The registers
are now moved after global placement to the east core edge, on the row of
their pins (``flow/global_place.tcl``), and the fence was removed.

3 Timing
========

The flow's figures at each stage are given in the next table (slow corner
for setup, both corners for hold, func mode, placement or global-route
parasitics). Run 13's figures were taken in the merged mode.

========================== ================== ================== ====================================
Stage                      Run 13             Run 14             Worst endpoint, run 14
========================== ================== ================== ====================================
After placement repair     not recorded       +0.18 ns           lane multiply
After the tree, repaired   -0.026 ns          +0.261 ns          ``gen_lane[0].u_lane.real_high[19]``
Global route               -0.845 ns          -0.681 ns          ``gen_lane[0].u_lane.real_high[19]``
Global route, repaired     -0.514 ns          -0.250 ns          ``gen_lane[0].u_lane.update_i[13]``
Hold after global route    -0.024 ns          +0.049 ns
========================== ================== ================== ====================================

The worst paths after the tree are the lane multiply paths of section 4.2 of
the specification: two 16 x 5 products and their sum between the operand
registers (M0) and the product registers (M1), with no logic ahead of M0 and
none after M1. The cut cannot move without a new stage, so these paths are
closed by sizing and placement. The global-route repair was still gaining
when its 60 iterations ran out (-0.681 to -0.244 ns in func, to -0.128 ns
after the capture pass), and the hold pass that followed lost 0.12 ns of it.
The next run allows 120 iterations.

The SRAM branches got no delay stage. Their lead on the register mean was
1.070 to 1.270 ns at placement, against 0.969 to 1.067 ns in run 13.

4 Scan enable left unbuffered
=============================

Global routing spent over half an hour in the antenna check, on one thread,
against about four minutes in run 13. The database after the tree showed
the cause: ``scan_en`` drove all 8,894 scan flops directly. Every sign-off
mode holds ``scan_en`` and ``test_mode`` constant, and with the flow now
reading those modes, ``buffer_ports`` and ``repair_design`` left both nets
alone as constants. Sign-off's fanout limit of 8 would have failed it.

Electrical repair, port buffering and the ECO's driver sizing now see both
test controls free and read the mode again afterwards, and the placement
and final stages fail on any signal net over 8 loads (commit e994db1). On
run 15's placed database the repaired stage leaves no such net. The run was
stopped, and run 15, which had started from commit 091371d with the same
fault, was stopped with it.

5 Not reached
=============

Detailed routing, the ECO, sign-off and the own checks did not run.
