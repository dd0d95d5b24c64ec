import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))

import held_route  # noqa: E402
import scan  # noqa: E402

TERM = "u_core.u_predict.u_use_alternate.u_cell"
COUNTER = re.compile(r"u_core\.u_commit\.alternate_count\\\[\d+\\\]_reg$")
BUFFER = re.compile(r"BUFx\w+_ASAP7_75t_\w+$")
DRIVE = re.compile(r"(\w+?)x(\d+)f?_ASAP7_75t_(\w+)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[\[\]:().,;{}]")
DECLARATIONS = ("module", "input", "output", "inout", "wire")
SMALL_NET = 16

env = os.environ


def say(line):
    print(f"b0_eco: {line}", flush=True)


def fail(line):
    raise SystemExit(f"b0_eco: FAIL {line}")


class Netlist:
    """The flat netlist that Yosys writes, with every name in the database's escaped form."""

    def __init__(self, path, masters):
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.outputs = {}
        while self.position < len(self.tokens):
            word = self.take()
            if word in DECLARATIONS:
                while self.take() != ";":
                    pass
            elif word != "endmodule":
                self.instance(word)
        for name, (master, connections) in self.instances.items():
            outputs = masters(master)
            for pin, net in connections.items():
                if net is None:
                    continue
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                    self.outputs.setdefault(name, []).append(net)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, token):
        if self.take() != token:
            fail(f"netlist: expected '{token}' near token {self.position}")

    @staticmethod
    def name(token):
        if token.startswith("\\"):
            return token[1:].replace("[", "\\[").replace("]", "\\]")
        return token

    def bits(self):
        base = self.name(self.take())
        if self.tokens[self.position] != "[":
            return [base]
        self.take()
        high = int(self.take())
        if self.tokens[self.position] == ":":
            self.take()
            low = int(self.take())
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        self.expect("]")
        return [f"{base}[{high}]"]

    def instance(self, master):
        name = self.name(self.take())
        self.expect("(")
        connections = {}
        while self.tokens[self.position] != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            bits = []
            if self.tokens[self.position] == "{":
                self.take()
                while self.tokens[self.position] != "}":
                    bits += self.bits()
                    if self.tokens[self.position] == ",":
                        self.take()
                self.take()
            elif self.tokens[self.position] != ")":
                bits = self.bits()
            self.expect(")")
            if self.tokens[self.position] == ",":
                self.take()
            if len(bits) == 1:
                connections[pin] = bits[0]
            elif not bits:
                connections[pin] = None
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
        self.expect(")")
        self.expect(";")
        self.instances[name] = (master, connections)


