# Okabena-EC echo canceller

`echo_canceller` is the four-channel, dual-stage adaptive echo canceller of the full-duplex cable node,
built flat in IHP SG13G2 at 138.24 MHz. Four complex MAC lanes cover 256 linear taps per channel, a
third- and fifth-order memory polynomial models the line driver's residual, and both stages adapt by
delayed LMS on one quantized error. Configuration and tap read-back travel in-band on the reference
stream. Ten two-port SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist) hold taps, reference history, coefficients
and basis terms. The block has full scan, clock gating, memory BIST and an IEEE 1149.1 TAP. Its planned
size is about 78,000 logic cells at four lanes (the first plan of 32,000 was corrected after trial
synthesis), against a ceiling of 156,000.

![routed layout, run 23](runs/23_routed.png)

**Release 1.1 of `echo_canceller` is not signed off.** Run 23 (`make signoff THREADS=8 SIGNOFF_THREADS=8`
from an empty build folder; `runs/23_release.rst` gives its commits) built the block with spare cells,
port registers in their window and the hand-off views committed in `views/`. Its sign-off run failed on
two checks. The mutants check drew a new set of mutants and caught 25 of 30 over all modules (83.3%, bar
85%), which stands in `signoff/pending`. Its drc check was cut off when its KLayout processes were
stopped by hand together with an unrelated DRC run; `signoff run --only drc,rebuilt` at the release
commit 953eac8 ran it again and it passed, 3 of 3 items. Every other sign-off check passed. Of the project's own checks, the clock
check fails on five port registers 2 to 9 ps early, which stands in `signoff/pending` as well. Release 1.0 (run 21, `SIGNOFF PASS`) stays the
last signed-off database. Figures below come from run 23 unless another run is named.

