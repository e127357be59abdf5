.. ===========================================================================
.. 08_region_tap_tree.rst : clock tree trial with one tap per floorplan region
.. ===========================================================================

=========================================
Run 08: Region-Tap Clock Tree (Abandoned)
=========================================

1 What was run
==============

The placement of run 03 (RTL of commit 25c3d46) was carried through the
clock tree stages with a trial version of ``flow/cts.tcl`` and
``flow/clock_branches.tcl`` that was not committed: one buffer tap per
floorplan region (each lane band, the spine, the residual band), so that no
leaf cluster spans an SRAM column; clock gates whose registers lie in
several regions tapped per region as well; clock nets routed on Metal4 and
Metal5; the leaf lifts and port branches tuned on arrivals from an
incremental global route instead of placement estimates. 6 threads.

2 Result
========

Arrivals at the flops with global-route parasitics, slow corner, from the
stage's own report:

========================== ================== ==================
Step                       Flops, min to max  Flop mean
========================== ================== ==================
tree as built              1.727 to 3.881 ns  2.417 ns
after leaf lifts           2.284 to 3.881 ns  2.723 ns
final                      2.284 to 3.881 ns  2.723 ns
========================== ================== ==================

SRAM lead 0.849 to 1.124 ns; port registers 2.704 to 2.817 ns. The tree as
built was already 0.9 ns later at its worst than the committed tree of run
05 (2.961 ns with placement estimates), and the leaf lifts can only add
delay, so the trial was stopped after the repair stage and not routed. Its
fanout split of clock nets over 8 loads was kept (commit 96c3be9); the
region taps were not.
