# Okabena-EC echo canceller

`echo_canceller` is the four-channel, dual-stage adaptive echo canceller of the full-duplex cable node,
built flat in IHP SG13G2 at 138.24 MHz. Four complex MAC lanes cover 256 linear taps per channel, a
third- and fifth-order memory polynomial models the line driver's residual, and both stages adapt by
delayed LMS on one quantized error. Configuration and tap read-back travel in-band on the reference
stream. Ten two-port SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist) hold taps, reference history, coefficients
and basis terms. The block has full scan, clock gating, memory BIST and an IEEE 1149.1 TAP. Its planned
size is about 78,000 logic cells at four lanes (the first plan of 32,000 was corrected after trial
synthesis), against a ceiling of 156,000.

![routed layout, runs 29 and 30](runs/29_routed.png)

**`echo_canceller` is signed off at commit 050cb27.** Run 30 laid out that commit from an empty build
folder with `make signoff THREADS=8 SIGNOFF_THREADS=8 RECORD=1` on a clean checkout. Sign-off gave
`SIGNOFF PASS` (30 checks passed), and every own check passed, the strict antenna check of the GDS and the
BIST case included (`runs/30_signoff.rst`). Its GDS and SPEF equal those of run 29, whose views are in
`views/`, and its figures are recorded in `runs/signoff.csv` (b245b1c). At 0293ec5, on the same build
folder, `signoff run --release -j 8` gave `SIGNOFF PASS` with 32 checks passed. Figures below come from
run 30 unless another run is named.

The layout has an antenna diode within 50 um of every SRAM input that no tie cell holds and of every gate
that an SRAM output drives. Sign-off's antenna check reads an SRAM by its LEF alone, so the project's own
check runs the kit's antenna deck on the final GDS with the SRAMs' own layout, counting a diffusion only
from the metal that joins it. On run 28's GDS that check marked two nets on the coefficient bank's SRAM
(222 on Metal3, 226 on Metal4, against 200). On run 30's GDS it marks none.

Commit d3ae4b4 mends two faults of the north and west ports. A transfer accepted on the edge that drops
`ref_ready` for a BIST run now keeps every status effect that one accepted an edge earlier has, and
`ref_ready` is a core register reset by the synchronized core reset, so it can no longer be high while
the pin registers are in reset. The first transfer after `rst_n` rises is therefore made on the fourth
rising edge of `clk`, one later than in release 1.1 (`doc/interface.rst`, section 2). Release 1.1 (runs
24 and 25, views of 62c6df3) holds the RTL before the mend.

