# Okabena-EC echo canceller

`echo_canceller` is the four-channel, dual-stage adaptive echo canceller of the full-duplex cable node,
built flat in IHP SG13G2 at 138.24 MHz. Four complex MAC lanes cover 256 linear taps per channel, a
third- and fifth-order memory polynomial models the line driver's residual, and both stages adapt by
delayed LMS on one quantized error. Configuration and tap read-back travel in-band on the reference
stream. Ten two-port SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist) hold taps, reference history, coefficients
and basis terms. The block has full scan, clock gating, memory BIST and an IEEE 1149.1 TAP. Its planned
size is about 78,000 logic cells at four lanes (the first plan of 32,000 was corrected after trial
synthesis), against a ceiling of 156,000.

![routed layout, run 20](runs/20_routed.png)

**The design is not signed off.** Release 1.0 goes out from run 20: one `make signoff THREADS=8
SIGNOFF_THREADS=8 RECORD=1` from an empty build folder at commit 67e325c, which gave `SIGNOFF FAIL` with 28
checks passed and `clocks` failed on port skew alone (`runs/20_release.rst`). The project's clock check
also fails, on insertion delay and SRAM clock lead. Every figure below comes from that run unless another
is named. The commits after 67e325c change records and documents, and add one ECO step (e94b44e) that no
flow run has carried yet.

The RTL was frozen at commit 25c3d46, with one change since (04287a5, a sequencer fix that a failing test
asked for). The outline is fixed at a die of 2,469.6 x 1,651.9 um and a core of 2,464.8 x 1,644.3 um
(53.9% utilization at global placement).

| Target | Limit | Measured, run 20 | Status |
|---|---|---|---|
| Throughput | 256 cycles per sample per channel | 256 | met (signoff bench) |
| Receive-to-output latency | at most 4 cycles | 4 in every run | met (signoff bench) |
| Bench on RTL, gate-level runs | all pass | 16 of 16, 24 of 24 | met |
| Line and branch coverage | 90% | 99.94% lines, 99.45% branches | met |
| Mutants caught | signoff mutants | 86.7%, 90.0% in control | met |
| Setup, 7.233 ns, every mode, slow corner | slack >= 0 | +0.136 ns | met (signoff slack) |
| Hold, every mode and corner | slack >= 0 | +0.031 ns (fast corner) | met |
| Port budgets | input and output slack >= 0 | inputs +0.649 ns, outputs +0.905 ns | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no miss | met (signoff electrical) |
| Port registers near the mean | 0.5 ns at the slow corner | 0.657 ns at `out_q[15]` | **open** (signoff clocks) |
| Clock-pin slew at typical | 150 ps | 96.6 ps | met |
| Insertion delay | at most 3.0 ns | 3.511 ns | **open** (own clock check) |
| SRAM clock lead | 0.92 to 3.37 ns | 0.763 to 1.267 ns, 10 of 40 pins short | **open** (own clock check) |
| Port registers' arrival | 2.70 to 2.85 ns | 2.656 to 3.277 ns, 18 of 92 outside | open (printed, not failed) |
| Die area | at most 4,080,000 um2 | 4,079,433 um2 | met |
| Logic cells | at most 156,000 | 78,311 | met (signoff size) |
| Global-route overflow, router violations | none | 0 and 0 | met |
| DRC (main rules), LVS, antennas, equivalence | clean | pass | met |
| Extra DRC rules | | not run on run 20; on run 18's layout it had not ended after 3 h | open |
| Static IR drop | 1.6% | 0.582% (VDD) | met (signoff ir) |
| Drop and current density at 1.25 times peak | 24 mV, 70% of the LEF limit | 8.73 mV; 0.86 of it (Metal1) | met (own check) |
| Scan shift, reset X-check, floorplan and scan targets, LVS netlist form | pass | pass | met (own checks) |
| Power, peak workload window | | 181.2 mW at the typical corner | measured |

The block is one flat level, so sign-off's timing is already flat, with the SRAMs by their Liberty views.

## Open items

Each miss stands in `signoff/pending` with its figure and cause.

- Port skew (sign-off): `u_east_tx.out_q[15]` is clocked 0.657 ns after the mean at the slow corner. The
  register hangs on an ordinary leaf behind a tree level that climbs 325 um north and comes back. The ECO
  step of e94b44e, which moves a late port register onto a nearby port stage net, moved it and 14 more in
  a trial on run 18's database but has not been through a flow run.
- Insertion delay (own check): 3.511 ns in lanes 2 and 3, through the same detours, where repair buffers
  sit on the clock nets. The tree needs its level placement or clustering bounded; no run has tried that.
- SRAM clock lead (own check): 10 of the 40 pins, all on the east SRAM leaf net, lead the flop mean by
  0.763 to 0.912 ns against 0.92 ns. Sign-off's setup and hold pass on every SRAM path.
- Port registers outside 2.70 to 2.85 ns: 18 of 92. The clock check prints this without failing on it.
- The hand-off SDC counts port delays from the mean arrival without the derate, so its input slack reads
  0.123 ns better than the project's constraints in func (run 18).
- The extra DRC rules ran on run 18's GDS from 09:43 and had not ended after three hours; they last
  passed in run 07.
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

