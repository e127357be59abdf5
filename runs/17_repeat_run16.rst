.. ===========================================================================
.. 17_repeat_run16.rst : run 16 repeated, with its sign-off report in full
.. ===========================================================================

==========================================
Run 17: Run 16 Repeated, Sign-off in Full
==========================================

1 What was run
==============

``make signoff THREADS=8 SIGNOFF_THREADS=8 RECORD=1`` in an empty build
folder at commit 60631ff, whose flow and constraints are those of e994db1
(run 16). It ran beside runs 18 to 20 and took 8,371 s in all. Every flow
figure equalled run 16's (after the tree +0.208 ns, global route -0.884 ns
and -0.124 ns repaired, ECO round 1 from -0.485 ns to -0.015 ns, round 2
-0.011 ns), so the flow repeats exactly at 8 threads.

2 Sign-off
==========

The verdict line:

.. code-block:: text

   SIGNOFF FAIL echo_canceller (not signed off): 26 passed; failed: slack;
   open: clocks, electrical; not applicable: frozen, rebuilt, levels,
   faults, record

========== ===========================================================================
Check      Result
========== ===========================================================================
slack      setup -0.0113 ns at the slow corner in func, capture and bist,
           ``u_config.coef_mask_data[0]`` to ``u_east_tx.out_i[7]/D``, 2 of 19,136
           endpoints; hold +0.0348 ns (fast corner); the pending row for output
           setup had nothing under it
clocks     clock-pin slew 155.3 ps at the typical corner against 150 ps, 7 of 8,894
           pins, the north port registers (``u_north_rx.ref_accept`` and six more);
           mean clock arrival 2.399 ns at the slow corner, port skew 0.363 ns
electrical slew up to 3.146 ns against 2.507 ns on 6 pins of the nets of
           ``_184231_``, ``_184063_`` and ``_185606_``; capacitance 72.77 fF against
           64 fF at ``A_DOUT[23]`` of lane 2's tap bank; fanout passes, since
           sign-off does not count antenna diodes
power      182.6 mW at the typical corner in the workload's window of full
           adaptation (477.8 to 551.9 us), of which the clock network 50.8 mW
ir         0.790% (9.48 mV) on VDD and 0.497% (5.96 mV) on VSS, against 1.6%
others     lock, design, bench, coverage, size, structure, placement, antenna,
           crossings, equiv, parasitics, corners, grid, routing, lvs, macros, drc,
           gatesim, constrained, exceptions, sdc, rtl, mutants and goals pass
========== ===========================================================================

3 Own checks
============

- Floorplan 12 of 12, scan shift through all nine chains, reset X-check,
  drop and current density at 1.25 times peak (VDD 11.85 mV of 24 mV,
  Metal1 rails 0.89 of 70% of the limit) and the LVS netlist form (6 of 6)
  pass.
- The clock check fails. Insertion is 3.039 ns at
  ``gen_lane[3].u_lane.tap_a_address[7]``, above the 3.0 ns cap: its leaf
  branch climbs 355 um north from ``clkbuf_3_7_0_clk_regs`` through two
  levels and a repair buffer (``max_length36656``) and comes back 360 um
  south to a leaf beside the register. Five SRAM clock pins, all on the
  east SRAM leaf net, lead the flop mean by 0.812 to 0.883 ns, short of the
  0.92 ns lower end; that net's lead was 1.028 ns after placement. Two of
  the 92 port registers lie outside 2.70 to 2.85 ns (2.705 to 2.900 ns);
  the check prints this and does not fail on it.

4 Diagnosis
===========

- The north port registers' clock stage was a ``sg13g2_buf_1`` driving seven
  registers. The ECO's port-stage trim had chosen it from its list for the
  arrival alone.
- A capture-skew stage of the ECO was put on ``u_east_tx.out_i[11]``, a port
  register, which took it to 2.900 ns.
- The east output registers' D inputs (section 4 of run 16's record) and
  the one-size drivers are addressed in run 18.

Commit 67e325c sizes a port stage whose clock pins are over the ECO's slew
limit and chooses the stage in front again to keep the window (on this
run's database: ``sg13g2_buf_2`` with a ``sg13g2_dlygate4sd1_1`` in front,
2.790 ns and 0.132 ns of slew at the slow corner), and gives port registers
no skew stage. The insertion detour and the east SRAM leaf net are tree
structure, which no run of this session changed.
