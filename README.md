# Okabena-EC echo canceller

`echo_canceller` is the four-channel, dual-stage adaptive echo canceller of the full-duplex cable node,
built flat in IHP SG13G2 at 138.24 MHz. Four complex MAC lanes cover 256 linear taps per channel, a
third- and fifth-order memory polynomial models the line driver's residual, and both stages adapt by
delayed LMS on one quantized error. Configuration and tap read-back travel in-band on the reference
stream. Ten two-port SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist) hold taps, reference history, coefficients
and basis terms. The block has full scan, clock gating, memory BIST and an IEEE 1149.1 TAP. Its planned
size is about 78,000 logic cells at four lanes (the first plan of 32,000 was corrected after trial
synthesis), against a ceiling of 156,000.

![routed layout, run 21](runs/21_routed.png)

**`echo_canceller` is signed off.** Run 21, one `make signoff THREADS=8 SIGNOFF_THREADS=8 RECORD=1` from an
empty build folder at commit 81880a2, gave `SIGNOFF PASS` with 29 checks passed, and every project check
passed (`runs/21_signoff_pass.rst`). Release 1.0 goes out from run 21's database, with the hand-off views
written again from it at commit 5b73ded, whose flow differs from 81880a2 only in the hand-off constraint
generator and its read-back. There, with run 21's figures recorded (commit 8dbd4e7), `signoff run
signoff/echo_canceller.toml --release` gave `SIGNOFF PASS` with 30 checks passed. Every figure below comes
from run 21 unless another is named. The commits
after 81880a2 change that generator, records, documents and the pending list.

The RTL was frozen at commit 25c3d46, with one change since (04287a5, a sequencer fix that a failing test
asked for). The outline is fixed at a die of 2,469.6 x 1,651.9 um and a core of 2,464.8 x 1,644.3 um
(53.9% utilization at global placement).

| Target | Limit | Measured, run 21 | Status |
|---|---|---|---|
| Throughput | 256 cycles per sample per channel | 256 | met (signoff bench) |
| Receive-to-output latency | at most 4 cycles | 4 in every run | met (signoff bench) |
| Bench on RTL, gate-level runs | all pass | 16 of 16, 24 of 24 | met |
| Line and branch coverage | 90% | 99.94% lines, 99.45% branches | met |
| Mutants caught | signoff mutants | 86.7%, 90.0% in control | met (6 survivors listed below) |
| Setup, 7.233 ns, every mode, slow corner | slack >= 0 | +0.053 ns | met (signoff slack) |
| Hold, every mode and corner | slack >= 0 | +0.051 ns (fast corner) | met |
| Port budgets | input and output slack >= 0 | inputs +0.764 ns, outputs +0.338 ns | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss | met (signoff electrical) |
| Port registers near the mean | 0.5 ns at the slow corner | 0.277 ns | met (signoff clocks) |
| Clock-pin slew at typical | 150 ps | 120.5 ps | met |
| Insertion delay | at most 3.0 ns | 2.824 ns | met (own clock check) |
| SRAM clock lead | 0.92 to 3.37 ns | 1.408 to 1.799 ns | met (own clock check) |
| Port registers' arrival | 2.70 to 2.85 ns | 2.618 to 2.824 ns, 21 of 92 early | open (printed, not failed) |
| Die area | at most 4,080,000 um2 | 4,079,430 um2 | met |
| Logic cells | at most 156,000 | 78,311 | met (signoff size) |
| Global-route overflow, router violations | none | 0 and 0 | met |
| DRC (main rules), LVS, antennas, equivalence | clean | pass | met |
| Extra DRC rules | | 37 tables clean on run 20's layout; extra-rule deck unfinished | open |
| Static IR drop | 1.6% | 0.617% (VDD) | met (signoff ir) |
| Drop and current density at 1.25 times peak | 24 mV, 70% of the LEF limit | 9.26 mV; 0.87 of it (Metal1) | met (own check) |
| Scan shift, reset X-check, floorplan and scan targets, LVS netlist form | pass | pass | met (own checks) |
| Power, peak workload window | | 177.8 mW at the typical corner | measured |

The block is one flat level, so sign-off's timing is already flat, with the SRAMs by their Liberty views.

The clock tree is built region by region: the bank columns block the clock's lower layers, so each lane
band, the residual band and the spine between the columns get trees of their own, fed from a trunk up the
spine (`doc/specification.rst`, section 11). Run 20's single tree routed three nets round a column's end,
which gave 3.511 ns of insertion and a port skew of 0.657 ns.

## Open items

- Port registers' arrival: 21 of the 92 arrive at 2.618 to 2.70 ns, under the specification's 2.70 to
  2.85 ns window, so the chip's registers balanced to 3.0 ns lie 0.18 to 0.38 ns after them rather than
  0.15 to 0.30 ns. The clock check prints this without failing; sign-off's port skew and every port budget
  pass.
- Extra DRC rules (not part of sign-off at this size): on run 20's GDS the kit's 37 rule tables ended with
  no marker in 97 minutes, and the extra-rule deck had not ended when it was stopped after 2 h 49 min. The
  same run on run 21's GDS started at 18:18 UTC; at 18:52 11 of its 37 tables had ended without a marker (`runs/21_signoff_pass.rst`).
- Six mutants survive sign-off's mutant runs (4 in the whole design, 2 in the control logic), above the
  thresholds; no better test has been written for them yet. Sign-off lists them.
- KLayout's plain SPICE reader rejects the kit's SRAM CDL, which the hand-off SPICE netlist includes;
  sign-off's lvs check, which passes, reads it.

## Hand-off views

`make signoff` writes them into `build/flow/results/ihp-sg13g2/echo_canceller/base/handoff`: GDS, LEF
abstract, Liberty at the slow and fast corners (one session per corner), final netlist, SPEF at each
corner, a stand-alone SDC per mode, LVS Verilog and SPICE netlists, and the maps of drop and current
density at 1.25 times peak. `doc/integration.rst` gives pins, taps, clocks, budgets, modes, test and
the views.

## Building and testing

The test command is `make ci`. It runs the sign-off command on the lock, the design, the bench, coverage
and mutants; the flow from synthesis through global placement with its strict checks; `signoff run
--early` on the placed database; and the project's own checks (reference model, floorplan and scan
targets, scan shift, reset X-check, and the failure demonstrations of the own checks). `.ci/run`
installs what CI needs and calls it.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | ORFS synthesis, then the project's own stages |
| `make timing` | placed timing in each mode |
| `make checks` | the own checks after a full build |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, then `signoff run`, the own checks and the maps (`RECORD=1` records the figures) |

Every result is rebuilt from committed files; `build/` holds no source.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD, Yosys with its built-in `read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
Verilator, Icarus Verilog and the IHP SG13G2 kit in `$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `LANES` in `ec_pkg` |
| `model/`, `tb/`, `tests/` | reference model, self-checking bench, generated bench inputs and own test inputs |
| `constraints/` | one SDC for the modes `func`, `shift`, `capture`, `bist` |
| `flow/` | flow settings and the project's Tcl stages |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | table of runs and a record of each deciding run |

