# Okabena-EC echo canceller

`echo_canceller` is the four-channel, dual-stage adaptive echo canceller of the full-duplex cable node,
built flat in IHP SG13G2 at 138.24 MHz. Four complex MAC lanes cover 256 linear taps per channel, a
third- and fifth-order memory polynomial models the line driver's residual, and both stages adapt by
delayed LMS on one quantized error. Configuration and tap read-back travel in-band on the reference
stream. Ten two-port SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist) hold taps, reference history, coefficients
and basis terms; the block has full scan, clock gating, memory BIST and an IEEE 1149.1 TAP.

![routed layout, run 13](runs/13_routed.png)

The design is **not signed off**. Run 13 rebuilt the layout with `make signoff` at commit 6a8195c (its synthesis and placement stages had
the same content keys as those of run 11, which started from an empty build folder, and were kept) and
ran the whole `signoff run --record`: `SIGNOFF FAIL`, 26 checks pass, clocks failed on the `tck` pin
slew at the typical corner (a row that `signoff/pending` gained after the run), and slack and electrical
stay open. Every miss stands in `signoff/pending` with its
figure. The table gives each target against the latest measured result, with the run behind it (runs
are recorded in `runs/`). Run 10 showed the whole sequence from an empty build folder: one `make
signoff` at commit b509f61 reached GDS, the hand-off views, a complete sign-off report in every mode and
the own checks in 99.6 minutes.

**RTL freeze** was declared at the RTL of commit 25c3d46: scan netlist 80,506 standard cells of
1,219,614 um2, macros 962,666 um2, core 2,462.4 x 1,640.5 um and die 2,467.2 x 1,648.1 um (54.0% at
3:2). One change has been made since, with its reason from a failing test: commit 04287a5 keeps a
channel that breaks rule R2 from taking sweep cycles from the others, after the violations run's
full-rate floods failed on the frozen RTL (tb/README.rst, section 8). It adds 36 flops, and the
outline that 54% gives grew to a core of 2,464.8 x 1,644.3 um and a die of 2,469.6 x 1,651.9 um (scan
netlist 1,222,766 um2, 53.9% at global placement, run 13).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 256 cycles per sample per channel | 256 | run 13 signoff bench, 6a8195c |
| Receive-to-output latency | at most 4 cycles | 4 in every run | run 13 signoff bench |
| Bench runs on the RTL, gate-level runs | all pass | 16 of 16, 24 of 24 | run 13 signoff bench, gatesim |
| Line and branch coverage | 90% | 99.94% lines, 99.45% branches | run 13 signoff coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 | run 13 signoff mutants |
| Core clock 7.233 ns, every mode, slow corner | setup slack >= 0 | -0.137 ns at 1 endpoint (open) | run 13 signoff slack |
| Port budgets | output and input setup >= 0 | output -0.037 ns at out_q[3] (open); inputs met | run 13 signoff slack |
| Hold, every mode and corner | >= 0 | +0.031 ns | run 13 signoff slack |
| Slew, capacitance, fanout | Liberty and SDC limits | 2 slew and 9 capacitance misses (open), fanout met | run 13 signoff electrical |
| Equivalence, final netlist to synthesis | proved | pass | run 13 signoff equiv |
| Insertion delay, every mode | at most 3.0 ns | 2.887 ns routed, flops 2.425 to 2.887 ns | run 13, own clock check |
| SRAM clock lead | 0.9 to 1.1 ns | 0.811 to 1.079 ns routed, 10 of 40 outside (open) | run 13, own clock check |
| Port registers' arrival | 2.70 to 2.85 ns | 2.703 to 2.800 ns routed, all 92 inside | run 13, own clock check |
| Port registers near the mean | signoff clocks | port skew 0.211 ns; `tck` pin slew 167.5 ps at typical against 150 (open) | run 13 signoff clocks |
| Outline | 3:2, 54% of scan netlist and macros | 2,469.6 x 1,651.9 um die, 53.9% | run 13, floorplan check |
| Logic cells | about 32,000 planned | 78,311 (open) | run 13 signoff size |
| Global-route overflow, router violations | none | 0 and 0 | run 13 |
| DRC, LVS, antennas, routing | clean | pass (DRC main rules; extra rules left out) | run 13 signoff |
| Static IR drop | 1.6% | 0.54% | run 13 signoff ir |
| Drop and current density at 1.25 times peak | 2% and 70% of the LEF limit | 8.03 mV of 24 mV; 0.84 of the limit (Metal1) | run 13, own IR check |
| Power, workload | | 152.9 mW, typical corner | run 13 signoff power |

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
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `LANES` in `ec_pkg` |
| `model/`, `tb/`, `tests/` | reference model, self-checking bench, generated bench inputs and own test inputs |
| `constraints/` | one SDC for the modes `func`, `shift`, `capture`, `bist` |
| `flow/` | flow settings and the project's Tcl stages |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | table of runs and a record of each deciding run |

## Open items

Each miss stands in `signoff/pending` with its figure.

- Timing (run 13, sign-off): setup -0.137 ns at the slow corner at one lane multiply endpoint
  (`gen_lane[0].u_lane.imaginary_i_high[2]` to `imaginary_high[21]`), output setup -0.037 ns at `out_q[3]`.
  Runs 11 to 13 took setup from -0.750 ns in 44 endpoints (run 10) by moving late clock leaves to earlier
  nets behind the same clock gate, repairing setup with the scan enable low, and trimming the port stages
  and skewing failing captures in the ECO.
- Electrical (run 13, sign-off): 2 slew misses at standard-cell inputs and 9 capacitance misses at repair
  buffers and long-net drivers. The ECO's resizer sizes the buffers that it adds without wires
  (EST-0027), and a second round on the extracted database made timing worse (run 11), so the stage runs
  one round.
- Clocks (run 13, sign-off): the `tck` register pins of the TAP reach 167.5 ps of slew at the typical
  corner against 150 ps. Run 10 passed; the cause is not yet read.
- Clock tree (run 13, own check): insertion 2.887 ns meets the 3.0 ns cap and every port register lies in
  its window, but 10 of the 40 SRAM clock pins lead the flop mean by 0.811 to 0.9 ns.
- The flow's own report after the ECO reads -1.279 ns on paths from `test_mode`, which the flow leaves
  free and every sign-off mode holds constant; sign-off does not see them.
- Size: 78,311 logic cells, 2.4 times the plan's estimate and above the 64,000 of the limits; LANES = 4
  is the nearer of 4 and 5.
- The extra DRC rules were last run, and passed, in run 07 on the database of run 06.
