import sys

import odb

# macros this far apart face each other across a routing channel; narrower gaps are the site grid's rounding
# between abutting columns
CHANNEL_MIN_UM = 4.0
CHANNEL_MAX_UM = 40.0
# rows beside a macro row or column that the channel check also covers
BAND_UM = 5.0


def boxes_overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def regions(block):
    """Named boxes in DBU: the channels between neighbouring macros and the bands beside each macro row and column."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            name = inst.getName().replace("\\", "").removeprefix("u_core.").removesuffix(".u_macro")
            macros.append((name, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    if not macros:
        raise SystemExit("channel_overflow: FAIL the database holds no macros")
    found = []

    # vertical channels: facing macros with overlapping heights and nothing between them
    for left_name, left in macros:
        for right_name, right in macros:
            gap = right[0] - left[2]
            low, high = max(left[1], right[1]), min(left[3], right[3])
            if gap < CHANNEL_MIN_UM * dbu or gap > CHANNEL_MAX_UM * dbu or high <= low:
                continue
            box = (left[2], low, right[0], high)
            if any(boxes_overlap(box, other) for _, other in macros):
                continue
            found.append((f"channel {left_name} | {right_name}", box))
    if not found:
        raise SystemExit("channel_overflow: FAIL no two macros face each other across a channel")

    # bands: along the inner edge of each row (same heights), and beside each stack of touching macros (same widths)
    band = int(BAND_UM * dbu)
    rows = {}
    columns = {}
    for name, box in macros:
        rows.setdefault((box[1], box[3]), []).append(box)
        columns.setdefault((box[0], box[2]), []).append(box)
    for (low, high), members in rows.items():
        if len(members) < 2:
            continue
        west, east = min(box[0] for box in members), max(box[2] for box in members)
        if high >= core.yMax():
            found.append((f"beside the north row, {west / dbu:.1f} to {east / dbu:.1f} um", (west, low - band, east, low)))
        if low <= core.yMin():
            found.append((f"beside the south row, {west / dbu:.1f} to {east / dbu:.1f} um", (west, high, east, high + band)))
    for (low, high), members in columns.items():
        members.sort(key=lambda box: box[1])
        stacks = [[members[0]]]
        for box in members[1:]:
            if box[1] - stacks[-1][-1][3] <= dbu:
                stacks[-1].append(box)
            else:
                stacks.append([box])
        for stack in stacks:
            if len(stack) < 2:
                continue
            south, north = stack[0][1], stack[-1][3]
            for side, box in (("west", (low - band, south, low, north)), ("east", (high, south, high + band, north))):
                if core.xMin() < box[0] and box[2] < core.xMax():
                    found.append((f"beside the stack at {low / dbu:.1f} um, {side}", box))
    return found


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: channel_overflow.py DATABASE")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    grid = block.getGCellGrid()
    if grid is None:
        raise SystemExit("channel_overflow: FAIL the database holds no global-route grid")
    xs = list(grid.getGridX())
    ys = list(grid.getGridY())
    die = block.getDieArea()
    xs.append(die.xMax())
    ys.append(die.yMax())
    layers = [layer for layer in database.getTech().getLayers()
              if layer.getType() == "ROUTING" and layer.getRoutingLevel() >= 1]

    # the router leaves its usage in the grid; a grid with no capacity anywhere was never filled
    total_capacity = sum(grid.getCapacity(layer, i, j) for layer in layers
                         for i in range(0, len(xs) - 1, 4) for j in range(0, len(ys) - 1, 4))
    if total_capacity == 0:
        raise SystemExit("channel_overflow: FAIL the grid holds no routing capacity, so global route left no usage")

    failures = 0
    print(f"{'region':64} {'gcells':>6} {'usage':>7} {'worst':>6} {'overflow':>8}")
    for name, box in regions(block):
        cells = [(i, j) for i in range(len(xs) - 1) for j in range(len(ys) - 1)
                 if box[0] <= (xs[i] + xs[i + 1]) // 2 < box[2] and box[1] <= (ys[j] + ys[j + 1]) // 2 < box[3]]
        if not cells:
            print(f"channel_overflow: FAIL {name} covers no gcell")
            failures += 1
            continue
        usage = capacity = overflow = 0
        worst = 0.0
        details = []
        for layer in layers:
            layer_usage = layer_capacity = layer_overflow = 0
            for i, j in cells:
                used = grid.getUsage(layer, i, j)
                available = grid.getCapacity(layer, i, j)
                layer_usage += used
                layer_capacity += available
                if used > available:
                    layer_overflow += used - available
                if available:
                    worst = max(worst, used / available)
            usage += layer_usage
            capacity += layer_capacity
            overflow += layer_overflow
            if layer_overflow:
                details.append(f"{layer.getName()} over by {layer_overflow:.0f}")
        share = 100.0 * usage / capacity if capacity else 0.0
        print(f"{name:64} {len(cells):6d} {share:6.1f}% {100 * worst:5.0f}% {overflow:8.0f}")
        if overflow:
            print(f"channel_overflow: FAIL {name} at x {box[0] / dbu:.1f} to {box[2] / dbu:.1f} um: {', '.join(details)}")
            failures += 1
    if failures:
        raise SystemExit(f"channel_overflow: FAIL {failures} regions overflow")
    print("channel_overflow: pass, no overflow in the macro channels")


main()
