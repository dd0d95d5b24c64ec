import contextlib
import os
import re
import sys

import odb
from openroad import Design, Tech

ROUTER_RUNS = 4

env = os.environ
script = os.path.splitext(os.path.basename(sys.argv[0]))[0]


def say(line):
    print(f"{script}: {line}", flush=True)


def fail(line):
    raise SystemExit(f"{script}: FAIL {line}")


def changes(block, start):
    """Start cells that now have another master, and start cells that now stand elsewhere."""
    resized = []
    moved = []
    for name, (place, master) in start.items():
        inst = block.findInst(name)
        if inst is None:
            continue
        if inst.getMaster().getName() != master:
            resized.append(inst)
        if (inst.getLocation(), inst.getOrient()) != place:
            moved.append(inst)
    return resized, moved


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


def place(block, tcl, movable, location=None):
    """Legalization of the named cells, every other cell LOCKED meanwhile."""
    if location:
        for inst in movable:
            x, y = location[inst.getName()]
            inst.setLocation(int(x - inst.getMaster().getWidth() / 2), int(y - inst.getMaster().getHeight() / 2))
            inst.setPlacementStatus("PLACED")
    names = {inst.getName() for inst in movable}
    locked = []
    for inst in block.getInsts():
        if inst.getName() not in names and inst.getPlacementStatus() == "PLACED":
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


@contextlib.contextmanager
def held(block, instances, nets):
    """dont_touch on every instance and signal net but those named, for one repair."""
    items = [inst for inst in block.getInsts() if inst.getName() not in instances and not inst.isDoNotTouch()]
    items += [net for net in block.getNets()
              if not net.isSpecial() and net.getName() not in nets and not net.isDoNotTouch()]
    for item in items:
        item.setDoNotTouch(True)
    try:
        yield
    finally:
        for item in items:
            item.setDoNotTouch(False)


def neighbours(block, cells):
    """Nets of the cells beside the given ones, which can lose the access points of their pins to them."""
    margin = block.getDbUnitsPerMicron()
    boxes = [(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
             for box in (inst.getBBox() for inst in cells)]
    nets = set()
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isCore() and any(box.xMin() < right and box.xMax() > left and box.yMin() < top
                                             and box.yMax() > bottom for left, bottom, right, top in boxes):
            nets.update(signal_nets(inst))
    return nets


def signal_nets(inst):
    return {iterm.getNet().getName() for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")}


def unwire(block, names):
    for name in sorted(names):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())


def unwire_all(block):
    """Every signal net loses its wires and keeps its guides; a net that the router must route and that has no
    guide stops the ECO."""
    routed = 0
    unguided = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        if not net.getGuides():
            unguided.append(net.getName())
            continue
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        routed += 1
    if unguided:
        fail(f"{len(unguided)} nets have no guide, among them {', '.join(sorted(unguided)[:10])}")
    say(f"{routed} signal nets lose their wires and keep their guides")
    return routed


def global_route(block, tcl, touched):
    unwire(block, touched)
    tcl("tee -variable eco_routing {global_route -end_incremental -verbose}")
    totals = re.findall(r"^Total\s.*\s(\d+)\s*$", tcl.design.evalTclString("set eco_routing"), flags=re.M)
    if not totals:
        fail("global route printed no usage table")
    if int(totals[-1]) > 0:
        fail(f"global route overflows on {totals[-1]} gcell edges after the ECO")


def parasitics(tcl, spef, nets):
    """A0's extracted parasitics, and placement estimates for the nets that the ECO changed."""
    # a whole estimate first, without which the estimate of a single net crashes
    tcl("estimate_parasitics -placement")
    for corner in ("slow", "fast"):
        tcl(f"read_spef -corner {corner} {spef}")
    tcl("est::set_parasitics_src placement")
    estimate(tcl, nets)


# A resized or rewired cell leaves its nets without parasitics until they are estimated again, and the timing
# that follows would be optimistic.
def estimate(tcl, nets):
    for name in sorted(nets):
        tcl(f"est::estimate_parasitic_net [get_nets {{{name}}}]")


def markers(report):
    with open(report) as lines:
        return len(re.findall(r"^\s*violation type:", lines.read(), flags=re.M))


def detailed_route(block, tcl, report):
    """Detailed route of the whole block on its guides. A pin that has lost its access (DRT-1231) stops the
    router, so the wires of the nets that its message names are destroyed and the route runs again."""
    for run in range(ROUTER_RUNS):
        command = (f"detailed_route -output_drc {report} -drc_report_iter_step 1"
                   f" -droute_end_iter {env['ROUTE_ITERATIONS']} -verbose 1")
        if tcl.design.evalTclString(f"catch {{tee -variable eco_log {{{command}}}}} eco_message") == "0":
            return markers(report)
        message = tcl.design.evalTclString("set eco_message")
        if "DRT-1231" not in message:
            fail(f"detailed_route: {message}")
        log = tcl.design.evalTclString("set eco_log")
        nets = set()
        for line in re.findall(r"^.*DRT-1231.*$", log, flags=re.M):
            for word in re.findall(r"[^\s(),]+", line):
                word = word.rstrip(".")
                iterm = block.findITerm(word)
                net = iterm.getNet() if iterm is not None else block.findNet(word)
                inst = block.findInst(word)
                if net is not None:
                    nets.add(net.getName())
                elif inst is not None:
                    nets.update(signal_nets(inst))
        if not nets:
            fail(f"detailed_route stopped with DRT-1231 on no net that the message names: {line}")
        say(f"detailed_route run {run + 1} stopped with DRT-1231, so {len(nets)} more nets lose their wires:"
            f" {', '.join(sorted(nets))}")
        unwire(block, nets)
    fail(f"detailed_route stopped with DRT-1231 in each of {ROUTER_RUNS} runs")
