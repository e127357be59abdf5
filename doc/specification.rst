.. ===========================================================================
.. specification.rst : Okabena-EC echo canceller specification
.. ===========================================================================

==================================
Okabena-EC Echo Canceller
==================================

1 Design
========

The block ``echo_canceller`` is a four-channel adaptive echo canceller for the
full-duplex cable node. It is built flat in IHP SG13G2 and clocked at
138.24 MHz, which is 256 times the 540 kSps line rate, so one sample period of
a channel is 256 cycles. The reference stream from the node controller enters
on the north edge, the receive stream from the channelizer on the west edge, and
the cancelled samples leave on the east edge.

Each channel is cancelled by two stages that adapt on one error. The linear
stage holds 256 complex taps per channel and is computed by ``LANES`` complex
MAC lanes of 64 taps each. The residual stage models the compressive term of
the line driver with a third- and fifth-order memory polynomial over 16
references. Configuration and tap read-back travel in-band on the reference
stream, and read-back answers leave tagged on the output stream.

The size parameter ``LANES`` is set in ``ec_pkg`` to 4 (section 12). The block
holds ten two-port SRAMs of 256 words by 32 bits: one tap bank and one history
bank per lane, a coefficient bank and a basis bank.

The main figures are given in the next table.

=============================== ==================================
Figure                          Value
=============================== ==================================
Core clock                      138.24 MHz (7.2338 ns)
Channels                        4
Taps per channel                256 linear, 32 residual
Throughput                      one sample per channel in 256 cycles
Receive-to-output latency       4 cycles
Reference, receive, output      10, 14, 16 bits, I and Q
Tap and coefficient width       16 bits, I and Q
SRAMs                           10 x RM_IHPSG13_2P_256x32_c2_bm_bist
=============================== ==================================

2 Signal processing
===================

2.1 Number formats
------------------

All samples are complex, with two's complement I and Q parts of equal width.
A product of complex numbers ``a`` and ``b`` is written ``a*b`` and is exact.
``conj(b)`` negates the Q part. ``>>>`` is an arithmetic right shift, which
rounds towards minus infinity. ``sat16(v)`` clamps each part to -32768 and
32767. The formats are listed in the next table.

============ ======== =====================================================
Quantity     Bits     Meaning
============ ======== =====================================================
x            10       Reference sample, ``ref_i`` and ``ref_q``
d            14       Receive sample, ``rx_i`` and ``rx_q``
e            16       Cancelled sample, ``out_i`` and ``out_q``
w            16       Linear tap, 256 per channel, index 0 to 255
a3, a5       16       Residual coefficients, delay j = 1 to 16, per channel
b3, b5       16       Basis terms of one reference
q            4        Quantized error, each part in -8 to 7
============ ======== =====================================================

2.2 Sample indices
------------------

Each channel counts its samples with an index ``m`` from the point at which it
was last synchronized (section 3.2). ``x[m]`` is the reference and ``d[m]`` the
receive sample that are paired by the m-th synchronized receive sample. A
reference or basis term with a negative index reads as zero.
``w(m)`` denotes the taps after the update with ``e[m]``, and ``w(-1)`` is all
zero. The same notation is used for ``a3`` and ``a5``.

2.3 Basis generator
-------------------

For every reference ``x = xi + j*xq`` the basis terms are

.. code-block:: text

   p      = xi*xi + xq*xq                       (unsigned, at most 2^19)
   b3.i   = (xi * p) >>> 13       b3.q = (xq * p) >>> 13
   b5.i   = (b3.i * (p >>> 4)) >>> 15
   b5.q   = (b3.q * (p >>> 4)) >>> 15

Both terms fit 16 bits for every 10-bit input, so no saturation is needed.
The extreme case is ``x = -512 - 512j``, which gives -32768 in both parts.

2.4 Estimate and error
----------------------

The estimate of ``d[m]`` is formed from the taps that include the update from
``e[m-2]``, which is one sample of adaptation delay:

.. code-block:: text

   S_lin[m] = sum over i = 0..255 of  w(m-2)[i] * x[m-1-i]
   S_res[m] = sum over j = 1..16  of  a3(m-2)[j] * b3[m-j] + a5(m-2)[j] * b5[m-j]
   y[m]     = L[m-2] * (S_lin[m] >>> 9) + R[m-2] * (S_res[m] >>> 16)
   e[m]     = sat16(d[m] - y[m])

