#!/usr/bin/env python3
"""Gate-level test of a reset read as data whose fall reaches its loads on either side of a clock edge.

The module is synthesized by the flow's own script, so this runs through make, which sets the flow's variables.
"""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys

CASES = {
    "ahb": {
        "top": "bpu_ahb",
        "port": "core_rst_n",
        "sources": ["rtl/bpu_ahb.sv", "rtl/sync_2ff.sv"],
        "bench": "tests/ahb_reset_split_tb.v",
    },
    "csr": {
        "top": "bpu_csr",
        "port": "fabric_rst_n",
        "sources": ["rtl/bpu_csr.sv", "rtl/sync_2ff.sv", "rtl/bpu_event_counter.sv", "rtl/clock_gate.sv"],
        "bench": "tests/csr_reset_split_tb.v",
        "models": ["tests/icg_model.v"],
    },
}

FLOW_SETTINGS = ["SLOW_LIBS", "MACRO_LIBS", "DFF_LIB", "SYNTH_PERIOD", "SYNTH_DRIVER", "SYNTH_LOAD", "SYNTH_DONT_USE",
                 "SYNTH_EXCLUDE", "TIE_HIGH", "TIE_LOW", "BUFFER_CELL"]

# every assignment up to this many loads, else the single-load splits and a seeded sample
ALL_ASSIGNMENTS_UP_TO = 10
SAMPLED_ASSIGNMENTS = 200
SEED = 7
SHOWN_FAILURES = 12


class Failure(Exception):
    pass


def run(command, log, timeout, env=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"{command[0]} did not run to its end ({error}), see {log}")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}")


def bit_name(bit, copy=None):
    if bit in ("0", "1", "x", "z"):
        return f"1'b{bit}"
    return f"net_{bit}" if copy is None else f"net_{bit}_e{copy}"


def parameter_value(value):
    if isinstance(value, int):
        return str(value)
    if re.fullmatch(r"[01xz]+", value):
        return f"{len(value)}'b{value}"
    return '"' + value + '"'


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


class Netlist:
    """The top module of a Yosys JSON netlist, with the drivers of its nets."""

    def __init__(self, netlist, top, port):
        self.modules = netlist["modules"]
        self.module = self.modules.get(top)
        if self.module is None:
            raise Failure(f"the netlist has no module {top}")
        self.top = top
        self.port = port
        ports = self.module["ports"]
        if port not in ports or ports[port]["direction"] != "input" or len(ports[port]["bits"]) != 1:
            raise Failure(f"{top} has no one-bit input {port}")
        self.split_bit = ports[port]["bits"][0]
        self.cells = self.module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if self.direction(cell, pin) == "output":
                    for bit in bits:
                        self.driver[bit] = name

    def direction(self, cell, pin):
        directions = cell.get("port_directions", {})
        if pin not in directions:
            raise Failure(f"no direction for pin {pin} of cell type {cell['type']}")
        return directions[pin]

    def sequential(self, kind, depth=0):
        if kind.startswith("$"):
            return re.search(r"dff|latch|_SR_", kind, re.I) is not None
        module = self.modules.get(kind)
        if module is None or depth > 8:
            raise Failure(f"no model of cell type {kind} in the netlist")

        # a cell known only by its pins holds state for all the split can tell
        if module.get("attributes", {}).get("blackbox"):
            return True
        return any(self.sequential(cell["type"], depth + 1) for cell in module["cells"].values())

    def driven(self, cell):
        """The first named net on an output of the cell."""
        bits = {bit for pin, pin_bits in cell["connections"].items() if self.direction(cell, pin) == "output"
                for bit in pin_bits}
        names = [name for name, net in sorted(self.module["netnames"].items())
                 if not net.get("hide_name") and bits & set(net["bits"])]
        return names[0] if names else "an unnamed net"

    def instance(self, name, cell, net):
        """A cell instance, with net(pin, bit) naming the net on each bit of each pin."""
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            names = [net(pin, bit) for bit in reversed(bits)]
            pins.append(f".{pin}({names[0] if len(names) == 1 else '{' + ', '.join(names) + '}'})")
        parameters = ", ".join(f".{key}({parameter_value(value)})" for key, value in sorted(cell["parameters"].items()))
        return (f"  {escaped(cell['type'])}{' #(' + parameters + ')' if parameters else ''} {escaped(name)} "
                f"({', '.join(pins)});")

    def write(self, output, loads, wires, lines, output_net):
        """The module as <top>_split, with the split port as wide as there are loads."""
        if not loads:
            raise Failure(f"no load of {self.port} in the netlist of {self.top}")
        ports = self.module["ports"]
        declarations = [f"  input [{len(loads) - 1}:0] {self.port};"]
        assigns = []
        used = {bit for cell in self.cells.values() for bits in cell["connections"].values() for bit in bits}
        used.update(bit for info in ports.values() for bit in info["bits"])
        wires = [f"  wire {bit_name(bit)};" for bit in sorted(bit for bit in used if isinstance(bit, int))
                 if bit != self.split_bit] + wires
        for name, info in ports.items():
            bits = info["bits"]
            if name == self.port:
                continue
            width = f"[{len(bits) - 1}:0] " if len(bits) > 1 else ""
            declarations.append(f"  {info['direction']} {width}{name};")
            for index, bit in enumerate(bits):
                target = f"{name}[{index}]" if len(bits) > 1 else name
                if info["direction"] == "input":
                    assigns.append(f"  assign {bit_name(bit)} = {target};")
                else:
                    assigns.append(f"  assign {target} = {output_net(bit, target)};")
        with open(output, "w") as out:
            out.write(f"// generated by tests/reset_split.py from the netlist of {self.top}, one bit of {self.port} "
                      "a load\n")
            out.write(f"module {self.top}_split ({', '.join(ports)});\n")
            out.write("\n".join(declarations + wires + assigns + lines))
            out.write("\nendmodule\n")