The RTL was frozen at commit 25c3d46, with one change since (04287a5, a sequencer fix that a failing test
asked for). The outline is fixed at a die of 2,469.6 x 1,651.9 um and a core of 2,464.8 x 1,644.3 um
(53.9% utilization at global placement, 55.9% with placement's buffers and the spare cells).

| Target | Limit | Measured, run 23 | Status |
|---|---|---|---|
| Throughput | 256 cycles per sample per channel | 256 | met (signoff bench) |
| Receive-to-output latency | at most 4 cycles | 4 in every run | met (signoff bench) |
| Bench on RTL, gate-level runs | all pass | 16 of 16, 24 of 24 | met |
| Line and branch coverage | 90% | 3 of 3 items | met (signoff coverage) |
| Mutants caught | 85% over all modules, 70% in control | 83.3% (25 of 30), control passed | open (pending) |
| Setup, 7.233 ns, every mode, slow corner | slack >= 0 | +0.103 ns (run 21: +0.053) | met (signoff slack, 78 of 78) |
| Hold, every mode and corner | slack >= 0 | +0.055 ns, fast corner (run 21: +0.051) | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 37 of 37 | met (signoff electrical) |
| Port registers near the mean, clock-pin slew | 0.5 ns, 150 ps | 0.298 ns, 119.1 ps | met (signoff clocks, 32 of 32) |
| Insertion delay | at most 3.0 ns | 2.820 ns | met (own clock check) |
| SRAM clock lead | 0.92 to 3.37 ns | 1.350 to 1.745 ns | met (own clock check) |
| Port registers' arrival | 2.70 to 2.85 ns, every mode | 2.691 to 2.820 ns, 5 of 92 early by 2 to 9 ps (run 21: 21 of 92, 2.618 ns) | open, pending (own clock check, now failing outside) |
| Logic cells | at most 156,000 | 78,311 (cell area 1,425,012 um2, run 21: 1,406,270) | met (signoff size) |
| Spare cells | a group in every region, every register within 300 um | 1,196 cells in 52 groups, 274.4 um | met (own floorplan check) |
| Global-route overflow, router violations | none | 0 and 0 | met |
| DRC (main rules) | clean | 3 of 3 items, no marker (rerun at 953eac8) | met |
| LVS, antennas, equivalence, structure | clean | lvs 10 of 10, antenna, equiv, structure pass | met |
| Extra DRC rules | | 46 of 47 groups ended on run 23's GDS, 2 markers (M2.c1) inside the kit's SRAM row decoder; pSD and the five LU rules did not end | open |
| Static IR drop | 1.6% | passed | met (signoff ir) |
| Drop and current density at 1.25 times peak | 24 mV, 70% of the LEF limit | VDD 9.25 mV, VSS 6.42 mV; 0.93 of it (Metal1 rails) | met (own check) |
| BIST power and drop | | 73.7 mW against 177.8 mW for the workload (run 22's filled database) | measured; the workload binds the grid |
| Hand-off views | equal to the committed `views/` | 12 of 12 | met (signoff rebuilt) |
| Power, peak workload window | | 178.8 mW (run 21: 177.8 mW) at the typical corner | measured |

The block is one flat level, so sign-off's timing is already flat, with the SRAMs by their Liberty views.

## Changes from release 1.0

- Spare cells for metal-only changes: 52 groups of 23 cells (inverters, NAND2, NOR2, AOI21, OAI21, MUX2,
  XOR2, XNOR2, two buffers, ties and two scan flops with reset) in every 250 um tile of each clock region
  and beside the north, west and east port registers and the TAP (`doc/specification.rst`, section 13).
  The floorplan check fails on a region without a group and on a register more than 300 um from one.
- Port registers: the tree aims them 0.05 ns late, and the ECO sizes their stages on the routed arrivals
  and adds a stage where sizing falls short. The clock check now fails on a port register outside
  2.70 to 2.85 ns.
- BIST power: the bench's march window is found from a trace, and sign-off's power and ir run on it
  (`make bist-ir`, run by `make signoff`).
- Hand-off views in `views/`, compared with each run's by sign-off. The GDS is written with fixed dates,
  and the SPEF copies get a fixed date line, so their sha256 repeats.
- The integration notes' outline, pin and tap tables are read back from the final database by sign-off.
- `scripts/drc_extra_groups.sh` runs the kit's extra-rule deck group by group with times.

## Open items

- Port registers' arrival: five north port registers (`u_north_rx.sample_q`) arrive at 2.691 to
  2.698 ns, under the window's 2.70 ns; the clock check now fails on them, and the row stands in
  `signoff/pending`. Run 21 had 21 registers down to 2.618 ns.
- Mutants: run 23's draw kept mutant 7 (`u_tap.mbist_inject` stuck at 0), which earlier draws set aside,
  and set 24 and 27 aside instead; 25 of 30 are caught against the bar of 85%. Mutants 9, 12, 17, 18, 95
  and 102 were each given directed tries (`tb/README.rst`, section 8) without a stimulus within the
  specification that shows them. No test for mutant 7 has been written yet.
- Release check: `signoff run --release` was not run on run 23, since the mutants miss leaves the run open.
  A whole `make signoff` at the release commit itself, which would show that a rebuild repeats the
  committed views, has not been run.
- Extra DRC rules on run 23's GDS: 46 of the 47 short groups ended, with 2 markers of M2.c1 (Metal2
  endcap enclosure of Via1) inside the kit's cell RM_IHPSG13_2P_ROWDEC6; the same group found none on the
  kit's SRAM GDS alone, and the cause is not found. The pSD group and the five LU rules were stopped
  unfinished (`runs/23_release.rst`).
- SRAM power in BIST is an estimate: sign-off counts 1.90 mW a bank where the Liberty energies of the
  counted accesses give 4.11 mW (`runs/22_bist_power.rst`).
- KLayout's plain SPICE reader rejects the kit's SRAM CDL, which the hand-off SPICE netlist includes;
  sign-off's lvs check reads it.

## Hand-off views

`views/` holds the release's views as the flow wrote them (`views/README.rst`): LEF abstract, Liberty at
the slow and fast corners, a stand-alone SDC per mode, the final and LVS netlists, and the size and
sha256 of the GDS and SPEF. `make signoff` writes the full set, with the GDS, SPEF and the maps of drop
and current density, into `build/flow/results/ihp-sg13g2/echo_canceller/base/handoff`, and `make views`
copies the committed part. `doc/integration.rst` gives pins, taps, clocks, budgets, modes, test, spare
cells and the views.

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

