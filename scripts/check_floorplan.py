import argparse
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# targets of the floorplan and scan plans
UTILIZATION_BAND = (46.0, 52.0)
ASPECT_BAND = (1.8, 2.2)
MOST_HALO_UM = 2.0
LEAST_CHANNEL_ROW_UM = 14.0
TOP_LAYER = "M7"
SUPPLY_PIN_LAYER = "M7"
CHAINS = 16
MACRO_COUNTS = {"indirect": 8, "btb": 8, "payload": 2, "checkpoint": 3}
NON_SCAN = re.compile(r"(^|[./])u_(reset_)?sync[^./]*[./]")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def settings():
    """Plain assignments of the flow's settings file."""
    found = {}
    with open(os.path.join(ROOT, "flow", "config.mk")) as lines:
        for line in lines:
            match = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                found[match.group(1)] = match.group(2)
    return found


def layer_number(name):
    match = re.fullmatch(r"M(\d)", name)
    return int(match.group(1)) if match else 99


def check_settings(values):
    for name in ("UTILIZATION", "MACRO_HALO", "CHANNEL_WIDTH", "MAX_ROUTING_LAYER", "SUPPLY_PIN_LAYER",
                 "SCAN_CHAINS", "FABRIC_CHAINS", "STRIP_WIDTH", "PIN_LAYERS_WEST", "PIN_LAYERS_EAST",
                 "PIN_LAYERS_NORTH", "PIN_LAYERS_SOUTH"):
        if not check(name in values, f"settings: {name} is missing from flow/config.mk"):
            return False
    check(float(values["UTILIZATION"]) == 48.0, f"settings: UTILIZATION is {values['UTILIZATION']}, not 48")
    check(float(values["MACRO_HALO"]) <= MOST_HALO_UM, f"settings: MACRO_HALO {values['MACRO_HALO']} exceeds 2 um")
    check(float(values["CHANNEL_WIDTH"]) - 2 * float(values["MACRO_HALO"]) > LEAST_CHANNEL_ROW_UM,
          "settings: channel rows would be 14 um or less")
    check(values["MAX_ROUTING_LAYER"] == TOP_LAYER, f"settings: MAX_ROUTING_LAYER is {values['MAX_ROUTING_LAYER']}")
    check(values["SUPPLY_PIN_LAYER"] == SUPPLY_PIN_LAYER, f"settings: SUPPLY_PIN_LAYER is {values['SUPPLY_PIN_LAYER']}")
    check(int(values["SCAN_CHAINS"]) == CHAINS, f"settings: SCAN_CHAINS is {values['SCAN_CHAINS']}")
    for side in ("WEST", "EAST", "NORTH", "SOUTH"):
        for layer in values[f"PIN_LAYERS_{side}"].split():
            check(layer_number(layer) <= layer_number(TOP_LAYER), f"settings: {side.lower()} pins on {layer}")
    return True


def clean(name):
    return name.replace("\\", "")


def macro_groups(block):
    patterns = {
        "indirect": ("fakeram_256x64", re.compile(r"indirect.*table\[(\d+)\].*bank\[(\d+)\]")),
        "btb": ("fakeram_256x64", re.compile(r"btb.*way\[(\d+)\].*bank\[(\d+)\]")),
        "payload": ("fakeregfile_32x46", re.compile(r"payload\[(\d+)\]")),
        "checkpoint": ("fakeregfile_32x46", re.compile(r"checkpoint\[(\d+)\]")),
    }
    groups = {name: {} for name in patterns}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for name, (master, pattern) in patterns.items():
            match = pattern.search(clean(inst.getName()))
            if inst.getMaster().getName() == master and match:
                groups[name][tuple(int(index) for index in match.groups())] = inst
                break
        else:
            check(False, f"macros: {clean(inst.getName())} belongs to no group")
    for name, count in MACRO_COUNTS.items():
        check(len(groups[name]) == count, f"macros: {len(groups[name])} {name} macros, expected {count}")
    return groups


