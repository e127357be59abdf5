.. ===========================================================================
.. 24_release.rst : runs 24 and 25, release 1.1
.. ===========================================================================

=======================================
Runs 24 and 25: Release 1.1
=======================================

1 What was run
==============

Release 1.1 differs from run 23 by one flow change. The ECO now aims the
port registers 0.02 ns inside each end of their 2.70 to 2.85 ns window
(``ECO_PORT_GUARD``, commit d4855fc), because run 23's routing after the
second ECO round left five of them 2 to 9 ps under 2.70 ns although that
round had timed them inside. No stage before the ECO changed.

Two runs of that flow were started at 08:31 UTC on the same machine, so
that the views could be committed before a run from an empty build folder
reached its sign-off step. They are given in the next table.

=== ========================================== ===============================
Run Commands                                   Build folder
=== ========================================== ===============================
24  ``make signoff THREADS=8 SIGNOFF_THREADS=8 empty at the start
    RECORD=1`` in a clean checkout of d4855fc
25  ``make gds handoff image THREADS=8`` and   run 23's, whose stage keys up
    ``make views-built integration-tables`` at to the fill stage equal those
    d4855fc (9,353 s), then ``make signoff     of d4855fc, so it ran from the
    THREADS=8 SIGNOFF_THREADS=3 RECORD=1`` at  ECO stage on
    9932d07
=== ========================================== ===============================

Run 25's views were committed at 9932d07, and its sign-off figures at
62c6df3. In its ``make signoff`` every flow stage reported its inputs
unchanged, so the sign-off run judged the database that the first command
had built. ``signoff run signoff/echo_canceller.toml --release -j 4`` ran
on run 25's build folder at 62c6df3 (section 5). Run 24 is the rebuild from
an empty folder, given in section 7.

2 Port registers
================

The first ECO round trimmed 34 port stages and then added a stage in front
of 10 groups that were still under 2.72 ns (2.688 to 2.711 ns before). The
second round trimmed one more. On the final database every port register
arrives inside the window at the slow corner, in every mode, and the
project's clock check passes. Its lines for func are quoted below.

.. code-block:: text

   Insertion delay: 2.827 ns at u_north_rx.sample_i[7]$_DFF_PN0_/CLK, within the 3.0 ns cap (target 2.6 ns)
   SRAM lead on the flop mean of 2.506 ns: 1.350 to 1.745 ns, 0 of 40 pins outside 0.92 to 3.37 ns, the specification's window
   Port registers: 92, 2.703 to 2.827 ns (mean 2.757), 0 outside 2.70 to 2.85 ns, the specification's window
   CLOCK TREE PASS: insertion delay within 3.0 ns in every mode

The lowest register again came out at least 17 ps under what the ECO aimed at, so
the guard of 0.02 ns leaves 3 ps. The port budgets' slacks in func at the
slow corner, from the flow's read-back of the hand-off constraints, are
given in the next table with run 21's. Hold at the fast corner is +0.051 ns
in both runs.

==================== ================ ================
Port budget          Run 21           Run 25
==================== ================ ================
Inputs, setup        +0.764 ns        +0.722 ns
Outputs, setup       +0.338 ns        +0.761 ns
Inputs, hold         +0.413 ns        +0.422 ns
Outputs, hold        +0.523 ns        +0.532 ns
==================== ================ ================

The input budgets lost 42 ps of setup and the output budgets gained 423 ps.
Run 25's worst paths end at ``u_north_rx.sample_valid`` and start at
``out_q[2]``; run 21's worst paths were not kept, so the cause of either
change was not traced. Every budget keeps more than 0.4 ns.

3 Sign-off
==========

Run 25's sign-off run gave ``SIGNOFF PASS echo_canceller: 30 passed; not
applicable: frozen, levels, faults, record``. Its figures beside run 21's
and run 23's are given in the next table.

======================== ================ ================ ================
Figure                   Run 21           Run 23           Run 25
======================== ================ ================ ================
Setup slack, slow        +0.053 ns        +0.103 ns        +0.110 ns
Hold slack, fast         +0.051 ns        +0.055 ns        +0.051 ns
Port skew                0.277 ns         0.298 ns         0.306 ns
Clock-pin slew, typical  120.5 ps         119.1 ps         119.1 ps
Logic cells              78,311           78,311           78,311
Cell area                1,406,270 um2    1,425,012 um2    1,425,122 um2
Utilization              not read         not read         58.9%
Power, workload, typical 177.8 mW         178.8 mW         178.9 mW
Static drop              0.617%           0.617%           0.617%
Mutants, all / control   86.7% / 90.0%    83.3% / 90.0%    86.7% / 90.0%
======================== ================ ================ ================