The outline is fixed at a die of 2,469.6 x 1,651.9 um and a core of 2,464.8 x 1,644.3 um (53.9%
utilization at global placement, 55.9% with placement's buffers and the spare cells, 59.3% routed).

| Target | Limit | Measured, run 30 | Status |
|---|---|---|---|
| Throughput | 256 cycles per sample per channel | 256 | met (signoff bench) |
| Receive-to-output latency | at most 4 cycles | 4 in every run | met (signoff bench) |
| Bench on RTL, gate-level runs | all pass | 16 of 16, 24 of 24 | met |
| Line and branch coverage | 90% | 99.9% and 99.5% | met (signoff coverage) |
| Mutants caught | 85% over all modules, 70% in control | 90.0% (27 of 30), 90.0% (18 of 20) | met (signoff mutants) |
| Setup, 7.233 ns, every mode, slow corner | slack >= 0 | +0.142 ns (run 25: +0.110) | met (signoff slack, 78 of 78) |
| Hold, every mode and corner | slack >= 0 | +0.051 ns, fast corner (run 25: +0.051) | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 37 of 37 | met (signoff electrical) |
| Port registers near the mean, clock-pin slew | 0.5 ns, 150 ps | 0.308 ns, 149.4 ps | met (signoff clocks, 32 of 32) |
| Insertion delay | at most 3.0 ns | 2.824 ns | met (own clock check) |
| SRAM clock lead | 0.92 to 3.37 ns | 1.350 to 1.739 ns | met (own clock check) |
| Port registers' arrival | 2.70 to 2.85 ns, every mode | 2.721 to 2.824 ns, all 92 inside (run 25: 2.703 to 2.827) | met (own clock check) |
| Logic cells | at most 156,000 | 78,009 (cell area 1,440,853 um2 with the diodes, run 25: 1,425,122) | met (signoff size) |
| Spare cells | a group in every region, every register within 300 um | 1,242 cells in 54 groups, 268.1 um | met (own floorplan check) |
| Global-route overflow, router violations | none | 0 and 0 | met |
| DRC (main rules) | clean | 3 of 3 items, no marker | met (signoff drc) |
| LVS, antennas, equivalence, structure, crossings | clean | lvs 10 of 10, antenna, equiv, structure, crossings 12 of 12 | met |
| Antennas across the SRAM edges, in the GDS | ratio at most 200 (220 may stand) | no marker on the final GDS (1,955 s) | met (own strict antenna check); sign-off's check cannot see them |
| A diode beside every SRAM input and every gate that an SRAM drives | within 50 um | 3,720 pins, none without (2,258 diodes) | met (own macro diode check) |
| Extra DRC rules (own run) | clean | every deck ended without a marker: LU.c1 in tiles of 300 um (605 s), M2 flat, the rest deep | met (`runs/30_signoff.rst`, section 6) |
| Static IR drop | 1.6% | 0.570% | met (signoff ir) |
| Drop and current density at 1.25 times peak | 24 mV, 70% of the LEF limit | VDD 8.54 mV, VSS 6.52 mV; 0.95 of it (Metal1 rails) | met (own check) |
| BIST power and drop | both limits at the higher case | 75.7 mW against 179.4 mW for the workload; at 1.25 times VDD 5.98 mV, Metal1 0.63 | met; the workload binds the grid |
| Hand-off views | equal to the committed `views/` | 12 of 12 | met (signoff rebuilt) |
| Power, peak workload window | | 179.4 mW (run 25: 178.9 mW) at the typical corner | measured |

The block is one flat level, so sign-off's timing is already flat, with the SRAMs by their Liberty views.

The mutants check no longer turns on mutant 7. Sign-off sets that mutant aside only when a proof ends
within 22 s of processor time, which it did not in every earlier run. Since `ref_ready` follows the core
reset, the bench catches mutant 12, so a run in which the proof is cut off still counts 26 of 30, at the
bar (`tb/README.rst`, section 8).

## Changes from release 1.1

- Antenna diodes across the SRAM edges: an `sg13g2_antennanp` within 50 um of every SRAM input not held by
  a tie cell within that reach, and of every gate that an SRAM output drives, added before global routing
  and after each repair (`flow/macro_diodes.tcl`). The ECO removes the SRAMs' pin-edge blockages, which
  serve global placement only, and places a missing diode at the nearest free sites. Run 30 holds 2,258
  such diodes. `make check-macro-diodes` checks the final database, and `make check-antenna-strict` runs
  the kit's antenna deck on the final GDS with a diode counted only from the metal that joins it. Both
  are in `make checks`, and their failures on bad input are in the test command (`runs/30_signoff.rst`,
  section 1).
- North port (d3ae4b4): a READ or READ_STATUS discarded on the edge that drops `ref_ready` for BIST sets
  `readback_overflow` and clears nothing, and an underrun, a rule-R2 sample or a reference overflow on
  that edge sets its status bit. `ref_ready` is reset by the synchronized core reset and rises on the
  third edge after the release of `rst_n`, so `rst_n` reaches only the two flops of the reset
  synchronizer. The bench places transfers on that edge by timed MBIST starts, and the reset X-check has
  a run with the release 1.1 ns late at the reset synchronizer; each new test fails on the RTL before
  d3ae4b4 (`tb/README.rst`, section 9).
- Documents: the interface and the integration notes close the outcomes that they had left open (unused
  word bits, the answer bound, MBIST register reads around `rst_n`, `trst_n` and `test_mode`, rule R2's
  span and outcome, the last answer before BIST).
- Spare cells: a tile whose registers are beyond the reach of every group gets a group at their centre
  (54 groups against 52).
- Cost against release 1.1 (run 30 against run 25): 15,731 um2 of cell area (1.1%), of which the diodes
  take about 12,290 um2, and 0.5 mW of the workload's power. Setup gained 32 ps, and hold is unchanged.

## Changes from release 1.0

- Spare cells for metal-only changes: 52 groups of 23 cells (inverters, NAND2, NOR2, AOI21, OAI21, MUX2,
  XOR2, XNOR2, two buffers, ties and two scan flops with reset) in every 250 um tile of each clock region
  and beside the north, west and east port registers and the TAP (`doc/specification.rst`, section 13).
  The floorplan check fails on a region without a group and on a register more than 300 um from one.
- Port registers: the tree aims them 0.05 ns late, and the ECO sizes their stages on the routed arrivals,
  adds a stage where sizing falls short, and aims 0.02 ns inside each end of the window. The clock check
  fails on a port register outside 2.70 to 2.85 ns.
- BIST power: the bench's march window is found from a trace, and sign-off's power and ir run on it
  (`make bist-ir`, run by `make signoff`).
- Hand-off views in `views/`, compared with each run's by sign-off. The GDS is written with fixed dates,
  and the SPEF copies get a fixed date line, so their sha256 repeats (shown by runs 24 and 25).
- The integration notes' outline, pin and tap tables are read back from the final database by sign-off.
- `scripts/drc_extra_groups.sh` runs the kit's extra-rule deck group by group with times, in deep, flat or
  tiled mode.
- Cost against release 1.0: 18,852 um2 of cell area (1.3%), 1.0 mW of the workload's power; setup
  gained 57 ps, hold is unchanged.

## Open items

- Antennas across the SRAM edges: sign-off's antenna check runs the router's check, which reads an SRAM
  by the antenna values of its LEF and counts any diffusion on a net as protection. The row
  `antenna_strict` in `signoff/pending` gives the reason, and `make check-antenna-strict` stands in
  (no marker on run 30's GDS).
- The LEF abstract carries no antenna values on its pins, so the chip's router cannot see the gates
  behind the block's inputs. The integration notes ask the chip for a diode beside each input pin
  (`doc/integration.rst`, section 13).
- Extra DRC rules: on run 30's GDS every deck of the kit's extra rules ended without a marker. LU.c1
  ends only in KLayout's tiled mode (tiles of 300 um, borders of 20 um against the rule's 6 um), which
  `make check-drc-tiled-planted` shows to flag the same ties as flat mode. Sign-off leaves the extra
  rules out.
- Mutant 7 stays set aside only when sign-off's proof ends within its limit of 22 s of processor time,
  which it did not in runs 23, 26 and 27. Its verdict no longer decides the check: with the bench catching
  mutant 12, a cut-off proof leaves 26 of 30, at the bar. Survivors 9, 17, 18, 95 and 102 have no
  stimulus within the specification that shows them (`tb/README.rst`, section 8).
- Clock-pin slew: 149.4 ps against the limit of 150 ps in run 30 (119.1 ps in run 25).
- Drop and density at 1.25 times peak: the Metal1 rails reach 0.95 of 70% of the LEF limit in run 30.
- SRAM power in BIST is an estimate: sign-off counts 1.90 mW a bank where the Liberty energies of the
  counted accesses give 4.11 mW (`runs/22_bist_power.rst`).
- KLayout's plain SPICE reader rejects the kit's SRAM CDL, which the hand-off SPICE netlist includes;
  sign-off's lvs check reads it.
- The flow's final timing report lists 29 drivers over the fanout limit of 8, counting antenna diodes as
  loads (four SRAM clock buffers, and buffers and registers that drive SRAM inputs). The final stage's own fanout
  check, which leaves the diodes out, finds none, and sign-off's electrical check passes 37 of 37.

## Hand-off views

`views/` holds the release's views as the flow wrote them (`views/README.rst`): LEF abstract, Liberty at
the slow and fast corners, a stand-alone SDC per mode, the final and LVS netlists, and the size and
sha256 of the GDS and SPEF. `make signoff` writes the full set, with the GDS, SPEF and the maps of drop
and current density, into `build/flow/results/ihp-sg13g2/echo_canceller/base/handoff`, and `make views`
copies the committed part. `doc/integration.rst` gives pins, taps, clocks, budgets, modes, test, spare
cells and the views.

## Building and testing

The test command is `make ci`. It runs the sign-off command on the lock, the design, the bench and
coverage; the flow from synthesis through global placement with its strict checks; `signoff run --early`
on the placed database; and the project's own checks (reference model, floorplan and scan targets, scan
shift, reset X-check, and the failure demonstrations of the own checks). `.ci/run` installs what CI needs
and calls it; at 0293ec5, on a clean checkout with an empty `HOME` and beside the release check, it
passed 20 of 20 steps in 966 s (`runs/30_signoff.rst`, section 5). The test command leaves out sign-off's mutants check,
which took 408 s alone with three jobs at b5e930d; `make check-mutants` runs it alone with one job,
and `make signoff` runs it with every other check.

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

