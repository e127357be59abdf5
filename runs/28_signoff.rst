.. ===========================================================================
.. 28_signoff.rst : run 28, the mended north port laid out and signed off
.. ===========================================================================

==================================================================
Run 28: Mended North Port, Laid Out from Empty and Signed Off
==================================================================

1 Cause and fix
===============

Two faults of the north and west ports were found in release 1.1. A
transfer accepted on edge F, the edge on which ``ref_ready`` falls for a BIST
run, reached the units in the cycle in which ``restart`` had already risen,
so every status effect gated by ``~restart`` was lost: a request discarded
with four outstanding neither set ``readback_overflow`` nor was it treated as
discarded (a READ_STATUS then cleared the sticky bits), and an underrun or a
rule-R2 sample on F set nothing. ``ref_ready`` also had a two-flop
synchronizer of its own on the ``rst_n`` pin, beside the core reset
synchronizer, so a release near a clock edge could raise ``ref_ready`` one
edge before the pin registers left reset, and the first transfer was lost.

Commit d3ae4b4 removes the ``~restart`` terms from the status events, the
discard and the pairing (whose gating also set ``ref_overflow`` wrongly for a
reference and a receive sample of one channel on F), and makes ``ref_ready``
a core register reset by the synchronized core reset. ``rst_n`` now reaches
only the two flops of ``u_reset_sync``, and the first transfer is made on the
fourth rising edge after the release instead of the third. Commit b5e930d
adds the tests, and each fails on the RTL before d3ae4b4:

=============================================== ====================== =========
Test                                            Before d3ae4b4         After
=============================================== ====================== =========
bist run, case A: READ discarded on F           status 0x01            0x09
bist run, case B: READ_STATUS discarded on F    status 0x00            0x09
bist run, case C: underrun on F                 status 0x00            0x02
bist run, case D: rule-R2 sample on F           status 0x00            0x04
reset X-check, release 1.1 ns late at           READ_STATUS accepted   answered
``u_reset_sync``                                on edge 3, unanswered
=============================================== ====================== =========

2 Flow
======

The flow ran from an empty build folder in a clean checkout of d3ae4b4,
from 11:57 UTC on 25 December 2026, with ``make gds handoff image
THREADS=8``. The test command at b5e930d, run beside it, failed its floorplan
check: the new placement left one residual tile under the 200 cells that earn
a group, and its registers 423.1 um from the nearest spare group, against the
reach of 300 um.

.. code-block:: text

   FAIL spare_reach: farthest register u_residual.u_basis_bank.b_data\[31\]$_DFF_PP_, 423.1 um from a spare group (at most 300 um)

The flow was stopped in detailed routing. Commit b99870f gives each tile
whose registers are more than 250 um from every group a group at their
centre, and the checkout moved to b99870f. From 12:58 the stages from the
spare cells on ran again (the earlier ones printed ``inputs unchanged``),
and the views were written at 15:30. The times below leave out the
stages of the first pass after the stitch (2,230 s up to global route). The spare cells are 1,242 in 54 groups
(three groups added: lane 0, the spine and the residual band), with the
farthest register 268.1 um from a group.

==================== ========= ============================================
Stage                Time (s)  Result
==================== ========= ============================================
Synthesis to stitch  446       first pass at d3ae4b4
Spare cells to DP    164
Clock tree           726
Global route         752       overflow 0; setup -0.254 ns, hold +0.036 ns
Detailed route       1,832     0 violations
Fill                 43
ECO, round 1         2,308     setup -0.467 ns before, +0.046 ns after
ECO, round 2         2,810     setup +0.108 ns, hold +0.050 ns
Final report         519
GDS, views, picture  539
All stages           10,139    2 h 49 min
==================== ========= ============================================

The flow's final report counts ten nets over the fanout limit of 8; it counts
antenna diodes as loads, which sign-off's electrical check does not.

3 Sign-off
==========

The views were copied into ``views/`` (commit adc925a; the LEF and the
integration tables were unchanged), and ``make signoff THREADS=8
SIGNOFF_THREADS=8 RECORD=1`` ran on a clean checkout of adc925a with the same
build folder from 15:33 UTC. The checkout was clean at the start; the
recording then changed its ``runs/signoff.csv``, so later steps of the run
name the commit as adc925a-dirty. Every flow stage printed ``inputs unchanged``.
The sign-off step ended at 15:58 with the verdict below, and its figures were
written to ``runs/signoff.csv`` (commit 8ed2c6f).

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 185 s
   PASS  slack        78 of 78 items passed, 532 s
   PASS  mutants      2 of 2 items passed, 1347 s
   SIGNOFF PASS echo_canceller: 30 passed; not applicable: frozen, levels, faults, record