``L[n]`` and ``R[n]`` are the linear and residual enables carried by ``x[n]``
(section 3.3), and are 0 for ``n < 0``. The sums are exact; the linear sum fits
35 bits and the residual sum 39 bits. The shifts are applied to each part of
the complete sum.

2.5 Error quantizer
-------------------

Each part of the error is quantized by ``q = e >>> 12``, which keeps the sign
and the three most significant magnitude bits. The same ``q[m]`` and the step
codes carried by ``x[m]`` are sent to all five updaters.

2.6 Update
----------

A step code ``s`` (0 to 15) is a right shift. Code 0 is the largest step
(full step). ``rnd(v, k)`` is ``v`` for ``k = 0`` and
``(v + 2^(k-1)) >>> k`` otherwise. The update from ``e[m]`` is

.. code-block:: text

   u          = q[m] * conj(x[m-1-i])                     (15 bits, up to +8192)
   w(m)[i]    = sat16(wr[i] + rnd(u, sL))                 for i = 0..255
   v          = q[m] * conj(b[m-j])                       (21 bits, up to +2^19)
   a(m)[j]    = sat16(ar[j] + rnd(v, sR + 6))             for j = 1..16, both orders

where ``sL`` and ``sR`` are the step codes carried by ``x[m]``. ``wr`` is
``w(m-1)`` if ``L[m-1] = 1``, and zero if ``L[m-1] = 0``, so a stage that is
enabled starts from zero taps. ``ar`` follows the same rule with ``R``. A stage
whose enable carried by ``x[m]`` is 0 is not updated: ``w(m) = w(m-1)``.

3 Channel operation
===================

3.1 Reference queue
-------------------

Each channel has a reference queue of two entries. A reference word accepted
on the north port enters the queue of its channel together with a copy of the
channel's configuration register (section 3.3). A synchronized receive sample
takes the oldest entry. When a reference and a receive sample of one channel
are sampled on the same edge, the reference enters first, so ``x[m]`` may
arrive on the edge that samples ``d[m]``. A reference that would leave more
than two entries after that edge overwrites the oldest entry and sets the
channel's ``ref_overflow`` status bit. The north port never stalls a
reference, and ``ref_ready`` is low only in reset, including the first three
edges after the release (section 6), and during BIST.

3.2 Synchronization
-------------------

After ``rst_n`` or a BIST run every channel is unsynchronized, with ``m = 0``
and its estimates zero. A receive sample of an unsynchronized channel that
finds its queue empty is passed through as ``e = d``. The first receive
sample that finds the queue non-empty discards every entry but the newest,
pairs it as ``x[0]`` and ``d[0]``, and synchronizes the channel. This removes
any lag that a controller holding references across a reset would otherwise
leave.

A receive sample of a synchronized channel that finds the queue empty is an
underrun. It is cancelled with the current estimate, ``e = sat16(d - y[m])``,
commits nothing, leaves ``m`` unchanged and sets ``ref_underrun``.

3.3 Configuration
-----------------

Each channel has a configuration register with the linear enable ``L``, the
residual enable ``R``, the linear step code ``sL`` and the residual step code
``sR``. The reset value is ``L = R = 0`` and ``sL = sR = 15``. A configuration
word changes the register at once, but the register is only read when a
reference of the channel is accepted. A configuration word therefore takes
effect from the next reference of its channel that follows it on the north
stream, and ``e[m]`` is always processed with the configuration carried by
``x[m]``. BIST leaves the configuration registers unchanged.

A disabled stage contributes nothing and its taps are held. When a stage is
enabled again, its first sweep reads its taps as zero (section 2.6), so the
other stage is never disturbed.

3.4 Read-back
-------------

A read request names a channel and an index. Indices 0 to 255 are the linear
taps ``w[i]``. Index ``256 + 16*o + (j - 1)`` is the residual coefficient of
delay ``j``, with ``o = 0`` for ``a3`` and ``o = 1`` for ``a5``. Indices 288 to
511 read as zero. The answer is the value after every update from receive
samples of that channel paired on or before the edge that samples the request.
A stage that has had no enabled sweep since the last reset or BIST reads as
zero.

Up to four requests wait in a queue and are answered in request order. A
request that finds four outstanding is discarded and sets
``readback_overflow``. A status request is answered through the same queue
with the status captured on the edge that samples it (section 3.5).

3.5 Status
----------

