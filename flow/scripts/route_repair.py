import argparse
import os
import re

import odb

from eco_route import (Session, changes, detailed_route, env, estimate, fail, global_route, held, neighbours,
                       parasitics, place, say, signal_nets, timing, unwire_all)

# Global route's estimate read 0.267 ns on a net that extracted at 0.355 ns in run r9, so nets over the 10% bound
# on extracted wires are chosen, and the nets that their repair makes, which only placement can estimate, are
# repaired again against a 30% bound. The first repair left r9's net8329 as it was, whose slew at the fast corner
# (0.322 ns) is 1.24 times that at the slow one, so every net still over the bound at either corner joins the
# second repair.
SELECT_MARGIN = 10
NEW_NET_MARGIN = 30
VIOLATION = re.compile(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)$")

# The clocks check holds register clock pins to 60 ps at the typical corner, where slews are lower than here at the
# slow one. In run r17 the tree left one register 41 um from its leaf buffer (66.1 ps at typical, 72.6 ps here),
# so a pin over the limit here moves to the nearest leaf at its own depth in the tree.
CLOCK_PIN_SLEW = 60


def violations(tcl, check):
    """Pins over a limit, read from the violator report of one check."""
    tcl(f"tee -variable repair_report {{report_check_types -{check} -violators}}")
    found = []
    for line in tcl.design.evalTclString("set repair_report").splitlines():
        line = line.strip()
        if "VIOLATED" in line:
            match = VIOLATION.match(line)
            if match is None:
                fail(f"unparsed line in the {check} report: {line}")
            found.append((match.group(1), float(match.group(3)), float(match.group(4))))
    return found


def over_bound(tcl, limit, margin):
    """Nets with a pin over the bound at either corner, read with the design's slew limit lowered to the bound."""
    tcl(f"set_max_transition {limit * (1 - margin / 100):.1f} [current_design]")
    pins = violations(tcl, "max_slew")
    tcl(f"set_max_transition {limit:.1f} [current_design]")
    return {tcl.value(f"get_full_name [get_nets -of_objects [get_pins {{{pin}}}]]") for pin, slew, slack in pins}


def summary(tcl, what):
    slews = violations(tcl, "max_slew")
    capacitances = violations(tcl, "max_capacitance")
    setup = float(tcl.value("sta::time_sta_ui [sta::worst_slack_cmd max]"))
    hold = float(tcl.value("sta::time_sta_ui [sta::worst_slack_cmd min]"))
    worst = min(slews, key=lambda item: item[2], default=None)
    say(f"{what}: {len(slews)} slew violations" + (f" (worst {worst[0]} {worst[1]:.1f} ps)" if worst else "")
        + f", {len(capacitances)} capacitance violations, setup {setup:.1f} ps, hold {hold:.1f} ps")


def clock_pins_over(tcl):
    tcl("""proc clock_pins_over {limit} {
        set found {}
        foreach pin [sta::all_registers -clock_pins] {
            set slew [get_property $pin slew_max]
            if {$slew > $limit} {
                lappend found "[get_full_name $pin] $slew"
            }
        }
        return [join $found "\n"]
    }""")
    pins = []
    for line in tcl.value(f"clock_pins_over {CLOCK_PIN_SLEW}").splitlines():
        name, slew = line.rsplit(" ", 1)
        pins.append((name, float(slew)))
    return pins


def tree_position(net):
    """Buffers between a clock net and its port, and the port, or None behind any other cell."""
    depth = 0
    while (driver := net.getFirstOutput()) is not None:
        inst = driver.getInst()
        if not inst.getMaster().getName().startswith("BUF"):
            return None
        net = inst.findITerm("A").getNet()
        depth += 1
    ports = [bterm.getName() for bterm in net.getBTerms()]
    return (depth, ports[0]) if ports else None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def move_clock_pins(tcl, block, far):
    """Each of the register clock pins joins the leaf whose buffer is nearest, among the leaves at the same depth
    under the same port. The nets that change are returned."""
    if not far:
        return set()
    leaves = {}
    for net in block.getNets():
        driver = net.getFirstOutput()
        if net.getSigType() != "CLOCK" or driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
            continue
        if not any(iterm.getMTerm().getName() == "CLK" for iterm in net.getITerms()):
            continue
        position = tree_position(net)
        if position is not None:
            leaves.setdefault(position, []).append((net, centre(driver.getInst())))
    micron = block.getDbUnitsPerMicron()
    changed = set()
    for name, slew in far:
        instance, _, terminal = name.rpartition("/")
        inst = block.findInst(instance.replace("[", "\\[").replace("]", "\\]")) or block.findInst(instance)
        iterm = inst.findITerm(terminal)
        net = iterm.getNet()
        found, x, y = iterm.getAvgXY()
        position = tree_position(net)
        if not found or position is None:
            fail(f"clock pin {name} at {slew:.1f} ps has no place or no buffer tree to move in")
        distance = lambda item: abs(item[1][0] - x) + abs(item[1][1] - y)
        target, target_place = min(leaves[position], key=distance)
        if target == net:
            fail(f"clock pin {name} at {slew:.1f} ps already has the nearest leaf, {net.getName()}")
        iterm.disconnect()
        iterm.connect(target)
        changed |= {net.getName(), target.getName()}
        say(f"clock pin {name} at {slew:.1f} ps moved from {net.getName()}"
            f" ({distance((net, centre(net.getFirstOutput().getInst()))) / micron:.1f} um) to {target.getName()}"
            f" ({distance((target, target_place)) / micron:.1f} um)")
    estimate(tcl, changed)
    left = clock_pins_over(tcl)
    say(f"{len(left)} clock pins over {CLOCK_PIN_SLEW} ps on estimates"
        + "".join(f", {name} {slew:.1f} ps" for name, slew in left))
    return changed


