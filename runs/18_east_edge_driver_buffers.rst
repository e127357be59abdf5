.. ===========================================================================
.. 18_east_edge_driver_buffers.rst : east registers fixed before placement
.. ===========================================================================

=====================================================
Run 18: East Registers Fixed, ECO Driver Buffers
=====================================================

``make signoff THREADS=8 SIGNOFF_THREADS=8 RECORD=1`` in an empty build
folder at commit 29cc9e1, which fixes the east output registers at the edge
before global placement and lets the ECO buffer drivers that have no larger
cell (run 16, section 5). It took 8,734 s.

The flow's figures against run 17 are given in the next table (func mode,
slow corner for setup, both corners for hold).

========================== ============ ============
Stage                      Run 17       Run 18
========================== ============ ============
After the tree, repaired   +0.208 ns    +0.147 ns
Global route, repaired     -0.124 ns    -0.242 ns
Before the ECO             -0.485 ns    -0.527 ns
ECO round 1                -0.015 ns    +0.136 ns
ECO round 2                -0.011 ns    +0.136 ns
Hold after the ECO         +0.050 ns    +0.053 ns
========================== ============ ============

Sign-off passed setup (+0.136 ns), hold, slew and capacitance. Slack and
electrical still failed, only because the pending list held rows for the
misses that were gone. Clocks failed on port skew:

.. code-block:: text

   port_skew/func/slow_1p08V_125C/clk | 0.66055 ns (at most 0.5),
   u_east_tx.out_q[15]$_DFFE_PN0P_/CLK at 3.124, mean 2.463

The own clock check gave an insertion delay of 3.516 ns and 10 SRAM clock
pins short of their lead. Both come from the tree, which now reaches lanes 2
and 3 through levels that climb about 330 um north and come back, with repair
buffers (``wire*``, ``max_length*``) on the clock nets. ``out_q[15]`` hangs on
such a leaf. The ECO's first round put three ``sg13g2_buf_8`` in a row on
five driver pins, because a driver's net keeps its extracted wire until the
round reroutes it. Commit 94456a7 buffers a pin once a round.
