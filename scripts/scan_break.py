import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("output", help="damaged copy to write")
    parser.add_argument("--mode", choices=("swap", "cut"), default="swap")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=300, help="first flop concerned, counted from 1 at scan_in")
    arguments = parser.parse_args(sys.argv[1:])

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    flops = scan_chains.trace(block, arguments.chain, {})
    if flops is None or not 1 <= arguments.position < len(flops) - 1:
        print(f"scan_break: chain {arguments.chain} cannot be damaged at {arguments.position}: {scan_chains.failures}")
        return 1
    first, second, third = flops[arguments.position - 1:arguments.position + 2]
    names = [scan_chains.clean(flop.getName()) for flop in (first, second, third)]

    # swap exchanges two neighbours and keeps the length, cut leaves one scan input open
    if arguments.mode == "swap":
        nets = [flop.findITerm("SI").getNet() for flop in (first, second, third)]
        for flop, net in zip((second, third, first), nets):
            flop.findITerm("SI").disconnect()
            flop.findITerm("SI").connect(net)
        print(f"scan_break: chain {arguments.chain} flops {arguments.position} and {arguments.position + 1}"
              f" ({names[0]}, {names[1]}) exchanged")
    else:
        second.findITerm("SI").disconnect()
        print(f"scan_break: chain {arguments.chain} open at the scan input of flop {arguments.position + 1} ({names[1]})")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    odb.write_db(db, arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
