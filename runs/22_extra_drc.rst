.. ===========================================================================
.. 22_extra_drc.rst : the kit's extra DRC rules on run 22's layout
.. ===========================================================================

=================================
Run 22: Extra DRC Rules
=================================

1 What was run
==============

Sign-off runs the kit's main DRC tables on every run and leaves the
extra-rule deck (sg13g2_maximal) out. On run 20's and run 18's layouts that
deck had run for 2 h 49 min and for more than three hours without ending,
and it writes no progress while it runs. This record finds the rule group
that takes the time and prepares the deck's run to its end on run 22's
layout.

Run 22 (``make signoff THREADS=8 SIGNOFF_THREADS=8`` in a clean checkout of
commit 8ca6371) wrote no GDS. Its make log ends in the ECO stage at 04:09
UTC with ``do-eco-size`` terminated (``Error 143``) and ``make: *** signoff
Terminated``; the stage log's last line is ``6_1_eco 4002 s``. No
``6_final.gds`` of this block was on the machine, so the deck did not run on
run 22's layout, nor on the release layout, which differs from run 22's by a
few hundred spare cells. Sections 2 and 3 rest on the kit's SRAM and on
synthetic layouts, and section 5 gives the command for the block's GDS.

``scripts/drc_extra_groups.sh`` splits the kit's deck into one deck for each
rule group and runs the groups, a few at a time, each pinned with
``taskset`` and stopped by ``timeout`` after a limit. It writes each group's
time, state and markers by rule, and the place of every marker. It exits
with status 1 when a group has not ended or a marker was found. The kit's
files are read and never changed. Every DRC run below was pinned to cores
11 to 14, with KLayout 0.30.8 in deep mode and one thread a run unless
stated.

2 Rule groups
=============

The deck derives 573 layers in its first part and then runs 272 rule
commands, each an ``output`` of one rule. The script groups the commands by
the prefix of their rule name (NW, Gat, pSD, M1, LU and so on), which gives
47 groups. Each group's deck holds the kit's prologue, the derived layers
that its rules read (and the layers that these read), in the kit's order,
and its rules with the switch that guards them. 138 derived layers are read
by no rule; they form a group of their own (``unread_layers``), so that the
groups together do all the work of the full deck. The script also writes
one deck for each rule, for a group too long to run whole.

The split was checked on a synthetic layout of 2,000 standard cells in rows
with four faults drawn on top of it (a 0.4 um NWell, a small Activ, a small
GatPoly and a P+ Activ in a large NWell without a tie). The kit's deck,
unsplit, found 4 markers (NW.a, Act.d, Gat.e, LU.a) in 231 s. The groups
found the same 4 markers at the same places, and the script exited with
status 1. With a 30 s limit on the SRAM layout, LU was listed as stopped
after 32 s and the script exited with status 1.

3 Cost on small layouts
=======================

Every group ran on the kit's two-port SRAM
(``RM_IHPSG13_2P_256x32_c2_bm_bist.gds``, sha256 ec11a5c6...a299) and on a
synthetic layout of 8,000 randomly chosen standard cells in 200 um rows
(sha256 b8907c11...4474), four groups at a time with one thread each, in
the order of an earlier SRAM run, with commit 5c8998e of the script:

.. code-block:: text

   TOPCELL=RM_IHPSG13_2P_256x32_c2_bm_bist LIMIT=20m ORDER_FROM=TIMES \
     scripts/drc_extra_groups.sh RM_IHPSG13_2P_256x32_c2_bm_bist.gds OUTDIR

The next table gives the longest groups' times. Every other
group took at most 8 s on the SRAM and at most 14 s on the rows, and no
group found a marker on either layout.

========== ============= ==============
Group      SRAM (s)      8,000 cells (s)
========== ============= ==============
LU         199           410
pSD        9             32
Cnt        6             32
CntB       6             29
M1         9             23
Gat        7             19
NW         7             17
========== ============= ==============

LU, the latch-up group, costs 13 to 22 times as much as the next group. Its
log shows where: the kit grows contacts inside Activ in 29 steps of 0.21 um
(``ext_enlarge_inside``, 6 um) for LU.d and again for LU.d1, and grows
well ties inside NWell in 200 steps of 0.1 um (20 um) for LU.a. On the SRAM
the three took 78 s, 70 s and 33 s. Over 2,000 and 8,000 cells the group's
time grew about in proportion to the cell count (104 s and 381 s alone on a
core). The unsplit deck took 415 s on the SRAM, about the sum of its
groups' times.