class Eco:
    def __init__(self, block, netlist, a0_netlist):
        self.block = block
        self.db = block.getDataBase()
        self.netlist = netlist
        self.a0_netlist = a0_netlist
        self.nets = {}
        self.added = []
        self.flops = []
        self.touched = set()

    def master(self, name):
        master = self.db.findMaster(name)
        if master is None:
            fail(f"no master {name} in the database")
        return master

    def net(self, b0_name):
        name = b0_name if not b0_name.startswith("_") else "eco_" + b0_name.strip("_")
        if self.block.findNet(name) is not None:
            fail(f"net {name} exists already")
        net = odb.dbNet_create(self.block, name)
        self.touched.add(name)
        return net

    def instance(self, master_name, name):
        if self.block.findInst(name) is not None:
            fail(f"instance {name} exists already")
        inst = odb.dbInst_create(self.block, self.master(master_name), name)
        self.added.append(inst)
        return inst

    def named(self, name):
        """The database net of a net in A0's netlist. Placement removes synthesis buffers, and a name that sat on a
        buffer's output goes with it, so the net is then found at the output of its first driver that is no buffer."""
        for _ in range(64):
            net = self.block.findNet(name)
            if net is not None:
                return net
            driver = self.a0_netlist.drivers.get(name)
            if driver is None:
                return None
            master, connections = self.a0_netlist.instances[driver[0]]
            if not BUFFER.match(master):
                inst = self.block.findInst(driver[0])
                return inst.findITerm(driver[1]).getNet() if inst is not None else None
            name = connections["A"]
        return None

    def existing(self, b0_name):
        """The A0 net that carries a B0 net: by a kept name, or by the pin of a register or macro of the same name."""
        if not b0_name.startswith("_"):
            net = self.named(b0_name)
            if net is not None:
                return net
        driver = self.netlist.drivers.get(b0_name)
        if driver is None:
            return None
        inst = self.block.findInst(driver[0])
        if inst is None or not (inst.getMaster().isSequential() or inst.getMaster().isBlock()):
            return None
        iterm = inst.findITerm(driver[1])
        return iterm.getNet() if iterm is not None else None

    def behind_port(self, net):
        """An input port's net meets only the port's buffer, so new loads join the buffer's output."""
        if not any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return net
        buffers = [iterm.getInst() for iterm in net.getITerms()
                   if iterm.isInputSignal() and BUFFER.match(iterm.getInst().getMaster().getName())]
        if len(buffers) != 1:
            say(f"port net {net.getName()} feeds {len(buffers)} buffers, so new loads join the port's net")
            return net
        inner = buffers[0].findITerm("Y").getNet()
        say(f"port net {net.getName()}: new loads join {inner.getName()} behind {buffers[0].getName()}")
        return inner

    def source(self, b0_name):
        """The database net for a B0 net, copying its driving cone where A0 has no such net."""
        if b0_name in self.nets:
            return self.nets[b0_name]
        net = self.existing(b0_name)
        if net is not None:
            net = self.behind_port(net)
        else:
            driver = self.netlist.drivers.get(b0_name)
            if driver is None:
                fail(f"B0 net {b0_name} has no driver")
            master, connections = self.netlist.instances[driver[0]]
            # ABC's buffers are left out: the A0 nets that the copy joins are already sized and buffered.
            if BUFFER.match(master):
                net = self.source(connections["A"])
            else:
                net = self.gate(driver[0], self.net(b0_name))
        self.nets[b0_name] = net
        return net

    def gate(self, b0_name, output):
        master, connections = self.netlist.instances[b0_name]
        inst = self.instance(master, "eco_" + b0_name.strip("_"))
        outputs = [mterm.getName() for mterm in inst.getMaster().getMTerms() if mterm.getIoType() == "OUTPUT"]
        if len(outputs) != 1:
            fail(f"{master} has {len(outputs)} outputs")
        inst.findITerm(outputs[0]).connect(output)
        for pin, b0_net in connections.items():
            if pin not in outputs and b0_net is not None:
                inst.findITerm(pin).connect(self.source(b0_net))
        return output

    def flop(self, b0_name):
        """A counter flop under its B0 name, as the scan flop that the flow swaps in; its D cone follows later."""
        master, connections = self.netlist.instances[b0_name]
        plain = scan.PLAIN.match(master)
        if plain is None:
            fail(f"{b0_name} is a {master}, not a plain flop")
        inst = self.instance(f"SDFHx{plain.group(1)}_ASAP7_75t_{plain.group(2)}", b0_name)
        output = self.net(connections["QN"])
        self.nets[connections["QN"]] = output
        inst.findITerm("QN").connect(output)
        self.flops.append(inst)
        return output

    def counter(self, b0_flops):
        """The flops come first, so that the cones that read them find them."""
        for name in b0_flops:
            self.flop(name)
        for inst in self.flops:
            master, connections = self.netlist.instances[inst.getName()]
            inst.findITerm("D").connect(self.source(connections["D"]))

    def select(self):
        """The select term's input from the low confidence bit moves to the QN of the counter's top flop, as in the
        B0 netlist."""
        a0_pins = self.a0_netlist.instances.get(TERM, (None, {}))[1]
        b0_pins = self.netlist.instances.get(TERM, (None, {}))[1]
        changed = sorted(pin for pin in set(a0_pins) | set(b0_pins) if a0_pins.get(pin) != b0_pins.get(pin))
        if not a0_pins or changed != ["B"]:
            fail(f"{TERM} differs between the A0 and B0 netlists in pins {changed}, not in B alone")
        driver = self.netlist.drivers.get(b0_pins["B"])
        if driver is None or not COUNTER.match(driver[0]) or driver[1] != "QN":
            fail(f"B0's {TERM} pin B is not driven by a counter flop's QN but by {driver}")
        low = self.named(a0_pins["B"])
        top = self.source(b0_pins["B"])
        inst = self.block.findInst(TERM)
        if low is None or inst is None:
            fail(f"the A0 database lacks {TERM} or the net {a0_pins['B']}")

        # Timing repair swaps like pins, so the pin is found by the net it reads and not by its name.
        pins = [iterm for iterm in inst.getITerms()
                if iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getName() == low.getName()]
        if len(pins) != 1:
            fail(f"{len(pins)} pins of {TERM} read {low.getName()}")
        pins[0].disconnect()
        pins[0].connect(top)
        if not any(iterm.isInputSignal() for iterm in low.getITerms()):
            fail(f"{low.getName()} has no load left")
        self.touched.update((low.getName(), top.getName()))
        say(f"select: {TERM} ({inst.getMaster().getName()}) pin {pins[0].getMTerm().getName()} moved from"
            f" {low.getName()} to {top.getName()}")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def places(added):
    """Each new cell at the mean of its neighbours: cells on its small nets, and the other new cells."""
    new = {inst.getName() for inst in added}
    fixed = {}
    links = {}
    for inst in added:
        points = []
        others = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND") or len(list(net.getITerms())) > SMALL_NET:
                continue
            for other in net.getITerms():
                name = other.getInst().getName()
                if name in new:
                    if name != inst.getName():
                        others.append(name)
                elif other.getInst().isPlaced():
                    points.append(centre(other.getInst()))
            for bterm in net.getBTerms():
                found, x, y = bterm.getFirstPinLocation()
                if found:
                    points.append((x, y))
        fixed[inst.getName()] = points
        links[inst.getName()] = others
    every = [point for points in fixed.values() for point in points]
    if not every:
        fail("the new cells touch no placed cell")
    start = (sum(x for x, y in every) / len(every), sum(y for x, y in every) / len(every))
    location = {name: start for name in new}
    for _ in range(30):
        for name in new:
            points = fixed[name] + [location[other] for other in links[name]]
            if points:
                location[name] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    return location


