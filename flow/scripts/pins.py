import math
import re

import odb


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def edge_of(name):
    """The die edge that a signal port belongs on."""
    if name.startswith("fq_"):
        return "east"
    if name.startswith(("dp_", "ex_")) or name == "core_rst_n":
        return "west"
    if name.startswith(("rf_in_", "ahb_")) or name in ("fabric_clk", "fabric_rst_n"):
        return "north"
    if name.startswith(("rf_out_", "scan_")) or name == "core_clk":
        return "south"
    raise SystemExit(f"pins: no edge for port {name}")


class Edge:
    """Free tracks along one die edge, on one or more layers."""

    def __init__(self, block, side, layers):
        self.block = block
        self.side = side
        self.layers = []
        self.taken = set()
        tech = block.getDataBase().getTech()
        die = block.getDieArea()
        core = block.getCoreArea()
        for name in layers:
            layer = tech.findLayer(name)
            grid = block.findTrackGrid(layer)
            tracks = grid.getGridY() if side in ("west", "east") else grid.getGridX()
            low, high = (core.yMin(), core.yMax()) if side in ("west", "east") else (die.xMin(), die.xMax())
            tracks = [track for track in tracks if low <= track <= high]
            self.layers.append((layer, tracks))
        self.die = die

    def place(self, bterm, target, layer_index=0):
        """Put the pin on the free track nearest target, two pitches clear of other pins."""
        layer, tracks = self.layers[layer_index % len(self.layers)]
        pitch = tracks[1] - tracks[0]
        position = min(range(len(tracks)), key=lambda index: abs(tracks[index] - target))
        for step in range(len(tracks)):
            for index in (position + step, position - step):
                if 0 <= index < len(tracks) and self._free(layer, tracks[index], pitch):
                    self._make(bterm, layer, tracks[index])
                    self.taken.add((layer.getName(), tracks[index]))
                    return tracks[index]
        raise SystemExit(f"pins: no free {layer.getName()} track on the {self.side} edge for {bterm.getName()}")

    def _free(self, layer, track, pitch):
        name = layer.getName()
        return all((name, track + offset * pitch) not in self.taken for offset in (-1, 0, 1))

    def _make(self, bterm, layer, track):
        dbu = self.block.getDbUnitsPerMicron()
        width = layer.getWidth()
        area = layer.getArea() * dbu * dbu
        depth = max(int(math.ceil(area / width)), 4 * width)
        depth += depth % 2
        half = width // 2
        die = self.die
        if self.side == "west":
            box = (die.xMin(), track - half, die.xMin() + depth, track + half)
        elif self.side == "east":
            box = (die.xMax() - depth, track - half, die.xMax(), track + half)
        elif self.side == "south":
            box = (track - half, die.yMin(), track + half, die.yMin() + depth)
        else:
            box = (track - half, die.yMax() - depth, track + half, die.yMax())
        for old in list(bterm.getBPins()):
            odb.dbBPin_destroy(old)
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")


def spread(edge, bterms, low, high, alternate=False):
    """Spread pins evenly between low and high, in order."""
    if not bterms:
        return
    step = (high - low) / len(bterms)
    for number, bterm in enumerate(bterms):
        edge.place(bterm, int(low + (number + 0.5) * step), number if alternate else 0)


def place(block, settings, queue_east):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    ports = {"west": [], "east": [], "north": [], "south": []}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        ports[edge_of(bterm.getName())].append(bterm)
    for side in ports:
        ports[side].sort(key=lambda bterm: natural(bterm.getName()))
    by_name = {bterm.getName(): bterm for side in ports.values() for bterm in side}

    def group(side, test):
        return [bterm for bterm in ports[side] if test(bterm.getName())]

    strip_west = core.xMax() - int(round(settings["strip"] * dbu))
    if strip_west < queue_east:
        raise SystemExit("pins: the east strip overlaps the queue macros")

    # west: neighbours' request and outcome, redirect, reset, commit
    edge = Edge(block, "west", settings["layers"]["west"])
    west = (group("west", lambda name: name.startswith("dp_"))
            + group("west", lambda name: name.startswith("ex_redirect"))
            + [by_name["core_rst_n"]]
            + group("west", lambda name: name.startswith("ex_commit")))
    spread(edge, west, core.yMin(), core.yMax(), alternate=True)

    # east: fetch queue
    edge = Edge(block, "east", settings["layers"]["east"])
    spread(edge, ports["east"], core.yMin(), core.yMax(), alternate=True)

    # north: refill in over the strip, bus slave to its west
    edge = Edge(block, "north", settings["layers"]["north"])
    spread(edge, group("north", lambda name: name.startswith("rf_in_")), strip_west, core.xMax())
    fabric = group("north", lambda name: not name.startswith("rf_in_"))
    pitch = int(round(settings["fabric_pin_pitch"] * dbu))
    spread(edge, fabric, strip_west - len(fabric) * pitch, strip_west)

    # south: refill out under the strip, clock at the middle, one scan pair per chain
    edge = Edge(block, "south", settings["layers"]["south"])
    spread(edge, group("south", lambda name: name.startswith("rf_out_")), strip_west, core.xMax())
    middle = (die.xMin() + die.xMax()) // 2
    edge.place(by_name["core_clk"], middle)
    edge.place(by_name["scan_en"], middle - 2 * dbu)
    edge.place(by_name["scan_mode"], middle + 2 * dbu)
    chains = len(group("south", lambda name: name.startswith("scan_in")))
    span = (strip_west - core.xMin()) / chains
    for chain in range(chains):
        centre = int(core.xMin() + (chain + 0.5) * span)
        edge.place(by_name[f"scan_in[{chain}]"], centre - dbu // 2)
        edge.place(by_name[f"scan_out[{chain}]"], centre + dbu // 2)
    placed = {bterm.getName() for bterm in by_name.values() if len(list(bterm.getBPins()))}
    missing = sorted(set(by_name) - placed, key=natural)
    if missing:
        raise SystemExit(f"pins: not placed: {' '.join(missing[:10])}")
