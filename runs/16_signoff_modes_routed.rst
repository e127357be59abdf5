.. ===========================================================================
.. 16_signoff_modes_routed.rst : first routed run in the sign-off modes
.. ===========================================================================

==========================================================
Run 16: First Routed Run in the Sign-off Modes (Cut Off)
==========================================================

1 What was run
==============

``make signoff THREADS=8 SIGNOFF_THREADS=8 RECORD=1`` in an empty build
folder at commit e994db1. Besides the changes of runs 14 and 15 (repair in
the sign-off modes, the frozen outline, pins in bit order, diodes kept in
the final netlist, 120 global-route repair iterations), it left
``scan_en`` and ``test_mode`` free in every electrical repair, so that the
scan enable is buffered (run 14, section 4), and it checked the fanout of
every signal net after placement repair and in the final stage.

The flow ran to GDS and the hand-off views, and ``signoff run --record``
was still running when the machine was stopped. The build folder and the
sign-off report were lost with it, so this record gives only what the log
showed while the run went on. The figures below were read from that log;
nothing of this run could be read again afterwards.

2 Flow
======

The flow's figures at each stage are given in the next table (slow corner
for setup, both corners for hold, func mode). The stage times are those of
``stage_times.txt`` at 8 threads.

========================== ================== ================= ===========
Stage                      Setup (ns)         Hold (ns)         Time (s)
========================== ================== ================= ===========
Global placement           not recorded       not recorded      338
After the tree, repaired   +0.208             not recorded      435
Global route               -0.884             not recorded
Global route, repaired     -0.124             -0.098 (fast)     1,128
Detailed route             0 router violations                  1,522
ECO round 1                -0.485 to -0.015   +0.017            2,625
ECO round 2                -0.011             +0.050            1,058
========================== ================== ================= ===========

The outline was the frozen one, a core of 2,464.8 x 1,644.3 um at 53.9%
utilization, and the floorplan check passed all 12 of its checks.

3 Sign-off, as far as it ran
============================

The groups that had ended when the machine stopped gave the following
results. The lock check had nothing to judge, because the run's checkout
had no copy of the lock beside it.

- design, bench, coverage, size, placement, structure, antenna, equiv,
  grid, crossings, macros, parasitics, corners, power and routing passed.
- slack failed: setup -0.0113 ns at the slow corner in func, capture and
  bist at ``u_east_tx.out_i[7]/D``, on a path from
  ``u_config.coef_mask_data[0]`` through a ``sg13g2_nand3_1`` (``_210990_``)
  that drove a wire of 1.42 ns to the register. Hold was +0.035 ns at the
  fast corner in shift and capture, and +0.353 ns in func.
- electrical stood open with 25 of its 37 items passing: slew misses at the
  one-size drivers ``_184231_``, ``_184063_`` (``sg13g2_a221oi_1``) and
  ``_185606_`` (``sg13g2_nand3_1``), up to 3.15 ns against 2.51 ns, and
  capacitance 0.07 pF against 0.06 pF at ``A_DOUT[23]`` of lane 2's tap
  bank. The flow's report after the first ECO round also showed
  ``place26744/X`` at 0.33 pF against 0.30 pF; run 17, which repeats this
  run, shows that the second round resized it and sign-off did not list it.
- The flow's own final fanout check warned of 11 nets over 8 loads. It
  counted antenna diodes as loads.

4 Diagnosis
===========

- The setup miss is a path into an east output register. The registers were
  moved to the east edge after global placement (run 14, section 2), so
  their fan-in stayed where the placer had put it against the registers'
  first places, and the data wires grew.
- The ECO's electrical step resized a driver to a larger cell of its
  family. ``sg13g2_a221oi_1`` and ``sg13g2_nand3_1`` have no larger cell,
  nor has an SRAM output, so those misses were left as they were.

5 Changes for the next run
==========================

Commit 29cc9e1 makes three changes, which run 18 tries:

- The east output registers stand FIRM at the east edge, on the rows of
  their pins, during global placement, and are set PLACED after it.
- The ECO buffers a driver that has no larger cell at its pin with a
  ``sg13g2_buf_8`` that takes over its loads, and works to a margin of 10%
  of each slew and capacitance limit, to allow for extraction differences
  that it cannot see. A trial on the placed database of run 17 buffered 70
  driver pins and resized 26 cells in three rounds.
- The fanout check counts no antenna diode as a load.

Run 17 repeats run 16 at commit 60631ff, whose flow is that of e994db1, to
give its sign-off report in full.