def clock_leaves(block, root_name):
    """Nets below the named clock net, through buffers only, that clock registers, with their sinks' centre."""
    leaves = []
    pending = [block.findNet(root_name)]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        sinks = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if BUFFER.match(inst.getMaster().getName()):
                pending.append(inst.findITerm("Y").getNet())
            elif inst.getMaster().isSequential() and iterm.getMTerm().getName() == "CLK":
                sinks.append(centre(inst))
        if sinks:
            leaves.append((net, (sum(x for x, y in sinks) / len(sinks), sum(y for x, y in sinks) / len(sinks))))
    return leaves


def nearest(items, point, what):
    if not items:
        fail(f"no {what} in the A0 database")
    return min(items, key=lambda item: abs(item[1][0] - point[0]) + abs(item[1][1] - point[1]))


def figures(block, start, eco, fill):
    moved = 0
    removed = []
    for name, place in start.items():
        inst = block.findInst(name)
        if inst is None and name not in fill:
            removed.append(name)
        elif inst is not None and (inst.getLocation(), inst.getOrient()) != place:
            moved += 1
    say(f"cells added {len(eco.added)} ({len(eco.flops)} flops), removed {len(removed)}, moved {moved}")
    for name in removed:
        say(f"removed {name}")


class Session:
    """The database opened for OpenROAD's commands, which are called as tcl(command) and stop on an error."""

    def __init__(self, path):
        self.tech = Tech()
        self.design = Design(self.tech)
        self.design.readDb(path)
        self.block = self.design.getBlock()
        self(f"set_thread_count {env['THREADS']}")
        self(f"set_routing_layers -signal {env['MIN_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']}"
             f" -clock {env['CLOCK_ROUTING_LAYERS']}")
        self("set_global_routing_layer_adjustment M2 0.45")
        self(f"set_global_routing_layer_adjustment M3-{env['MAX_ROUTING_LAYER']} 0.25")

    def __call__(self, command):
        # evalTclString hands back an error's message like a result, so catch tells them apart
        if self.design.evalTclString(f"catch {{{command}}} eco_message") != "0":
            fail(f"{command.split()[0]}: {self.design.evalTclString('set eco_message')}")

    def value(self, command):
        self(f"set eco_value [{command}]")
        return self.design.evalTclString("set eco_value")


