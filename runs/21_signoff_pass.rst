.. ===========================================================================
.. 21_signoff_pass.rst : region clock trees, first SIGNOFF PASS, release 1.0
.. ===========================================================================

==============================================
Run 21: Region Clock Trees and SIGNOFF PASS
==============================================

1 What was run
==============

``make signoff THREADS=8 SIGNOFF_THREADS=8 RECORD=1`` in an empty build
folder at commit 81880a2, with the lock beside the checkout. It took
8,521 s and ended with exit status 0. Up to detailed placement it repeats
run 20 (same settings and inputs); from the tree on it carries commit 7386c15.

Afterwards, in the same checkout and build folder, the checkout was moved to
commit 5b73ded, whose flow stages differ from 81880a2 only in the hand-off
constraint generator and its read-back (ff5a1c8) and in comments, and
``make handoff`` (366 s) and ``make ir-maps`` wrote the hand-off views again
from run 21's database. ``signoff run signoff/echo_canceller.toml --release
-j 8`` then ran there into a folder of its own (section 5). The continuous
integration (``.ci/run`` on a clean clone of 8dbd4e7 with an empty
``HOME``) passed 16 of 16 steps in 981 s.

2 Diagnosis and fix
===================

Run 20's own clock check read 3.511 ns of insertion at
``gen_lane[2].u_lane.u_history_bank.a_data[27]`` against 2.838 ns for the
latest flop at placement. Tracing that sink's clock path on run 20's routed
database, stage by stage, showed the same tree at every stage; the routed
delay grew on three nets (clknet_3_7_0, the max_length36541 net and
clknet_7_125_0, 0.137 to 0.175 ns of wire delay each against 0.034 to
0.049 ns at placement). Their routed length was 1,417 to 1,648 um for a pin
span of about 330 um, most of it on Metal5: the tree joined points in the
lane 2 and lane 3 bands of the east column, the banks block Metal1 to
Metal4, and the router went round the column's end. The east SRAM leaf net
crossed the column the same way, which cost the SRAM lead. In run 20's tree,
26 driver-to-load connections had both straight routes across a bank.

Commit 7386c15 splits the core into regions that no bank crosses (the lane
bands, the residual band and the spine) and builds one tree for each
region's root, fed from anchors in the spine; clock gates hang on a feed
ahead of the region roots, each region root is padded to a flop mean of
2.60 ns, each region's SRAM clock pins get one driver, long clock nets get
a repeater every 800 um instead of 400 (eight stages and 1.5 ns to lane 2's
anchor at 400), and a late-leaf round that makes the latest flop later is
taken back. Trials of the tree stage on run 20's placement gave 0 crossing
connections and placed arrivals of 2.482 to 2.938 ns.

3 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS echo_canceller: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

========== ======================================================================
Check      Result (run 21)
========== ======================================================================
slack      setup +0.053 ns (slow corner, ``u_residual.coef_b_data[14]``), hold
           +0.051 ns (fast corner), every mode
electrical pass, 37 of 37
clocks     pass, 32 of 32: port skew 0.277 ns against 0.5 ns at the slow corner
           (``u_north_rx.sample_q[2]`` at 2.689 ns on a mean of 2.413 ns);
           clock-pin slew 120.5 ps at typical
power      177.8 mW at the typical corner in the workload's window, clock 45.9 mW
ir         0.617% (7.40 mV) on VDD against 1.6%
others     every other check passes, with 0 router violations, 78,311 logic
           cells, cell area 1,406,270 um2 and a die of 4,079,430 um2
========== ======================================================================

Against run 20: setup +0.136 to +0.053 ns, hold +0.031 to +0.051 ns, port
skew 0.657 to 0.277 ns, power 181.2 to 177.8 mW (clock 49.3 to 45.9 mW).

4 Own checks
============

All pass: floorplan (12 of 12), scan shift through all nine chains, clock
tree in all four modes (insertion 2.824 ns at ``u_north_rx.sample_q[2]``,
flops 2.269 to 2.824 ns, mean 2.533 ns; SRAM lead 1.408 to 1.799 ns, 0 of 40
pins outside 0.92 to 3.37 ns), drop and current density at 1.25 times peak
(VDD 9.26 mV and VSS 6.45 mV of 24 mV, Metal1 rails 0.87 of 70% of the
limit), reset X-check and the LVS netlist form (6 of 6). The clock check
prints 21 of 92 port registers outside 2.70 to 2.85 ns (2.618 to 2.824 ns,
all of them early) without failing on them.

The flow's own extraction of the final database gave the same worst setup
as sign-off (+0.053 ns). Before the ECO, on the filled database, it gave
-0.397 ns (run 20: -0.527 ns) and hold +0.146 / -0.004 ns (run 20: +0.052
/ -0.066 ns); the clock check there read an insertion of 2.756 ns.

5 Hand-off and release check
============================

The hand-off views written again at 5b73ded pass the flow's LEF check (3 of
3), the LVS netlist stage, and the read-back of every mode's constraints
without messages; in func the hand-off and project constraints give the same
six slacks (setup +0.053, hold +0.173, inputs +0.764, outputs +0.338, input
hold +0.413, output hold +0.523 ns at the slow corner). 13 maps of drop and
current density are in ``21_ir_*.png``; the routed layout is
``21_routed.png``.

``signoff run signoff/echo_canceller.toml --release -j 8``, on run 21's
build folder with the checkout at 5b73ded, failed only on ``record``: that
commit still held run 20's recorded figures, and ``excepted_endpoints`` read
33,472 against the recorded 33,476. With run 21's figures recorded (commit
8dbd4e7) the same command gave, in 1,013 s:

.. code-block:: text

   SIGNOFF PASS echo_canceller: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

6 Extra DRC rules
=================

The kit's deck (``run_drc.py --mp=2 --no_density``, pinned to four cores)
ran on run 20's GDS (sha256 e16a4c26...4763) from 15:29 UTC. Its 37 rule
tables ended by 17:06 with no marker in any of them. The extra-rule deck
(sg13g2_maximal) wrote no progress after its start and had not ended when
it was stopped at 18:18, after 2 h 49 min, to free the cores for the same
run on run 21's GDS. On run 18's GDS the same run gave 37 tables without a
marker in 85 minutes and an extra-rule deck unfinished after more than
three hours. On run 21's GDS (sha256 cfcba7d8...cb4c) the run started at
18:18 UTC; when this record was written (18:52 UTC) 11 of its 37 tables had ended, none
with a marker, and the run had not ended.

7 Open
======

21 of the 92 port registers arrive between 2.618 and 2.70 ns, under the
specification's 2.70 to 2.85 ns window, which puts the chip's registers
0.18 to 0.38 ns after them instead of 0.15 to 0.30 ns; sign-off's port skew
and every port budget pass. The extra-rule deck has no result (section 6).
