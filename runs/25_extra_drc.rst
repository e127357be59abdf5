.. ===========================================================================
.. 25_extra_drc.rst : the kit's extra DRC rules on the release GDS, ended
.. ===========================================================================

====================================
Run 25: Extra DRC Rules to the End
====================================

1 What was run
==============

The kit's extra-rule deck had ended on run 25's GDS, the GDS of release
1.1, for every rule group but LU.c1 (``runs/24_release.rst``, section 6).
LU.c1 had been stopped after 8,730 s of one core in deep mode, and the M2
group had given two M2.c1 markers in deep mode that the rule run flat does
not give. This record runs LU.c1 to its end and the whole M2 group flat.
Every run below read the same GDS, whose sha256 (098235e6...0b51) is the one
in ``views/MANIFEST``, with KLayout 0.30.8 on 24 December 2026. The kit's
deck is read and never changed; ``scripts/drc_extra_groups.sh`` writes the
decks that run.

2 LU.c1 in flat mode
====================

LU.c1 bounds the extension of an abutted substrate tie beyond the contacts
of the N+ Activ that it abuts to 6 um. Run alone in flat mode on one core
(``RUN_MODE=flat``), it derived its layers up to ``Abut_PWell_Tie`` in
13 min and then spent 62 min on the next one, ``Abut_PWell_Tie_NAct``, the
N+ Activ that touches those ties, without ending. It was stopped after
4,522 s. The deep run had stopped at the same layer.

On a 300 x 300 um clip of a lane band, flat mode took 46 s, of which 21 s
for that layer. The layer is the kit's ``ext_interacting``, which tests
each N+ Activ shape against the tie shapes around it. Flat over the whole
block, the tie strips of a row merge into shapes as long as the row, and
each test then reads such a shape, which explains the growth. The cause
inside KLayout was not traced further.

3 LU.c1 in tiles
================

KLayout's tiled mode cuts every operation into tiles with a border of
shapes around each and keeps what falls inside the tile. The script's new
``RUN_MODE=tiled`` sets tiles of 300 um with borders of 20 um, against the
rule's reach of 6 um. ``make check-drc-tiled-planted`` draws three ties of
20 um whose only contact sits at one end (``tests/cases/lu_planted.py``),
one of them across the edge between two tiles, and requires both flat and
tiled mode to flag all three at the same places. Its result is quoted
below.

.. code-block:: text

   LU.c1      ended         3 s  17:31:04  markers 3
   LU.c1      ended         6 s  17:31:07  markers 3
   cmp build/checks/lu_planted/flat/marker_places.txt build/checks/lu_planted/tiled/marker_places.txt

On the release GDS the command was

.. code-block:: text

   CORES=11-14 JOBS=1 THREADS=4 RUN_MODE=tiled TILE_UM=300 BORDER_UM=20 LIMIT=0 \
     scripts/drc_extra_groups.sh GDS OUTDIR LU.c1

and it ended in 1,108 s (1,097.5 s in KLayout's own count) with no marker.
``Abut_PWell_Tie_NAct`` took 11 min of it on four threads.

.. code-block:: text

   tiled mode is enabled for sg13g2_maximal runset.
   Rule LU.c1: 0 error(s)
   LU.c1      ended      1108 s  17:31:30  markers 0

4 M2 in flat mode
=================

The M2 group ran whole in flat mode on one core (``RUN_MODE=flat``) in
185 s, with no marker. Its lines for the three rules that the deep run's
markers and their neighbours concern are quoted below.

.. code-block:: text

   Rule M2.c: 0 error(s)
   Rule M2.c1: 0 error(s)
   Rule M2.d: 0 error(s)
   M2         ended       185 s  17:31:36  markers 0

5 Result
========

With the deep run of ``runs/24_release.rst``, every one of the 52 decks
of the kit's extra rules (the groups, with LU split into its five rules)
has now ended on the release GDS. The results are given in the next table,
with the times of one core except for the tiled run's four threads.

========================== ============ ========= ==========
Decks                      Mode         Time (s)  Markers
========================== ============ ========= ==========
50 decks, LU.c1 and M2     deep         20,526    none
apart
M2                         deep         103       2 (M2.c1)
M2                         flat         185       none
LU.c1                      deep         8,730     stopped
LU.c1                      flat         4,522     stopped
LU.c1                      tiled        1,108     none
========================== ============ ========= ==========

The layout has no marker of the extra rules: the two M2.c1 markers of deep
mode are the checker's, as the flat run of the whole group confirms, and
LU.c1 is clean in tiles. LU.c1 has not ended in deep or flat mode on this
block, so its result rests on KLayout's tiled mode, which found every
planted tie. The deck still runs too long for sign-off's drc check, which
leaves the extra rules out.