def take_fill(block):
    fillers = []
    for inst in list(block.getInsts()):
        if inst.getMaster().getType() == "CORE_SPACER":
            fillers.append((inst.getName(), inst.getMaster(), inst.getLocation(), inst.getOrient()))
            odb.dbInst_destroy(inst)
    say(f"{len(fillers)} fill cells taken out")
    return fillers


def clock(block, netlist, flops, location, touched):
    for flop in flops:
        root = netlist.instances[flop.getName()][1]["CLK"]
        leaf, point = nearest(clock_leaves(block, root), location[flop.getName()], f"leaf net of {root}")
        flop.findITerm("CLK").connect(leaf)
        touched.add(leaf.getName())
        say(f"{flop.getName()} on clock leaf {leaf.getName()}")


def stitch(block, flops, location, touched):
    """One link of the nearest chain in the flops' clock domain is cut, and the flops go in between."""
    domain = scan.clock_root(flops[0].findITerm("CLK"))
    middle = (sum(location[flop.getName()][0] for flop in flops) / len(flops),
              sum(location[flop.getName()][1] for flop in flops) / len(flops))
    links = []
    for inst in block.getInsts():
        if not scan.SCAN.match(inst.getMaster().getName()) or inst.findITerm("SI").getNet() is None:
            continue
        if scan.clock_root(inst.findITerm("CLK")) == domain:
            links.append((inst, centre(inst)))
    after, point = nearest(links, middle, f"scan flop clocked from {domain}")
    chain_input = after.findITerm("SI").getNet()
    enable = after.findITerm("SE").getNet()
    after.findITerm("SI").disconnect()
    previous = chain_input
    for flop in flops:
        flop.findITerm("SI").connect(previous)
        flop.findITerm("SE").connect(enable)
        previous = flop.findITerm("QN").getNet()
    after.findITerm("SI").connect(previous)
    touched.update((chain_input.getName(), enable.getName()))
    say(f"scan: {len(flops)} flops in front of {after.getName()} (clock {domain}), after net {chain_input.getName()}")


def place(block, tcl, added, location=None):
    if location:
        for inst in added:
            x, y = location[inst.getName()]
            inst.setLocation(int(x - inst.getMaster().getWidth() / 2), int(y - inst.getMaster().getHeight() / 2))
            inst.setPlacementStatus("PLACED")
    new = {inst.getName() for inst in added}
    locked = []
    for inst in block.getInsts():
        if inst.getName() not in new and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            locked.append(inst)
    tcl("detailed_placement")
    for inst in locked:
        inst.setPlacementStatus("PLACED")
    tcl("check_placement -verbose")


def timing(tcl):
    tcl(f"source {env['PLATFORM_DIR']}/liberty_suppressions.tcl")
    tcl("define_corners slow fast")
    for corner, libraries in (("slow", env["SLOW_LIBS"]), ("fast", env["FAST_LIBS"])):
        for library in libraries.split() + env["MACRO_LIBS"].split():
            tcl(f"read_liberty -corner {corner} {library}")
    tcl(f"set_dont_use {{{env['DONT_USE']}}}")
    tcl(f"source {env['PLATFORM_DIR']}/setRC.tcl")
    tcl("set_wire_rc -clock -layer M5")
    tcl("set ::clock_tree_built 1")
    tcl(f"read_sdc {env['FUNC_SDC']}")


