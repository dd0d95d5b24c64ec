import argparse
import bisect
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))

import eco_timing  # noqa: E402
import scan  # noqa: E402
from eco_route import (Session, changes, detailed_route, estimate, fail, global_route, held, neighbours,  # noqa: E402
                       env, place, say, signal_nets, unwire_all)

TERM = "u_core.u_predict.u_use_alternate.u_cell"
COUNTER = re.compile(r"u_core\.u_commit\.alternate_count\\\[\d+\\\]_reg$")
NEW_FLOPS = re.compile(r"u_core\.u_commit\.(alternate_count\\\[\d+\\\]|weak_provider_c3|provider_right_c3|alternate_right_c3)_reg$")
NEW_FLOP_COUNT = 7

# Hold margin in ps, the A0 flow's. The session reads sign-off's hold at FF to within 0.01 ps on the worst 20
# endpoints of run r13's A0 and B0, and at SS and TT to within 2 ps, on port paths whose reference register is
# chosen over all three corners. The rest covers the placement estimate of the ECO's own nets, which was not
# measured against their routed wires.
HOLD_MARGIN = 8
BUFFER = re.compile(r"BUFx\w+_ASAP7_75t_\w+$")
DRIVE = re.compile(r"(\w+?)x(\d+)f?_ASAP7_75t_(\w+)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|[\[\]:().,;{}]")
DECLARATIONS = ("module", "input", "output", "inout", "wire")
SMALL_NET = 16

# Setup margin in ps. The nets that the ECO changes are estimated from placement, and on run r7's B0 database the
# placement estimate lay 30 to 45 ps over the extracted slack at the counter flops.
SETUP_MARGIN = 50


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
        """A new flop under its B0 name, as the scan flop that the flow swaps in; its D cone follows later."""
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
    removed = [name for name in start if block.findInst(name) is None and name not in fill]
    resized, moved = changes(block, start)
    say(f"cells added {len(eco.added)} ({len(eco.flops)} flops), removed {len(removed)}, resized {len(resized)},"
        f" moved {len(moved)}")
    for name in removed:
        say(f"removed {name}")
    for inst in moved:
        say(f"moved {inst.getName()}")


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


def size(block, tcl, added, rounds=4):
    """Each new gate whose output misses the setup margin one drive up, round by round. The resizer's own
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
        changed = 0
        for inst in added:
            match = DRIVE.match(inst.getMaster().getName())
            if inst.getMaster().isSequential() or match is None:
                continue
            pin = next(iterm.getMTerm().getName() for iterm in inst.getITerms() if iterm.isOutputSignal())
            if float(tcl.value(f"get_property [get_pins {{{inst.getName()}/{pin}}}] slack_max")) >= SETUP_MARGIN:
                continue
            larger = sorted(drive for drive in drives[(match.group(1), match.group(3))] if drive[0] > int(match.group(2)))
            if larger:
                tcl(f"replace_cell {{{inst.getName()}}} {larger[0][1]}")
                estimate(tcl, signal_nets(inst))
                changed += 1
        resized += changed
        if not changed:
            break
    say(f"sizing: {resized} steps up on new gates under the setup margin")


def eco_nets(added):
    """Signal nets that a new cell drives or loads. The clock leaves are left out: the tree is frozen."""
    nets = set()
    for inst in added:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            if inst.getMaster().isSequential() and iterm.getMTerm().getName() == "CLK":
                continue
            nets.add(net.getName())
    return nets


def newcomers(block, before, added, what):
    cells = [inst for inst in block.getInsts() if inst.getName() not in before]
    added.extend(cells)
    say(f"{what}: {len(cells)} buffers added")


def repair_design(block, tcl, added):
    """Slew, capacitance and fanout on the ECO's nets, with the A0 flow's margins of 10%. A0 cells are held, so
    the repair sizes new cells and buffers the ECO's nets only."""
    before = {inst.getName() for inst in block.getInsts()}
    with held(block, {inst.getName() for inst in added}, eco_nets(added)):
        # the scan controls' case analysis is lifted, as in the A0 flow, so that scan-enable pins are repaired too
        tcl("unset_case_analysis [get_ports {scan_en scan_mode}]")
        tcl("repair_design -slew_margin 10 -cap_margin 10")
        tcl("set_case_analysis 0 [get_ports {scan_en scan_mode}]")
    newcomers(block, before, added, "repair_design")
    estimate(tcl, eco_nets(added))