def net_split(netlist, output):
    """Every cell input on the net of the port, and every output port on it, is a load."""
    loads = []
    lines = []

    for name, cell in sorted(netlist.cells.items()):
        def net(pin, bit):
            if bit == netlist.split_bit and netlist.direction(cell, pin) == "input":
                loads.append(f"{cell['type']} {name} pin {pin}, driving {netlist.driven(cell)}")
                return f"{netlist.port}[{len(loads) - 1}]"
            return bit_name(bit)
        lines.append(netlist.instance(name, cell, net))

    def output_net(bit, target):
        if bit == netlist.split_bit:
            loads.append(f"output {target}")
            return f"{netlist.port}[{len(loads) - 1}]"
        return bit_name(bit)

    netlist.write(output, loads, [], lines, output_net)
    return loads


def endpoint_split(netlist, output):
    """Every flop and output port whose value depends on the port is a load, with its own copy of that logic.

    This stands for a fall that passes shared logic and reaches different flops at different times, which the
    net split cannot show when one gate on the net feeds several flops.
    """
    cells = netlist.cells
    split = netlist.split_bit

    # combinational cells that depend on the port
    dependent = set()
    changed = True
    while changed:
        changed = False
        for name, cell in cells.items():
            if name in dependent or netlist.sequential(cell["type"]):
                continue
            for pin, bits in cell["connections"].items():
                if netlist.direction(cell, pin) == "input" and any(
                        bit == split or netlist.driver.get(bit) in dependent for bit in bits):
                    dependent.add(name)
                    changed = True
                    break

    def cone(bits):
        found = set()
        stack = [netlist.driver.get(bit) for bit in bits]
        while stack:
            name = stack.pop()
            if name in dependent and name not in found:
                found.add(name)
                for pin, pin_bits in cells[name]["connections"].items():
                    if netlist.direction(cells[name], pin) == "input":
                        stack.extend(netlist.driver.get(bit) for bit in pin_bits)
        return found

    def reaches(bits):
        return any(bit == split or netlist.driver.get(bit) in dependent for bit in bits)

    loads = []
    lines = []
    wires = []

    def copied(copy):
        """The cone of one load, each cell and net with the load's suffix."""
        for member in sorted(cone_cells[copy]):
            cell = cells[member]

            def net(pin, bit):
                if netlist.direction(cell, pin) == "output":
                    return bit_name(bit, copy)
                if bit == split:
                    return f"{netlist.port}[{copy}]"
                return bit_name(bit, copy) if netlist.driver.get(bit) in dependent else bit_name(bit)
            lines.append(netlist.instance(f"{member}_e{copy}", cell, net))
            for pin, bits in cell["connections"].items():
                if netlist.direction(cell, pin) == "output":
                    wires.extend(f"  wire {bit_name(bit, copy)};" for bit in bits if isinstance(bit, int))

    cone_cells = {}
    for name, cell in sorted(cells.items()):
        if name in dependent:
            continue
        inputs = [bit for pin, bits in cell["connections"].items() if netlist.direction(cell, pin) == "input"
                  for bit in bits]
        if not reaches(inputs):
            lines.append(netlist.instance(name, cell, lambda pin, bit: bit_name(bit)))
            continue
        copy = len(loads)
        loads.append(f"{cell['type']} {name}")
        cone_cells[copy] = cone(inputs)

        def net(pin, bit, copy=copy, cell=cell):
            if netlist.direction(cell, pin) == "output":
                return bit_name(bit)
            if bit == split:
                return f"{netlist.port}[{copy}]"
            return bit_name(bit, copy) if netlist.driver.get(bit) in dependent else bit_name(bit)
        lines.append(netlist.instance(name, cell, net))
        copied(copy)

    def output_net(bit, target):
        if not reaches([bit]):
            return bit_name(bit)
        copy = len(loads)
        loads.append(f"output {target}")
        cone_cells[copy] = cone([bit])
        copied(copy)
        return f"{netlist.port}[{copy}]" if bit == split else bit_name(bit, copy)

    netlist.write(output, loads, wires, lines, output_net)
    return loads


