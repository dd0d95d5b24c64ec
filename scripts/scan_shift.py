import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OPENROAD = os.environ.get("OPENROAD", "openroad")
TIME_LIMIT = 900

CLOCKS = ("core_clk", "fabric_clk")
HELD_HIGH = ("scan_en", "scan_mode")
PROBES = 48
EXTRA_CLOCKS = 64

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S))")


report = []


class Unrunnable(Exception):
    pass


def say(line):
    print(line, flush=True)
    report.append(line)


def run(command, log, folder=None, timeout=TIME_LIMIT):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=folder, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Unrunnable(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise Unrunnable(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise Unrunnable(f"{command[0]} stopped with status {result.returncode}, see {log}")


def read_reference(path):
    """Chains of the reference definition: index to (domain, flop names in shift order)."""
    if not os.path.isfile(path):
        raise Unrunnable(f"no reference chain definition {path} (make scan-chains writes it)")
    chains = {}
    current = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            header = re.fullmatch(r"chain (\d+) (\S+) (\d+) flops", line)
            if header:
                current = int(header.group(1))
                chains[current] = (header.group(2), int(header.group(3)), [])
            elif line and current is not None:
                chains[current][2].append(line)
            elif line:
                raise Unrunnable(f"{path}:{number}: flop outside a chain")
    for index, (domain, length, flops) in chains.items():
        if len(flops) != length or not flops:
            raise Unrunnable(f"{path}: chain {index} lists {len(flops)} flops for {length}")
    if not chains:
        raise Unrunnable(f"{path} defines no chains")
    return {index: (domain, flops) for index, (domain, length, flops) in chains.items()}


def tokens(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if match is None:
            if text[position:].strip():
                raise Unrunnable(f"{path}: cannot read from {text[position:position + 40]!r}")
            return
        position = match.end()
        escaped, word, number, mark = match.groups()
        if escaped:
            yield ("name", escaped)
        elif word:
            yield ("name", word)
        elif number:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Netlist:
    """One flat module: its ports, its cell instances by clean name, and the simple assigns."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        stream = tokens(path)
        self.next = lambda: next(stream, ("end", None))
        self.parse()

    def fail(self, message):
        raise Unrunnable(f"{self.path}: {message}")

    def expect(self, value):
        kind, token = self.next()
        if token != value:
            self.fail(f"expected {value!r}, found {token!r}")

    def statement(self):
        """The tokens up to the next semicolon."""
        found = []
        while True:
            kind, token = self.next()
            if kind == "end":
                self.fail("ends inside a statement")
            if token == ";" and kind == "mark":
                return found
            found.append((kind, token))

    @staticmethod
    def net(parts):
        """A connection of single-bit name, bit select or constant, else None."""
        if len(parts) == 1:
            return parts[0][1].lstrip("\\")
        if len(parts) == 4 and parts[1][1] == "[" and parts[2][0] == "number" and parts[3][1] == "]":
            base = parts[0][1].lstrip("\\")
            return f"{base}[{parts[2][1]}]"
        return None

    def parse(self):
        kind, token = self.next()
        if token != "module":
            self.fail("does not begin with a module")
        self.module = self.next()[1]
        self.statement()
        while True:
            kind, token = self.next()
            if token == "endmodule":
                break
            if kind == "end":
                self.fail("has no endmodule")
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token, self.statement())
            elif token == "assign":
                self.assign(self.statement())
            elif kind == "name":
                self.instance(token)
            else:
                self.fail(f"unexpected {token!r}")
        if self.next()[0] != "end":
            self.fail("holds more than one module")

    def declaration(self, direction, parts):
        width = None
        if parts and parts[0][1] == "[":
            if len(parts) < 5 or parts[2][1] != ":" or parts[4][1] != "]":
                self.fail(f"unread range in {direction}")
            width = (int(parts[1][1]), int(parts[3][1]))
            parts = parts[5:]
        names = [token for kind, token in parts if kind == "name"]
        if direction != "wire":
            for name in names:
                self.ports[name.lstrip("\\")] = (direction, width)

    def assign(self, parts):
        if ("mark", "=") not in parts:
            self.fail("unread assign")
        split = parts.index(("mark", "="))
        target, source = self.net(parts[:split]), self.net(parts[split + 1:])
        if target is None or source is None:
            self.fail(f"unread assign of {parts[0][1]}")
        self.aliases[target] = source

    def instance(self, master):
        kind, name = self.next()
        if kind != "name":
            self.fail(f"instance of {master} without a name")
        self.expect("(")
        pins = {}
        depth = 1
        pin = None
        parts = []
        while depth:
            kind, token = self.next()
            if kind == "end":
                self.fail(f"instance {name} does not end")
            if kind == "mark" and token == "(":
                depth += 1
                if depth == 2:
                    parts = []
                    continue
            elif kind == "mark" and token == ")":
                depth -= 1
                if depth == 1:
                    pins[pin] = self.net(parts) if parts else None
                    continue
            elif kind == "mark" and token == "." and depth == 1:
                kind, pin = self.next()
                continue
            if depth >= 2:
                parts.append((kind, token))
        self.expect(";")
        self.instances[name.lstrip("\\")] = (master, name, pins)


def write_netlist(database, netlist, work):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {os.path.abspath(database)}\nwrite_verilog {os.path.abspath(netlist)}\n")
    run([OPENROAD, "-exit", "-no_init", "-no_splash", script], os.path.join(work, "write_netlist.log"))


def timing_free(match):
    if "endmodule" in match.group(0):
        raise Unrunnable("a cell model has a timing section that does not end inside its module")
    return ""


def cell_models(masters, work):
    """Run-time copies of the kit's cell models, one for each threshold flavor in use, and each cell's pins."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Unrunnable("FLOW_HOME is not set")
    sources = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")))
    sources.append(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/empty.v"))
    if len(sources) < 2 or not all(os.path.isfile(source) for source in sources):
        raise Unrunnable(f"no ASAP7 cell models under {flow_home}")
    flavors = sorted({match.group(1) for master in masters for match in [re.search(r"_ASAP7_75t_(\w+)$", master)]
                      if match})
    directory = os.path.join(work, "cells")
    os.makedirs(directory, exist_ok=True)
    files = []
    pins = {}
    delayed = 0
    for source in sources:
        with open(source) as model:
            text = model.read()

        # Drop the timing section, which only checks timing and without SDF doubles the run time; its
        # delayed_ nets then stand for the pins. Flop outputs get 50 ps, since the clock tree and clock
        # gates have no delay here, so that a flop whose edge comes a few events later cannot take its
        # neighbour's new value.
        text = re.sub(r"// Timing.*?endspecify", timing_free, text, flags=re.S)
        text = re.sub(r"\bdelayed_", "", text)
        text, count = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.05 (\1, \2);", text)
        delayed += count

        for flavor in flavors:
            copy = os.path.join(directory, f"{flavor}_{os.path.basename(source)}")
            with open(copy, "w") as model:
                model.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            files.append(copy)
        modules = re.finditer(r"^module (\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M)
        for module in modules:
            ports = [port.strip() for port in (module.group(2) or "").split(",") if port.strip()]
            outputs = [name.strip() for line in re.findall(r"^\s*output\s+([^;]+);", module.group(3), re.M)
                       for name in line.split(",")]
            for flavor in flavors:
                pins[f"{module.group(1)}_ASAP7_75t_{flavor}"] = (
                    [port for port in ports if port not in outputs], outputs)
    if not delayed:
        raise Unrunnable("no flop output found to delay in the cell models")
    return files, pins


def macro_models(masters, pins):
    files = []
    missing = []
    for master in sorted(set(masters) - set(pins)):
        model = os.path.join(ROOT, "sim", f"{master}.sv")
        if os.path.isfile(model):
            files.append(model)
        else:
            missing.append(master)
    if missing:
        raise Unrunnable(f"no simulation model for {', '.join(missing)}")
    return files


def stage_inverters(net, drivers, netlist, pins):
    """Inverters between a net and the flop or port that drives it through buffers and inverters."""
    count = 0
    for _ in range(256):
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        driver = drivers.get(net)
        if driver is None:
            return count
        master, name, connections = netlist.instances[driver]
        if pins.get(master) != (["A"], ["Y"]):
            return count
        count += "INV" in master
        net = connections.get("A")
    raise Unrunnable(f"the path into {net} does not end")


def hierarchical(name):
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


def write_bench(path, netlist, probes, clocks, first_probe):
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    width = netlist.ports["scan_in"][1]
    size = abs(width[0] - width[1]) + 1
    for clock in CLOCKS:
        lines.append(f"  reg {clock} = 1'b0;")
    lines += [f"  reg [{width[0]}:{width[1]}] scan_in = {size}'d0;", f"  wire [{width[0]}:{width[1]}] scan_out;",
              f"  reg [{width[0]}:{width[1]}] pattern [1:{clocks}];", "  integer log;", "  integer clock;", ""]

    # functional inputs held at zero and resets released
    connections = []
    for port, (direction, span) in sorted(netlist.ports.items()):
        if port in CLOCKS or port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction != "input":
            connections.append(f".{port}()")
        else:
            bits = abs(span[0] - span[1]) + 1 if span else 1
            high = port in HELD_HIGH or port.endswith("_rst_n")
            connections.append(f".{port}({bits}'d{1 if high else 0})" if bits == 1 or not high
                               else f".{port}({{{bits}{{1'b1}}}})")
    lines.append(f"  {netlist.module} dut (")
    lines += [f"    {connection}," for connection in connections[:-1]] + [f"    {connections[-1]}", "  );", ""]

    lines += ["  initial begin",
              '    $readmemb("pattern.txt", pattern);',
              '    log = $fopen("shift.log", "w");',
              f"    for (clock = 1; clock <= {clocks}; clock = clock + 1) begin",
              "      scan_in = pattern[clock];",
              "      #5;"]
    lines += [f"      {clock} = 1'b1;" for clock in CLOCKS] + ["      #5;"]
    lines += [f"      {clock} = 1'b0;" for clock in CLOCKS]
    lines += ['      $fdisplay(log, "out %0d %b", clock, scan_out);',
              f"      if (clock >= {first_probe})",
              "        probe;",
              "    end",
              '    $fdisplay(log, "done");',
              "    $fclose(log);",
              "    $finish;",
              "  end",
              "",
              "  task probe;",
              "    begin",
              '      $fwrite(log, "flops %0d ", clock);']
    lines += [f'      $fwrite(log, "%b", {hierarchical(name)}.QN);' for name in probes]
    lines += ['      $fwrite(log, "\\n");', "    end", "  endtask", "", "endmodule", ""]
    with open(path, "w") as bench:
        bench.write("\n".join(lines))


def read_log(path, clocks, probes):
    outputs = {}
    flops = {}
    done = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if fields[:1] == ["out"] and len(fields) == 3:
                outputs[int(fields[1])] = fields[2]
            elif fields[:1] == ["flops"] and len(fields) in (2, 3):
                flops[int(fields[1])] = fields[2] if len(fields) == 3 else ""
                if len(flops[int(fields[1])]) != probes:
                    raise Unrunnable(f"{path}:{number}: {len(flops[int(fields[1])])} flop values for {probes}")
            elif fields == ["done"]:
                done = True
            else:
                raise Unrunnable(f"{path}:{number}: unread line")
    if not done or sorted(outputs) != list(range(1, clocks + 1)):
        raise Unrunnable(f"{path} is incomplete")
    return outputs, flops


def check(design, reference_path, work, seed):
    """Simulate the shift and judge every chain; returns the failing chain indices."""
    started = time.time()
    os.makedirs(work, exist_ok=True)
    for product in ("scan_shift.vvp", "shift.log") + (("netlist.v",) if design.endswith(".odb") else ()):
        if os.path.exists(os.path.join(work, product)):
            os.remove(os.path.join(work, product))
    reference = read_reference(reference_path)

    # netlist
    if design.endswith(".odb"):
        if not os.path.isfile(design):
            raise Unrunnable(f"no database {design}")
        netlist_path = os.path.join(work, "netlist.v")
        write_netlist(design, netlist_path, work)
    else:
        netlist_path = design
    netlist = Netlist(netlist_path)
    for port in CLOCKS + HELD_HIGH + ("scan_in", "scan_out"):
        if port not in netlist.ports:
            raise Unrunnable(f"{netlist_path} has no port {port}")
    span = netlist.ports["scan_out"][1]
    if span is None or netlist.ports["scan_in"][1] != span:
        raise Unrunnable(f"{netlist_path}: scan_in and scan_out are not buses of one range")
    high, low = span
    bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
    if sorted(reference) != sorted(bits):
        raise Unrunnable(f"the reference defines chains {sorted(reference)}, the netlist has scan ports {sorted(bits)}")
    masters = {master for master, name, connections in netlist.instances.values()}
    cells, pins = cell_models(masters, work)
    macros = macro_models(masters, pins)
    drivers = {}
    for name, (master, raw, connections) in netlist.instances.items():
        for pin in pins.get(master, ([], []))[1]:
            if connections.get(pin) is not None:
                drivers[connections[pin]] = name

    # stream, polarity and expected flop values of each chain
    longest = max(len(flops) for domain, flops in reference.values())
    clocks = longest + EXTRA_CLOCKS
    first_probe = clocks - PROBES + 1
    generator = random.Random(seed)
    streams = {index: [generator.getrandbits(1) for _ in range(clocks)] for index in reference}
    probes = []
    plans = {}
    for index, (domain, flops) in sorted(reference.items()):
        parity = 0
        positions = []
        for position, name in enumerate(flops, 1):
            instance = netlist.instances.get(name)
            if instance is None or "SI" not in pins.get(instance[0], ([], []))[0]:
                parity ^= 1
                positions.append((name, None, parity))
                continue
            parity ^= 1 ^ (stage_inverters(instance[2].get("SI"), drivers, netlist, pins) & 1)
            positions.append((name, len(probes), parity))
            probes.append(instance[1])
        output_parity = parity ^ (stage_inverters(f"scan_out[{index}]", drivers, netlist, pins) & 1)
        plans[index] = (domain, positions, output_parity)
    signatures = {}
    for index, (domain, positions, output_parity) in plans.items():
        for position, (name, slot, parity) in enumerate(positions, 1):
            if slot is None:
                continue
            signature = tuple(streams[index][clock - position] ^ parity
                              for clock in range(first_probe, clocks + 1))
            if signature in signatures:
                raise Unrunnable(f"seed {seed} gives {name} and {signatures[signature]} one sequence; use another")
            signatures[signature] = name

    # bench and simulation
    with open(os.path.join(work, "pattern.txt"), "w") as pattern:
        for clock in range(clocks):
            pattern.write("".join(str(streams[bit][clock]) for bit in bits) + "\n")
    bench = os.path.join(work, "scan_shift_tb.v")
    write_bench(bench, netlist, probes, clocks, first_probe)
    say(f"scan_shift: {len(netlist.instances)} cells, {len(probes)} flops probed, {clocks} clocks,"
          f" netlist and bench in {round(time.time() - started)} s")
    binary = os.path.join(work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, netlist_path] + cells + macros,
        os.path.join(work, "compile.log"))
    simulated = time.time()
    run(["vvp", "-n", binary], os.path.join(work, "simulation.log"), folder=work)
    say(f"scan_shift: simulated in {round(time.time() - simulated)} s")

    # judge each chain
    outputs, flops = read_log(os.path.join(work, "shift.log"), clocks, len(probes))
    failing = set()
    for index, (domain, positions, output_parity) in sorted(plans.items()):
        length = len(positions)
        column = bits.index(index)
        seen = [outputs[clock][column] for clock in range(1, clocks + 1)]
        known = next((clock for clock in range(1, clocks + 1) if seen[clock - 1] in "01"), None)
        expected = [str(streams[index][clock - length] ^ output_parity) for clock in range(length, clocks + 1)]
        right = sum(seen[clock - 1] == bit for clock, bit in zip(range(length, clocks + 1), expected))
        absent = [name for name, slot, parity in positions if slot is None]
        wrong = []
        for position, (name, slot, parity) in enumerate(positions, 1):
            if slot is None:
                continue
            for clock in range(first_probe, clocks + 1):
                if flops[clock][slot] != str(streams[index][clock - position] ^ parity):
                    wrong.append((position, name))
                    break
        good = known == length and right == len(expected) and not wrong and not absent
        if not good:
            failing.add(index)
        line = (f"chain {index:2} {domain:10} {length:4} flops: scan_out known from clock {known or 'never'},"
                f" {right}/{len(expected)} bits right, {length - len(wrong) - len(absent)}/{length} flops right")
        if absent:
            line += f", {len(absent)} not in the netlist (first {absent[0]})"
        if wrong:
            line += f", first wrong at position {wrong[0][0]} ({wrong[0][1]})"
        say(line + ("  pass" if good else "  FAIL"))
    say(f"scan_shift: {round(time.time() - started)} s in all, work in {work}")
    return failing


def judge(arguments, work):
    """The exit status: the check's own, or with --break whether the damage was caught."""
    design = arguments.design
    if arguments.damage:
        if not design.endswith(".odb"):
            raise Unrunnable("--break needs a database")
        os.makedirs(work, exist_ok=True)
        design = os.path.join(work, os.path.basename(work) + ".odb")
        run([OPENROAD, "-python", "-exit", "-no_splash", os.path.join(ROOT, "scripts", "scan_break.py"),
             arguments.design, design, "--mode", arguments.damage, "--chain", str(arguments.chain),
             "--position", str(arguments.position)], os.path.join(work, "break.log"))
        with open(os.path.join(work, "break.log")) as log:
            for line in log:
                if line.startswith("scan_break:"):
                    say(line.rstrip())
    failing = check(design, arguments.reference, work, arguments.seed)

    say("SCAN SHIFT FAIL" if failing else "SCAN SHIFT PASS")
    if not arguments.damage:
        return 1 if failing else 0
    if failing == {arguments.chain}:
        say(f"scan_shift: the {arguments.damage} in chain {arguments.chain} is caught, and no other chain fails")
        return 0
    say(f"scan_shift: the {arguments.damage} in chain {arguments.chain} is not caught as expected"
        f" (failing chains: {sorted(failing) or 'none'})")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="database (.odb) or Verilog netlist")
    parser.add_argument("--reference", default=os.path.join(ROOT, "build/bpu/reports/scan_chains.txt"))
    parser.add_argument("--work", help="folder for the run, by default build/scan/ and the design's name")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="damage", choices=("swap", "cut"),
                        help="damage a copy of the database, and pass only if the check then fails on that chain")
    parser.add_argument("--chain", type=int, default=3, help="chain to damage")
    parser.add_argument("--position", type=int, default=300, help="flop to damage, counted from scan_in")
    arguments = parser.parse_args()
    name = os.path.splitext(os.path.basename(arguments.design))[0]
    if arguments.damage:
        name += f"_{arguments.damage}"
    work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "scan", name))

    try:
        status = judge(arguments, work)
    except Unrunnable as problem:
        say(f"scan_shift: {problem}")
        say("SCAN SHIFT FAIL")
        status = 2
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "report.txt"), "w") as lines:
        lines.write("\n".join(report) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