def repair(block, tcl, added):
    """Setup repair of the paths into the new cells, which may size and buffer the new logic and the nets that it
    loads. Every A0 cell, and every A0 net that no new cell reads, is held."""
    before = {inst.getName() for inst in block.getInsts()}
    with held(block, {inst.getName() for inst in added}, eco_nets(added)):
        tcl(f"repair_timing -setup -setup_margin {SETUP_MARGIN} -repair_tns 100 -skip_pin_swap -skip_gate_cloning"
            " -skip_buffer_removal -max_iterations 200")
    newcomers(block, before, added, "setup repair")
    estimate(tcl, eco_nets(added))


def repair_hold(block, tcl, added):
    """A delay cell in front of each pin that a path into or out of the new cells reaches with less than the A0
    flow's 8 ps of hold slack, where its setup slack can spare the cell. The new flops take their data from A0's
    compare nets and pass the scan chain on to an A0 flop, so their paths are short. The resizer's own hold repair
    cannot buffer in front of a held A0 pin (RSZ-3009), so each cell is put in by hand, as the A0 flow does for its
    inputs."""
    tcl("""proc eco_hold_pins {through loads margin} {
        set ends {}
        foreach selection [list [list -through [get_pins $through]] [list -to [get_pins $loads]]] {
            foreach path_end [find_timing_paths {*}$selection -path_delay min -slack_max $margin \
                                  -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                lappend ends [$path_end pin]
            }
        }

        # a slack query can free the path ends of the last search, so setup is read only once every end is listed
        set pins {}
        foreach pin $ends {
            if {[get_property $pin slack_max] > 3 * $margin} {
                lappend pins [get_full_name $pin]
            }
        }
        return [lsort -unique $pins]
    }""")
    loads = " ".join(pattern(inst, iterm.getMTerm().getName()) for inst in added
                     for iterm in inst.getITerms()
                     if iterm.isInputSignal() and iterm.getNet() is not None
                     and iterm.getNet().getSigType() == "SIGNAL" and iterm.getMTerm().getName() != "CLK")
    count = 0
    for cell in ("HB1xp67", "HB1xp67", "HB2xp67"):
        found = tcl.value(f"eco_hold_pins {{{pins(added, outputs=True)}}} {{{loads}}} {HOLD_MARGIN}").split()
        if not found:
            break
        for pin in found:
            delay_cell(block, tcl, added, f"{{{pin}}}", cell, f"eco_hold_{count}")
            count += 1
    say(f"hold repair: {count} delay cells added")


def delay_cell(block, tcl, added, pin, cell, name):
    """A delay cell in front of one pin, given as a Tcl pattern; insert_buffer appends a number to the names that
    it is given."""
    before = {inst.getName() for inst in block.getInsts()}
    tcl(f"insert_buffer -buffer_cell {cell}_ASAP7_75t_R -net [get_nets -of_objects [get_pins {pin}]]"
        f" -load_pins [get_pins {pin}] -buffer_name {name} -net_name {name}")
    new = [inst for inst in block.getInsts() if inst.getName() not in before]
    if len(new) != 1:
        fail(f"insert_buffer made {len(new)} cells in front of {pin}")
    added.append(new[0])
    estimate(tcl, signal_nets(new[0]))
    return new[0]


# Hold floor in ps for A0's own paths when the whole block is routed again. The floor is a choice, not a
# measurement, because a short path's new wires are not known before the route.
A0_HOLD_FLOOR = 3