def check_macros(block, values):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    groups = macro_groups(block)
    if failures:
        return
    most_halo = int(round(MOST_HALO_UM * dbu))
    order = [groups["indirect"][(table, bank)] for table in range(4) for bank in (0, 1)]
    order += [groups["btb"][(way, bank)] for way in range(4) for bank in (0, 1)]
    columns = [order[number:number + 2] for number in range(0, 16, 2)]
    previous_east = core.xMin()
    for number, (north, south) in enumerate(columns):
        expected = "MY" if number % 2 == 0 else "R0"
        for inst, bank in ((north, 0), (south, 1)):
            name = clean(inst.getName())
            box = inst.getBBox()
            check(inst.getOrient() == expected, f"macros: {name} is {inst.getOrient()}, expected {expected}")
            if bank == 0:
                check(box.yMax() == core.yMax(), f"macros: {name} is not flush with the north core edge")
            else:
                check(box.yMin() == core.yMin(), f"macros: {name} is not flush with the south core edge")
            halo = inst.getHalo()
            check(halo is not None, f"macros: {name} has no halo")
            if halo is not None:
                sides = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())
                check(max(sides) <= most_halo, f"macros: {name} has a halo over 2 um")
                check(min(sides[0], sides[2]) > 0, f"macros: {name} has no halo on its pin side")
        check(north.getBBox().xMin() == south.getBBox().xMin(), f"macros: column {number} is not aligned")
        check(north.getBBox().xMin() >= previous_east, f"macros: column {number} is out of order from the west")
        previous_east = north.getBBox().xMax()

    # channels between each facing pair, with rows over 14 um that hold taps
    for pair in range(4):
        west = columns[2 * pair][0].getBBox()
        east = columns[2 * pair + 1][0].getBBox()
        rows = [row.getBBox() for row in block.getRows()
                if west.xMax() <= row.getBBox().xMin() and row.getBBox().xMax() <= east.xMin()
                and row.getBBox().yMin() >= west.yMin()]
        if check(rows, f"macros: channel {pair} has no rows"):
            narrowest = min(row.xMax() - row.xMin() for row in rows) / dbu
            check(narrowest > LEAST_CHANNEL_ROW_UM, f"macros: channel {pair} has a row of {narrowest:.2f} um")
    taps = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName().startswith("TAPCELL")]
    for pair in range(4):
        west = columns[2 * pair][0].getBBox()
        east = columns[2 * pair + 1][0].getBBox()
        inside = [tap for tap in taps if west.xMax() <= tap.xMin() and tap.xMax() <= east.xMin()
                  and tap.yMin() >= west.yMin()]
        check(inside, f"macros: channel {pair} has no taps")

    # queue column east of the BTB, pins east, then the strip
    btb_east = max(inst.getBBox().xMax() for inst in groups["btb"].values())
    queue = list(groups["payload"].values()) + list(groups["checkpoint"].values())
    for inst in queue:
        name = clean(inst.getName())
        check(inst.getBBox().xMin() >= btb_east, f"macros: {name} is not east of the BTB")
        check(inst.getOrient() == "MY", f"macros: {name} is {inst.getOrient()}, expected MY")
    queue_east = max(inst.getBBox().xMax() for inst in queue)
    strip = (core.xMax() - queue_east) / dbu
    check(strip >= float(values["STRIP_WIDTH"]), f"macros: {strip:.1f} um east of the queue macros")


def pin_edge(block, box):
    die = block.getDieArea()
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return None


def expected_edge(name):
    if name.startswith("fq_"):
        return "east"
    if name.startswith(("dp_", "ex_")) or name == "core_rst_n":
        return "west"
    if name.startswith(("rf_in_", "ahb_")) or name in ("fabric_clk", "fabric_rst_n"):
        return "north"
    if name.startswith(("rf_out_", "scan_")) or name == "core_clk":
        return "south"
    return None


def check_pins(block, values):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    strip_west = core.xMax() - float(values["STRIP_WIDTH"]) * dbu
    west_span = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in pins for box in pin.getBoxes()}
            check(layers == {SUPPLY_PIN_LAYER}, f"pins: supply {name} on {sorted(layers)}")
            continue
        if not check(len(pins) == 1, f"pins: {name} has {len(pins)} pins"):
            continue
        boxes = list(pins[0].getBoxes())
        box = boxes[0]
        layer = box.getTechLayer().getName()
        edge = pin_edge(block, box)
        wanted = expected_edge(name)
        check(wanted is not None, f"pins: {name} belongs to no edge")
        check(edge == wanted, f"pins: {name} is on the {edge} edge, expected {wanted}")
        if wanted:
            allowed = values[f"PIN_LAYERS_{wanted.upper()}"].split()
            check(layer in allowed, f"pins: {name} on {layer}, expected {' or '.join(allowed)}")
        check(layer_number(layer) <= layer_number(TOP_LAYER), f"pins: {name} on {layer} above {TOP_LAYER}")
        middle = (box.xMin() + box.xMax()) / 2
        if name.startswith(("rf_in_", "rf_out_")):
            check(middle >= strip_west, f"pins: {name} is not over the east strip")
        if name == "core_clk":
            offset = abs(middle - (die.xMin() + die.xMax()) / 2) / die.dx()
            check(offset < 0.05, f"pins: core_clk is {100 * offset:.1f}% of the width from the middle")
        if wanted == "west":
            west_span.append((box.yMin() + box.yMax()) / 2)
    if check(west_span, "pins: no west pins"):
        span = (max(west_span) - min(west_span)) / core.dy()
        check(span > 0.8, f"pins: the west pins span {100 * span:.0f}% of the edge")


