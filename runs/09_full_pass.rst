.. ===========================================================================
.. 09_full_pass.rst : clock tree to GDS and a whole signoff run
.. ===========================================================================

========================================
Run 09: Full Pass to GDS and Sign-Off
========================================

1 What was run
==============

The placement of run 03 (RTL of commit 25c3d46, unchanged since) was
carried through the clock tree, repair, global route, detailed route, fill,
ECO, final, GDS, picture and hand-off stages with the stages of commit
96c3be9, 8 threads (stage times: tree and repair 12 min, global route with
repair 14 min, detailed route 35 min, ECO and final 18 min, GDS 11 s). Then
``signoff run signoff/echo_canceller.toml --record -j 10`` ran every check in
the four modes at the slow, typical and fast corners, in 14.3 minutes, with
the kit's extra DRC rules left out as ``[decks]`` states. The run wrote
``runs/signoff.csv``. Verdict:

.. code-block:: text

   SIGNOFF FAIL echo_canceller (not signed off): 26 passed; failed: slack,
   electrical; open: mutants; not applicable: frozen, rebuilt, levels,
   faults, record

2 Flow figures
==============

The flow's own report of each stage (both corners in one session, the scan
enable left free, so that shift paths are timed at the core clock too):

=========================== ====== ============ ============ ===========
Stage                       Corner Setup WNS    Setup TNS    Hold WNS
=========================== ====== ============ ============ ===========
tree, after repair          slow   -0.562 ns    -7.9 ns      +0.139 ns
global route                slow   -0.986 ns    -134.7 ns    -0.128 ns
global route, repaired      slow   -0.523 ns    -21.0 ns     +0.201 ns
routed (1.12 x capacitance) slow   -0.734 ns    -17.9 ns     -0.012 ns
routed                      fast   +2.196 ns    0            -0.065 ns
after ECO                   slow   -1.025 ns    -21.3 ns     +0.134 ns
after ECO                   fast   +2.223 ns    0            +0.042 ns
=========================== ====== ============ ============ ===========

Global route: no overflow (Metal2 49.1%, Metal3 47.5%, Metal4 15.2%, Metal5
18.0%), 6.15 m. Detailed route and the ECO's reroute of 1,043 nets: 0
violations; the ECO added 126 hold buffers and 33 diodes, and its antenna
check is clean. Within its own estimates the ECO's setup repair reached
-0.244 ns; extracted again, the slow figure read -1.025 ns with the scan
enable free, and -0.463 ns in the func mode alone (``make timing-func`` on
6_final with the final SPEF), which equals sign-off's.

3 Sign-off figures
==================

=========== ======== ============================================================
Check       Verdict  Figure or first failing item (excerpt of the run's output)
=========== ======== ============================================================
antenna     PASS     1 of 1
slack       FAIL     72 of 78: setup -0.46318 ns in func, capture and bist at the slow corner, gen_lane[1].u_lane.sum_i[2] to u_error.tree_lin_i[23], 20 of 19,063 endpoints, 2.854 ns in all; output setup -0.178 ns (out_q[5]), 5 of 48; hold +0.0316 ns
electrical  FAIL     17 of 37: slew 16 pins over at slow (worst u_history_bank B_ADDR[1] 0.8032 ns, at most 0.5952); capacitance 7 pins (_181902_/Y 314.2 fF, at most 300; tap bank A_DOUT[7] 73.33 fF, at most 64); no fanout miss
clocks      PASS     32 of 32
ir          PASS     2 of 2
power       PASS     153.2 mW
drc         PASS     3 of 3, main rules; extra rules left out
lvs         PASS     10 of 10
routing     PASS     6 of 6
mutants     OPEN     1 of 2, listed
others      PASS     lock, design, bench, coverage, size, structure, equiv, placement, crossings, parasitics, corners, grid, gatesim, macros, constrained, exceptions, sdc, rtl, goals
=========== ======== ============================================================

Figures: cell area 1,414,850 um2, die 4.0661 mm2 (2,467.2 x 1,648.1 um),
core 4.0396 mm2, wire 4.596 m, power 153.2 mW.

4 Own checks on this database
=============================

- Clock tree, all four modes, routed slow SPEF: FAIL. Insertion 3.322 ns at
  u_residual.saved_tap[76] (cap 3.0 ns); flops 2.294 to 3.322 ns, mean
  2.572 ns; SRAM lead 0.732 to 1.027 ns, 22 of 40 pins outside 0.9 to
  1.1 ns; port registers 2.649 to 2.972 ns, 39 of 92 outside 2.70 to
  2.85 ns. Routing the clock nets on Metal4 and Metal5 did not narrow the
  routed tree (run 07: 3.246 ns on Metal2 and up).
- Current density and drop at 1.25 times peak: PASS. Worst density 0.78 of
  the 70% limit (Metal1, VDD); drop 7.10 mV VDD and 8.82 mV VSS against
  24 mV.

5 Reading
=========

Sign-off's remaining setup misses are the error former's lane sums and the
east output registers; both are paths between registers whose routed
clocks lie apart (flops span 1.03 ns). The placement-based tuning of the
tree stays the cause: clock nets that cross an SRAM column are routed round
the banks, which block Metal1 to Metal4. The next step is a tree built with
the SRAM columns as obstructions (or leaf clusters kept inside one
floorplan region, with the upper levels over the spine), judged on the
global-route arrivals before detailed routing. The electrical misses are
SRAM address and output pins in lane 0 and one driver; an ECO round with
sign-off's capacitance and a larger margin at the SRAM pins comes with it.