def repair_hold_a0(block, tcl, added):
    """A delay cell in front of each A0 data pin under the hold floor in any scene, where setup can spare it. Only
    the whole-block route needs it, since it gives A0's own hold paths new wires: run r11's A0 signed off with
    0.3 ps of hold at FF, from the input dp_hint_taken[0] to a flop behind a long wire."""
    tcl("""proc eco_thin_hold {floor} {
        set found {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $floor -group_path_count 1000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint] {
            lappend found [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
        }
        return [join $found "\n"]
    }""")
    found = {}
    for line in tcl.value(f"eco_thin_hold {A0_HOLD_FLOOR}").splitlines():
        pin, slack = line.rsplit(maxsplit=1)
        found[pin.strip("{}")] = min(float(slack), found.get(pin.strip("{}"), float("inf")))
    new_cells = {inst.getName() for inst in added}
    count = 0
    for pin, slack in sorted(found.items()):
        instance, _, terminal = pin.rpartition("/")
        inst = block.findInst(instance.replace("[", "\\[").replace("]", "\\]")) or block.findInst(instance)
        if inst is None:
            fail(f"the session reports {pin}, which the database does not have")
        if inst.getName() in new_cells:
            continue
        target = pattern(inst, terminal)
        setup = float(tcl.value(f"get_property [get_pins {target}] slack_max"))
        if setup < 3 * HOLD_MARGIN:
            say(f"A0 hold repair: {pin} at {slack:.1f} ps of hold keeps its path, setup {setup:.1f} ps")
            continue
        new = delay_cell(block, tcl, added, target, "HB1xp67", f"eco_a0_hold_{count}")
        say(f"A0 hold repair: {new.getName()} in front of {pin}, hold {slack:.1f} ps")
        count += 1
    say(f"A0 hold repair: {count} delay cells added for {len(found)} pins under {A0_HOLD_FLOOR} ps")


def pattern(inst, pin):
    """A pin pattern that finds the pin whatever becomes of the escaped brackets in the instance name on their way
    through nested Tcl lists, where STA missed them (STA-0363); a bracket matches as any one character."""
    return "{" + inst.getName().replace("\\[", "?").replace("\\]", "?") + "/" + pin + "}"


def pins(cells, outputs=False):
    """Pins of the cells as a Tcl list of patterns."""
    return " ".join(pattern(inst, iterm.getMTerm().getName()) for inst in cells for iterm in inst.getITerms()
                    if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")
                    and (iterm.isOutputSignal() or not outputs))


def path_cells(block, tcl, added):
    """A0 cells on the data paths through the new cells that miss the setup margin. Each path is read from its
    endpoint back to its launch point, a flop, macro or port, so the clock tree ahead of that stays out."""
    through = pins(added, outputs=True)
    tcl("""proc eco_path_pins {through margin} {
        set paths {}
        foreach path_end [find_timing_paths -through [get_pins $through] -path_delay max -slack_max $margin \
                              -group_path_count 1000 -endpoint_path_count 10] {
            set pins {}
            foreach pin [[$path_end path] pins] {
                lappend pins [get_full_name $pin]
            }
            lappend paths [join $pins " "]
        }
        return [join $paths "\n"]
    }""")
    new = {inst.getName() for inst in added}
    cells = {}
    for path in tcl.value(f"eco_path_pins {{{through}}} {SETUP_MARGIN}").splitlines():
        for pin in path.split()[1:]:
            if "/" not in pin:
                break
            name = pin.rsplit("/", 1)[0]
            inst = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
            if inst is None:
                fail(f"no instance {name} of timing path pin {pin}")
            if inst.getMaster().isSequential() or inst.getMaster().isBlock():
                break
            if inst.getName() not in new:
                cells[inst.getName()] = inst
    return list(cells.values())


