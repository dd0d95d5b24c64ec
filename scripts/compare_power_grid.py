import argparse
import collections
import os
import sys

import odb

SUPPLY_NETS = ("VDD", "VSS")
SHOWN = 5


def supply_shapes(path):
    if not os.path.isfile(path):
        sys.exit(f"power grid: FAIL, {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"power grid: FAIL, {path} holds no block")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    shapes = {}
    for name in SUPPLY_NETS:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"power grid: FAIL, {path} has no net {name}")
        boxes = collections.Counter()
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                via = box.getTechVia() or box.getBlockVia()
                boxes[(wire.getWireType(), layer.getName() if layer else "", box.getWireShapeType(),
                       box.xMin(), box.yMin(), box.xMax(), box.yMax(), via.getName() if via else "")] += 1
        if not boxes:
            sys.exit(f"power grid: FAIL, net {name} of {path} has no special wiring")
        shapes[name] = boxes
    return shapes, dbu


def describe(key, dbu):
    wire_type, layer, shape, x0, y0, x1, y1, via = key
    where = f"({x0 / dbu:.3f} {y0 / dbu:.3f}) ({x1 / dbu:.3f} {y1 / dbu:.3f})"
    return f"{wire_type} {shape} {'via ' + via if via else layer} {where}"


def main():
    parser = argparse.ArgumentParser(description="VDD and VSS special wiring of two databases, sbox by sbox")
    parser.add_argument("reference", help="the A0 final database")
    parser.add_argument("changed", help="the B0 final database")
    args = parser.parse_args()

    reference, dbu = supply_shapes(args.reference)
    changed, _ = supply_shapes(args.changed)

    differences = 0
    for name in SUPPLY_NETS:
        lost = reference[name] - changed[name]
        added = changed[name] - reference[name]
        print(f"power grid: {name} {sum(reference[name].values())} sboxes in the reference, "
              f"{sum(changed[name].values())} in the changed database, "
              f"{sum(lost.values())} lost, {sum(added.values())} added")
        for label, keys in (("lost", lost), ("added", added)):
            for key in sorted(keys)[:SHOWN]:
                print(f"power grid:   {label} {name} {describe(key, dbu)}")
        differences += sum(lost.values()) + sum(added.values())

    if differences:
        print(f"power grid: FAIL, {differences} sboxes of VDD and VSS differ between "
              f"{args.reference} and {args.changed}")
        sys.exit(1)
    print("power grid: pass, VDD and VSS special wiring identical")


main()