The status bits of a channel are given in the next table. Sticky bits are
cleared when a status request of that channel is sampled.

===== =================== ======== ==================================================
Bit   Name                Kind     Set when
===== =================== ======== ==================================================
0     ref_overflow        sticky   a reference overwrites a queued one (rule R3)
1     ref_underrun        sticky   a synchronized receive sample finds no reference (R1)
2     estimate_late       sticky   a receive sample arrives before its estimate is complete (R2)
3     readback_overflow   sticky   a fifth outstanding request is discarded (shared by all channels)
4     synchronized        state    the channel is synchronized
===== =================== ======== ==================================================

The ``readback_overflow`` bit is cleared by a status request of any channel.

4 Sweep schedule
================

4.1 Sweeps
----------

Every synchronized receive sample ``d[m]`` triggers three actions. The error
former outputs ``e[m]`` from the estimate ``y[m]``, which is already complete.
The newest-term products ``w(m-1)[0]*x[m]``, ``a3(m-1)[1]*b3[m]`` and
``a5(m-1)[1]*b5[m]`` are added to the estimate ``y[m+1]``. A sweep of the
channel is queued.

The sweep updates every tap and coefficient with ``e[m]`` and adds every other
product of ``y[m+2]`` to its estimate. All lanes and the residual stage sweep
the same channel at once, and a sweep takes exactly 64 cycles in every unit.
Sweeps are served in arrival order and run back to back. At the full rate the
engine is busy in every cycle, so nothing may add a cycle to a sweep. A
channel whose sample comes less than 256 cycles after its previous one breaks
rule R2 (interface, section 6) and queues no further sweep until its next
reset or BIST, so that it never takes engine cycles from the other channels. The
commit of the sweep's reference into the history uses port B of the history
banks in the sweep's first cycles, while port A reads the older words, and the
new word reaches the lane through a register.

