.. ===========================================================================
.. 22_bist_power.rst : power, drop and current density in the BIST mode
.. ===========================================================================

=============================================
Run 22: Power and Static Drop in BIST Mode
=============================================

1 What was run
==============

The memory BIST runs March C- on all ten banks at once, first through port A
of every bank and then through port B (specification, section 7.2). The
plan's estimate for all 20 ports at once was 82 mW in the banks, which is why
the ports take turns. This run measures the BIST case with sign-off's own
power and ir checks on run 22's routed database, beside the workload's peak
case, and holds the drop and current density at 1.25 times the BIST power to
the specification's limits.

Run 22's final database was not written within the time of this run: its
first ECO round was still routing at 04:00 UTC. The BIST case was therefore
run on run 22's routed and filled database before the ECO
(``5_3_fill.odb``, sha256 7e43e218...), linked as ``6_final.odb`` into a
results folder of this checkout's build. The ECO rounds resize and buffer a
few cells of that database. The commands were, at commit 78ce70d:

.. code-block:: text

   make bist-power BIST_THREADS=2 CHECK_RESULTS=build/r22_fill
   make check-ir-bist CHECK_RESULTS=build/r22_fill
   make ir-maps-bist CHECK_RESULTS=build/r22_fill

The workload case ran on the same database with the default power table,
and ``make bist-compare`` then checked both ir outputs (at 4b973e9):

.. code-block:: text

   signoff run signoff/echo_canceller.toml --only power,ir -j 1 \
     --out build/bist_power/signoff_peak -D results=build/r22_fill
   make bist-compare CHECK_RESULTS=build/r22_fill IR_DIR=build/bist_power/signoff_peak/ir

Sign-off's power table now lives in ``signoff/echo_canceller.power.toml``,
which the configuration includes through the ``power_table`` entry of
``[vars]``. The workload's table is the default, so ``make signoff`` measures
as before. ``make bist-ir`` runs the BIST case after sign-off:

1. ``make bist-window`` traces the bench's bist run on RTL and writes a power
   table for its first full march.
2. ``make bist-power`` runs ``signoff run signoff/echo_canceller.toml --only
   power,ir -D power_table=build/bist_power/window/power.toml`` into
   ``build/bist_power/signoff``.
3. ``make bist-compare`` runs the project's drop and density check and its
   maps on that ir output (``make check-ir-bist`` and ``make ir-maps-bist``),
   and checks the workload's ir output beside it.

The check and the maps take the name of the case and the power table of the
run through two new options (``--power`` and ``--power-table``), so the same
scripts serve both cases.

2 BIST window
=============

The bench prints no figure for the march, and the bench and its cases stay as
they are, so the window is taken from the simulation's own trace.
``scripts/bist_window.py`` compiles the bench and the RTL with Verilator as
sign-off does (1 ns/1 ps, ``+period_ns=7.233`` added last), with a second top
that opens a VCD trace and a Verilator configuration that keeps the trace to
the ports of the ten macros. It then reads the intervals in which
``A_BIST_MEN`` and ``B_BIST_MEN`` are high. A full march holds port A of every
bank enabled for 2,560 cycles and port B for the next 2,560. The script fails
unless it finds such a march, with all ten banks enabled over the same
cycles. The bist run holds two full marches and one that ``rst_n`` cuts short.

.. code-block:: text

   Trace     +test=bist +period_ns=7.233, simulated period 7.234 ns
   Banks     10, each with port A and then port B enabled in every march
   March 1   18016.277 to 55054.357 ns, 5120 cycles
   March 2   73472.121 to 110510.201 ns, 5120 cycles
   Window    18016.277 to 55054.357 ns (first full march)

The first march is the passing run started in traffic. The second is the run
with an injected fail, whose accesses are the same. The simulator rounds the
half period to 1 ps, so a cycle lasts 7.234 ns in the trace and in sign-off's
simulation of the final netlist alike. Sign-off takes a window as a number of
nanoseconds or as a printed figure's name. A number can't be given through
``-D``, which sets only strings, so the script writes the window into a power
table of its own (``workload = "test=bist"``, ``mode = "bist"``).

``make bist-window-missing`` shows the script failing: on the workload run,
which starts no BIST, it prints ``BIST WINDOW FAIL: no full march`` and writes
no table.

3 Power
=======

Sign-off's power check passed (4 of 4 items, 518 s) and gave the figures in
the next table at the typical corner, beside the workload's case on the same
database (``build/bist_power/signoff_peak``, averaged from 477,824 to
551,900 ns of the workload run).

.. code-block:: text

   PASS  power        4 of 4 items passed, 518 s
         note: activity is counted from 18016.3 to 55054.4 ns of the run's 182633
   figures: power_mw=73.724