def check_layers(block):
    top = layer_number(TOP_LAYER)
    paths = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires()
                      if not box.isVia()}
            high = sorted(layer for layer in layers if layer_number(layer) > top)
            check(not high, f"layers: {net.getName()} has supply wires on {high}")
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation in paths and layer_number(decoder.getLayer().getName()) > top:
                check(False, f"layers: {clean(net.getName())} is routed on {decoder.getLayer().getName()}")
                break
            operation = decoder.next()


def clock_root(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


def repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


def source_port(net):
    """The input port that drives a net, through buffers and inverters."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not repeater(drivers[0]):
            return None
        net = drivers[0].findITerm("A").getNet()
    return None


def chain_loads(net, port):
    """Scan inputs that a net reaches through buffers and inverters, and whether it reaches the port."""
    inputs = []
    reached = False
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in visited:
            continue
        visited.add(net.getName())
        reached = reached or any(bterm.getName() == port for bterm in net.getBTerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                inputs.append(iterm.getInst())
            elif repeater(iterm.getInst()):
                pending.append(iterm.getInst().findITerm("Y").getNet())
    return inputs, reached


def check_chains(block, values):
    flops = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential():
            continue
        name = clean(inst.getName())
        if master.getName().startswith("SDFH"):
            flops[inst.getName()] = inst
            check(source_port(inst.findITerm("SE").getNet()) == "scan_en", f"scan: {name} SE is not on scan_en")
        elif not master.getName().startswith(("ICG", "TAPCELL")):
            check(NON_SCAN.search(name), f"scan: {name} ({master.getName()}) is neither a scan flop nor a synchronizer")
    fabric_chains = int(values["FABRIC_CHAINS"])
    seen = set()
    lengths = {}
    for index in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if not check(scan_in is not None and block.findBTerm(f"scan_out[{index}]") is not None,
                     f"scan: chain {index} has no ports"):
            continue
        port = f"scan_out[{index}]"
        net = scan_in.getNet()
        domains = set()
        length = 0
        while True:
            inputs, reached = chain_loads(net, port)
            if reached and not inputs:
                break
            if not check(len(inputs) == 1 and not reached, f"scan: chain {index} forks or ends after {length} flops"):
                break
            flop = inputs[0]
            if not check(flop.getName() not in seen, f"scan: {clean(flop.getName())} is in two chains"):
                break
            seen.add(flop.getName())
            domains.add(clock_root(flop.findITerm("CLK")))
            length += 1
            net = flop.findITerm("QN").getNet()
        expected = "fabric_clk" if index >= CHAINS - fabric_chains else "core_clk"
        check(domains == {expected}, f"scan: chain {index} is clocked by {sorted(map(str, domains))}, expected {expected}")
        lengths[index] = length
    missing = set(flops) - seen
    check(not missing, f"scan: {len(missing)} scan flops are in no chain")
    core_lengths = [lengths[index] for index in lengths if index < CHAINS - fabric_chains]
    if core_lengths:
        check(max(core_lengths) - min(core_lengths) <= 1,
              f"scan: core chains range from {min(core_lengths)} to {max(core_lengths)} flops")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--unstitched", action="store_true", help="a database from before scan stitching")
    arguments = parser.parse_args(sys.argv[1:])
    if not os.path.isfile(arguments.database):
        print(f"check_floorplan: FAIL no database {arguments.database}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    values = settings()
    if check_settings(values):
        # utilization of cells, taps and macros over the core
        core = block.getCoreArea()
        used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
        utilization = 100.0 * used / (core.dx() * core.dy())
        check(UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1], f"utilization: {utilization:.1f}%")
        die = block.getDieArea()
        aspect = die.dx() / die.dy()
        check(ASPECT_BAND[0] <= aspect <= ASPECT_BAND[1], f"die: aspect {aspect:.2f}")
        check_macros(block, values)
        check_pins(block, values)
        check_layers(block)
        lengths = {} if arguments.unstitched else check_chains(block, values)
        print(f"check_floorplan: die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, utilization {utilization:.1f}%")
        if lengths:
            print("check_floorplan: chains " + " ".join(str(lengths[index]) for index in sorted(lengths)))
    for failure in failures[:40]:
        print(f"check_floorplan: FAIL {failure}")
    if len(failures) > 40:
        print(f"check_floorplan: FAIL and {len(failures) - 40} more")
    if failures:
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
