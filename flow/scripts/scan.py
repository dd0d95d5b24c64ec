import os
import re
import sys

import odb

PLAIN = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$")
SCAN = re.compile(r"SDFHx(\d)_ASAP7_75t_(\w+)$")


def excluded(name, prefixes):
    """Synchronizer flops stay out of scan; they sit in instances named after their wrappers."""
    segments = re.split(r"[./]", name.replace("\\", ""))
    return any(segment.startswith(prefix) for segment in segments[:-1] for prefix in prefixes)


def clock_root(iterm):
    """The port that clocks a pin, through buffers, inverters and clock gates."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


def swap(block, prefixes, enable):
    """Replace each plain flop by the scan flop of its size and flavor, pin for pin."""
    db = block.getDataBase()
    enable_net = block.findBTerm(enable).getNet()
    if enable_net is None:
        raise SystemExit(f"scan: port {enable} has no net")
    swapped = 0
    for inst in list(block.getInsts()):
        match = PLAIN.match(inst.getMaster().getName())
        if not match or excluded(inst.getName(), prefixes):
            continue
        master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if master is None:
            raise SystemExit(f"scan: no scan twin for {inst.getMaster().getName()}")
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
        name = inst.getName()
        odb.dbInst_destroy(inst)
        flop = odb.dbInst_create(block, master, name)
        for pin, net in nets.items():
            if net is not None:
                flop.findITerm(pin).connect(net)
        flop.findITerm("SE").connect(enable_net)
        swapped += 1
    return swapped


def order(flops, count):
    """Split flops into count groups by x, each walked north on its west half and back south on its east half."""
    flops = sorted(flops, key=lambda inst: inst.getLocation())
    groups = []
    for number in range(count):
        group = flops[number * len(flops) // count:(number + 1) * len(flops) // count]
        half = len(group) // 2
        north = sorted(group[:half], key=lambda inst: (inst.getLocation()[1], inst.getLocation()[0]))
        south = sorted(group[half:], key=lambda inst: (-inst.getLocation()[1], inst.getLocation()[0]))
        groups.append(north + south)
    return groups


def port(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"scan: no port {name}")
    return bterm


def release_output(block, bterm):
    """Take the port off its net, and remove the tie cell that held it low."""
    net = bterm.getNet()
    if net is None:
        return
    bterm.disconnect()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads or len(list(net.getBTerms())):
        return
    for iterm in drivers:
        inst = iterm.getInst()
        iterm.disconnect()
        if inst.getMaster().getName().startswith("TIE") and not any(
                other.getNet() is not None and other.isOutputSignal() for other in inst.getITerms()):
            odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)


def stitch(block, chains, fabric_chains, buffer_name):
    db = block.getDataBase()
    buffer_master = db.findMaster(buffer_name)
    domains = {}
    for inst in block.getInsts():
        if SCAN.match(inst.getMaster().getName()):
            root = clock_root(inst.findITerm("CLK"))
            domains.setdefault(root, []).append(inst)
    if set(domains) - {"core_clk", "fabric_clk"}:
        raise SystemExit(f"scan: flops clocked from {sorted(map(str, set(domains)))}")
    plan = [("core_clk", range(chains - fabric_chains)), ("fabric_clk", range(chains - fabric_chains, chains))]
    lengths = {}
    for domain, indices in plan:
        flops = domains.get(domain, [])
        if len(flops) < len(indices):
            raise SystemExit(f"scan: {len(flops)} {domain} flops for {len(indices)} chains")
        for index, group in zip(indices, order(flops, len(indices))):
            scan_in = port(block, f"scan_in[{index}]")
            previous = scan_in.getNet()
            if previous is None:
                previous = odb.dbNet_create(block, f"scan_in[{index}]")
                scan_in.connect(previous)
            for flop in group:
                flop.findITerm("SI").connect(previous)
                output = flop.findITerm("QN")
                if output.getNet() is None:
                    output.connect(odb.dbNet_create(block, f"{flop.getName()}_scan"))
                previous = output.getNet()
            scan_out = port(block, f"scan_out[{index}]")
            release_output(block, scan_out)
            buffer = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{index}")
            net = odb.dbNet_create(block, f"scan_out_{index}")
            buffer.findITerm("A").connect(previous)
            buffer.findITerm("Y").connect(net)
            scan_out.connect(net)
            buffer.setLocation(*group[-1].getLocation())
            buffer.setPlacementStatus("PLACED")
            lengths[index] = len(group)
    return lengths


def main():
    source, target = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    lengths = stitch(block, int(os.environ["SCAN_CHAINS"]), int(os.environ["FABRIC_CHAINS"]),
                     os.environ["BUFFER_CELL"].split()[0])
    block.globalConnect(False, False)
    for index, length in sorted(lengths.items()):
        print(f"scan chain {index}: {length} flops")
    odb.write_db(db, target)


if __name__ == "__main__":
    main()