def assignments(loads):
    """Masks with a one for each load that sees the fall before the edge."""
    if loads <= ALL_ASSIGNMENTS_UP_TO:
        return list(range(1 << loads))
    full = (1 << loads) - 1
    masks = [0, full]
    for load in range(loads):
        masks += [1 << load, full ^ (1 << load)]
    sample = random.Random(SEED)
    while len(masks) < 2 * loads + 2 + SAMPLED_ASSIGNMENTS:
        mask = sample.getrandbits(loads)
        if mask not in masks:
            masks.append(mask)
    return masks


def side(mask, loads, early):
    return [load for load in range(len(loads)) if (mask >> load & 1) == early]


def simulate(name, split, netlist, folder, bench, models):
    """One split of one case; returns the number of assignments that fail."""
    os.makedirs(folder, exist_ok=True)
    split_file = os.path.join(folder, f"{netlist.top}_split.v")
    loads = split(netlist, split_file)
    masks = assignments(len(loads))
    digits = (len(loads) + 3) // 4
    with open(os.path.join(folder, "assignments.hex"), "w") as out:
        out.writelines(f"{mask:0{digits}x}\n" for mask in masks)
    with open(os.path.join(folder, "split.vh"), "w") as out:
        out.write(f"`define SPLIT_LOADS {len(loads)}\n`define SPLIT_ASSIGNMENTS {len(masks)}\n")
    print(f"reset-split {name}: {netlist.port} of {netlist.top} has {len(loads)} loads, {len(masks)} assignments")
    for index, load in enumerate(loads):
        print(f"  load {index}: {load}")

    program = os.path.join(folder, "sim")
    run(["iverilog", "-g2012", "-o", program, "-I", folder, *models, split_file, bench],
        os.path.join(folder, "iverilog.log"), 300)
    log = os.path.join(folder, "sim.log")
    run(["vvp", "-n", program, f"+assignments={os.path.join(folder, 'assignments.hex')}"], log, 600)

    # the bench prints one line for each assignment that fails and a closing count
    with open(log) as source:
        text = source.read()
    failed = re.findall(r"^assignment (\d+) mask ([01]+): (.*)$", text, re.M)
    closing = re.search(r"^reset split bench: (\d+) assignments, (\d+) passed$", text, re.M)
    if not closing or int(closing[1]) != len(masks):
        raise Failure(f"the bench did not finish its {len(masks)} assignments, see {log}")
    if len(failed) != len(masks) - int(closing[2]):
        raise Failure(f"the bench counts {closing[2]} passed but reports {len(failed)} failures, see {log}")
    for index, mask, message in failed[:SHOWN_FAILURES]:
        early = side(int(mask, 2), loads, 1)
        late = side(int(mask, 2), loads, 0)
        shown = (f"early [{' '.join(map(str, early))}], the other {len(late)} late" if len(early) <= len(late)
                 else f"late [{' '.join(map(str, late))}], the other {len(early)} early")
        print(f"  assignment {index} fails with loads {shown}: {message}")
    if len(failed) > SHOWN_FAILURES:
        print(f"  and {len(failed) - SHOWN_FAILURES} more assignments fail, see {log}")
    print(f"reset-split {name}: {len(masks) - len(failed)} of {len(masks)} assignments pass")
    return len(failed)


