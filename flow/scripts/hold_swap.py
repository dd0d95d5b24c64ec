import argparse
import re

import odb

import eco_timing
from eco_route import Session, fail, say

# Floors in ps. A threshold-voltage swap keeps every pin shape and wire, so the session's hold at FF is sign-off's
# (-0.129 ps on run r15's routed A0 in both). The hold floor covers the shift mode, which the session does not time,
# and the setup floor the port budgets at SS and TT, where the session reads up to 2 ps from sign-off.
HOLD_FLOOR = 3
SETUP_FLOOR = 10
ROUNDS = 4
FLAVOR = re.compile(r"^(\w+_ASAP7_75t_)(SL|L|R)$")
SLOWER = {"SL": "L", "L": "R"}


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(block, name):
    return block.findInst(database_name(name)) or block.findInst(name)


def pattern(inst, pin):
    # a bracket matches as any one character, since escaped brackets do not survive nested Tcl lists (STA-0363)
    return "{" + inst.getName().replace("\\[", "?").replace("\\]", "?") + "/" + pin + "}"


def shapes(master):
    pins = {}
    for mterm in master.getMTerms():
        boxes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[mterm.getName()] = sorted(boxes)
    return master.getWidth(), master.getHeight(), pins


def slower(block, inst):
    """The next slower flavour of the cell, when it has one with the same footprint and pins."""
    match = FLAVOR.match(inst.getMaster().getName())
    if match is None or match.group(2) not in SLOWER:
        return None
    master = block.getDataBase().findMaster(match.group(1) + SLOWER[match.group(2)])
    if master is None:
        return None
    if shapes(master) != shapes(inst.getMaster()):
        fail(f"{master.getName()} differs in footprint or pins from {inst.getMaster().getName()}")
    return master


def thin_paths(tcl):
    """Worst hold slack of every endpoint under the floor in any scene, with the startpoint of that path."""
    tcl("""proc hold_thin {floor} {
        set found {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $floor -group_path_count 1000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint] {
            lappend found [list [get_full_name [$path_end pin]] \
                               [get_full_name [get_property $path_end startpoint]] \
                               [sta::time_sta_ui [$path_end slack]]]
        }
        return [join $found "\n"]
    }""")
    found = {}
    for line in tcl.value(f"hold_thin {HOLD_FLOOR}").splitlines():
        endpoint, start, slack = line.split()
        endpoint, start = endpoint.strip("{}"), start.strip("{}")
        if endpoint not in found or float(slack) < found[endpoint][0]:
            found[endpoint] = (float(slack), start)
    return found


def candidates(block, endpoint, start):
    """The cell that drives the endpoint's net, then the launching cell."""
    instance, _, terminal = endpoint.rpartition("/")
    inst = find_inst(block, instance)
    if inst is None or inst.findITerm(terminal) is None:
        fail(f"the session reports {endpoint}, which the database does not have")
    net = inst.findITerm(terminal).getNet()
    cells = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    launch = find_inst(block, start.rpartition("/")[0]) if "/" in start else None
    if launch is not None and launch not in cells:
        cells.append(launch)
    return cells


def path_slack(tcl, selection, delay):
    """Worst slack over every scene of the paths that the selection names; the pins' slack properties read stale
    values after a swap."""
    tcl(f"set hold_paths [find_timing_paths {selection} -path_delay {delay} -sort_by_slack -group_path_count 1]")
    if tcl.value("llength $hold_paths") == "0":
        return float("inf")
    return float(tcl.value("sta::time_sta_ui [[lindex $hold_paths 0] slack]"))


def setup_slack(tcl, inst):
    outputs = [pattern(inst, iterm.getMTerm().getName()) for iterm in inst.getITerms()
               if iterm.isOutputSignal() and iterm.getNet() is not None]
    return min((path_slack(tcl, f"-through [get_pins {pin}]", "max") for pin in outputs), default=float("inf"))


def hold_slack(tcl, pin):
    instance, _, terminal = pin.rpartition("/")
    return path_slack(tcl, f"-to [get_pins {{{instance.replace('[', '?').replace(']', '?')}/{terminal}}}]", "min")


def worst(tcl, kind):
    return float(tcl.value(f"sta::time_sta_ui [sta::worst_slack_cmd {kind}]"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="database of the route repair")
    parser.add_argument("spef", help="parasitics extracted from it")
    parser.add_argument("output", help="database to write")
    arguments = parser.parse_args()

    tcl = Session(arguments.routed)
    block = tcl.block
    eco_timing.timing(tcl, arguments.spef)
    say(f"before: setup {worst(tcl, 'max'):.2f} ps, hold {worst(tcl, 'min'):.2f} ps")

    # each endpoint under the floor, its driver first and then its launching cell, one flavour slower at a time
    tried = set()
    swaps = []
    for round_number in range(ROUNDS):
        thin = thin_paths(tcl)
        say(f"round {round_number + 1}: {len(thin)} endpoints under {HOLD_FLOOR} ps of hold")
        progress = False
        for endpoint, (slack, start) in sorted(thin.items(), key=lambda item: item[1][0]):
            for inst in candidates(block, endpoint, start):
                if hold_slack(tcl, endpoint) >= HOLD_FLOOR:
                    break
                if inst.getName() in tried:
                    continue
                tried.add(inst.getName())
                master = slower(block, inst)
                if master is None:
                    continue
                old = inst.getMaster()
                if not inst.swapMaster(master):
                    fail(f"{inst.getName()} did not take {master.getName()}")
                setup = setup_slack(tcl, inst)
                if setup < SETUP_FLOOR:
                    inst.swapMaster(old)
                    say(f"{inst.getName()} kept as {old.getName()}: {setup:.2f} ps of setup as {master.getName()}")
                    continue
                swaps.append((inst.getName(), old.getName(), master.getName()))
                progress = True
                say(f"{inst.getName()} {old.getName()} -> {master.getName()} for {endpoint}: hold {slack:.2f} ->"
                    f" {hold_slack(tcl, endpoint):.2f} ps, setup {setup:.2f} ps")
        if not progress:
            break

    setup, hold = worst(tcl, "max"), worst(tcl, "min")
    left = thin_paths(tcl)
    say(f"after: {len(swaps)} cells swapped, setup {setup:.2f} ps, hold {hold:.2f} ps, {len(left)} endpoints under"
        f" {HOLD_FLOOR} ps")
    for endpoint, (slack, start) in sorted(left.items(), key=lambda item: item[1][0]):
        say(f"left: {endpoint} {slack:.2f} ps from {start}")
    tcl("report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2")
    odb.write_db(block.getDataBase(), arguments.output)
    if hold < 0 or setup < 0:
        fail(f"setup {setup:.2f} ps and hold {hold:.2f} ps after the swaps")


if __name__ == "__main__":
    main()