def resize_paths(block, tcl, added):
    """A0 cells on the failing paths through the new logic may take another size, and nothing else changes: the
    moves are sizing alone, and A0's nets stay held."""
    cells = path_cells(block, tcl, added)
    if not cells:
        say("path sizing: no A0 cell on a path under the setup margin")
        return []
    masters = {inst.getName(): inst.getMaster().getName() for inst in cells}
    connections = {inst.getName(): sorted((iterm.getMTerm().getName(), iterm.getNet().getName())
                                          for iterm in inst.getITerms() if iterm.getNet() is not None)
                   for inst in block.getInsts()}
    with held(block, set(masters) | {inst.getName() for inst in added}, set()):
        tcl(f"repair_timing -setup -setup_margin {SETUP_MARGIN} -repair_tns 100 -sequence sizeup,vt_swap"
            " -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering -max_iterations 200")
    after = {inst.getName(): sorted((iterm.getMTerm().getName(), iterm.getNet().getName())
                                    for iterm in inst.getITerms() if iterm.getNet() is not None)
             for inst in block.getInsts()}
    if after != connections:
        fail("path sizing changed the netlist, not only sizes")
    estimate(tcl, eco_nets(added).union(*(signal_nets(inst) for inst in cells)))
    resized = [inst for inst in cells if inst.getMaster().getName() != masters[inst.getName()]]

    # A cell that no longer fits its place would be moved by legalization, which the frozen placement forbids,
    # so it takes its A0 size again.
    core = block.getCoreArea()
    boxes = [(other.getName(), other.getBBox()) for other in block.getInsts()] if resized else []
    kept = []
    for inst in resized:
        box = inst.getBBox()
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
        if inside and not any(other.xMin() < box.xMax() and other.xMax() > box.xMin() and other.yMin() < box.yMax()
                              and other.yMax() > box.yMin() for name, other in boxes if name != inst.getName()):
            kept.append(inst)
            say(f"resized {inst.getName()} {masters[inst.getName()]} -> {inst.getMaster().getName()}")
        else:
            say(f"resized {inst.getName()} back to {masters[inst.getName()]}: {inst.getMaster().getName()} does not"
                " fit its place")
            tcl(f"replace_cell {{{inst.getName()}}} {masters[inst.getName()]}")
            estimate(tcl, signal_nets(inst))
    say(f"path sizing: {len(kept)} of {len(cells)} A0 cells on paths under the setup margin resized in place")
    return kept


def estimates(tcl, added):
    through = pins(added, outputs=True)
    setup = float(tcl.value("sta::time_sta_ui [sta::worst_slack_cmd max]"))
    hold = float(tcl.value("sta::time_sta_ui [sta::worst_slack_cmd min]"))
    new = [float(tcl.value(f"sta::time_sta_ui [[lindex [find_timing_paths -through [get_pins {{{through}}}]"
                           f" -path_delay {delay} -sort_by_slack] 0] slack]")) for delay in ("max", "min")]
    limit = float(tcl.value("sta::max_slew_check_limit"))
    slew = limit - float(tcl.value("sta::max_slew_check_slack"))
    tcl("""proc eco_worst_slew {pins} {
        set worst {0 none}
        foreach pin [get_pins $pins] {
            set slew [get_property $pin slew_max]
            if {$slew > [lindex $worst 0]} {
                set worst [list $slew [get_full_name $pin]]
            }
        }
        return $worst
    }""")
    new_slew, new_pin = tcl.value(f"eco_worst_slew {{{pins(added)}}}").split(maxsplit=1)
    say(f"estimate: setup {setup:.1f} ps worst, {new[0]:.1f} ps through the new cells; hold {hold:.1f} ps worst,"
        f" {new[1]:.1f} ps through the new cells")
    say(f"estimate: slew {slew:.1f} ps worst (limit {limit:.0f}), {float(new_slew):.1f} ps on the new cells ({new_pin}),"
        f" {tcl.value('sta::max_slew_violation_count')} slew and {tcl.value('sta::max_capacitance_violation_count')}"
        " capacitance violations")
    tcl(f"report_checks -through [get_pins {{{through}}}] -path_delay max -format full_clock_expanded"
        " -fields {slew cap fanout} -digits 1")
    tcl("report_check_types -max_slew -max_capacitance -violators")


