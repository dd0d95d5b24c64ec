import argparse
import os
import re
import sys

import odb

SCAN_FLOP = re.compile(r"SDF[HL]x")
CLOCK_GATE = re.compile(r"ICGx")
DOMAINS = ("core_clk", "fabric_clk")

failures = []


def fail(message):
    failures.append(message)


def clean(name):
    return name.replace("\\", "")


def repeater(inst):
    """A buffer or inverter: one signal input A and one output Y."""
    master = inst.getMaster()
    if master.isBlock() or master.isSequential():
        return False
    inputs = [mterm.getName() for mterm in master.getMTerms() if mterm.getIoType() == "INPUT"
              and mterm.getSigType() not in ("POWER", "GROUND")]
    outputs = [mterm.getName() for mterm in master.getMTerms() if mterm.getIoType() == "OUTPUT"
               and mterm.getSigType() not in ("POWER", "GROUND")]
    return inputs == ["A"] and outputs == ["Y"]


def inverting(inst):
    return "INV" in inst.getMaster().getName()


def clock_root(iterm):
    """The input port that clocks a pin, through clock buffers, inverters and clock gates."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0]
        if CLOCK_GATE.match(inst.getMaster().getName()):
            iterm = inst.findITerm("CLK")
        elif repeater(inst):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def stage_loads(net):
    """Scan inputs and output ports that one chain stage reaches through buffers and inverters."""
    inputs = []
    ports = []
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in visited:
            continue
        visited.add(net.getId())
        ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and SCAN_FLOP.match(inst.getMaster().getName()):
                inputs.append(inst)
            elif repeater(inst):
                pending.append(inst.findITerm("Y").getNet())
    return inputs, [port for port in ports if port.startswith("scan_out")]


def trace(block, index, owner):
    """The flops of chain index in shift order, or None where the chain is broken."""
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = f"scan_out[{index}]"
    if scan_in is None or block.findBTerm(scan_out) is None:
        fail(f"chain {index}: no port scan_in[{index}] or {scan_out}")
        return None
    flops = []
    net = scan_in.getNet()
    while True:
        inputs, ports = stage_loads(net)
        where = f"after flop {len(flops)} ({clean(flops[-1].getName())})" if flops else f"at scan_in[{index}]"
        if ports and ports != [scan_out]:
            fail(f"chain {index}: reaches {', '.join(ports)} {where}")
            return None
        if ports and not inputs:
            return flops
        if not inputs:
            fail(f"chain {index}: ends {where} without reaching {scan_out}")
            return None
        if len(inputs) > 1 or ports:
            names = [clean(inst.getName()) for inst in inputs] + ports
            fail(f"chain {index}: forks {where} into {', '.join(names)}")
            return None
        flop = inputs[0]
        name = flop.getName()
        if name in owner:
            if owner[name] == index:
                fail(f"chain {index}: passes through {clean(name)} twice")
            else:
                fail(f"chain {index}: takes {clean(name)} from chain {owner[name]}")
            return None
        owner[name] = index
        flops.append(flop)
        net = flop.findITerm("QN").getNet()


def excluded(name, prefixes):
    segments = re.split(r"[./]", clean(name))
    return any(segment.startswith(prefix) for segment in segments[:-1] for prefix in prefixes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("output", help="chain definition to write")
    parser.add_argument("--chains", type=int, default=os.environ.get("SCAN_CHAINS"))
    parser.add_argument("--fabric-chains", type=int, default=os.environ.get("FABRIC_CHAINS"))
    parser.add_argument("--exclude", default=os.environ.get("SCAN_EXCLUDE"),
                        help="instance prefixes whose flops stay out of scan")
    arguments = parser.parse_args(sys.argv[1:])
    if arguments.chains is None or arguments.fabric_chains is None or arguments.exclude is None:
        parser.error("give --chains, --fabric-chains and --exclude, or SCAN_CHAINS, FABRIC_CHAINS and SCAN_EXCLUDE")
    if not os.path.isfile(arguments.database):
        print(f"scan_chains: FAIL no database {arguments.database}")
        return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    prefixes = arguments.exclude.split()

    # scan flops and the flops left out of scan
    scan_flops = {}
    plain_flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential() or CLOCK_GATE.match(master.getName()):
            continue
        if SCAN_FLOP.match(master.getName()):
            scan_flops[inst.getName()] = inst
        else:
            plain_flops.append(inst)
    for inst in sorted(plain_flops, key=lambda inst: inst.getName()):
        allowed = excluded(inst.getName(), prefixes)
        print(f"non-scan flop {clean(inst.getName())} {inst.getMaster().getName()}"
              f" {'synchronizer' if allowed else 'NOT ALLOWED'}")
        if not allowed:
            fail(f"{clean(inst.getName())} ({inst.getMaster().getName()}) is neither a scan flop nor a synchronizer flop")

    # chains from scan_in to scan_out
    owner = {}
    chains = {}
    for index in range(arguments.chains):
        flops = trace(block, index, owner)
        if flops is None:
            continue
        if not flops:
            fail(f"chain {index}: holds no flops")
            continue
        roots = {clock_root(flop.findITerm("CLK")) for flop in flops}
        expected = DOMAINS[1] if index >= arguments.chains - arguments.fabric_chains else DOMAINS[0]
        if len(roots) > 1:
            fail(f"chain {index}: mixes clocks {', '.join(sorted(map(str, roots)))}")
        elif roots != {expected}:
            fail(f"chain {index}: clocked by {roots.pop()}, not {expected}")
        chains[index] = (expected, flops)
        print(f"chain {index} {expected} {len(flops)} flops")

    missing = sorted(clean(name) for name in scan_flops if name not in owner)
    for name in missing[:20]:
        fail(f"{name} is a scan flop on no chain")
    if len(missing) > 20:
        fail(f"and {len(missing) - 20} more scan flops on no chain")

    print(f"scan_chains: {len(scan_flops)} scan flops, {len(plain_flops)} non-scan flops, {len(chains)} chains traced")
    for message in failures:
        print(f"scan_chains: FAIL {message}")
    if failures:
        return 1

    partial = arguments.output + ".partial"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(partial, "w") as definition:
        for index, (domain, flops) in sorted(chains.items()):
            definition.write(f"chain {index} {domain} {len(flops)} flops\n")
            for flop in flops:
                definition.write(clean(flop.getName()) + "\n")
            definition.write("\n")
    os.replace(partial, arguments.output)
    print(f"scan_chains: pass, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