def size(block, tcl, added, rounds=4):
    """Each new gate whose output has negative setup slack one drive up, round by round. The resizer's own
    repair is not used: it works through every failing endpoint of A0 as well, and swaps pins on A0's nets."""
    # drive ladders
    drives = {}
    for library in block.getDataBase().getLibs():
        for master in library.getMasters():
            match = DRIVE.match(master.getName())
            if match and not re.search(r"x1p|xp", master.getName()):
                drives.setdefault((match.group(1), match.group(3)), []).append((int(match.group(2)), master.getName()))
    resized = 0
    for _ in range(rounds):
        tcl("estimate_parasitics -placement")
        changed = 0
        for inst in added:
            match = DRIVE.match(inst.getMaster().getName())
            if inst.getMaster().isSequential() or match is None:
                continue
            pin = next(iterm.getMTerm().getName() for iterm in inst.getITerms() if iterm.isOutputSignal())
            if float(tcl.value(f"get_property [get_pins {{{inst.getName()}/{pin}}}] slack_max")) >= 0:
                continue
            larger = sorted(drive for drive in drives[(match.group(1), match.group(3))] if drive[0] > int(match.group(2)))
            if larger:
                tcl(f"replace_cell {{{inst.getName()}}} {larger[0][1]}")
                changed += 1
        resized += changed
        if not changed:
            break
    say(f"sizing: {resized} steps up on new gates with negative slack")


def repair(block, tcl, added):
    """Setup repair of the paths into the new cells. Every A0 cell, and every A0 net that no new cell reads, is
    held by dont_touch, so that the resizer sizes and buffers only the new logic and the nets that feed it."""
    new = {inst.getName() for inst in added}
    free = set()
    for inst in added:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL":
                free.add(iterm.getNet().getName())
    held = [inst for inst in block.getInsts() if inst.getName() not in new]
    nets = [net for net in block.getNets() if not net.isSpecial() and net.getName() not in free]
    for item in held + nets:
        item.setDoNotTouch(True)
    before = {inst.getName() for inst in block.getInsts()}
    tcl("estimate_parasitics -placement")
    tcl("repair_timing -setup -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal"
        " -max_iterations 200")
    for item in held + nets:
        item.setDoNotTouch(False)
    buffers = [inst for inst in block.getInsts() if inst.getName() not in before]
    added.extend(buffers)
    say(f"repair: {len(buffers)} buffers added on the new logic's nets")


def fill_back(block, added, fillers):
    """The fill cells that no new cell overlaps, under their own names and places, and new fill of the same
    flavor in the gaps beside the new cells. filler_placement is not used: it does not see fill put back by
    the database and fills over it."""
    cells = {}
    for inst in added:
        box = inst.getBBox()
        cells.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    masters = [block.getDataBase().findMaster(name) for name in env["FILL_CELLS"].split()]
    restored = 0
    created = 0
    for name, master, (x, y), orient in fillers:
        end = x + master.getWidth()
        cuts = sorted((left, right) for left, right in cells.get(y, []) if left < end and right > x)
        if not cuts:
            inst = odb.dbInst_create(block, master, name)
            inst.setOrient(orient)
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            restored += 1
            continue
        flavor = master.getName().rsplit("_", 1)[1]
        widths = sorted((fill.getWidth(), fill) for fill in masters if fill.getName().endswith("_" + flavor))
        gaps = []
        start = x
        for left, right in cuts:
            gaps.append((start, min(left, end)))
            start = max(start, right)
        gaps.append((start, end))
        for left, right in gaps:
            while left < right:
                fitting = [fill for width, fill in widths if width <= right - left]
                if not fitting:
                    fail(f"no fill cell fits {right - left} units at ({left}, {y})")
                inst = odb.dbInst_create(block, fitting[-1], f"ECO_FILLER_{created}")
                inst.setOrient(orient)
                inst.setLocation(left, y)
                inst.setPlacementStatus("PLACED")
                created += 1
                left += fitting[-1].getWidth()
    say(f"fill cells: {len(fillers) - restored} taken out, {created} added")