def fill_back(block, start, changed, fillers):
    """Fill where it stood, but for the rows' stretches that a changed cell takes or leaves: those are filled
    anew in the gaps, with the flavor of what stood there. filler_placement is not used: it does not see fill put
    back by the database and fills over it."""
    rows = {row.getOrigin()[1]: row.getOrient() for row in block.getRows()}
    heights = sorted(rows)
    taken = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        index = bisect.bisect_left(heights, box.yMin())
        while index < len(heights) and heights[index] < box.yMax():
            taken.setdefault(heights[index], []).append((box.xMin(), box.xMax()))
            index += 1
    current = {}
    for inst in changed:
        box = inst.getBBox()
        current.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    stretches = []
    restored = 0
    for name, master, (x, y), orient in fillers:
        end = x + master.getWidth()
        if any(left < end and right > x for left, right in current.get(y, [])):
            stretches.append((y, x, end, master.getName().rsplit("_", 1)[1]))
            continue
        inst = odb.dbInst_create(block, master, name)
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        taken.setdefault(y, []).append((x, end))
        restored += 1
    for inst in changed:
        if inst.getName() in start:
            (x, y), orient = start[inst.getName()][0]
            master = block.getDataBase().findMaster(start[inst.getName()][1])
            stretches.append((y, x, x + master.getWidth(), master.getName().rsplit("_", 1)[1]))

    masters = [master for master in map(block.getDataBase().findMaster, env["FILL_CELLS"].split()) if master]
    created = 0
    for y, left, right, flavor in stretches:
        widths = sorted((fill.getWidth(), fill) for fill in masters if fill.getName().endswith("_" + flavor))
        gaps = []
        start_x = left
        for cell_left, cell_right in sorted(taken.get(y, [])):
            if cell_right <= start_x or cell_left >= right:
                continue
            if cell_left > start_x:
                gaps.append((start_x, cell_left))
            start_x = max(start_x, cell_right)
        if start_x < right:
            gaps.append((start_x, right))
        for gap_left, gap_right in gaps:
            while gap_left < gap_right:
                fitting = [fill for width, fill in widths if width <= gap_right - gap_left]
                if not fitting:
                    fail(f"no fill cell fits {gap_right - gap_left} units at ({gap_left}, {y})")
                inst = odb.dbInst_create(block, fitting[-1], f"ECO_FILLER_{created}")
                inst.setOrient(rows[y])
                inst.setLocation(gap_left, y)
                inst.setPlacementStatus("PLACED")
                taken.setdefault(y, []).append((gap_left, gap_left + fitting[-1].getWidth()))
                created += 1
                gap_left += fitting[-1].getWidth()
    say(f"fill cells: {len(fillers) - restored} taken out, {created} added")


