# Upolu-BRX scan insertion

import sys

import odb
from openroad import Design, Tech

CLK_CHAINS = 8
REG_CLK_CHAIN = 8
ASYNCHRONOUS_PORTS = {"rst_n", "reg_rst_n"}

step, source, target = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
db = tech.getDB()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def swap():
    """Replace every DFFHQN by its SDFH twin, with SE on scan_en and SI on its own QN."""
    scan_enable = port_net("scan_en")
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
    for flop in flops:
        name = flop.getName()
        twin = db.findMaster(flop.getMaster().getName().replace("DFFHQN", "SDFH"))
        nets = {pin: flop.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
        odb.dbInst.destroy(flop)
        scan_flop = odb.dbInst.create(block, twin, name)
        for pin, net in nets.items():
            scan_flop.findITerm(pin).connect(net)
        scan_flop.findITerm("SE").connect(scan_enable)
        # Loop SI back to QN until the chains are stitched after placement,
        # so that no input floats and no scan wire pulls on the placer.
        scan_flop.findITerm("SI").connect(nets["QN"])
    design.evalTclString("global_connect")
    print(f"Scan: swapped {len(flops)} DFFHQN flops to SDFH")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_of(flop):
    """Trace a flop's clock back through gates and buffers to its port."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            break
        net = inputs[0].getNet()
    sys.exit(f"scan: cannot trace the clock of {flop.getName()}")


def foreign_first_stages(domains):
    """Flops whose D cone reaches a flop of another clock or an asynchronous port."""
    reach = {}

    def sources(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net.getId() in reach:
                stack.pop()
                continue
            found = set()
            pending = []
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    found.add("async" if bterm.getName() in ASYNCHRONOUS_PORTS else "port")
            source = driver(net)
            if source is not None:
                inst = source.getInst()
                if inst.getName() in domains:
                    found.add(domains[inst.getName()])
                elif not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("ICG"):
                    for iterm in inst.getITerms():
                        if iterm.isInputSignal() and iterm.getNet() is not None:
                            upstream = iterm.getNet()
                            if upstream.getId() in reach:
                                found |= reach[upstream.getId()]
                            else:
                                pending.append(upstream)
            if pending:
                stack.extend(pending)
                continue
            reach[net.getId()] = found
            stack.pop()
        return reach[start.getId()]

    first = set()
    for name, domain in domains.items():
        net = block.findInst(name).findITerm("D").getNet()
        if net is None:
            continue
        labels = sources(net) - {"port"}
        if "async" in labels or labels - {domain}:
            first.add(name)
    return first


def u_path(flops):
    """Run north through the western half in 2 um bands and back south through the eastern half."""
    def band(flop):
        return int(flop.getLocation()[1] / (2 * dbu))

    by_x = sorted(flops, key=lambda flop: flop.getLocation()[0])
    west, east = by_x[:len(by_x) // 2], by_x[len(by_x) // 2:]
    north = sorted(west, key=lambda flop: (band(flop), flop.getLocation()[0] * (1 if band(flop) % 2 else -1)))
    south = sorted(east, key=lambda flop: (-band(flop), flop.getLocation()[0] * (1 if band(flop) % 2 else -1)))
    return north + south


def connect_chain(index, flops, first_stages):
    # End on a flop that is no synchronizer's first stage
    if flops[-1].getName() in first_stages:
        for position in range(len(flops) - 2, -1, -1):
            if flops[position].getName() not in first_stages:
                flops.append(flops.pop(position))
                break
        else:
            sys.exit(f"scan: chain {index} holds only synchronizer first stages")

    flops[0].findITerm("SI").connect(port_net(f"scan_in[{index}]"))
    for previous, flop in zip(flops, flops[1:]):
        flop.findITerm("SI").connect(previous.findITerm("QN").getNet())

    # Drive scan_out from the last flop and drop a tie cell that is left idle
    bterm = block.findBTerm(f"scan_out[{index}]")
    old = bterm.getNet()
    if old is not None:
        bterm.disconnect()
        if not old.getBTerms() and all(iterm.isOutputSignal() for iterm in old.getITerms()):
            for iterm in list(old.getITerms()):
                odb.dbInst.destroy(iterm.getInst())
            odb.dbNet.destroy(old)
    bterm.connect(flops[-1].findITerm("QN").getNet())


def stitch():
    """Stitch eight chains on clk and one on reg_clk, by location."""
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    domains = {flop.getName(): clock_of(flop) for flop in flops}
    unknown = set(domains.values()) - {"clk", "reg_clk"}
    if unknown:
        sys.exit(f"scan: flops on unexpected clocks {sorted(unknown)}")
    first_stages = foreign_first_stages(domains)
    print(f"Scan: {len(flops)} flops, {len(first_stages)} synchronizer first stages or crossing captures")

    # Cut the clk flops into eight stripes of equal count from west to east
    compute = sorted((flop for flop in flops if domains[flop.getName()] == "clk"),
                     key=lambda flop: flop.getLocation()[0])
    chains = {}
    for index in range(CLK_CHAINS):
        stripe = compute[index * len(compute) // CLK_CHAINS:(index + 1) * len(compute) // CLK_CHAINS]
        chains[index] = u_path(stripe)
    chains[REG_CLK_CHAIN] = u_path([flop for flop in flops if domains[flop.getName()] == "reg_clk"])

    for index, chain in sorted(chains.items()):
        connect_chain(index, chain, first_stages)
        length = sum(abs(a.getLocation()[0] - b.getLocation()[0]) + abs(a.getLocation()[1] - b.getLocation()[1])
                     for a, b in zip(chain, chain[1:])) / dbu
        clock = domains[chain[0].getName()]
        print(f"Scan: chain {index} on {clock}, {len(chain)} flops, {length:.0f} um between flops, "
              f"ends on {chain[-1].getName()}")


if step == "swap":
    swap()
elif step == "stitch":
    stitch()
else:
    sys.exit(f"scan: unknown step {step}")
design.writeDb(target)
