.. ===========================================================================
.. 23_release.rst : run 23, release 1.1 candidate with spare cells
.. ===========================================================================

=======================================
Run 23: Spare Cells and Port Window
=======================================

1 What was run
==============

Run 23 is ``make signoff THREADS=8 SIGNOFF_THREADS=8`` in the checkout
/work/ra, from an empty build folder, started at 01:27 UTC at commit 6fc7bc2.
It did not run at one commit, and its course is given in the next table.

========= ======= ===================================================================
Time, UTC Commit  Event
========= ======= ===================================================================
01:27     6fc7bc2 start from an empty build folder: synthesis to detailed routing
03:12     6958f43 checkout moved forward during detailed routing; it changes only
                  the ECO script (a stage for port register groups that trimming
                  leaves early), so the ECO stage ran on it
04:09     6958f43 the top-level make was stopped by mistake together with run 22; the
                  first ECO round, already running, ended and wrote its database
04:51     5296f73 stage key of the first ECO round written by hand from the same
                  inputs, ``make signoff`` resumed in the same build folder from the
                  second ECO round
06:25     fd4ccb2 the signoff target stopped at ``integration-tables`` (two tables
                  began with "Pins")
06:26     bc114e3 ``make signoff`` resumed after the fix; every flow stage's inputs
                  were unchanged, so it went on to the views, sign-off and own checks
========= ======= ===================================================================

Every flow stage's inputs at bc114e3 equal those with which it ran, so the
run is the flow of bc114e3. A whole ``make signoff`` at the release commit,
which would show that a rebuild repeats the committed views, has not been
run. Run 22, the same command at 8ca6371 (release 1.0's flow) on this
machine, was stopped in its ECO stage at 04:09 to give run 23 the cores; its
filled database served the BIST power record (``runs/22_bist_power.rst``).

2 Spare cells
=============

The spares stage placed 1,196 cells in 52 groups (17,549 um2), 1.35% of the
88,541 standard cells at that stage: 3 groups in each lane band, 16 in the
residual band, 20 in the spine, and one beside the north, west and east port
registers and the TAP. The floorplan check passed 14 of 14, with the farthest
register 274.4 um from a group. With lane 2's group removed it failed
spare_groups on lane2 and spare_reach at 720.7 um (``make
check-floorplan-spares``). Sign-off's structure, equivalence and crossing
checks passed on the placed design with spares before the run (3 passed).

3 Port registers
================

The tree put the port registers at 2.753 to 2.853 ns at placement (run 22:
2.705 to 2.845 ns). On run 22's filled database they arrived at 2.512 to
2.756 ns, 53 of 92 outside the window, and trimming the stage cells alone
left 21 outside (2.617 to 2.824 ns, as in run 21). In run 23 the first ECO
round trimmed 27 stages and then added a stage in front of six groups
(2.631 to 2.695 ns before), and the second round trimmed one more.

4 Results
=========

Timing after the second ECO round, with the flow's extraction: setup
+0.103 ns in func and capture at the slow corner
(``u_error.form_residual_q[0]``), hold +0.050 ns at the fast corner (run 21:
+0.053 and +0.051 ns at sign-off). Before the ECO the filled database read
-0.120 ns and -0.007 ns (run 21: -0.397 ns and -0.004 ns).

Sign-off (``signoff run`` inside ``make signoff``, bc114e3) gave ``SIGNOFF
FAIL`` with 29 checks passed and two failed. Its figures beside run 21's are
given in the next table.

======================== ================ ================
Figure                   Run 21           Run 23
======================== ================ ================
Setup slack, slow        +0.053 ns        +0.103 ns
Hold slack, fast         +0.051 ns        +0.055 ns
Port skew                0.277 ns         0.298 ns
Clock-pin slew, typical  120.5 ps         119.1 ps
Logic cells              78,311           78,311
Cell area                1,406,270 um2    1,425,012 um2
Power, workload, typical 177.8 mW         178.8 mW
Static drop              0.617%           0.617%
Mutants, all / control   86.7% / 90.0%    83.3% / 90.0%
======================== ================ ================

Against run 21, the spare cells and the added port stages cost 18,742 um2 of
cell area (1.3%) and 1.0 mW of the workload's power; setup and
hold did not get worse. The mutants check drew mutant 7 (``u_tap.mbist_inject``
stuck at 0), which the draws of run 21 and of the bench notes had set aside,
and set 24 and 27 aside instead, so 25 of 30 were caught against a bar of
85%. It stands in ``signoff/pending``. The drc check failed as
``SignalException: SIGTERM``: its KLayout processes were stopped by hand at
06:54 together with the extra-rule run of section 5. It was run again alone
at commit 953eac8 and passed (section 6).

5 Extra DRC rules
=================

``scripts/drc_extra_groups.sh`` ran the kit's extra-rule deck on run 23's GDS
(sha256 c446db3e...731e, the sha256 in ``views/MANIFEST``) from 06:06 UTC,
four groups at a time on four cores with a 45 min limit for each group. All
46 short groups but pSD ended, in 15 to 817 s each (Gat 817 s, Cnt 718 s,
unread_layers 642 s, CntB 636 s, NW 613 s, M1 520 s). One group fired: M2
gave two M2.c1 markers (Metal2 endcap enclosure of Via1, 0.05 um) at
(9.51, 5.14) and (9.99, 5.14) in the kit's cell RM_IHPSG13_2P_ROWDEC6, inside
the SRAM macro. The same group on the kit's SRAM GDS alone gave none, and
the cause was not found. pSD had run 26 minutes and LU.a, LU.d and LU.d1 up
to 23 minutes when the run was stopped at 06:54 to free the cores for
sign-off; LU.c and LU.c1 had just started. The extra rules therefore remain
unchecked on the block, and the two markers are open.

6 Own checks and views
======================

The own checks after sign-off gave the results in the next table.

====================== ===========================================================
Check                  Run 23
====================== ===========================================================
Floorplan and scan     14 of 14, spare groups and reach included
Scan shift             9 chains intact
Clock tree             fail: 5 of 92 port registers at 2.691 to 2.698 ns
                       (``u_north_rx.sample_q[2,3,4,6,9]``); insertion 2.820 ns,
                       SRAM lead 1.350 to 1.745 ns, every pin inside its window
Drop and density x1.25 VDD 9.25 mV, VSS 6.42 mV of 24 mV, Metal1 0.93 of 70% of the
                       limit
Reset X-check          pass
LVS netlist form       6 of 6
====================== ===========================================================

``make check-clock-tree-port-late`` on run 23's final database put every port
register at 3.169 to 3.399 ns and the clock check failed on all 92, as it
must. The views that run 23 wrote were copied into ``views/`` at commit
953eac8, and ``signoff run signoff/echo_canceller.toml --only drc,rebuilt``
at that commit on run 23's build folder passed rebuilt with 12 of 12 items
(the eleven views and the integration notes, whose tables equal the
generator's on run 23's database) and drc with 3 of 3 items, no marker in
the kit's main rule tables, in 24 minutes. The BIST case of ``make signoff`` (``make
bist-ir``) had not ended when this record was written, so the BIST figures
are run 22's (``runs/22_bist_power.rst``), and ``signoff run --release`` was
not run, since the mutants miss leaves the run open.
