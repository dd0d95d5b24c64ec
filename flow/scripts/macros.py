import re

SRAM = "fakeram_256x64"
REGFILE = "fakeregfile_32x46"

# name pattern, master and count of each macro group; the groups' keys are the words of the pattern
GROUPS = {
    "indirect": (SRAM, re.compile(r"indirect.*table\[(\d+)\].*bank\[(\d+)\]"), 8),
    "btb": (SRAM, re.compile(r"btb.*way\[(\d+)\].*bank\[(\d+)\]"), 8),
    "payload": (REGFILE, re.compile(r"queue.*payload\[(\d+)\]"), 2),
    "checkpoint": (REGFILE, re.compile(r"queue.*checkpoint\[(\d+)\]"), 3),
}


def find(block):
    """The macros of each group, keyed by their indices in the instance name."""
    found = {group: {} for group in GROUPS}
    strays = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        owner = None
        for group, (name, pattern, count) in GROUPS.items():
            match = pattern.search(inst.getName().replace("\\", ""))
            if master.getName() == name and match:
                key = tuple(int(index) for index in match.groups())
                if key in found[group]:
                    raise SystemExit(f"macros: {inst.getName()} repeats {group} {key}")
                found[group][key] = inst
                owner = group
                break
        if owner is None:
            strays.append(inst.getName())
    if strays:
        raise SystemExit(f"macros: no group for {', '.join(strays)}")
    for group, (name, pattern, count) in GROUPS.items():
        if len(found[group]) != count:
            raise SystemExit(f"macros: {len(found[group])} {group} macros of {name}, expected {count}")
    return found


def columns(found):
    """The eight large-macro columns from west to east, each {bank: instance}."""
    order = [("indirect", table) for table in range(4)] + [("btb", way) for way in range(4)]
    return [{bank: found[group][(index, bank)] for bank in (0, 1)} for group, index in order]


def queue(found):
    """Queue macros from north to south: checkpoints, then payloads."""
    names = [("checkpoint", (index,)) for index in range(3)] + [("payload", (index,)) for index in range(2)]
    return [found[group][key] for group, key in names]


def place(block, settings):
    """Place all macros; returns the x of the queue column's east edge in DBU."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    grid = settings["x_grid"]

    def snap(value):
        return (value + grid - 1) // grid * grid

    halo = int(round(settings["halo"] * dbu))
    channel = int(round(settings["channel"] * dbu))
    found = find(block)

    # paired columns, pins into each pair's channel, bank 0 north and bank 1 south
    x = snap(core.xMin() + int(round(settings["west_margin"] * dbu)))
    for number, column in enumerate(columns(found)):
        faces_east = number % 2 == 0
        width = column[0].getMaster().getWidth()
        height = column[0].getMaster().getHeight()
        for bank, inst in column.items():
            y = core.yMax() - height if bank == 0 else core.yMin()
            inst.setOrient("MY" if faces_east else "R0")
            inst.setLocation(x, y)
            inst.setPlacementStatus("FIRM")
            # odb keeps a halo as a normalized box, so one side cannot be wider than its opposite
            inst.setHalo(halo, halo, halo, halo, False)
        x = snap(x + width + channel) if faces_east else snap(x + width)

    # queue column against the last BTB column, pins east
    y = core.yMax()
    stack = queue(found)
    for inst in stack:
        height = inst.getMaster().getHeight()
        y -= height
        inst.setOrient("MY")
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        inst.setHalo(halo, halo, halo, halo, False)
    return x + inst.getMaster().getWidth()