def run_case(name, case, root, work, datdir, yosys):
    folder = os.path.abspath(os.path.join(work, name))
    os.makedirs(folder, exist_ok=True)
    top = case["top"]

    # the flow's synthesis of the one module, which recodes its state machines
    missing = [setting for setting in FLOW_SETTINGS if setting not in os.environ]
    if missing:
        raise Failure(f"the flow's settings {' '.join(missing)} are not set; run it through make reset-split")
    synthesized = os.path.join(folder, "1_synth.v")
    env = dict(os.environ, DESIGN=top, RTL_FILES=" ".join(os.path.join(root, source) for source in case["sources"]),
               SYNTH_NETLIST=synthesized, REPORT_DIR=folder, SYNTH_PARAMETERS="")
    run([yosys, "-c", os.path.join(root, "flow/scripts/synth.tcl")], os.path.join(folder, "synth.log"), 600, env)

    # the netlist as JSON, and the kit's cells as Verilog from their Liberty functions
    netlist_file = os.path.join(folder, f"{top}.json")
    cells_file = os.path.join(folder, "cells.v")
    libraries = sorted(os.path.join(folder, "lib", file) for file in os.listdir(os.path.join(folder, "lib")))
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    models = [os.path.join(root, model) for model in case.get("models", [])]
    script += "".join(f"read_verilog -lib {model}; " for model in models)
    script += (f"read_verilog {synthesized}; hierarchy -top {top}; write_json {netlist_file}; delete {top}; "
               f"write_verilog -noattr {cells_file}")
    run([yosys, "-q", "-p", script], os.path.join(folder, "cells.log"), 300)
    try:
        with open(netlist_file) as source:
            netlist = Netlist(json.load(source), top, case["port"])
    except (OSError, ValueError) as error:
        raise Failure(f"the netlist {netlist_file} could not be read: {error}")

    models = [os.path.join(datdir, "simcells.v"), cells_file, *models]
    bench = os.path.join(root, case["bench"])
    failed = simulate(f"{name} net", net_split, netlist, os.path.join(folder, "net"), bench, models)
    failed += simulate(f"{name} endpoints", endpoint_split, netlist, os.path.join(folder, "endpoints"), bench, models)
    if failed:
        raise Failure(f"{failed} assignments fail")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default="build/reset_split", help="folder for netlists, benches and logs")
    parser.add_argument("--root", default=".", help="the project's root")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="cases to run, all by default")
    parser.add_argument("--yosys", default="yosys", help="the Yosys of the flow")
    args = parser.parse_args()

    failed = []
    datdir = None
    missing = [tool for tool in (args.yosys, "yosys-config", "iverilog", "vvp") if shutil.which(tool) is None]
    if missing:
        print(f"reset-split: {' '.join(missing)} not found")
        failed.append("tools")
    else:
        datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
        if not os.path.isfile(os.path.join(datdir, "simcells.v")):
            print(f"reset-split: no simcells.v in {datdir!r}")
            failed.append("tools")
    for name in (args.case or sorted(CASES)) if not failed else []:
        try:
            run_case(name, CASES[name], os.path.abspath(args.root), args.work, datdir, args.yosys)
        except Failure as error:
            print(f"reset-split {name}: {error}")
            failed.append(name)
    print(f"RESET SPLIT {'FAIL: ' + ', '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
