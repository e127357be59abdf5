#!/usr/bin/env python3
# ==============================================================================
# bist_window.py: march window of the bench's bist run
# ==============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
THREADS = 3
MARCH_CYCLES = 5120
BANKS = 10

# Enable pins of both BIST ports on every bank's macro, and its clock
PORTS = ("A_BIST_MEN", "B_BIST_MEN")
CLOCK = "A_CLK"

# The kit's clock gate model needs its timing checks to drive its delayed
# inputs, which Verilator leaves out, so the gate is written here.
CLOCK_GATE = """
module sg13g2_slgcp_1(CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enabled;
  always_latch if (!CLK) enabled = GATE | SCE;
  assign GCLK = CLK & enabled;
endmodule
"""


class Unusable(Exception):
    """A run or trace that gives no window"""


def fail(message):
    raise Unusable(message)


def run(log, command, cwd=None, minutes=30):
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=60 * minutes)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{command[0]} did not run ({error}), see {log}")
    if done.returncode != 0:
        fail(f"{command[0]} exited with {done.returncode}, see {log}")


# ------------------------------------------------------------------------------
# Bench build and run with a trace of the BIST port enables
# ------------------------------------------------------------------------------

def simulate(test, out):
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    if f"+test={test}" not in bench["plusargs"]:
        fail(f"+test={test} is not a run of the bench in design.json")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [kit / f"{macro}.v" for macro in design["macros"]] + [kit / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    sources = [ROOT / name for name in design["files"] + bench["files"]] + models
    for path in sources:
        if not path.is_file():
            fail(f"{path} is missing")
    if shutil.which("verilator") is None:
        fail("verilator is not installed")

    # Sign-off runs the bench with the first clock's period added last, so the
    # trace must be taken at that period to give its times.
    period_ns = design["clocks"][0]["period_ns"]
    trace = out / "bist.vcd"

    # A second top opens the trace, and the configuration keeps it to the
    # macros' ports, so the bench and the RTL are compiled as they stand.
    top = out / "bist_trace.sv"
    top.write_text(f"module bist_trace;\n  initial begin\n    $dumpfile(\"{trace}\");\n"
                   f"    $dumpvars(0, {bench['top']});\n  end\nendmodule\n" + CLOCK_GATE)
    scopes = out / "bist_trace.vlt"
    scopes.write_text("`verilator_config\ntracing_off -scope \"*\"\n"
                      f"tracing_on -scope \"{bench['top']}.dut.*.u_sram\" -levels 1\n")

    # Compiled as sign-off compiles the bench: 1ns/1ps unless design.json
    # gives a timescale, with the bench's defines
    defines = bench.get("defines") or []
    if isinstance(defines, dict):
        defines = [name if value is None else f"{name}={value}" for name, value in defines.items()]
    defines = [f"+define+{entry}" for entry in defines]
    build = out / "obj"
    run(out / "verilator.log", [
        "verilator", "--binary", "--timing", "--trace", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint",
        "-Wno-style", "-Wno-MULTITOP", "--timescale", bench.get("timescale") or "1ns/1ps"] + defines + [
        "--Mdir", str(build), "-o", "bench", str(scopes)] + [str(path) for path in sources] + [str(top)])
    log = out / f"{test}.log"
    run(log, [str(build / "bench"), f"+test={test}", f"+period_ns={period_ns}"], cwd=ROOT)
    lines = log.read_text().splitlines()
    if not any(line.strip() == "BENCH PASS" for line in lines):
        fail(f"the bench's {test} run did not pass, see {log}")
    if not trace.is_file():
        fail(f"no trace was written to {trace}")
    return trace, period_ns, lines


# ------------------------------------------------------------------------------
# Trace: times at which each enable rises and falls
# ------------------------------------------------------------------------------

def read_trace(trace):
    """Each traced enable by bank, with its (rise, fall) intervals in ns"""
    names = {}
    scope = []
    scale_ns = None
    time = 0
    value = {}
    intervals = {}
    text = trace.read_text()
    header, _, body = text.partition("$enddefinitions")
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not match:
        fail(f"no timescale in {trace}")
    scale_ns = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
    for line in header.splitlines():
        words = line.split()
        if words[:2] == ["$scope", "module"]:
            scope.append(words[2])
        elif words[:1] == ["$upscope"]:
            scope.pop()
        elif words[:1] == ["$var"] and words[4] in PORTS + (CLOCK,) and scope[-1:] == ["u_sram"]:
            names.setdefault(words[3], []).append((".".join(scope[:-1]), words[4]))
    if not any(pin[1] in PORTS for pins in names.values() for pin in pins):
        fail(f"{trace} holds no BIST enable of a macro")
    for code, pins in names.items():
        for pin in pins:
            intervals[pin] = []
        value[code] = "0"

    rising = {}
    for line in body.splitlines()[1:]:
        if not line:
            continue
        if line[0] == "#":
            time = round(int(line[1:]) * scale_ns, 6)
        elif line[0] in "01xz" and line[1:] in names:
            code, level = line[1:], line[0]
            if level == "1" and value[code] != "1":
                rising[code] = time
            elif level != "1" and value[code] == "1":
                for pin in names[code]:
                    intervals[pin].append((rising[code], time))
            value[code] = level
    return intervals


# ------------------------------------------------------------------------------
# Window
# ------------------------------------------------------------------------------

# A full run enables port A of every bank for half the march and then port B
# for the other half, in one unbroken stretch. Runs that a reset or a TAP
# reset cut short are shorter and are left out.
def clock_period(intervals):
    """Period of the macros' clock in the trace, which the simulator's
    resolution may round away from the configured one"""
    pin = next((key for key in sorted(intervals) if key[1] == CLOCK), None)
    if pin is None or len(intervals[pin]) < 100:
        fail(f"the trace holds too few edges of {CLOCK}")
    rises = [start for start, _ in intervals[pin]]
    periods = sorted(later - earlier for earlier, later in zip(rises, rises[1:]))
    return periods[len(periods) // 2]


def march_window(intervals, period_ns):
    banks = sorted({bank for bank, pin in intervals if pin in PORTS})
    if len(banks) != BANKS:
        fail(f"the trace holds the BIST enables of {len(banks)} banks, not {BANKS}")
    half = MARCH_CYCLES // 2 * period_ns
    tolerance = period_ns / 4
    runs = []
    for start, end in intervals[(banks[0], "A_BIST_MEN")]:
        if abs(end - start - half) > tolerance:
            continue
        second = [entry for entry in intervals[(banks[0], "B_BIST_MEN")] if abs(entry[0] - end) < tolerance]
        if second and abs(second[0][1] - second[0][0] - half) <= tolerance:
            runs.append((start, second[0][1]))
    if not runs:
        fail(f"no full march of {MARCH_CYCLES} cycles, port A and then port B, on {banks[0]}")

    # Every bank must run both ports over exactly those times
    for start, end in runs:
        for bank in banks:
            for port, (low, high) in zip(PORTS, ((start, start + half), (start + half, end))):
                if not any(abs(a - low) < tolerance and abs(b - high) < tolerance for a, b in intervals[(bank, port)]):
                    fail(f"{bank} does not enable {port} from {low:.3f} to {high:.3f} ns")
    return banks, runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--test", default="bist", help="the bench run to trace")
    parser.add_argument("--out", default=str(ROOT / "build/bist_power/window"))
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    try:
        trace, configured_ns, lines = simulate(arguments.test, out)
        intervals = read_trace(trace)
        period_ns = clock_period(intervals)
        banks, runs = march_window(intervals, period_ns)
    except Unusable as error:
        print(f"BIST WINDOW FAIL: {error}")
        return 1

    start, end = runs[0]
    for line in lines:
        if line.startswith("INFO BIST"):
            print(f"Bench     {line}")
    print(f"Trace     {trace}, +test={arguments.test} +period_ns={configured_ns}, simulated period {period_ns:.3f} ns")
    print(f"Banks     {len(banks)}, each with port A and then port B enabled in every march")
    for number, (low, high) in enumerate(runs, start=1):
        print(f"March {number}   {low:.3f} to {high:.3f} ns, {(high - low) / period_ns:.0f} cycles")

    # Sign-off's power table for the march, named through -D power_table
    (out / "power.toml").write_text(
        f"# Power table of the first full march of +test={arguments.test}, written by scripts/bist_window.py\n"
        f"[power]\nworkload = \"test={arguments.test}\"\nmode     = \"bist\"\n"
        f"from_ns  = {start:.3f}\nto_ns    = {end:.3f}\n")
    print(f"Window    {start:.3f} to {end:.3f} ns (first full march), in {out / 'power.toml'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
