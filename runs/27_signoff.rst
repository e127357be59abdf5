.. ===========================================================================
.. 27_signoff.rst : run 27, make signoff at commit 0b7193d on run 26's build
.. ===========================================================================

========================================================
Run 27: Make Signoff at Commit 0b7193d on Run 26's Build
========================================================

1 What was run
==============

Commit 0b7193d takes sign-off's mutants check out of the test command and
changes nothing that the flow reads. Run 27 is ``make signoff THREADS=8
SIGNOFF_THREADS=4`` in the checkout of run 26 (``runs/26_release.rst``),
moved to commit 0b7193d, with run 26's build folder, which run 26 had
filled from empty at commit ae2a007. It started at 00:39 UTC on 25 December
2026. Every flow stage, from synthesis to the views, printed ``inputs
unchanged`` (the stages are keyed on the content of their inputs), so the
run consisted of sign-off, the own checks and the BIST case. Its only
company on the machine was the test command on a clean checkout of the same
commit, from 01:45, after run 27's mutants proofs had ended (section 4).

2 Sign-off
==========

The sign-off step ended at 01:41 UTC (62 min) with
``SIGNOFF FAIL echo_canceller (not signed off): 30 passed; failed: mutants;
not applicable: frozen, levels, faults``. The record check passed: the
figures are within their bounds of those recorded from run 25. Of the 120
figures in the report, 119 equal run 26's to the last digit (setup slack
+0.109646 ns, hold slack +0.050672 ns, power 178.86 mW, cell area
1,425,122 um2); the RTL simulation time differs (5.13 s against 4.98 s).

The mutants check caught 25 of 30 (83.3%, bar 85%) and 18 of 20 in control
logic, with survivors 7, 9, 12, 17 and 18 as in run 26. Sign-off's proof
for setting mutant 7 aside, limited to 22 s of processor time, was stopped
with its last line at 16.79 s, at about 01:33 UTC. Other checks of the same
run were still running then: a process list at 01:30 showed a gate-level
bench, the activity run, a timing run and a Magic run, each on one core.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3730 s
   SIGNOFF FAIL echo_canceller (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

A run of the function checks alone at commit 1be9218 (``signoff run
signoff/echo_canceller.toml -j 1 --only lock,design,bench,coverage,mutants``,
00:01 to 00:38 UTC, nothing else on the machine) passed, with the same proof
ended in 15.92 s and mutants 26 of 30 (mutant 7 set aside and redrawn).

3 Own checks
============

``make signoff`` then ran the own checks. All passed, with results equal to
runs 25 and 26:

====================== ===========================================================
Check                  Run 27
====================== ===========================================================
Floorplan and scan     14 of 14
Scan shift             9 chains intact
Clock tree             pass in every mode; port registers 2.703 to 2.827 ns,
                       insertion within 3.0 ns
Drop and density x1.25 VDD 9.25 mV, VSS 6.42 mV of 24 mV; Metal1 0.93 of 70% of
                       the limit
Reset X-check          pass
LVS netlist form       6 of 6
BIST case              74.8 mW; at 1.25 times VDD 5.99 mV, VSS 4.27 mV, Metal1 0.64
====================== ===========================================================

``make signoff`` ended at 02:19 UTC with status 1, from the sign-off step's
failure alone.

4 Test command
==============

``.ci/run`` on a clean checkout of 0b7193d, with an empty ``HOME`` and an
empty build folder, started at 01:45 UTC beside run 27's sign-off and own
checks, and passed 18 of 18 steps in 27 min 13 s. Its function step (lock,
design, bench and coverage at eight jobs) took 26 s.

5 Release check
===============

``signoff run signoff/echo_canceller.toml --release -j 3`` ran on the same
build folder at 0b7193d from 02:25 to 03:47 UTC, with nothing else on the
machine. It gave ``SIGNOFF FAIL echo_canceller (not signed off): 31 passed;
failed: mutants; not applicable: frozen, levels``. The rebuilt views (12 of
12), the planted integration-table fault and the 19 recorded figures passed.
The mutants check again caught 25 of 30, with mutant 7's proof stopped with
its last line at 15.90 s, while gate-level benches and timing runs of the
same check ran beside it.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 4871 s
   PASS  faults       1 of 1 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL echo_canceller (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

6 Open
======

The release check and the sign-off step at 0b7193d fail only on the mutants
check, whose verdict on this draw turns on whether mutant 7's set-aside
proof ends within sign-off's limit. In this session the proof ended once,
in the check run alone with one job (15.92 s), and was stopped twice inside
whole runs (16.79 s and 15.90 s). Release 1.1 still rests on run 25's
sign-off and the release checks at 62c6df3.