The main figures against run 25, the sign-off of release 1.1, are given in
the next table.

=========================== ================ ================
Figure                      Run 25           Run 28
=========================== ================ ================
Setup slack, slow corner    +0.110 ns        +0.108 ns
Hold slack, fast corner     +0.051 ns        +0.050 ns
Logic cells                 78,311           78,009
Cell area                   1,425,122 um2    1,427,354 um2
Power, workload             178.9 mW         179.4 mW
Static IR drop              0.617%           0.581%
Port skew, clock-pin slew   0.306 ns, 119.1  0.305 ns, 149.3
                            ps               ps
Mutants                     26 of 30         27 of 30
=========================== ================ ================

The mutants check caught 27 of 30 and 18 of 20 in control logic. Mutant 7
was set aside by its proof, and mutant 12 (the reset synchronizer's first
stage without reset) is now caught by the tap run, so a cut-off proof would
still leave 26 of 30. The clock-pin slew of 149.3 ps is 0.7 ps under the
limit of 150 ps.

4 Own checks
============

``make signoff`` then ran the own checks, and ended at 16:20 UTC with status
0.

====================== ===========================================================
Check                  Run 28
====================== ===========================================================
Floorplan and scan     14 of 14
Scan shift             9 chains intact
Clock tree             pass in every mode; insertion 2.823 ns; SRAM lead 1.361 to
                       1.716 ns; port registers 2.724 to 2.823 ns, all 92 inside
Drop and density x1.25 VDD 8.72 mV, VSS 6.53 mV of 24 mV; Metal1 0.96 of 70% of
                       the limit
Reset X-check          pass, with the late-release run (ready on edge 5, pin
                       registers out of reset on edge 4, the request answered)
LVS netlist form       6 of 6
BIST case              75.7 mW; at 1.25 times VDD 6.00 mV, VSS 5.28 mV, Metal1 0.64
====================== ===========================================================

5 Release check and test command
================================

``signoff run signoff/echo_canceller.toml --release -j 6`` at commit
8ed2c6f, which holds run 28's recorded figures, read run 28's build folder
from 16:08 to 16:40 UTC and gave the verdict below. It shared the machine with
the own checks of ``make signoff`` and, from 16:12, with the extra DRC rules.

.. code-block:: text

   SIGNOFF PASS echo_canceller: 32 passed; not applicable: frozen, levels

``.ci/run`` on a clean checkout of adc925a, with an empty ``HOME`` and an
empty build folder, passed 18 of 18 steps in 1,052 s beside run 28's
sign-off. The kit's extra DRC rules, which sign-off leaves out, were started
on run 28's GDS after the sign-off step; section 6 gives what ended.

6 Extra DRC rules
=================

The kit's extra-rule deck, which sign-off leaves out, ran on run 28's GDS
(``views/MANIFEST``) with ``scripts/drc_extra_groups.sh`` from 16:12 UTC,
beside the release check. 46 groups ran whole in deep mode, four jobs at a
time with a limit of 35 min; the run was stopped when only pSD and the LU
group were left, and those ran again as single rules with a limit of 55 min
(``RUN_MODE=deep LIMIT=55m RULE_LIMIT=55m``, five jobs). LU.c1 ran in tiles
(``RUN_MODE=tiled TILE_UM=300 BORDER_UM=20``, four threads) and M2 flat, as
for release 1.1.

========================== ============ ========= ==========
Decks                      Mode         Time (s)  Markers
========================== ============ ========= ==========
46 groups                  deep         9 to 472  none
M2                         deep         60        2 (M2.c1)
M2                         flat         152       none
pSD                        deep         1,936     none
LU.c, LU.d, LU.d1          deep         698 to    none
                                        2,101
LU.c1                      tiled        689       none
LU.a                       deep         3,164     none
========================== ============ ========= ==========

Every deck ended without a marker of the layout: the two M2.c1 markers of
deep mode are the checker's, as the flat run of the group shows again.