The kit's own options do not shorten it. The deck takes its thread count
from the runner's ``--density_thr`` and its mode from ``--run_mode``; LU on
the 8,000 cells took 80 s instead of 87 s for the contact growth and 73 s
instead of 72 s for LU.a with four threads, and the SRAM's contact growth took
128 s in flat mode against 67 s in deep mode. The kit has no tiling option.
The five LU rules share no costly layer, so they can run as five decks,
four at a time on one core each. On the 8,000 cells that took 106 s against
410 s for the group in one run.

4 LU at block size
==================

To see whether the LU rules end at the block's size when run apart, a
synthetic layout of 80,000 randomly chosen standard cells in 293 rows of
1,500 um was checked with the five LU rules as five decks, four at a time
on cores 11 to 14, with a 20 min limit each, with commit 44a1f0e:

.. code-block:: text

   TOPCELL=rows_top LIMIT=20m RULE_LIMIT=20m JOBS=4 CORES=11-14 \
     scripts/drc_extra_groups.sh rows_80000.gds OUTDIR LU.a LU.d LU.d1 LU.c LU.c1

The layout has no macros, routing or
fill, so it stands for the block's logic cells only.

The run started at 04:28 UTC. The next table gives each rule's state and
time against the same rule run apart on the 8,000 cells. LU.c1 started when
LU.a ended and was stopped by hand after 229 s, so that this record could be
written in time; it is listed as not ended.

====== ============== ================= ==================
Rule   8,000 cells    80,000 cells      State at 80,000
====== ============== ================= ==================
LU.a   92 s           1,018 s           ended, no marker
LU.d1  102 s          1,160 s           ended, no marker
LU.d   98 s           over 1,231 s      stopped at limit
LU.c   70 s           over 1,212 s      stopped at limit
LU.c1  35 s           over 229 s        stopped by hand
====== ============== ================= ==================

LU.a and LU.d1 took about 11 times their time on ten times fewer cells.
In LU.d the contact growth alone (``size_Cont``) took 1,150 s, and LU.c was
still in its own growth of abutted well ties after 17 min. So each LU rule
needs 20 min or more on one core for the block's logic cells alone, and
the whole group in one run well over an hour. The block adds ten SRAMs
(78 s of contact growth each when checked alone), fill and routing.

5 Running the deck on the block's GDS
=====================================

The queue prepared for run 22's GDS holds the 46 other groups and ``unread_layers`` in the order
of their times on the 8,000 cells, each with a 45 min limit, and then the
five LU rules without a limit, all in one run on four lanes so that no core
stands idle between the short groups and LU:

.. code-block:: text

   TOPCELL=echo_canceller LIMIT=45m RULE_LIMIT=0 JOBS=4 CORES=11-14 \
     scripts/drc_extra_groups.sh GDS OUTDIR GROUPS... LU.a LU.d LU.d1 LU.c LU.c1

Here GROUPS is ``PWB TM2Fil M4Fil Rsil M4 M5 NBLB NBL Sal V2 Padc npn13G2V
M3 MIM V4 GFil M2 TM1Fil LBE M3Fil Rppd V3 nSDB M2Fil Rhi npn13G2L Act
npn13G2 nmosi M5Fil EXTB M1Fil Pad V1 Seal AFil Sdiod npnG2 Slt TGO NW
unread_layers Gat M1 CntB Cnt pSD``. ``OUTDIR/markers.txt`` then lists each
group's state, time and markers by rule, and ``OUTDIR/marker_places.txt``
each marker's rule, cell and shape.

6 Markers
=========

No group found a marker on the SRAM or on the synthetic rows. The only
markers seen were the four drawn faults of section 2. No marker count
exists for the block, because the deck did not run on its GDS.

7 Open
======

The deck has not run on run 22's GDS or on the release layout, so the
extra rules are unchecked on this block. The times above are from the
kit's SRAM and from synthetic rows of standard cells without routing, fill
or macros; they rank the groups and size the runs but are not the block's
figures.

The synthetic layouts were drawn by a short throwaway script that is not in
the repository. Drawing the 80,000 cells took 18.5 min of one core outside
cores 11 to 14, because that script was started without ``taskset``.
