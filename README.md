# Okabena-EC echo canceller

`echo_canceller` is the four-channel, dual-stage adaptive echo canceller of the full-duplex cable node,
built flat in IHP SG13G2 at 138.24 MHz. Four complex MAC lanes cover 256 linear taps per channel, a
third- and fifth-order memory polynomial models the line driver's residual, and both stages adapt by
delayed LMS on one quantized error. Configuration and tap read-back travel in-band on the reference
stream. Ten two-port SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist) hold taps, reference history, coefficients
and basis terms; the block has full scan, clock gating, memory BIST and an IEEE 1149.1 TAP.

![routed layout, run 09](runs/09_routed.png)

The design is **not signed off**. The whole `signoff run` on the routed database of run 09 (RTL of
commit 25c3d46, flow stages of commit 96c3be9) ends `SIGNOFF FAIL`: 26 checks pass, slack and
electrical fail, mutants stay open. Every miss stands in `signoff/pending` with its figure. The table
gives each target against the latest measured result, with the run behind it (runs are recorded in
`runs/`).

**RTL freeze** is declared at the RTL of commit 25c3d46: scan netlist 80,506 standard cells of
1,219,614 um2, macros 962,666 um2, core 2,462.4 x 1,640.5 um and die 2,467.2 x 1,648.1 um (54.0% at
3:2). From here an RTL change needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 256 cycles per sample per channel | 256 | run 09 signoff bench, 25c3d46 |
| Receive-to-output latency | at most 4 cycles | 4 in every run | run 09 signoff bench |
| Bench runs on the RTL, gate-level runs | all pass | 15 of 15, 22 of 22 | run 09 signoff bench, gatesim |
| Line and branch coverage | 90% | 99.87% lines, 99.44% branches | signoff coverage, a8e41f1 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 24 of 30 (open), 17 of 20 | run 09 signoff mutants (25 of 30 and 18 of 20 at a8e41f1) |
| Core clock 7.233 ns, every mode, slow corner | setup slack >= 0 | -0.463 ns, 20 endpoints (open); output setup -0.178 ns (open) | run 09 signoff slack |
| Hold, every mode and corner | >= 0 | +0.032 ns | run 09 signoff slack |
| Slew, capacitance, fanout | Liberty and SDC limits | 16 slew and 7 capacitance misses (open), fanout met | run 09 signoff electrical |
| Insertion delay, every mode | at most 3.0 ns | 3.322 ns routed (open); 2.934 ns at placement (run 05) | run 09, own clock check |
| SRAM clock lead | 0.9 to 1.1 ns | 0.732 to 1.027 ns routed, 22 of 40 outside (open) | run 09, own clock check |
| Port registers' arrival | 2.70 to 2.85 ns | 2.649 to 2.972 ns routed, 39 of 92 outside (open) | run 09, own clock check |
| Port registers near the mean | signoff clocks | 32 of 32 items | run 09 signoff clocks |
| Outline | 3:2, 54% of scan netlist and macros | 2,467.2 x 1,648.1 um die, 54.0% | run 03, floorplan check |
| Logic cells | about 32,000 planned | 78,170 (open) | run 03, 25c3d46 |
| Global-route overflow, router violations | none | 0 and 0 | run 09 |
| DRC, LVS, antennas, routing | clean | pass (DRC main rules; extra rules left out) | run 09 signoff |
| Static IR drop | 1.6% | 0.59% | run 07 signoff ir (run 09 passes) |
| Drop and current density at 1.25 times peak | 2% and 70% of the LEF limit | 8.82 mV of 24 mV; 0.78 of the limit (Metal1) | run 09, own IR check |
| Power, workload | | 153.2 mW, typical corner | run 09 signoff power |

The block is one flat level, so its timing is already flat: sign-off times the whole layout with the
SRAMs by their Liberty views, and there is no lower level to merge.

The kit's extra DRC rules are left out of the sign-off configuration (`[decks] extra_rules = false`),
as a release run of a block over 10,000 cells leaves them out. They passed, with the main rules, in
run 07 on the database of run 06, where one of their groups alone ran for 2 h 40 min.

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
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run` and the own checks |

Every result is rebuilt from committed files; `build/` holds no source.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD, Yosys with its built-in `read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
Verilator, Icarus Verilog and the IHP SG13G2 kit in `$PDK_ROOT`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file; `LANES` in `ec_pkg` |
| `model/`, `tb/`, `tests/` | reference model, self-checking bench, generated bench inputs and own test inputs |
| `constraints/` | one SDC for the modes `func`, `shift`, `capture`, `bist` |
| `flow/` | flow settings and the project's Tcl stages |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | table of runs and a record of each deciding run |

## Open items

Each miss stands in `signoff/pending` with its figure.

- Timing (run 09, sign-off): setup -0.463 ns at the slow corner in 20 endpoints (lane sums into the error
  former, lane update paths), output setup -0.178 ns at 5 east ports. Both follow from the routed clock
  tree below.
- Clock tree (run 09, own check): the routed tree reaches 3.322 ns against the 3.0 ns cap, flops spread
  over 1.03 ns, 22 SRAM clock pins and 39 port registers outside their windows. The tree is tuned on
  placement estimates, and clock nets that cross an SRAM column are routed round the banks. A region-tap
  tree tuned on global-route arrivals was tried and abandoned (run 08); routing the clock on Metal4 and
  Metal5 did not help (run 09).
- Electrical (run 09, sign-off): 16 slew misses at SRAM address pins of lane 0 and one driver, 7
  capacitance misses.
- One `make signoff` from a clean checkout has not yet been run as a single command: run 09 joined the
  synthesis and placement of run 03 to the later stages of commit 96c3be9 on the same RTL.
- Size: 78,170 logic cells, 2.4 times the plan's estimate and above the 64,000 of the limits; LANES = 4
  is the nearer of 4 and 5.
- Mutants: 24 of 30 in run 09; five survivors are worked through in `tb/README.rst`, and survivor 29
  (`ec_residual`, `request_pending`) is not yet worked through or tested.
