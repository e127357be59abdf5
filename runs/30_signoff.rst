.. ===========================================================================
.. 30_signoff.rst : runs 29 and 30, diodes across the SRAM edges
.. ===========================================================================

=====================================================================
Runs 29 and 30: Diodes across the SRAM Edges, Laid Out and Signed Off
=====================================================================

1 Cause and fix
===============

The router's antenna check, and sign-off's, which runs it, read an SRAM's
pins by the antenna values of its LEF alone. The metal and the gates inside
an SRAM are not seen, nor is the layer at which a driver or diode joins a
net. The kit's antenna deck counts any diffusion on a net as protection at
every layer. A copy of the deck that counts a diffusion only from the metal
that joins it found two nets of run 28's GDS over the ratio of 200 (222 on
Metal3 at ``u_residual.u_coef_bank.u_sram/A_ADDR[7]``, 226 on Metal4 at
``A_BIST_ADDR[0]`` of the same SRAM).

The flow now places an ``sg13g2_antennanp`` diode within 50 um
(``MACRO_DIODE_REACH``) of every SRAM input that is not held by a tie cell
within that reach, and of every standard-cell input that an SRAM output
drives (``flow/macro_diodes.tcl``). The diodes go in before global routing,
again after the repairs of global routing and of each ECO round, since a
buffer at a pin puts the pin on a new net, and are checked at global
routing and in the final stage. The ECO removes the ten partial blockages
along the SRAMs' pin edges, which serve global placement only and which
the detailed placer treats as full, and places a missing diode at the free
run of sites nearest its pin in any row.

Two own checks judge the result. ``make check-macro-diodes`` fails on any
such pin of the final database without a diode within 50 um.
``make check-antenna-strict`` (``scripts/check_antenna_strict.py``) writes
the strict copy of the kit's deck at run time, by three substitutions that
must each match once, runs it on the final GDS with the SRAMs' own layout,
and fails on any marker except a metal ratio up to 220, which is listed and
stands. Sign-off's antenna check cannot see these nets, so
``signoff/pending`` holds a row for it whose reason starts with ``tool:``,
and the strict check stands in. Both own checks run in ``make checks``.

The test command shows each of them failing on bad input, as given in the
next table.

======================================= ===========================================
Demonstration                           Result
======================================= ===========================================
``make check-macro-diodes-bare``, the   fails as required: 3,720 SRAM inputs and
placed database before the diodes are   driven gates, 2,049 listed without a diode
added                                   (the other 1,671 are SRAM inputs held by a
                                        tie cell within 50 um)
``make check-antenna-strict-planted``,  fails as required: the bare plate and the
four planted gates                      plate whose diode joins only through
                                        Metal3 fail at 301.2, the plate at 211.2
                                        stands, the plate whose diode joins
                                        through Metal1 passes
======================================= ===========================================

2 Run 29
========

Run 29 filled an empty build folder on this machine from 12:19 UTC on 26
December 2026 with ``THREADS=8``. The stages up to the clock tree's repair
ran on a checkout of 3e0434d, whose inputs to them equal those of the later
commits; global routing and detailed routing ran at fdd5d1f, and the ECO and
every later stage at 8409ed3. The views were copied into ``views/`` at
050cb27.