def new_nets(block, cells):
    return set().union(*(signal_nets(inst) for inst in cells)) if cells else set()


def repair_design(tcl, margin):
    # the scan controls' case analysis is lifted, as at global route, so that scan-enable pins are repaired too
    tcl("unset_case_analysis [get_ports {scan_en scan_mode}]")
    tcl(f"repair_design -slew_margin {margin} -cap_margin {margin}")
    tcl("set_case_analysis 0 [get_ports {scan_en scan_mode}]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="database of the detailed route")
    parser.add_argument("spef", help="parasitics extracted from it")
    parser.add_argument("output", help="database to write")
    arguments = parser.parse_args()
    report = os.path.join(env["REPORT_DIR"], "6_4_repair_drc.rpt")

    tcl = Session(arguments.routed)
    block = tcl.block
    start = {inst.getName(): ((inst.getLocation(), inst.getOrient()), inst.getMaster().getName())
             for inst in block.getInsts()}
    timing(tcl)
    tcl("global_route -start_incremental")
    parasitics(tcl, arguments.spef, set())
    summary(tcl, "extracted")
    limit = float(tcl.value("sta::max_slew_check_limit"))

    # Register clock pins far from their leaf buffer are moved after the repairs, since repair_design stops on the
    # parasitics of a rewired clock net (EST-0104).
    far = clock_pins_over(tcl)
    say(f"{len(far)} register clock pins over {CLOCK_PIN_SLEW} ps" + "".join(f", {name} {slew:.1f} ps"
                                                                          for name, slew in far))

    # every net over the bound on its extracted wires
    repair_design(tcl, SELECT_MARGIN)
    added = [inst for inst in block.getInsts() if inst.getName() not in start]
    resized, moved = changes(block, start)
    changed = added + resized
    estimate(tcl, new_nets(block, changed))
    left = over_bound(tcl, limit, SELECT_MARGIN)
    say(f"{len(left)} nets over the bound after the first repair: {', '.join(sorted(left))}")
    if not changed and not left and not far:
        say("no net over the bound, nothing changed")
        odb.write_db(block.getDataBase(), arguments.output)
        return

    # the repaired nets again, on their placement estimates, and every net still over the bound, every other cell and
    # net held
    nets = new_nets(block, changed) | left
    before = {inst.getName() for inst in block.getInsts()}
    # the loads are free as well, since a buffer in front of them reconnects their pins
    cells = {inst.getName() for inst in changed} | {iterm.getInst().getName() for name in nets
                                                    for iterm in block.findNet(name).getITerms()}
    with held(block, cells, nets):
        repair_design(tcl, NEW_NET_MARGIN)
    added += [inst for inst in block.getInsts() if inst.getName() not in before]
    resized, moved = changes(block, start)
    changed = added + [inst for inst in resized if inst not in added]
    estimate(tcl, new_nets(block, changed))
    place(block, tcl, changed)
    resized, moved = changes(block, start)
    say(f"cells added {len(added)}, resized {len(resized)}, moved {len(moved)}")
    for inst in added + resized:
        say(f"changed {inst.getName()} {inst.getMaster().getName()}")
    estimate(tcl, new_nets(block, changed + moved))
    summary(tcl, "estimated")
    left = over_bound(tcl, limit, SELECT_MARGIN)
    say(f"{len(left)} nets over the bound on estimates: {', '.join(sorted(left))}")

    clock_nets = move_clock_pins(tcl, block, far)

    # nets whose pins changed or moved, and those of their neighbours
    changed = added + [inst for inst in resized + moved if inst not in added]
    rewired = new_nets(block, changed)
    touched = rewired | neighbours(block, changed) | clock_nets
    say(f"{len(touched)} nets lose their wires, {len(rewired)} of them on changed cells, {len(clock_nets)} clock nets")
    global_route(block, tcl, touched)

    # Among the held wires the router stopped on pins it could not reach again (DRT-1231) and then kept 1,431
    # markers on held nets in run r15, so every net is routed again from its guides, as the B0 ECO does.
    routed = unwire_all(block)
    violations_left = detailed_route(block, tcl, report)
    say(f"{routed} nets routed anew from their guides, {violations_left} violations left by the router")
    tcl("check_placement -verbose")
    tcl("add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power")
    tcl("add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground")
    tcl("global_connect")
    odb.write_db(block.getDataBase(), arguments.output)
    if violations_left:
        fail(f"the router left {violations_left} violations, see {report}")

    # Extraction drops the router's patches from the database in memory, so it follows the write.
    spef = re.sub(r"\.odb(\.partial)?$", "", arguments.output) + ".spef"
    tcl("define_process_corner -ext_model_index 0 X")
    tcl(f"extract_parasitics -ext_model_file {env['PLATFORM_DIR']}/rcx_patterns.rules")
    tcl(f"write_spef {spef}")
    for corner in ("slow", "fast"):
        tcl(f"read_spef -corner {corner} {spef}")
    summary(tcl, "extracted after the repair")


if __name__ == "__main__":
    main()
