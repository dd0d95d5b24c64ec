import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))

CHECKS = (("slow", "max", "setup at SS"), ("fast", "min", "hold at FF"), ("slow", "min", "hold at SS"),
          ("typical", "min", "hold at TT"))
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
CORNERS = ("fast", "slow", "typical")

DUMP = """
proc endpoint_slacks {file} {
    set out [open $file w]
    foreach {scene side} {%s} {
        foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 -sort_by_slack] {
            puts $out [join [list $scene $side [get_full_name [$end pin]] [format %%.4f [expr {[$end slack] * 1e12}]] \\
                [get_full_name [get_property $end startpoint]]] \\t]
        }
    }
    close $out
}
"""


def measure(arguments):
    import eco_timing
    from eco_route import Session

    tcl = Session(arguments.database)
    eco_timing.read_libraries(tcl, arguments.corners)
    spef = arguments.spef
    if spef is None:
        spef = os.path.splitext(arguments.output)[0] + ".spef"
        eco_timing.extract(tcl, spef)
    eco_timing.constrain(tcl, spef, arguments.corners)
    tcl(DUMP % " ".join(f"{scene} {side}" for scene, side, _ in CHECKS if scene in arguments.corners))
    tcl(f"endpoint_slacks {arguments.output}.partial")
    os.replace(f"{arguments.output}.partial", arguments.output)


def read_session(path):
    slacks = {}
    with open(path) as lines:
        for line in lines:
            scene, side, pin, slack, _ = line.rstrip("\n").split("\t")
            found = slacks.setdefault((scene, side), {})
            found[pin] = min(float(slack), found.get(pin, float("inf")))
    return slacks


def read_signoff(folder):
    slacks = {}
    for scene, corner in SIGNOFF_CORNERS.items():
        path = os.path.join(folder, "timing", "func", corner, "sta.tsv")
        with open(path) as lines:
            text = lines.read().splitlines()
        if "end" not in text:
            sys.exit(f"compare_endpoints: {path} was not written to its end")
        for line in text:
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"compare_endpoints: unreadable slack line in {path}: {line.strip()}")
            found = slacks.setdefault((scene, fields[1]), {})
            found[fields[5]] = min(float(fields[4]) * 1000, found.get(fields[5], float("inf")))
    return slacks


def cell(value):
    return "none" if value is None else f"{round(value, 2) + 0.0:.2f}"


def table(title, names, first, second, count, moved):
    rows = []
    worst = sorted(first, key=first.get)[:count] + sorted(second, key=second.get)[:count]
    for pin in dict.fromkeys(worst):
        before, after = first.get(pin), second.get(pin)
        change = None if before is None or after is None else after - before
        rows.append((min(value for value in (before, after) if value is not None), pin, before, after, change))
    rows.sort()

    header = ("endpoint", f"{names[0]} (ps)", f"{names[1]} (ps)", "change (ps)")
    cells = [(pin, cell(before), cell(after), cell(change)) for _, pin, before, after, change in rows]
    widths = [max(len(header[column]), *(len(row[column]) for row in cells)) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    for row in cells:
        lines.append("  ".join([row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]))
    lines.append(rule)

    changes = [abs(row[4]) for row in rows if row[4] is not None]
    lines += ["", f"{len(rows)} endpoints, {sum(1 for change in changes if change > moved)} moved by more than {moved:g} ps,"
              f" largest change {max(changes, default=0.0):.2f} ps, {len(rows) - len(changes)} timed in one only.", ""]
    return "\n".join(lines)


def compare(first, second, names, count, moved, checks):
    text = []
    for scene, side, title in CHECKS:
        if (scene, side) not in checks:
            continue
        for label, slacks in zip(names, (first, second)):
            if not slacks.get((scene, side)):
                sys.exit(f"compare_endpoints: {label} has no {title} endpoints")
        text.append(table(f"Worst {count} endpoints, {title}", names, first[(scene, side)], second[(scene, side)],
                          count, moved))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Endpoint slacks of the ECO's timing session, compared")
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("measure", help="slack of every endpoint of one database, under openroad -python")
    one.add_argument("database")
    one.add_argument("output", help="endpoint slacks to write, one a line")
    one.add_argument("--spef", help="parasitics of the database; extracted in the session when left out")
    one.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS,
                     help="scenes of the session, in the order in which they read the SDC")
    two = commands.add_parser("compare", help="two databases' endpoint slacks, endpoint by endpoint")
    two.add_argument("first")
    two.add_argument("second")
    two.add_argument("--names", nargs=2, default=("A0", "B0"))
    against = commands.add_parser("signoff", help="a database's endpoint slacks against a sign-off run's")
    against.add_argument("session")
    against.add_argument("signoff", help="the sign-off run's folder of the database")
    for command, count in ((two, 100), (against, 20)):
        command.add_argument("--count", type=int, default=count)
        command.add_argument("--moved", type=float, default=1.0, help="change in ps that counts as a move")
        command.add_argument("--output", help="table to write as well")
    arguments = parser.parse_args()

    if arguments.command == "measure":
        measure(arguments)
        return
    if arguments.command == "compare":
        first, second = read_session(arguments.first), read_session(arguments.second)
        text = compare(first, second, arguments.names, arguments.count, arguments.moved, set(first) | set(second))
    else:
        # a session of fewer corners is compared on those it has
        session = read_session(arguments.session)
        text = compare(read_signoff(arguments.signoff), session, ("sign-off", "session"), arguments.count,
                       arguments.moved, set(session))
    print(text)
    if arguments.output:
        with open(arguments.output, "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