Against run 21, release 1.1 costs 18,852 um2 of cell area (1.3%) and
1.0 mW of the workload's power. Of the area, 17,549 um2 are the 1,196
spare cells (run 23's floorplan check) and the rest the added port stages
and the ECO's other changes. Setup gained 57 ps and hold lost 0.2 ps.
The power of the spares and of the port stages was not measured apart.

The mutants check caught 26 of 30 with mutant 7 set aside by rule, as on a
run of the check alone earlier in the day. In run 23, which shared the machine with
a second flow run, sign-off's proof for setting mutant 7 aside was stopped
at its limit of 22 s of processor time, and the count fell to 25 of 30.
The bench's notes (``tb/README.rst``, section 8) give the reasoning that no
port shows mutant 7. The proof's own time was 12.4 to 13.0 s in these runs,
and it was cut off at 17.3 s in a run of the test command at b0bd948, which
failed its function step with 25 of 30. The check's verdict on this draw is
therefore not repeatable.

4 Own checks and the BIST case
==============================

The own checks after run 25's sign-off gave the results in the next table.

====================== ===========================================================
Check                  Run 25
====================== ===========================================================
Floorplan and scan     14 of 14, 1,196 spare cells in 52 groups, farthest register
                       274.4 um from a group
Scan shift             9 chains intact
Clock tree             pass in every mode (section 2)
Drop and density x1.25 VDD 9.25 mV, VSS 6.42 mV of 24 mV; Metal1 0.93 of 70% of
                       the limit, at 223.6 mW
Reset X-check          pass
LVS netlist form       6 of 6
====================== ===========================================================

``make bist-ir`` (run by ``make signoff``) found the first full march of
the bench's bist run at 18,016 to 55,054 ns and ran sign-off's power and ir
checks over it in the bist mode, both passing. The two cases on run 25's
database are compared in the next table, with run 22's filled database for
reference. The drop is at the full power; the density and the drop at 1.25
times are the project's check.

========================= ================ ================ ================
Figure                    Workload, run 25 BIST, run 25     BIST, run 22
========================= ================ ================ ================
Power, typical            178.9 mW         74.8 mW          73.7 mW
Static drop               0.617%           0.399%           0.400%
VDD drop at 1.25 times    9.25 mV          5.99 mV          6.00 mV
VSS drop at 1.25 times    6.42 mV          4.27 mV          4.74 mV
Worst density at 1.25     0.93 (Metal1)    0.64 (Metal1)    0.69 (Metal1)
========================= ================ ================ ================

The workload binds the grid, and both cases meet the 2% drop and the 70%
density limit. The SRAMs' part of the BIST power is sign-off's estimate
(``runs/22_bist_power.rst``). The maps of both cases are
``25_ir_*.png`` and ``25_bist_ir_*.png`` (drop on VDD and VSS, density on
Metal1 and Metal5).

5 Release check
===============

``signoff run signoff/echo_canceller.toml --release -j 4 --out OUTDIR`` ran
on run 25's build folder with the checkout at 62c6df3, which holds run 25's
views and recorded figures and no pending row. It applied the release bars,
planted the integration-table fault, and compared the 19 recorded figures,
in 2,740 s.

.. code-block:: text

   PASS  faults       1 of 1 items passed, 9 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS echo_canceller: 32 passed; not applicable: frozen, levels

The mutants check of this run again set mutant 7 aside (26 of 30).

6 Extra DRC rules
=================

``scripts/drc_extra_groups.sh`` ran the kit's extra-rule deck on run 25's
GDS (sha256 098235e6...0b51, the sha256 in ``views/MANIFEST``) from 11:03
UTC, four decks at a time pinned to cores 11 to 14, with no time limit
(``LIMIT=0 RULE_LIMIT=0``). The five LU rules and pSD went first, since
they were known to be the longest, and the other 46 groups followed. The
longest decks are given in the next table.

========= ========= ======= ==============================
Deck      Time (s)  State   Markers
========= ========= ======= ==============================
LU.a      4,569     ended   none
LU.d      3,366     ended   none
LU.d1     3,242     ended   none
pSD       3,101     ended   none
LU.c      1,150     ended   none
LU.c1     8,730     stopped none written
Gat       556       ended   none
Cnt       513       ended   none
NW        474       ended   none
M2        103       ended   2 (M2.c1)
========= ========= ======= ==============================

LU.c1 did not end. It was held from 12:50 to 13:26 (SIGSTOP and SIGCONT),
so that run 25's release check had the cores, and was stopped at 14:57
after 8,730 s of processor time. Its log's last line, at 12:03, is the
derived layer ``Abut_PWell_Tie``, so it spent almost three hours on the
next one, ``Abut_PWell_Tie_NAct`` (N+ Activ touching those well ties), and
never reached the rule's contact growth. LU.c1 therefore remains unchecked on the block. The time in the
table is processor time. Every other group ended within 473 s
without a marker. The 51 decks that
ended took 20,629 s of one core in all. The LU rules ran 19 to 76 min each
on one core, and pSD 52 min, which is why the deck run whole had never
ended on earlier layouts within the time it was given.

The two markers are the same as on run 23's GDS: M2.c1 (Metal2 end-cap
enclosure of Via1) on two Via1 cuts at (9.51, 5.14) and (9.99, 5.14) in the
kit's cell RM_IHPSG13_2P_ROWDEC6, inside the SRAM. They come from KLayout's
deep (hierarchical) mode and are not in the layout. The rule run flat on
the whole block gives none (``run_mode=flat``, 71 s, ``Rule M2.c1: 0
error(s)``). In that cell the kit places the via cell
``M2_M1_CDNS_7564817252140`` twice at the same point (9.845, 5.235), once
directly and once through the first ``RM_IHPSG13_2P_DEC04``, and the via
cell's own Metal2 covers both cuts with 0.05 um at the ends and 0.035 um at
the sides, which the rule allows. The SRAM in the block's GDS has the same
169 cells, shapes and instances as the kit's file (KLayout's layout
comparison), but the GDS merge writes 39 of its cells' instances in
another order. The next table gives the runs on run 23's GDS that tie the
markers to that order (KLayout 0.30.8, one thread).

