import argparse
import sys

import odb

SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of cells and core utilization of a database")
    parser.add_argument("database")
    parser.add_argument("--slvt-most", type=float, default=35.0, help="largest SLVT share of cells, in percent")
    parser.add_argument("--report", help="file for the figures")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"cell targets: {args.database} holds no block")
        sys.exit(2)
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    cells = 0
    slvt = 0
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            used += area
            continue
        name = master.getName()
        if name.startswith(("TAPCELL", "FILLER")):
            if name.startswith("TAPCELL"):
                used += area
            continue
        if name.startswith(SKIPPED):
            continue
        used += area
        cells += 1
        if name.endswith("_SL"):
            slvt += 1
    if cells == 0:
        print("cell targets: no standard cells found")
        sys.exit(2)

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    share = 100.0 * slvt / cells
    utilization = 100.0 * used / core_area
    lines = [f"cells {cells}", f"slvt_cells {slvt}", f"slvt_pct {share:.1f}", f"utilization_pct {utilization:.1f}"]
    for line in lines:
        print(f"cell targets: {line}")
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(lines) + "\n")
    if share > args.slvt_most:
        print(f"cell targets: FAIL, SLVT share {share:.1f}% is over {args.slvt_most}%")
        sys.exit(1)
    print("cell targets: pass")


main()