================= ================== ==================
Figure            Workload           BIST march
================= ================== ==================
Total             177.8 mW           73.7 mW
Clock network     45.8 mW            26.9 mW
Banks (macros)    51.1 mW            19.0 mW
Tap bank, each    8.43 to 8.45 mW    1.90 mW
Internal          139.0 mW           62.2 mW
Switching         38.8 mW            11.5 mW
Window            74.1 us            37.0 us
================= ================== ==================

The workload's total equals run 21's sign-off figure (177.8 mW), so moving
the power table into its own file left the workload's measurement as it was.

Every bank draws 1.90 mW in the march. That is less than a count of its
accesses gives. In the window each bank makes one access a cycle, 2,560
writes and 2,560 reads, and the kit's Liberty gives 33.45 pJ a write and
26.01 pJ a read at the typical corner, so 4.11 mW a bank and 41.1 mW for
the ten. The Liberty conditions each clock pin's energy on its port's
``MEN``, ``WEN`` and ``REN``, and the figure of 1.90 mW is what those
conditions give when the three pins are taken as independent (port A
enabled half the window, writing and reading a quarter each): 6.85 pJ a
cycle a port. Sign-off's macro power thus leaves out about 22 mW of the
march, and the BIST case is about 96 mW by the access count. The same
treatment may lower the banks' share of the workload's figure, which was not
examined here. Where a port is enabled in nearly every cycle, as the tap
banks' ports are in the workload, the independent treatment changes little.
Either way the BIST mode draws about half of the workload's power, and no
bank draws more in BIST than a tap bank does in the workload, so the workload
binds the grid.

4 Drop and current density
==========================

Sign-off's ir check passed at the BIST power with 0.400% (4.80 mV) against
its limit of 1.6%, and at the workload's power with 0.615% (7.38 mV). The project's check then passed at 1.25 times that power
(92.2 mW):

.. code-block:: text

   Power     BIST power: 73.7 mW in build/bist_power/signoff/report.json, 92.2 mW at 1.25 times
   Metal1         0.4824     0.7000 mA/um      0.69  VSS (1489.98, 532.98) um, 0.44 um wide
   Metal5         0.1414     1.4000 mA/um      0.10  VDD (2094.65, 1042.42) um, 2.00 um wide
   TopVia1        0.1255     0.9800 mA/cut     0.13  VSS (1733.82, 742.77) um, 2 cuts
   VDD            6.00 mV of 24.0 mV at FILLER_393_5134/VDD (2466.96, 1489.32) um, 524893 pins
   VSS            4.74 mV of 24.0 mV at FILLER_194_4/VSS (4.80, 737.10) um, 524883 pins
   IR SCALED PASS

The figures at 1.25 times each case are compared in the next table as
shares of the specification's limits (2% of 1.2 V, 24.0 mV, and 70% of the
LEF's DCCURRENTDENSITY).

=================== ================= ================= =================
Item                Limit             Workload          BIST march
=================== ================= ================= =================
Power at 1.25 times                   222.3 mW          92.2 mW
Static drop, VDD    24.0 mV           9.23 mV (0.38)    6.00 mV (0.25)
Static drop, VSS    24.0 mV           6.45 mV (0.27)    4.74 mV (0.20)
Metal1 rails        0.70 mA/um        0.87              0.69
Metal2 to Metal4    1.40 mA/um        0.26              0.07
Metal5              1.40 mA/um        0.38              0.10
TopMetal1           10.5 mA/um        0.04              0.03
Via1 to Via4        0.28 mA a cut     0.10              0.09
TopVia1             0.98 mA a cut     0.39              0.13
=================== ================= ================= =================

The workload binds on every figure, and both cases pass. In the BIST mode the
logic stands still and its clock gates are closed, so the Metal1 rails carry
less, and the banks' straps carry at most 0.10 of the Metal5 limit and 0.13
of the TopVia1 limit. If the 22 mW that sign-off leaves out of the banks
were added there, those straps would still stay under a third of their
limits. The maps of the BIST case are ``22_bist_ir_drop_VDD.png``,
``22_bist_ir_drop_VSS.png``, ``22_bist_ir_density_Metal1.png`` and
``22_bist_ir_density_Metal5.png`` (the straps over the banks), drawn by
``scripts/ir_maps.py`` (``make ir-maps-bist``).

5 Not run
=========

The following were not run or stay open:

- Run 22's final database (after both ECO rounds) and its own sign-off
  output were not there in time. ``make bist-ir`` reruns the whole case on
  any build folder once they are.
- Only the first full march was measured. The second has the same accesses.
  Port A and port B were not measured apart.
- The banks' BIST energy that sign-off leaves out (section 3) was not added
  through ``macro_mw``, and the banks' share of the workload's power was not
  checked against an access count. Both rest on the kit's typical Liberty,
  so the bank figures are estimates.
- ``make bist-window-missing`` passed, which shows the window script failing
  on a run without a march. ``make bist-ir`` was not run as one target (its
  two steps were), and the Makefile's ``signoff`` target does not call it
  yet.
