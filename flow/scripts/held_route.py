import argparse
import os
import re
import time

import odb

DECODER = odb.dbWireDecoder
RECT = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


# A detailed route on a routed database reroutes every net in its first pass: run r1's B0 round had done half of
# that pass after 26 minutes on 8 threads. Nets that an ECO left alone are therefore held: each gets a special
# wire with its own shapes, which the router takes as fixed metal, and is made special for the route. Its
# ordinary wire is never touched, so releasing it only removes the copy.
def copy_wire(wire, special, patches):
    decoder = DECODER()
    decoder.begin(wire)
    layer = None
    width = 0
    virtual = False
    last = None
    opcode = decoder.next()
    while opcode != DECODER.END_DECODE:
        if opcode in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            virtual = opcode == DECODER.VWIRE
            last = None
        elif opcode == DECODER.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (DECODER.POINT, DECODER.POINT_EXT):
            if opcode == DECODER.POINT:
                x, y = decoder.getPoint()
                extension = width // 2
            else:
                x, y, extension = decoder.getPoint_ext()
            if last is not None and not virtual and (x, y) != last[:2]:
                segment(special, layer, width, last, (x, y, extension))
            last = (x, y, extension)
        elif opcode in (DECODER.VIA, DECODER.TECH_VIA):
            via = decoder.getVia() if opcode == DECODER.VIA else decoder.getTechVia()
            odb.dbSBox_create(special, via, last[0], last[1], "NONE")
            layer = decoder.getLayer()
            width = layer.getWidth()
            last = (last[0], last[1], width // 2)
        elif opcode == DECODER.RECT:
            if not patches:
                raise RuntimeError(f"held_route: {wire.getNet().getName()} has more patches in its wire than in the DEF")
            left, bottom, right, top = patches.pop(0)
            odb.dbSBox_create(special, decoder.getLayer(), last[0] + left, last[1] + bottom,
                              last[0] + right, last[1] + top, "NONE")
        opcode = decoder.next()


def segment(special, layer, width, start, end):
    (x1, y1, extension1), (x2, y2, extension2) = sorted([start, end])
    half = width // 2
    if x1 == x2:
        box = (x1 - half, y1 - extension1, x1 + half, y2 + extension2)
    elif y1 == y2:
        box = (x1 - extension1, y1 - half, x2 + extension2, y1 + half)
    else:
        raise RuntimeError(f"held_route: diagonal segment on {layer.getName()} from {start} to {end}")
    odb.dbSBox_create(special, layer, *box, "NONE")


# The decoder's patch rectangles cannot be read from Python, so they come from the DEF, in the decoder's order.
def patches(design, path):
    design.evalTclString(f"write_def {path}")
    rectangles = {}
    name = None
    section = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                section = True
            elif line.startswith("END NETS"):
                break
            elif section:
                words = line.split()
                if words[:1] == ["-"]:
                    name = words[1].replace("\\", "")
                for match in RECT.finditer(line):
                    rectangles.setdefault(name, []).append(tuple(int(value) for value in match.groups()))
    os.remove(path)
    return rectangles


def hold(design, block, routed, work):
    # The access points of the earlier route stay in the database, and the router, which finds new ones only for
    # the pins of the routed nets, crashed on the stale ones of held pins as it wrote its result back (DRT-0300,
    # or a segmentation fault in dbITerm::setAccessPoint). They are removed first.
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    for point in list(block.getAccessPoints()):
        odb.dbAccessPoint.destroy(point)
    rectangles = patches(design, os.path.join(work, "held_route.def"))
    held = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in routed or net.getWire() is None:
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        own = rectangles.pop(net.getName().replace("\\", ""), [])
        copy_wire(net.getWire(), special, own)
        if own:
            raise RuntimeError(f"held_route: {net.getName()} has {len(own)} more patches in the DEF than in its wire")
        # the router stops on a guide of a special net (DRT-0218), so the guides are kept aside
        guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                   guide.isConnectedToTerm(), guide.isJumper()) for guide in net.getGuides()]
        net.clearGuides()
        # the router's write-back drops the wires of special nets, so each held wire is detached meanwhile
        wire = net.getWire()
        wire.detach()
        net.setSpecial()
        held.append((net, special, guides, wire))
    return held


def release(held):
    for net, special, guides, wire in held:
        odb.dbSWire_destroy(special)
        net.clearSpecial()
        wire.attach(net)
        for layer, via_layer, box, congested, connected, jumper in guides:
            guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
            guide.setIsConnectedToTerm(connected)
            guide.setIsJumper(jumper)


def markers(report):
    with open(report) as lines:
        return len(re.findall(r"^\s*violation type:", lines.read(), flags=re.M))


def route(design, block, routed, report, iterations):
    """Detailed route of the named nets beside the held wires of all others; returns the router's marker count."""
    start = time.time()
    os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
    held = hold(design, block, routed, os.path.dirname(os.path.abspath(report)))
    print(f"held_route: {len(held)} nets held, {len(routed)} to route, {time.time() - start:.0f} s to hold", flush=True)
    if design.evalTclString(f"catch {{detailed_route -output_drc {report} -droute_end_iter {iterations} -verbose 1}} "
                            "held_route_message") != "0":
        raise RuntimeError(f"held_route: detailed_route: {design.evalTclString('set held_route_message')}")
    release(held)
    unrouted = [net.getName() for net in block.getNets() if not net.isSpecial() and net.getWire() is None
                and len(net.getITerms()) + len(net.getBTerms()) > 1]
    if unrouted:
        raise RuntimeError(f"held_route: {len(unrouted)} nets have no wires after the route, such as {unrouted[0]}")
    return markers(report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input", help="database with guides for the nets to route")
    parser.add_argument("nets", help="file with the names of the nets to route, one a line")
    parser.add_argument("output", help="database to write")
    parser.add_argument("--report", required=True, help="router's marker report")
    arguments = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.input)
    design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
    block = design.getBlock()
    with open(arguments.nets) as lines:
        routed = {line.strip() for line in lines if line.strip()}
    violations = route(design, block, routed, arguments.report, os.environ["ROUTE_ITERATIONS"])
    print(f"held_route: {violations} violations left by the router", flush=True)
    odb.write_db(block.getDataBase(), arguments.output)


if __name__ == "__main__":
    from openroad import Design, Tech

    main()
