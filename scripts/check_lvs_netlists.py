#!/usr/bin/env python3
# ==============================================================================
# check_lvs_netlists.py: form of the LVS source netlists
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

SUPPLIES = ("VDD", "VSS")


class Unusable(Exception):
    """An input that is missing or cannot be read"""


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unusable(f"cannot read {path}: {error.strerror}")


def expand(name, bits):
    """Bit names of a port, the way the layout labels a bus (out_q[3])"""
    if bits is None:
        return [name]
    high, low = bits
    return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------

DECLARATION = re.compile(r"(input|output|inout|wire|supply0|supply1)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)", re.S)
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\.\s*(\\\S+|[A-Za-z_][\w$]*)\s*\(([^()]*)\)")


def read_verilog(path):
    """Modules with their ports, bit names of the ports and instances"""
    text = re.sub(r"//[^\n]*", "", read_text(path))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
        if not statement:
            continue
        header = re.fullmatch(r"module\s+(\S+)\s*(?:\((.*)\))?", statement, re.S)
        declaration = DECLARATION.fullmatch(statement)
        instance = INSTANCE.fullmatch(statement)
        if header:
            ports = [port.strip() for port in (header.group(2) or "").split(",") if port.strip()]
            module = {"ports": ports, "bits": {}, "instances": [], "assigns": []}
            modules[header.group(1)] = module
        elif module is None:
            raise Unusable(f"{path}: statement outside a module: {statement[:80]}")
        elif re.match(r"assign\b", statement):
            module["assigns"].append(" ".join(statement.split()))
        elif declaration:
            kind, high, low, names = declaration.groups()
            bits = None if high is None else (int(high), int(low))
            for name in (name.strip() for name in names.split(",")):
                if kind in ("input", "output", "inout"):
                    module["bits"][name] = expand(name, bits)
        elif instance:
            cell, name, body = instance.groups()
            nets = set()
            for _, expression in CONNECTION.findall(body):
                for net in expression.strip().strip("{}").split(","):
                    nets.add(net.strip())
            module["instances"].append((name.strip(), cell, nets))
        else:
            raise Unusable(f"{path}: unparsed statement: {statement[:80]}")
    if not modules:
        raise Unusable(f"{path}: no module")
    return modules


# ------------------------------------------------------------------------------
# SPICE
# ------------------------------------------------------------------------------

def read_spice(path):
    """Subcircuits with their pins and instances, and the included files"""
    lines = []
    for line in read_text(path).splitlines()[1:]:
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        elif line.strip() and not line.startswith("*"):
            lines.append(line)
    includes = []
    circuits = {}
    circuit = None
    for line in lines:
        words = line.split()
        keyword = words[0].lower()
        if keyword in (".include", ".inc"):
            include = Path(line.split(None, 1)[1].strip().strip("'\""))
            includes.append(include if include.is_absolute() else Path(path).parent / include)
        elif keyword == ".subckt":
            circuit = {"pins": words[2:], "instances": []}
            circuits[words[1]] = circuit
        elif keyword == ".ends":
            circuit = None
        elif keyword.startswith("x") and circuit is not None:
            nodes = [word for word in words[1:] if word != "/" and "=" not in word]
            circuit["instances"].append((words[0], nodes[-1], set(nodes[:-1])))
        else:
            raise Unusable(f"{path}: unparsed line: {line[:80]}")
    if not circuits:
        raise Unusable(f"{path}: no subcircuit")
    return circuits, includes


# ------------------------------------------------------------------------------
# Layout pin labels
# ------------------------------------------------------------------------------

def gds_labels(path):
    try:
        import klayout.db as db
    except ImportError:
        raise Unusable("the klayout Python module is not installed: run with $PYTHON_EXE")
    if not Path(path).is_file():
        raise Unusable(f"no layout {path}")
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    labels = set()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    return labels


def file_labels(path):
    return {line.strip() for line in read_text(path).splitlines() if line.strip() and not line.startswith("#")}


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def result(self, name, faults, detail):
        if faults:
            self.failed += 1
            shown = "; ".join(faults[:8]) + (f"; and {len(faults) - 8} more" if len(faults) > 8 else "")
            print(f"FAIL {name}: {shown}")
        else:
            self.passed += 1
            print(f"PASS {name}: {detail}")