==================== ========= ===============================================
Stage                Time (s)  Result
==================== ========= ===============================================
Synthesis to DP      586
Clock tree           835
Global route         1,473     2,061 diodes before routing and 86 after
                               repair; overflow 0; setup -0.133 ns, hold
                               +0.053 ns; 80 pins of two SRAMs without a
                               diode within 50 um (lanes' crowded channels)
Detailed route       1,424     0 violations
Fill                 35
ECO, round 1         2,381     setup -0.716 ns before, +0.142 ns after; 10
                               pin-edge blockages removed, 107 diodes at
                               free sites
ECO, round 2         1,809     4 diodes at free sites; setup +0.142 ns, hold
                               +0.053 ns
Final report         467       no pin without a diode within 50 um
==================== ========= ===============================================

The strict deck on run 29's final GDS ended with no marker in 1,529 s.
Run 29's sign-off was cut off when the machine was shut down, so its
figures were not recorded.

3 Run 30
========

Run 30 is ``make signoff THREADS=8 SIGNOFF_THREADS=8 RECORD=1`` on a
clean checkout of 050cb27 with an empty build folder, from 15:38 UTC on 26
December 2026. Every stage ran at that commit. The test command ran beside
it on a second clean checkout with its own build folder (section 5).

==================== ========= ===============================================
Stage                Time (s)  Result
==================== ========= ===============================================
Synthesis to DP      544
Clock tree           866
Global route         1,532     2,061 diodes before routing and 86 after
                               repair; overflow 0; setup -0.746 ns before
                               repair, -0.133 ns after; hold +0.053 ns; 80
                               pins without a diode within 50 um
Detailed route       1,704     0 violations
Fill                 43
ECO, round 1         3,032     26 SRAM inputs buffered, 107 diodes at free
                               sites; setup +0.142 ns after
ECO, round 2         2,035     setup +0.142 ns, hold +0.053 ns; 0 router
                               violations, 0 antenna violations
Final report         506       no pin without a diode within 50 um
GDS, views, picture  514
All stages           10,776    about 3 h
==================== ========= ===============================================

Each stage gave the figures of run 29, and the GDS and both SPEF files
equal the sizes and sha256 of ``views/MANIFEST``, which run 29 wrote
(``6edd5e12...`` for the GDS). The final layout holds 2,258 diodes named
``MACRO_DIODE_n`` and 187 that the router's antenna repair placed.

4 Sign-off
==========

The sign-off step ended at 19:02 UTC with the verdict below, and its figures
were written to ``runs/signoff.csv``.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 236 s
   PASS  electrical   37 of 37 items passed, 470 s
   PASS  slack        78 of 78 items passed, 480 s
   PASS  clocks       32 of 32 items passed, 769 s
   PASS  mutants      2 of 2 items passed, 1238 s
   SIGNOFF PASS echo_canceller: 30 passed; not applicable: frozen, levels, faults, record

The main figures against run 28 and against run 25, the sign-off of release
1.1, are given in the next table.

=========================== ============== ============== ==============
Figure                      Run 25         Run 28         Run 30
=========================== ============== ============== ==============
Setup slack, slow corner    +0.110 ns      +0.108 ns      +0.142 ns
Hold slack, fast corner     +0.051 ns      +0.050 ns      +0.051 ns
Logic cells                 78,311         78,009         78,009
Cell area                   1,425,122 um2  1,427,354 um2  1,440,853 um2
Wire length                 4.597 m        4.585 m        4.607 m
Power, workload             178.9 mW       179.4 mW       179.4 mW
Static IR drop              0.617%         0.581%         0.570%
Port skew                   0.306 ns       0.305 ns       0.308 ns
Clock-pin slew              119.1 ps       149.3 ps       149.4 ps
Mutants                     26 of 30       27 of 30       27 of 30
=========================== ============== ============== ==============

Cell area grew by 13,499 um2 against run 28 (0.95%), of which the 2,258
named diodes take 12,290 um2 (5.44 um2 each). The clock-pin slew of
149.4 ps is 0.6 ps under the limit of 150 ps. Mutant 7 was set aside by
rule in this run.

5 Own checks and test command
=============================

``make signoff`` then ran the own checks, four at a time, and the maps and
the BIST case. It ended at 19:50 UTC with status 0. The checkout was clean
when the run began. The recording then changed ``runs/signoff.csv``, and the
documents were edited in the same checkout during the run, so the maps name
the commit as 050cb27-dirty. No input of a flow stage or a check changed.

====================== ===========================================================
Check                  Run 30
====================== ===========================================================
Floorplan and scan     14 of 14
Scan shift             9 chains intact
Clock tree             pass in every mode; insertion 2.824 ns; SRAM lead 1.350 to
                       1.739 ns; port registers 2.721 to 2.824 ns, all 92 inside
Drop and density x1.25 VDD 8.54 mV, VSS 6.52 mV of 24 mV; Metal1 0.95 of 70% of
                       the limit
Reset X-check          pass, with the late-release run (ready on edge 5, pin
                       registers out of reset on edge 4, the request answered)
LVS netlist form       6 of 6
Macro diodes           3,720 SRAM inputs and driven gates, none without a diode
                       within 50 um
Strict antenna         no marker on the final GDS, 1,955 s
BIST case              75.7 mW; at 1.25 times VDD 5.98 mV, VSS 5.01 mV, Metal1
                       0.63
====================== ===========================================================

``.ci/run`` on a clean checkout of 050cb27, with an empty ``HOME`` and an
empty build folder, passed 20 of 20 steps from about 15:49 to 16:04 UTC, beside
the clock tree stages of run 30. The steps took 873 s, of which the flow
through global placement took 463 s. At 0293ec5, which holds this record,
``.ci/run`` on a clean checkout with an empty ``HOME`` passed 20 of 20
steps in 966 s, from 20:15 UTC, beside the release check.

``signoff run signoff/echo_canceller.toml --release -j 8`` at 0293ec5,
which holds run 30's recorded figures, read run 30's build folder from 20:16
to 20:42 UTC. Its first start failed the rebuilt check and was stopped, as the
integration notes had been edited after ``make integration-tables`` had
written their copy in the build folder. That copy was written again, equal
to the notes, and the check was started again.

.. code-block:: text

   PASS  faults       1 of 1 items passed, 4 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS echo_canceller: 32 passed; not applicable: frozen, levels

6 Extra DRC rules
=================

The kit's extra-rule deck, which sign-off leaves out, ran on run 30's GDS
with ``scripts/drc_extra_groups.sh`` from 19:19 UTC, beside the own checks.
45 groups ran whole in deep mode, six jobs at a time with a limit of 35
min. pSD ran whole and the LU rules one at a time in deep mode, five jobs
with a limit of 55 min. M2 ran flat, and LU.c1 in tiles of 300 um with
borders of 20 um. LU.c1 was first run with one thread and was stopped at
its limit of 40 min, then ran again with four threads.

========================== ============ ========= ==========
Decks                      Mode         Time (s)  Markers
========================== ============ ========= ==========
45 groups                  deep         9 to 454  none
M2                         flat         158       none
pSD                        deep         2,081     none
LU.c, LU.d, LU.d1          deep         780 to    none
                                        2,231
LU.a                       deep         3,184     none
LU.c1                      tiled        605       none
========================== ============ ========= ==========

Every deck of the extra rules ended without a marker.

7 Not run
=========

M2 of the extra rules was not run in deep mode, where run 28 showed
markers of the checker that flat mode does not. The extra rules are not run
by the test command or by ``make signoff``.
