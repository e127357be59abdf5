.. ===========================================================================
.. 07_signoff_run06.rst : first whole signoff run, on the database of run 06
.. ===========================================================================

==================================================
Run 07: Whole Signoff Run on the Run 06 Database
==================================================

1 What was run
==============

The final database of run 06 (commit 25c3d46 RTL, stages of commit
cbdb46b) was streamed to GDS with ``make do-gds`` (12 s) and the whole
``signoff run signoff/echo_canceller.toml -j 4`` was run on it, with every
check, in the modes ``func``, ``shift``, ``capture`` and ``bist`` at the slow,
typical and fast corners. The run took 172.5 minutes, of which the kit's
DRC deck with its extra rules took 10,342 s; one group of the extra rules ran
alone for 2 h 40 min. Other flow runs shared the machine for part of the
time. The verdict line:

.. code-block:: text

   SIGNOFF FAIL echo_canceller (not signed off): 25 passed; failed: antenna,
   slack, electrical, record; open: mutants; not applicable: frozen, rebuilt,
   levels, faults

2 Results
=========

=========== ======== ============================================================
Check       Verdict  Figure or first failing item (excerpt of the run's output)
=========== ======== ============================================================
lock        PASS     2 of 2
design      PASS     14 of 14
size        PASS     2 of 2
bench       PASS     15 of 15
structure   PASS     6 of 6
antenna     FAIL     net32135 and net32136 on Metal3 at u_north_rx.sample_slot_channel[0] and [1] (ratio 648.69 and 601.02, at most 200)
coverage    PASS     3 of 3
crossings   PASS     12 of 12
grid        PASS     7 of 7
placement   PASS     3 of 3
equiv       PASS     6 of 6
macros      PASS     7 of 7
power       PASS     153.2 mW, workload, func, typical corner
ir          PASS     drop 0.588% VSS (7.05 mV), 0.580% VDD (6.95 mV), at most 1.6%
lvs         PASS     10 of 10
routing     PASS     6 of 6
parasitics  PASS     3 of 3
electrical  FAIL     1 of 37: slew at u_residual.u_basis_bank.u_sram/A_ADDR[4] 1.197 ns (at most 0.5952), capacitance at place26632/X 401.2 fF (at most 300), fanout 16 at clkbuf_0_tck/X (at most 8)
slack       FAIL     72 of 78: setup -1.4356 ns in func, capture and bist, slow corner (u_mbist.bist[14] to the history bank's bist_b_enable), 208 of 19,063 endpoints; output setup -0.421 ns (out_q[4]), 7 of 48
corners     PASS     18 of 18
exceptions  PASS     3 of 3
clocks      PASS     32 of 32; clk port registers within 0.415 ns of the mean at the slow corner (at most 0.5)
constrained PASS     33 of 33
sdc         PASS     43 of 43
gatesim     PASS     22 of 22
rtl         PASS     6 of 6
mutants     OPEN     1 of 2 (listed in signoff/pending)
drc         PASS     3 of 3, main and extra rules; density not checked
goals       PASS     2 of 2
record      ERROR    runs/signoff.csv had no row yet
=========== ======== ============================================================

The figures line: setup slack -1.4356 ns, hold slack +0.029 ns, cell area
1,411,100 um2, die 4.0661 mm2, core 4.0396 mm2, wire 4.589 m.

3 Own checks on this database
=============================

- Clock tree (``scripts/check_clock_tree.tcl`` with the routed slow SPEF,
  func mode only): FAIL. Insertion 3.246 ns at
  u_residual.saved_tap[6] against the 3.0 ns cap; flop arrivals 2.275 to
  3.246 ns (residual band skew 0.971 ns); SRAM lead 0.795 to 1.033 ns, 10
  of 40 pins outside 0.9 to 1.1 ns; port registers 2.588 to 2.927 ns, 77 of
  92 outside 2.70 to 2.85 ns. At placement (run 05) the same tree read
  2.934 ns: the routed clock nets that cross the SRAM columns go round
  them, since the banks block Metal1 to Metal4.
- Current density and drop at 1.25 times peak (``scripts/check_ir_scaled.py``
  on the run's ir folder): PASS. Worst density 0.79 of the 70% limit on
  Metal1 (VDD), 0.34 on Metal5 and TopVia1; drop 8.69 mV VDD and 8.82 mV
  VSS against 24 mV.

4 Reading
=========

Three causes stand behind the failures. The flow's repair met its own
figures but sign-off's slow corner has 12% more capacitance than the flow's
extraction, so 35 pins broke slew or capacitance limits, the BIST enable
nets (1.5 ns slews, never buffered for setup since the repair after the
tree does not add buffers and global routing repaired only hold) missed by
1.44 ns, and two nets that the ECO rerouted were left without antenna
repair. The tck root's 16 loads came from the tree builder. The worst
routed func path of the lanes (update multiply, -0.907 ns in the flow) has
0.76 ns of clock skew between launch and capture.

An ECO trial on the run 06 fill database with the stage of commit 96c3be9
(repair of slew and capacitance with a 20% margin, setup with a 0.05 ns
margin, hold, then antennas) took the flow's slow setup from -0.901 ns
(nominal capacitance) to -0.596 ns (1.12 times, as sign-off), hold +0.140 ns
slow and +0.028 ns fast, with 0 router violations and 0 antenna
violations after rerouting 853 nets. That trial was not carried further.
