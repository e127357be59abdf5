.. ===========================================================================
.. 26_release.rst : run 26, make signoff at commit ae2a007
.. ===========================================================================

=========================================
Run 26: Make Signoff at Commit ae2a007
=========================================

1 What was run
==============

Run 26 is ``make signoff THREADS=8 SIGNOFF_THREADS=8 RECORD=1`` in a clean
checkout of commit ae2a007, with an empty build folder, started at 15:47
UTC on 24 December 2026. Commit ae2a007 changed only the test command
against the release's flow and views (d4855fc and 62c6df3), so it was meant
as the single run of release 1.1 at its own commit. Runs of the test
command and of the extra DRC rules shared the machine with its stages up to
the second ECO round. Nothing else ran during its sign-off step.

2 Flow
======

The flow's stages took 18,637 s (5 h 11 min) up to the views. The longest
are given in the next table with run 24's, the rebuild from an empty folder
at d4855fc.

================== ============ ============
Stage              Run 24 (s)   Run 26 (s)
================== ============ ============
Global placement   446          517
Clock tree repair  804          938
Global route       1,974        2,091
Detailed route     4,006        3,915
ECO, round 1       4,513        4,310
ECO, round 2       2,913        3,334
Final report       657          1,020
All stages         17,287       18,637
================== ============ ============

The GDS has the sha256 of ``views/MANIFEST`` (098235e6...0b51), and all
eleven views and the manifest that the flow wrote equal the committed ones
byte for byte. Sign-off's rebuilt check passed, 12 of 12.

3 Sign-off
==========

The sign-off step gave ``SIGNOFF FAIL echo_canceller (not signed off): 29
passed; failed: mutants; not applicable: frozen, levels, faults, record``.
Every check but mutants passed, and 118 of its 120 figures equal run 25's to
the last digit (setup slack +0.109646 ns, hold slack +0.050672 ns, power
178.863 mW, cell area 1,425,122 um2, port skew 0.306 ns). The two that
differ are the RTL simulation time (4.98 s against 4.14 s) and the share of
mutants caught.

The mutants check caught 25 of 30 (83.3%, under the bar of 85%) and 18 of
20 in control logic. Sign-off's proof for setting mutant 7 aside, limited to
22 s of processor time, was stopped with its last line at 17.83 s, as in
run 23 and in two runs of the test command. The machine ran only this
sign-off run, with eight jobs, so the proof also misses its limit without
outside work when the run's own checks run beside it. It ended in 12.4 to
13.0 s in runs 24 and 25 and their release checks. The survivors are 7, 9,
12, 17 and 18 (``tb/README.rst``, section 8).

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1914 s
   SIGNOFF FAIL echo_canceller (not signed off): 29 passed; failed: mutants; not applicable: frozen, levels, faults, record

Since sign-off failed, ``RECORD=1`` wrote no figures, and
``runs/signoff.csv`` keeps run 25's.

4 Own checks
============

``make signoff`` went on to the project's own checks after the sign-off
step, and they gave the results in the next table, equal to run 25's.

====================== ===========================================================
Check                  Run 26
====================== ===========================================================
Floorplan and scan     14 of 14
Scan shift             9 chains intact
Clock tree             pass in every mode; port registers 2.703 to 2.827 ns,
                       insertion 2.827 ns
Drop and density x1.25 VDD 9.25 mV, VSS 6.42 mV of 24 mV; Metal1 0.93 of 70% of
                       the limit
Reset X-check          pass
LVS netlist form       6 of 6
BIST case              74.8 mW; at 1.25 times VDD 5.99 mV, VSS 4.27 mV, Metal1 0.64
====================== ===========================================================

``make signoff`` ended at 22:58 UTC with status 1, from the sign-off step's
failure alone.

5 Release check
===============

``signoff run signoff/echo_canceller.toml --release -j 4`` started on run
26's build folder at ae2a007 at 21:48 UTC, when the sign-off step had
ended. ``make signoff``'s own checks were held (SIGSTOP) from 21:48 to
22:18 so that the check had the machine, and then resumed. The mutants
check reached mutant 7's set-aside proof only at about 22:49, beside
``make bist-ir``, and the proof was stopped with its last line at 16.82 s.
With the mutants check thus lost, the release check was stopped at 22:50.
By then 28 checks had passed (lock, rebuilt, design, size, structure,
bench, coverage, placement, equiv, antenna, crossings, grid, macros,
routing, parasitics, electrical, slack, corners, drc, power, lvs, rtl,
exceptions, clocks, constrained, sdc, ir and gatesim), and mutants, goals,
faults and record had not reported.

6 Open
======

Release 1.1 therefore has no passing ``make signoff`` at one commit from an
empty build folder. Runs 24 and 25 together give it: run 24 built the same
database from an empty folder at d4855fc, and run 25's sign-off and both
release checks at 62c6df3 passed. The mutants verdict on this draw depends
on whether mutant 7's proof ends, which varies between runs of the same
commit; only a test that catches another survivor would remove that.