The estimate ``y[m+2]`` is thus complete one sample period before it is
needed, even for the last of four channels whose samples arrive on
consecutive cycles. The copies of ``w[0]``, ``a3[1]`` and ``a5[1]`` are saved
at the end of sweep ``m-1``. For the last of four channels whose samples
arrive on consecutive cycles, that sweep ends 14 cycles after ``d[m]`` is
accepted (the testbench's workload run). The newest terms are formed from the
saved copies in free cycles of the residual MAC within about 60 cycles of
``d[m]``, before sweep ``m`` saves new copies. They therefore depend
only on the channel's own samples, never on other channels' load.

4.2 Lane
--------

Lane ``k`` owns taps ``64k`` to ``64k+63`` of every channel and the matching
segment of each channel's reference history. Its tap bank holds the taps at
address ``{channel, tap mod 64}``. Its history bank holds, after the commit of
``x[m]``, the 64 references ``x[m-64k]`` to ``x[m-64k-63]`` in a ring at
address ``{channel, slot}``, with one ring pointer per channel shared by all
lanes.

The commit of ``x[m]`` shifts the history by one word in every lane at once.
Lane 0 writes ``x[m]`` over its oldest word, and every lane passes its evicted
word to the next lane, which writes it over its own oldest word. The commit
uses port B of the history banks (a read of the evicted word, then the write).
The word that lane ``k`` evicts is the update operand of its last tap, so the
word evicted by the last lane is the update operand of tap 255.

In a sweep, lane ``k`` processes one tap a cycle in ascending order. Tap ``i``
reads ``w(m-1)[i]`` on port A of the tap bank, is updated with
``x[m-1-i]``, is written back on port B, and is multiplied by ``x[m+1-i]``. The
history word ``x[m-j]`` is therefore read once and serves the update of tap
``j-1`` and the product of tap ``j+1``. The product of a lane's first tap
takes the last word read by the lane before it, and the first tap of lane 0
gives the saved copy instead (section 4.1).

4.3 Residual stage
------------------

The residual stage computes the basis of ``x[m]`` at ``d[m]``, writes it to
the basis bank in sweep ``m`` and keeps it in a ring of 32 slots for each
channel and order, of which a sweep reads the newest 17. In each sweep it updates the 32 coefficients of the channel and
forms the 30 products ``a(m)[j]*b[m+2-j]`` for ``j = 2..16``, with one complex
MAC. The newest-term products of section 4.1 use the same MAC in cycles that
the sweep leaves free.

4.4 Error former
----------------

The error former keeps two estimate accumulators per channel, one for
``y[m+1]`` and one for ``y[m+2]``. The partial sums of the lanes and the
residual stage, and the newest-term products, are added at full precision.
The receive sample is registered at its pin, the error is formed and
saturated in the next two cycles, and the output register is loaded on the
third edge after the one that sampled ``rx_valid``. The sample is therefore
seen at the east port on the fourth edge, which is the latency limit.

5 Memories
==========

All ten banks are RM_IHPSG13_2P_256x32_c2_bm_bist (702.83 x 136.97 um). A_DLY
and B_DLY are tied to 1 and the bit masks to all ones. The functional ports
are used as given in the next table. Each 32-bit word holds the I part in bits
31:16 and the Q part in bits 15:0 (a reference word in bits 25:16 and 9:0).

================ =========================== =================== ============================
Bank             Address                     Port A              Port B
================ =========================== =================== ============================
Tap bank k       {channel, tap mod 64}       read in the sweep   write of the updated tap
History bank k   {channel, ring slot}        read in the sweep   commit: read evicted, write new
Coefficient      {0, channel, order, j-1}    read in the sweep   write of the updated coefficient
Basis            {channel, order, slot}      read in the sweep   write of the new basis
================ =========================== =================== ============================

The banks are never cleared. A read of a word that has not been written since
reset or BIST is masked to zero by the sample index (section 2.2) and by the
enable rule of section 2.6, so neither a reset nor BIST costs the sweep engine
a cycle.

Read data reach the macro pins 5.3 to 5.6 ns after the clock at the slow
corner, so every DOUT bit goes straight into a register placed at its pin.

6 Clocks, resets and modes
==========================

The block has two clocks, ``clk`` and ``tck``, which are asynchronous to each
other. ``rst_n`` resets the ``clk`` domain with asynchronous assertion and
release through one two-flop reset synchronizer. Outside test mode ``rst_n``
reaches only the synchronizer's two flops, and every other ``clk`` register,
``ref_ready`` among them, is reset by the synchronizer's output. ``trst_n``
resets the TAP asynchronously.

A ``clk`` reset alone leaves the TAP state as it is. A running BIST ends and
its request is reported as aborted, without a restart. A ``trst_n`` reset alone
aborts a running BIST and leaves the functional state as it is, apart from the
restart after BIST (section 3.2). While ``rst_n`` is asserted, and until the
synchronized release, ``out_valid`` is low. Outside test mode, the first
rising edge of ``clk`` after the release of ``rst_n`` sets the synchronizer's
first stage, the second releases the core reset, and the third sets
``ref_ready``. ``ref_valid`` and ``rx_valid`` are ignored while ``rst_n`` is
asserted and on these three edges, so no transfer is accepted while the port
registers are in reset, and the first transfer can take place on the fourth
rising edge.

The four modes are defined in the next table.

========= ============= ========= ========= ========== ==========================
Mode      clk period    tck       scan_en   test_mode  BIST
========= ============= ========= ========= ========== ==========================
func      7.2338 ns     50 ns     0         0          idle
shift     40 ns         50 ns     1         1          idle
capture   7.2338 ns     50 ns     0         1          idle
bist      7.2338 ns     50 ns     0         0          running, BIST enables at 1
========= ============= ========= ========= ========== ==========================

In test mode the reset synchronizer is bypassed and every clock gate is
opened through its test enable. The SRAM BIST clock pins are on the functional
clock net, so BIST runs at speed.

7 Test
======

7.1 Scan
--------

Every ``clk`` flop is on one of eight chains (``scan_in[7:0]`` to
``scan_out[7:0]``), stitched by location and balanced within one flop, and
shifted at 25 MHz. The ``tck`` flops form a ninth chain (``scan_in[8]`` to
``scan_out[8]``) shifted by ``tck``. No chain ends on the first stage of a
synchronizer. The RTL declares the scan ports and ties ``scan_out`` low, and
the flow replaces and stitches the flops.

7.2 Memory BIST
---------------

The memory BIST runs March C- at speed on all ten banks at once, through the
SRAM BIST ports, first on port A and then on port B, so that no bank draws more
than a tap bank does in the workload. The algorithm is
``{up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}`` with
all-zero and all-one words. Each bank compares its own read data and reports a
sticky fail bit. BIST is started and read through the TAP (section 7.3). It
makes ten accesses a word on each port, 5,120 accesses in all.

7.3 TAP
-------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. It has
no boundary-scan register, so EXTEST and SAMPLE/PRELOAD select BYPASS. The
instructions and data registers are listed in the interface, section 5. The
start request and the status cross between ``tck`` and ``clk`` by a
synchronized four-phase request and acknowledge.

8 Timing budgets
================

Port budgets count from the mean clock arrival at the registers. Setup
uncertainty is 0.22 ns and hold uncertainty 50 ps on every clock. Timing is
signed off with 5% OCV at the slow corner (slow_1p08V_125C), and hold also at
the fast corner. The inside budgets at 7.2338 ns are derived in the next table.

=============================== ================= ======================================
Interface                       Outside delay     Inside budget
=============================== ================= ======================================
West inputs ``rx_*``            2.9 ns            4.11 ns less setup
North inputs ``ref_*``          3.6 ns            3.41 ns less setup
North output ``ref_ready``      3.6 ns            3.41 ns less clock-to-Q
East outputs ``out_*``          3.3 ns            3.71 ns less clock-to-Q
TAP inputs ``tms``, ``tdi``     20 ns             30 ns less setup
TAP outputs, falling edge       20 ns             4.78 ns less clock-to-Q
=============================== ================= ======================================

The requirements give no separate figure for ``ref_ready``, so the north budget
applies to it. Every port has a register at its pin, and the east output
registers stand on the row of their pins at the east core edge. Each budget is
therefore one register, a short wire and the port buffer, with the delay cells
that hold repair adds at the outputs. The flow times both corners in one
session with one port delay, which charges the fast corner's output hold with
the slow corner's offset, so it adds more delay there than sign-off needs.
Port drivers are sg13g2_buf_2 and loads 20 fF.

The chip clocks its neighbouring port registers at 3.0 ns. The block's port
registers are placed on late branches of the tree, at 2.7 to 2.85 ns, and the
constraints add the remaining difference between 3.0 ns and the mean arrival
to each input maximum and subtract it from each output minimum.

9 Floorplan
===========

The die is a 3:2 rectangle whose core holds the standard cells of the scan
netlist and the ten macros at 54% utilization, measured at global placement.
The macros cover 10 x 702.83 x 136.97 um = 0.963 mm2. The plan's 0.6 mm2 of
cells would have given a core of 2.89 mm2, about 2,085 x 1,390 um. The trial
scan netlist holds 1.14 mm2 of cells, so the core is 3.89 mm2, 2,416.8 x
1,610.3 um.

The outline is fixed at RTL freeze and is given to the flow as numbers
(``CORE_WIDTH``, ``CORE_HEIGHT``). At the frozen RTL, with the sequencer
change of section 4.1, the scan netlist holds 1,222,766 um2 of standard cells
and the macros 962,666 um2, 2,185,432 um2 in all. At 54% this asks for a core
of 4,047,096 um2, which at 3:2 is 2,463.9 x 1,642.6 um. The width is rounded
to a multiple of 2.4 um (five sites) and the height to whole rows of 3.78 um,
which gives the frozen core in the next table. Margins of 2.4 um and 3.78 um
keep the edge rails inside the die. Figures from the scan netlist of run 13.

============================ ============================ ================
Item                         Size                         Area
============================ ============================ ================
Core                         2,464.8 x 1,644.3 um         4,052,871 um2
Die                          2,469.6 x 1,651.86 um        4,079,434 um2
Utilization at placement     53.9% (run 13)
============================ ============================ ================

The banks stand in two columns flush with the west and east core edges. Each
lane's tap bank (pins down) and history bank (mirrored, pins up) face the
lane's band. Lanes 0 and 1 are on the left and lanes 2 and 3 on the right. The
coefficient bank and the basis bank face the residual band at the bottom.
Back-to-back pinless edges are 10 um apart. One column is therefore 5 x
137 um of banks, two lane bands of 260 um and two gaps of 10 um, 1,225 um, and
the residual band takes the rest of the core height (385 um on the trial
outline).

.. code-block:: text

              north pins over the spine (ref_*)
   +-------------+---------------------+-------------+
   | T0   (N)    |                     | T2   (N)    |
   | band 0      |  north receiver     | band 2      |
   | H0   (MX)   |  sequencer          | H2   (MX)   |
   | T1   (N)    |  spine              | T3   (N)    |
   rx_* band 1   |  error former       | band 3  out_*
   | H1   (MX)   |  config, east tx    | H3   (MX)   |
   | P    (N)    |                     | B    (N)    |
   | residual band: residual stage, BIST, TAP         |
   +--------------------------------------------------+
              south pins at the centre (clk, TAP, scan)

A lane band of 703 x 260 um holds a lane of about 84,000 um2 at under 50%, and
lane logic that does not fit moves into the spine beside it. The spine is
the core width less two bank widths, 1,011 um on the trial outline. Partial sums and the error broadcast travel horizontally
between the bands and the spine on Metal5 between grid straps, and references
travel down the spine.

10 Power grid
=============

The grid uses Metal1 rails, Metal5 straps and TopMetal1 straps. TopMetal2
belongs to the chip. The supply enters only at ten TopMetal1 tap straps, which
run the full core height under the chip's TopMetal2 straps at
``x = (i + 0.5) * W / 10`` for i = 0 to 9, with VDD at even i and VSS at odd
i. They are the block's only supply pins. Metal5 straps cross every bank to
reach its Metal4 VDD!, VDDARRAY! and VSS! pins and leave signal tracks between
them. The straps over every bank carry a tap bank's load, 7.14 to 7.28 mW in
the workload of run 13 and 9.1 mW at 1.25 times that, so any bank can carry
BIST.

The testbench's workload run is the peak case, in which all four channels
adapt both stages at step code 0 on full-scale, uncorrelated data. The
testbench prints the start and end of the window in which every channel's
sweeps are fully fed (``adapt_start_ns`` and ``adapt_end_ns``), and sign-off's
power check averages over that window only, 477.8 to 551.9 us of the run.
There it measured 182.6 mW at the typical corner in run 17 (``make signoff``
at commit 60631ff), of which the clock network draws 50.8 mW. Run 13's
152.9 mW was the average over the whole run, which includes configuration
and read-back without sweeps.

At 1.25 times peak, 228.3 mW at 1.2 V, each rail carries 190 mA, or 38 mA
per tap when the five taps of a rail share it evenly. Static drop is linear
in current, so the limit of 2% at 1.25 times peak is 1.6% (19.2 mV) at the
workload's own power, which sign-off's ir check holds. Current density is
held to 70% of the technology's DCCURRENTDENSITY at 1.25 times peak. The
limits and the worst values of run 17 are given in the next table. They come
from the project's own check, which scales the currents and drops of
sign-off's ir check by 1.25.

=================== =============== =============== =======
Item                Limit           Worst, run 17   Share
=================== =============== =============== =======
Static drop, VDD    24.0 mV         11.85 mV        0.49
Static drop, VSS    24.0 mV         7.45 mV         0.31
Metal1 rails        0.70 mA/um      0.626 mA/um     0.89
Metal2 to Metal4    1.40 mA/um      0.374 mA/um     0.27
Metal5              1.40 mA/um      0.535 mA/um     0.38
TopMetal1           10.5 mA/um      0.536 mA/um     0.05
Via1 to Via4        0.28 mA a cut   0.032 mA a cut  0.11
TopVia1             0.98 mA a cut   0.387 mA a cut  0.40
=================== =============== =============== =======

Both margins are met, with the least room on the Metal1 rails. ``make
ir-maps`` draws the drop of each rail and the current density of each layer
at 1.25 times peak for the hand-off.

The BIST mode draws less than the workload. Over the first full march of the
bench's bist run, sign-off's power check gave 73.7 mW in run 22, with 1.90 mW
in each bank, and an access count of the march gives 4.11 mW a bank. At 1.25
times the BIST power the drop and every current density stay below the
workload's, so the workload sizes the grid. ``make bist-ir`` repeats the BIST
case after sign-off.

11 Clock tree
=============

The ``clk`` pin is at the south centre. The two bank columns cover Metal1 to
Metal4, the clock's lower layers, so a clock wire can cross a column only
around its end. The core is therefore split into regions that no bank
crosses: the band of each lane between its tap and history banks, the
residual band below the lowest banks, and the spine between the columns
(the same regions as the clock check's bands). A root buffer at the pin
drives a trunk that runs up the spine, with a repeater at most every 800 um.
Each region has a feed buffer, at an anchor in the spine 30 um from the
column beside it for a lane band and at its flops' centroid for the spine
and the residual band. The feed drives the region's clock gates and a root
buffer for the region's free-running flops. Each clock gate drives one
buffer beside it, and that buffer drives a root in each region that holds
the gate's flops. The tree builder builds one tree below each root, inside
its region. Each root is then padded with buffer stages until its flops'
mean arrival reaches 2.6 ns at the slow corner with the late derate, the
target insertion delay, which keeps 0.4 ns from the 3.0 ns cap. Leaves have
at most 8 sinks because of the kit's fanout limit. Port registers hang on
late branches at 2.7 to 2.85 ns (section 8). Routing brings them in earlier
than placement shows (0.1 to 0.19 ns in run 22), so the tree aims them 0.05
ns later than the window, and the ECO sizes each port stage on the routed
arrivals and adds a stage in front of a group that the slowest stage cell
still leaves early. The ECO aims 0.02 ns inside each end of the window,
since the routing that follows its timing moved port registers by up to
9 ps in run 23. The project's clock check fails on any port register
outside the window. The SRAM clock pins of a lane
band hang on one driver at the band's anchor, and those of each residual
bank on one driver beside the bank; a root at the pin for each column feeds
them. The SRAM clock pins must lead the register mean by 0.92 to 3.37 ns at
the slow corner.

Up to run 20 the builder made one tree over the whole die, with the SRAMs
of each column on a tree of their own. Some of its nets joined points in
two lane bands of one column, and the router took them round the column's
end: in run 20 three such nets above lane 2's flops had 1,417 to 1,648 um
of routed wire for spans of about 330 um, and those flops arrived at up to
3.511 ns against 2.838 ns at placement. The east SRAM tree crossed the
column in the same way. Of the tree's driver-to-load connections, 26 had
both of their straight routes across a bank in run 20 and none in run 21.

The 3.0 ns cap is the only requirement on the SRAM clock pins, and the lead
window is derived from the slack of the SRAM paths. A larger lead takes time
from the setup of the SRAM inputs (address, data, enables and write masks) and
gives it to the read paths and to input hold, and a smaller lead does the
reverse. Every SRAM clock pin of run 13 was timed in the func and bist modes,
which time the same paths, at the slow and fast corners with sign-off's
parasitics (scripts/report_sram_paths.tcl). A change of lead at the slow corner
moves the fast corner's lead by 0.44 of it, the largest fast-to-slow ratio of
lead among the pins and that of a sg13g2_buf_8 stage, so a fast-corner slack
is worth 1/0.44 times as much slow-corner lead. Each end keeps 50 ps of lead for
the difference between the flow's extraction and sign-off's. In run 13 the two
gave the same slow-corner leads and fast-corner hold slacks within 18 ps, which
is 41 ps of lead. The paths that bind the two ends are listed in the next table.

===== ========================== ======================================= ====== ======== ======== ========
End   SRAM clock pin             Path                                    Corner Slack    Pin lead Bound
===== ========================== ======================================= ====== ======== ======== ========
Lower basis bank B_BIST_CLK      hold, bist_address[7] to B_BIST_ADDR[7] fast   0.049 ns 0.982 ns 0.920 ns
Upper lane 1 tap bank A_BIST_CLK setup, bist_data to A_BIST_DIN[0]       slow   2.354 ns 1.067 ns 3.371 ns
===== ========================== ======================================= ====== ======== ======== ========

The lower bound is 0.982 ns less 0.049 / 0.44 ns plus the margin, and the upper
bound 1.067 ns plus 2.354 ns less the margin. Read setup (1.070 ns at the
coefficient bank's A_CLK, slow corner) would let the lead fall to 0 ns, and read
hold (1.352 ns at the fast corner) binds only above 4 ns. The upper end lies
above the register mean itself, so no tree can reach it. The SRAM's hold
constraint on its address and data pins depends on the clock and data slews.
On the worst hold paths of run 13 it is 0.66 to 1.03 ns at the slow corner and
0.27 to 0.47 ns at the fast corner, where the hold slack is smallest.

The routed lead of run 13 was 0.811 to 1.079 ns at the slow corner, with 12
of the 40 pins below 0.92 ns, and that of run 20 0.763 to 1.267 ns, with 10
below, all on the east SRAM tree that crossed the column. Sign-off's setup
and hold passed on every SRAM path in both. In run 21, with the region
trees, the lead is 1.408 to 1.799 ns and every pin is inside the window;
the insertion delay is 2.824 ns, the flops arrive at 2.269 to 2.824 ns
(mean 2.533 ns) and the port registers at 2.618 to 2.824 ns, so 21 of the
92 lie under 2.7 ns (the project's clock check on the routed slow
parasitics, all four modes). At placement the tree gave 2.482 to 2.938 ns
(mean 2.665 ns) and a lead of 1.303 to 1.749 ns; routed, the flop mean came
out 0.132 ns earlier.

12 Size
=======

About 32,000 standard cells were first planned, counted as logic cells
(buffers and ties aside), with a lane of about 4,500 cells and a residual
stage of about 6,000. ``LANES`` was to be set to whichever of 4 and 5 gave a
count nearer the plan at the first synthesis.

The first synthesis at ``LANES = 4`` gave 73,161 logic cells (run 01), and
the pipelined RTL gives 77,815 (run 02). A lane is about 8,000 cells and the
residual stage about 21,000, where the multipliers, the operand and estimate
registers and the per-channel copies dominate. Five lanes would add about
8,000 cells, so ``LANES`` stays 4.

The planned size is therefore corrected to about 78,000 logic cells at
``LANES = 4``, the count that trial synthesis and the pipelined RTL give,
and the specification's ceiling is twice that, 156,000 cells. Run 13 counted
78,311 logic cells at sign-off.

13 Spare cells
==============

The layout holds groups of unused cells so that a later change can be made
in the metal and via layers alone. Each group can build a small patch, and
its cells are listed in the next table.

================== ====== ============================================
Cell               Number Use
================== ====== ============================================
sg13g2_inv_1       2      inversion
sg13g2_inv_4       1      inversion with drive
sg13g2_nand2_1     2      NAND2
sg13g2_nor2_1      2      NOR2
sg13g2_a21oi_1     1      AND-OR-invert
sg13g2_o21ai_1     1      OR-AND-invert
sg13g2_mux2_1      1      MUX2
sg13g2_xor2_1      1      XOR2
sg13g2_xnor2_1     1      XNOR2
sg13g2_buf_2       1      buffer
sg13g2_buf_8       1      strong buffer for a long patch net
sg13g2_tiehi       1      constant 1 for a patch
sg13g2_tielo       1      constant 0 for a patch
sg13g2_sdfrbp_1    2      flop with reset and scan
sg13g2_tielo       4      ties the group's inputs low
sg13g2_tiehi       1      ties the flops' RESET_B high
================== ====== ============================================

Every input of a spare gate is tied low, and so are the flops' D, SCD and
SCE. Each tie cell drives at most eight pins, the kit's fanout limit. The
outputs are left open. The spare flops hang on ``clk`` in the tree of their
region, so a patch that uses one needs no new clock wire, and they lie on no
scan chain. The spare gates, their tie cells and tie nets carry dont_touch,
so that no later stage removes or resizes them. The spare flops carry none,
because the tree builder stops on a dont_touch sink.

Run 30 placed 1,242 spare cells (18,224 um2) in 54 groups: three in lanes 1
to 3, four in lane 0, 16 in the residual band, 21 in the spine and one beside
each port side and the TAP, with the farthest register 268.1 um from a group.

The groups are placed after global placement. Each clock region of section
11 is cut into tiles of about 250 um, and every tile that holds at least 200
cells gets a group at the centre of its cells. One more group stands at the
centre of each side's port registers (north ``ref_*``, west ``rx_*``, east
``out_*``) and of the TAP. Registers that are then more than 250 um from
every group get one more group in each tile that holds them, at their
centre. Every register must lie within 300 um of a group,
measured along x plus y. A patch net then runs at most about 600 um there and
back, about 0.1 pF and 65 ps of wire at the flow's wire estimates, which the
spare sg13g2_buf_8 drives well within the slew limit. The floorplan check
counts the complete groups of each region, port side and the TAP, fails on
any without one, and measures the reach.

A cell is named ``spare_<region>_<group>_<function>_<index>``, for example
``spare_lane2_1_nand2_0``, where the region is ``lane0`` to ``lane3``,
``residual``, ``spine``, ``north``, ``west``, ``east`` or ``tap``. A tie cell
of a group's inputs is named ``spare_<region>_<group>_lowtie_<index>`` or
``..._hightie_<index>``, and its net drops the ``tie``.

A metal-only change takes the spares nearest to the registers that it
touches. Each input that the patch uses is taken off its tie net and joined
to the patch's driver, and the output is joined to the patch's load. The
routed database is edited, the changed nets are routed again incrementally,
and the sign-off configuration of that change holds the base layers of this
release's database with its frozen check, listing the used spares as changed.