def route(block, tcl, added, touched, report):
    # Cells beside a new cell can lose the access points of their pins to it (DRT-1231 in the router), so their
    # nets are routed anew too.
    margin = block.getDbUnitsPerMicron()
    boxes = [(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
             for box in (inst.getBBox() for inst in added)]
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isCore() and any(box.xMin() < right and box.xMax() > left and box.yMin() < top
                                             and box.yMax() > bottom for left, bottom, right, top in boxes):
            for iterm in inst.getITerms():
                if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
                    touched.add(iterm.getNet().getName())

    # wires of the touched nets
    for name in sorted(touched):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    tcl("global_route -end_incremental -verbose")
    try:
        violations = held_route.route(tcl.design, block, touched, report, env["ROUTE_ITERATIONS"])
    except RuntimeError as error:
        fail(str(error))
    say(f"{len(touched)} nets routed anew, {violations} violations left by the router")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("a0", help="routed A0 database")
    parser.add_argument("a0_netlist", help="A0 netlist from synthesis, which the A0 database was built from")
    parser.add_argument("netlist", help="B0 netlist from synthesis")
    parser.add_argument("output", help="B0 database to write")
    parser.add_argument("--def", dest="def_path", help="DEF to write as well")
    parser.add_argument("--no-route", action="store_true", help="stop after placement, on a database not yet routed")
    arguments = parser.parse_args()
    work = os.path.dirname(os.path.abspath(arguments.output))

    tcl = Session(arguments.a0)
    block = tcl.block
    start = {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst in block.getInsts()}
    fillers = take_fill(block)
    if not arguments.no_route:
        tcl("global_route -start_incremental")

    # netlists
    def outputs(master_name):
        master = block.getDataBase().findMaster(master_name)
        if master is None:
            fail(f"a netlist uses {master_name}, which the database does not have")
        return {mterm.getName() for mterm in master.getMTerms() if mterm.getIoType() == "OUTPUT"}

    netlist = Netlist(arguments.netlist, outputs)
    a0_netlist = Netlist(arguments.a0_netlist, outputs)
    b0_flops = sorted(name for name in netlist.instances if COUNTER.match(name))
    if len(b0_flops) != 4:
        fail(f"the B0 netlist has {len(b0_flops)} counter flops, not 4")
    for name in b0_flops:
        if block.findInst(name) is not None:
            fail(f"the A0 database has {name} already")
    say(f"B0 netlist: {len(netlist.instances)} cells, counter flops {', '.join(b0_flops)}")

    # counter and select
    eco = Eco(block, netlist, a0_netlist)
    eco.counter(b0_flops)
    eco.select()
    joined = sorted({net.getName() for net in eco.nets.values() if not net.getName().startswith("eco_")})
    say(f"{len(eco.added)} new cells, joined to A0 nets {', '.join(joined)}")

    # clock, scan and placement
    location = places(eco.added)
    clock(block, netlist, eco.flops, location, eco.touched)
    stitch(block, eco.flops, location, eco.touched)
    place(block, tcl, eco.added, location)
    timing(tcl)
    size(block, tcl, eco.added)
    repair(block, tcl, eco.added)
    place(block, tcl, eco.added)
    for inst in eco.added:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                eco.touched.add(iterm.getNet().getName())

    if not arguments.no_route:
        route(block, tcl, eco.added, eco.touched, os.path.join(work, "reports", "6_eco_drc.rpt"))
        fill_back(block, eco.added, fillers)
        tcl("check_placement -verbose")

        # supplies of the new cells and the fill
        tcl("add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power")
        tcl("add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground")
        tcl("global_connect")
    figures(block, start, eco, {name for name, master, place, orient in fillers})
    odb.write_db(block.getDataBase(), arguments.output)
    if arguments.def_path:
        tcl(f"write_def {arguments.def_path}")


if __name__ == "__main__":
    main()