============================================================ ===== ======= =======
Layout                                                       Mode  Time    M2.c1
============================================================ ===== ======= =======
Block, M2.c1 alone                                           deep  39 s    2
Block, M2.c1 alone                                           flat  83 s    0
Kit SRAM file, M2 group                                      deep  7 s     0
Kit SRAM placed R0, MX, MY and R180, M2 group                deep  4-5 s   0
Block clipped to one whole SRAM plus 5 um                    deep  4 s     2
Block clipped to one whole SRAM plus 5 um                    flat  8 s     0
SRAM cell taken from the block's GDS                         deep  4 s     2
Kit SRAM file with the block's instance order, M2 group      deep  10 s    2
Kit SRAM file with the block's instance order                flat  8 s     0
Kit SRAM file written again by KLayout                       deep  4 s     0
============================================================ ===== ======= =======

Split into its three branches, the rule flags the cuts only through its
"Via1 outside Metal2" branch, with the whole cut outside, although the via
cell's Metal2 covers it. No shape of the block lies within 2 um of any of
the twenty places of the cell. The cause inside KLayout was not traced, and
no other KLayout release was tried. The small layouts were drawn by
throwaway scripts that are not in the repository. The layout needs no
change, and the M2 group's deep result on this block stands with these two
markers explained; M2.c and M2.d were not repeated flat.

7 Rebuild from an empty folder
==============================

Run 24 started from an empty build folder in a clean checkout of d4855fc
at 08:31 UTC and built every stage to the views by 13:20 (17,287 s of
stages, detailed routing 4,006 s and the two ECO rounds 4,513 s and 2,913 s,
while run 25 and the extra DRC shared the machine). Its eleven views equal
the committed ones byte for byte, and so do the size and sha256 of its GDS
and both SPEF files in its ``MANIFEST``. A rebuild from committed files
therefore repeats the release's views, GDS and parasitics.

Its ``make signoff`` still held d4855fc, whose committed views were run
23's, so the sign-off step's rebuilt check failed on 10 of 12 items (all
but the LEF and the integration notes), as expected, and the pending rows
of that commit would have failed as well. That step was stopped by hand at
13:24, a few minutes in, and the own checks after it did not run. Since
its GDS, parasitics and netlists equal run 25's, run 25's own checks stand
for it.
``signoff run signoff/echo_canceller.toml --release -j 8`` then ran on run
24's build folder at 62c6df3 from 13:25, in 2,289 s. Its figures equal run
25's to the last digit (setup +0.109646 ns, hold +0.050672 ns, 178.863 mW,
1,425,122 um2, port skew 0.306 ns, drop 0.617%, mutants 86.7%).

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 1638 s
   PASS  faults       1 of 1 items passed, 7 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS echo_canceller: 32 passed; not applicable: frozen, levels

So the build from an empty folder passes the release check at the release
commit. It falls short of one whole ``make signoff`` at the release commit
only in that its own ``make signoff`` ran the sign-off step at d4855fc,
and not at 62c6df3, and stopped there.
