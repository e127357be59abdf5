.. ===========================================================================
.. 13_patches_kept.rst : the ECO database written before extraction
.. ===========================================================================

==============================================
Run 13: ECO Database Written Before Extraction
==============================================

1 What was run
==============

``make signoff THREADS=8`` at commit 6a8195c, in the build folder of run 12.
Only the ECO stage and the stages after it ran again, since the ECO script
was the one input that had changed: it now writes its database before the
extraction that drops the router's patches. The sign-off step of make was
stopped as it began, and ``signoff run signoff/echo_canceller.toml --record
-j 8`` ran in 17.7 minutes, with the own checks beside it. The run wrote
``runs/signoff.csv``.

2 Result
========

The verdict line of the run is quoted below.

.. code-block:: text

   SIGNOFF FAIL echo_canceller (not signed off): 26 passed; failed: clocks;
   open: slack, electrical; not applicable: frozen, rebuilt, levels, faults,
   record

The ECO repeated run 12's edits exactly (same inputs and thread count), so
the timing and electrical figures equal run 12's. Routing (6 of 6) and DRC
(3 of 3, main rules) now pass with the patches kept, and LVS passes. The
figures against the previous runs are given in the next table.

=========================== ================= ================= =================
Figure                      Run 10            Run 12            Run 13
=========================== ================= ================= =================
Setup, slow corner          -0.750 ns (44)    -0.137 ns (1)     -0.137 ns (1)
Output setup                -0.171 ns (2)     -0.037 ns (1)     -0.037 ns (1)
Hold                        +0.041 ns         +0.031 ns         +0.031 ns
Slew, capacitance misses    15, 9             2, 9              2, 9
Clock pin slew, typical     pass              167.5 ps (10)     167.5 ps (10)
Equivalence                 pass              pass              pass
Routing, DRC, LVS           pass              fail, fail, pass  pass
Insertion delay, routed     3.426 ns          not measured      2.887 ns
SRAM pins outside the lead  15 of 40          not measured      10 of 40
Port registers outside      32 of 92          not measured      0 of 92
Power, IR drop              152.8 mW, 0.81%   152.9 mW, 0.54%   152.9 mW, 0.54%
=========================== ================= ================= =================

The own checks on this database: clock tree PASS in all four modes
(insertion 2.887 ns, flops 2.425 to 2.887 ns, mean 2.578 ns), scan shift
PASS on all nine chains, floorplan PASS (53.9% at 3:2, die 2,469.6 x
1,651.9 um), reference model PASS, reset X-check PASS, and drop and current
density at 1.25 times peak PASS (8.03 mV of 24 mV, worst density 0.84 of
the limit on Metal1).

3 What stays open
=================

One setup endpoint in a lane multiply path, one output port, 2 slew and 9
capacitance misses, the ``tck`` pin slew at the typical corner, and 10 SRAM
clock pins short of their lead. Each stands in ``signoff/pending`` with its
figure. The clock slew row was added after this run, so the run's verdict
still counts clocks as failed; no sign-off run has been made with it.