# The whole-block route is kept for the case where the route of the changed nets fails: every net is routed
# again from its guides, as in the A0 flow's detailed route. A0's guides stand for the nets that the ECO did not
# change, and the incremental global route's for the rest.
def scan_enable_nets(block):
    """Nets that reach a scan flop's SE pin."""
    nets = set()
    for inst in block.getInsts():
        if scan.SCAN.match(inst.getMaster().getName()):
            net = inst.findITerm("SE").getNet()
            if net is not None:
                nets.add(net.getName())
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("a0", help="routed A0 database")
    parser.add_argument("a0_netlist", help="A0 netlist from synthesis, which the A0 database was built from")
    parser.add_argument("netlist", help="B0 netlist from synthesis")
    parser.add_argument("output", help="B0 database to write")
    parser.add_argument("--spef", required=True, help="parasitics extracted from the A0 database")
    parser.add_argument("--def", dest="def_path", help="DEF to write as well")
    parser.add_argument("--route", choices=("changed", "whole"), default="changed",
                        help="route the changed nets among A0's wires, or every net again from its guides")
    parser.add_argument("--no-route", action="store_true",
                        help="stop after the global route, on a database with the changed nets unrouted")
    arguments = parser.parse_args()
    work = os.path.dirname(os.path.abspath(arguments.output))

    tcl = Session(arguments.a0)
    block = tcl.block
    start = {inst.getName(): ((inst.getLocation(), inst.getOrient()), inst.getMaster().getName())
             for inst in block.getInsts()}
    fillers = take_fill(block)
    eco_timing.timing(tcl, arguments.spef)
    tcl("global_route -start_incremental")

    # netlists
    def outputs(master_name):
        master = block.getDataBase().findMaster(master_name)
        if master is None:
            fail(f"a netlist uses {master_name}, which the database does not have")
        return {mterm.getName() for mterm in master.getMTerms() if mterm.getIoType() == "OUTPUT"}

    netlist = Netlist(arguments.netlist, outputs)
    a0_netlist = Netlist(arguments.a0_netlist, outputs)
    b0_flops = sorted(name for name in netlist.instances if NEW_FLOPS.match(name))
    if len(b0_flops) != NEW_FLOP_COUNT:
        fail(f"the B0 netlist has {len(b0_flops)} new flops, not {NEW_FLOP_COUNT}")
    for name in b0_flops:
        if block.findInst(name) is not None:
            fail(f"the A0 database has {name} already")
    say(f"B0 netlist: {len(netlist.instances)} cells, new flops {', '.join(b0_flops)}")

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

    # Repair runs on A0's extracted parasitics, with placement estimates for the nets that the ECO changes. The
    # resizer cannot build its trees from the global routes of a routed database (RSZ-0074) once cells are added
    # by odb, nor keep them up to date (EST-0104).
    eco_timing.parasitics(tcl, arguments.spef, eco.touched | eco_nets(eco.added))
    repair_design(block, tcl, eco.added)
    size(block, tcl, eco.added)
    repair(block, tcl, eco.added)
    resized = resize_paths(block, tcl, eco.added)
    repair_hold(block, tcl, eco.added)
    if arguments.route == "whole":
        repair_hold_a0(block, tcl, eco.added)

    # the larger cells of the setup repairs load the ECO's nets more
    repair_design(block, tcl, eco.added)
    place(block, tcl, eco.added + resized)

    # nets whose pins changed or moved, and those of their neighbours
    resized, moved = changes(block, start)
    changed = eco.added + [inst for inst in resized + moved if inst not in eco.added]
    rewired = set(eco.touched).union(*(signal_nets(inst) for inst in changed))
    if arguments.route == "whole":
        touched = rewired | neighbours(block, changed)
    else:
        touched = rewired | scan_enable_nets(block)
    say(f"{len(touched)} nets lose their wires, {len(rewired)} of them rewired or on changed cells")
    global_route(block, tcl, touched)

    # the neighbours' nets keep their extracted parasitics, as they are likely to be routed alike
    eco_timing.parasitics(tcl, arguments.spef, rewired)
    estimates(tcl, eco.added)
    figures(block, start, eco, {filler[0] for filler in fillers})

    if not arguments.no_route:
        report = os.path.join(work, "reports", "6_eco_drc.rpt")
        os.makedirs(os.path.dirname(report), exist_ok=True)
        routed = unwire_all(block) if arguments.route == "whole" else len(touched)
        violations = detailed_route(block, tcl, report)
        say(f"{routed} nets routed anew from their guides, {violations} violations left by the router")
        fill_back(block, start, changed, fillers)
        tcl("check_placement -verbose")

        # supplies of the new cells and the fill
        tcl("add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power")
        tcl("add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground")
        tcl("global_connect")
        figures(block, start, eco, {filler[0] for filler in fillers})
    odb.write_db(block.getDataBase(), arguments.output)
    if arguments.def_path:
        tcl(f"write_def {arguments.def_path}")
    if not arguments.no_route and violations:
        fail(f"the router left {violations} violations, see {report}")


if __name__ == "__main__":
    main()