def missing_supplies(kind, name, nets):
    absent = [supply for supply in SUPPLIES if supply not in nets]
    return [f"{kind} {name} has no {' or '.join(absent)}"] if absent else []


def check_verilog(report, path, top, labels):
    modules = read_verilog(path)
    if top not in modules:
        raise Unusable(f"{path}: no module {top}")
    assigns = [f"{name}: {line}" for name, module in modules.items() for line in module["assigns"]]
    report.result("verilog_assign", assigns, "no assign")

    faults = []
    instances = 0
    for name, module in modules.items():
        faults += missing_supplies("module", name, module["ports"])
        for instance, cell, nets in module["instances"]:
            faults += missing_supplies(f"instance {cell}", instance, nets)
            instances += 1
    report.result("verilog_supplies", faults,
                  f"VDD and VSS on {len(modules)} module(s) and {instances} instances")

    bits = [bit for port in modules[top]["ports"] for bit in modules[top]["bits"].get(port, [port])]
    unlabelled = [bit for bit in bits if bit not in labels]
    report.result("verilog_labels", [f"port {bit} has no pin label" for bit in unlabelled],
                  f"{len(bits)} ports of {top}, each with its pin label")


def check_spice(report, path, top, labels):
    circuits, includes = read_spice(path)
    if top not in circuits:
        raise Unusable(f"{path}: no subcircuit {top}")
    report.result("spice_includes", [f".include {include} is missing" for include in includes if not include.is_file()]
                  + ([] if includes else ["no .include of the kit's netlists"]),
                  f"{len(includes)} kit netlists included by path")

    faults = []
    instances = 0
    for name, circuit in circuits.items():
        faults += missing_supplies("subcircuit", name, circuit["pins"])
        for instance, cell, nets in circuit["instances"]:
            faults += missing_supplies(f"instance {cell}", instance, nets)
            instances += 1
    report.result("spice_supplies", faults,
                  f"VDD and VSS on {len(circuits)} subcircuit(s) and {instances} instances")

    # A port that reaches no instance was merged into another, which LVS
    # reports as a short in the layout
    pins = circuits[top]["pins"]
    connected = set().union(*(nets for _, _, nets in circuits[top]["instances"]))
    faults = [f"pin {pin} has no pin label" for pin in pins if pin not in labels]
    faults += [f"pin {pin} reaches no instance" for pin in pins if pin not in connected]
    report.result("spice_pins", faults, f"{len(pins)} pins of {top}, each labelled and connected")


def main():
    parser = argparse.ArgumentParser(
        description="Check the form of the LVS source netlists: no assign in the Verilog, VDD and VSS on "
                    "every module, subcircuit and instance, the kit's netlists included by existing paths, "
                    "and a layout pin label for every top-level port, buses spelled as the layout spells "
                    "them (out_q[3]). The netlists are not compared with the layout: that is the LVS of "
                    "sign-off, which this check does not replace. Exits 1 on any fault, or when an input "
                    "cannot be read.")
    parser.add_argument("--verilog", required=True, help="Verilog netlist with supply pins")
    parser.add_argument("--spice", required=True, help="SPICE (CDL) netlist")
    labels = parser.add_mutually_exclusive_group(required=True)
    labels.add_argument("--gds", help="layout whose top cell holds the pin labels (needs the klayout module)")
    labels.add_argument("--labels", help="text file with one pin label a line, in place of a layout")
    parser.add_argument("--top", default="echo_canceller", help="top module and subcircuit")
    args = parser.parse_args()

    report = Report()
    try:
        names = gds_labels(args.gds) if args.gds else file_labels(args.labels)
        print(f"Labels: {len(names)} in {args.gds or args.labels}")
        check_verilog(report, args.verilog, args.top, names)
        check_spice(report, args.spice, args.top, names)
    except Unusable as error:
        print(f"FAIL input: {error}")
        return 1
    print(f"LVS netlist check: {report.passed} of {report.passed + report.failed} checks pass")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
