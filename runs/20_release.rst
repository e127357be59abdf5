.. ===========================================================================
.. 20_release.rst : release run of version 1.0
.. ===========================================================================

=======================
Run 20: Release Run
=======================

1 What was run
==============

``make signoff THREADS=8 SIGNOFF_THREADS=8 RECORD=1`` in an empty build
folder at commit 67e325c, with the lock beside the checkout. It took
8,021 s. Run 19, the same at commit 94456a7, was stopped in the tree stage
when run 17's sign-off showed the port-stage slew miss, so that this run could
carry its fix. Up to the fill stage this run equals run 18, whose stages it
repeats with the same settings.

Against run 18 the ECO buffers a driver pin once a round, sizes a port stage
whose clock pins are over the slew limit (choosing the stage in front again to
keep the window), and gives port registers no capture-skew stage.

2 Sign-off
==========

.. code-block:: text

   SIGNOFF FAIL echo_canceller (not signed off): 28 passed; failed: clocks;
   not applicable: frozen, rebuilt, levels, faults, record

========== ======================================================================
Check      Result
========== ======================================================================
slack      setup +0.136 ns (slow corner), hold +0.031 ns (fast corner), every mode
electrical pass, 37 of 37
clocks     port skew 0.657 ns against 0.5 ns at ``u_east_tx.out_q[15]`` (3.121 ns
           on a mean of 2.464 ns, slow corner); clock-pin slew 96.6 ps at typical
power      181.2 mW at the typical corner in the workload's window, clock 49.3 mW
ir         0.582% (6.98 mV) on VDD against 1.6%
others     every other check passes, with 0 router violations and 78,311 logic
           cells
========== ======================================================================

3 Own checks
============

Floorplan (12 of 12), scan shift through all nine chains, reset X-check, drop
and current density at 1.25 times peak (VDD 8.73 mV of 24 mV, Metal1 rails
0.86 of 70% of the limit) and the LVS netlist form (6 of 6) pass. The clock
check fails: insertion 3.511 ns at ``gen_lane[2].u_lane.u_history_bank.a_data[27]``
above the 3.0 ns cap, and 10 of 40 SRAM clock pins lead the flop mean by 0.763
to 0.912 ns, short of 0.92 ns. It also reports 18 of 92 port registers outside
2.70 to 2.85 ns (2.656 to 3.277 ns) without failing on them.

4 Open
======

The three clock misses come from the tree of run 18's placement (run 18's
record). Commit e94b44e adds an ECO step that moves port registers clocked
after the window onto a nearby port stage net. On run 18's final database it
moved 15 registers and brought the port registers' span to 2.656 to 2.831 ns
before their new wires, but no flow run has carried it yet. The tree's detours
(insertion delay) and the east SRAM leaf (lead) have no fix yet. The routed
layout is ``20_routed.png``, and ``20_ir_*.png`` are the hand-off maps at 1.25
times peak.
