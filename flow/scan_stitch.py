import math
import os
import re
import sys

import odb
from openroad import Design, Tech

# CHAINS OF EACH LEVEL
# Scan port bit of every chain the level stitches itself, by clock. The top's bits 0 to 15 pass
# through the partitions, which are stitched in their own run.
CHAINS = {
    "txe_port": {"core_clk": [0, 1, 2], "port_clk": [3]},
    "carbon_txe": {"core_clk": [16, 17, 18, 19], "ring_clk": [20]},
}
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(LO|HI)")
FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?_reg$")

source_odb, target_odb = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source_odb)
block = design.getBlock()
level = block.getName()
dbu = block.getDbUnitsPerMicron()
failures = []


def plain(name):
    return name.replace("\\", "")


def fail(message):
    failures.append(message)
    print(f"scan_stitch: FAIL {message}")


def driver(net):
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def signal_inputs(inst):
    return [term for term in inst.getITerms() if term.isInputSignal()]


if level not in CHAINS:
    sys.exit(f"scan_stitch: no chains are defined for {level}")

# PORTS
ports = {}
for clock, bits in CHAINS[level].items():
    for bit in bits:
        scan_in = block.findBTerm(f"scan_in[{bit}]")
        scan_out = block.findBTerm(f"scan_out[{bit}]")
        if scan_in is None or scan_out is None:
            fail(f"scan_in[{bit}] or scan_out[{bit}] is missing")
            continue
        ports[bit] = (scan_in, scan_out)
for clock in CHAINS[level]:
    if block.findBTerm(clock) is None:
        fail(f"clock port {clock} is missing")
if failures:
    sys.exit(1)

# CLOCK DOMAINS
# A flop belongs to the port at the root of its clock net, through buffers, inverters and clock
# gates.
root_of_net = {}


def clock_root(net):
    seen = []
    while net is not None and net.getId() not in root_of_net:
        seen.append(net.getId())
        source = driver(net)
        if source is None:
            root = None
            break
        if isinstance(source, odb.dbBTerm):
            root = source.getName()
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        inputs = signal_inputs(inst)
        if CLOCK_GATE.match(master):
            net = inst.findITerm("CLK").getNet()
        elif len(inputs) == 1:
            net = inputs[0].getNet()
        else:
            print(f"scan_stitch: clock of {plain(inst.getName())} ends on {master}")
            root = None
            break
    else:
        root = root_of_net.get(net.getId()) if net is not None else None
    for net_id in seen:
        root_of_net[net_id] = root
    return root


domains = {clock: [] for clock in CHAINS[level]}
unchained = []
asynchronous = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isSequential() or CLOCK_GATE.match(master.getName()):
        continue
    if not SCAN_FLOP.match(master.getName()):
        if master.findMTerm("RESETN") is not None or master.findMTerm("SETN") is not None:
            asynchronous.append(inst)
        else:
            unchained.append(f"{plain(inst.getName())} ({master.getName()}, no scan twin)")
        continue
    clock_net = inst.findITerm("CLK").getNet()
    root = clock_root(clock_net) if clock_net is not None else None
    if root not in domains:
        unchained.append(f"{plain(inst.getName())} (clock {root})")
        continue
    domains[root].append(inst)

for name in unchained[:10]:
    fail(f"flop left off every chain: {name}")
if len(unchained) > 10:
    fail(f"{len(unchained) - 10} more flops left off every chain")
for clock, flops in domains.items():
    if not flops:
        fail(f"no flop is clocked by {clock}")
if failures:
    sys.exit(1)

# ORIENTATION
# Each chain starts and ends on the edge that holds the scan pins, so distances are measured
# from that edge (depth) and along it (offset).
die = block.getDieArea()
pin_x, pin_y = zip(*(port.getFirstPinLocation()[1:] for pair in ports.values() for port in pair))
pin_x, pin_y = sum(pin_x) / len(pin_x), sum(pin_y) / len(pin_y)
edges = {
    "west": pin_x - die.xMin(),
    "east": die.xMax() - pin_x,
    "south": pin_y - die.yMin(),
    "north": die.yMax() - pin_y,
}
edge = min(edges, key=edges.get)


def depth_offset(x, y):
    if edge == "west":
        return x - die.xMin(), y
    if edge == "east":
        return die.xMax() - x, y
    if edge == "south":
        return y - die.yMin(), x
    return die.yMax() - y, x


places = {}


def place(inst):
    if inst.getId() not in places:
        box = inst.getBBox()
        places[inst.getId()] = depth_offset((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    return places[inst.getId()]


def pin_offset(port):
    return depth_offset(*port.getFirstPinLocation()[1:])[1]


def split(items, parts):
    size, extra = divmod(len(items), parts)
    pieces, start = [], 0
    for index in range(parts):
        end = start + size + (index < extra)
        pieces.append(items[start:end])
        start = end
    return pieces


# ORDER
# The flops of a domain are cut into slabs of equal count along the pin edge, one slab per chain.
# A slab is cut into an even number of bands across the edge, and the chain runs a serpentine out
# over every other band and back over the rest. It then starts and ends at the corner of its slab
# nearest the pins. The band width balances the walk along a band against the zigzag across it.
chains = {}
for clock, flops in domains.items():
    bits = sorted(CHAINS[level][clock], key=lambda bit: pin_offset(ports[bit][0]))
    by_offset = sorted(flops, key=lambda inst: place(inst)[1])
    for bit, slab in zip(bits, split(by_offset, len(bits))):
        depths = [place(inst)[0] for inst in slab]
        offsets = [place(inst)[1] for inst in slab]
        area = max(1, max(depths) - min(depths)) * max(1, max(offsets) - min(offsets))
        band_width = math.sqrt(3.0 * area / len(slab))
        bands = split(slab, min(len(slab), max(2, 2 * round((max(offsets) - min(offsets)) / band_width / 2))))
        if pin_offset(ports[bit][0]) > (min(offsets) + max(offsets)) / 2:
            bands.reverse()
        order = []
        for visit, members in enumerate(bands[0::2] + bands[1::2][::-1]):
            order += sorted(members, key=lambda inst: place(inst)[0], reverse=visit % 2 == 1)
        chains[bit] = (clock, order)

# SYNCHRONIZER ENDS
# The flop that feeds scan_out must not be the first stage of a synchronizer, so such a flop is
# swapped with the nearest earlier flop that is not.
for bit, (clock, order) in chains.items():
    if FIRST_STAGE.search(plain(order[-1].getName())):
        for index in range(len(order) - 2, -1, -1):
            if not FIRST_STAGE.search(plain(order[index].getName())):
                print(f"scan_stitch: chain {bit} would end on {plain(order[-1].getName())}, "
                      f"swapped with {plain(order[index].getName())}")
                order[index], order[-1] = order[-1], order[index]
                break
    if FIRST_STAGE.search(plain(order[-1].getName())):
        fail(f"chain {bit} ends on the first synchronizer stage {plain(order[-1].getName())}")
if failures:
    sys.exit(1)


# SCAN OUT
# The port is driven by a tie cell, directly or through buffers that drive nothing else. The
# tie's load on that path is moved to the last flop's output, and the tie is deleted once nothing
# else uses it.
def release_tie(port):
    load, net = port, port.getNet()
    while True:
        source = driver(net)
        if source is None:
            return load, net
        inst = source.getInst()
        if TIE.match(inst.getMaster().getName()):
            return load, net
        inputs = signal_inputs(inst)
        loads = [term for term in net.getITerms() if term.isInputSignal()] + list(net.getBTerms())
        if len(inputs) != 1 or len(loads) != 1:
            fail(f"{port.getName()} is driven by {plain(inst.getName())} ({inst.getMaster().getName()}), not by a tie")
            return None, None
        load, net = inputs[0], inputs[0].getNet()


def connect(term, net):
    term.disconnect()
    term.connect(net)


# STITCH
listing = [f"# scan chains of {level}, written by flow/scan_stitch.py", "# chain clock length"]
flops = []
for bit in sorted(chains):
    clock, order = chains[bit]
    scan_in, scan_out = ports[bit]
    if scan_in.getNet() is None:
        scan_in.connect(odb.dbNet.create(block, scan_in.getName()))
    previous = scan_in.getNet()
    for inst in order:
        connect(inst.findITerm("SI"), previous)
        previous = inst.findITerm("QN").getNet()

    points = [scan_in.getFirstPinLocation()[1:]]
    points += [(inst.getBBox().xMin(), inst.getBBox().yMin()) for inst in order]
    points.append(scan_out.getFirstPinLocation()[1:])
    steps = [(abs(x1 - x0) + abs(y1 - y0)) / dbu for (x0, y0), (x1, y1) in zip(points, points[1:])]

    if scan_out.getNet() is None:
        scan_out.connect(previous)
    else:
        load, tie_net = release_tie(scan_out)
        if load is None:
            continue
        tie = driver(tie_net)
        connect(load, previous)
        if not any(term.isInputSignal() for term in tie_net.getITerms()) and not tie_net.getBTerms():
            if tie is not None:
                odb.dbInst.destroy(tie.getInst())
            odb.dbNet.destroy(tie_net)

    listing.append(f"chain {bit} {clock} {len(order)}")
    flops += [f"{bit} {position} {plain(inst.getName())} {(position + 1) % 2}" for position, inst in enumerate(order)]
    print(f"scan_stitch: chain {bit:2d} {clock:9s} {len(order):5d} flops, {sum(steps) / 1000:5.2f} mm "
          f"({steps[0]:.0f} um in, {steps[-1]:.0f} um out), {plain(order[0].getName())} to {plain(order[-1].getName())}")

# CHECK
# Every chained flop must now read SI from the flop before it, and no placeholder loop may remain.
for inst in block.getInsts():
    if SCAN_FLOP.match(inst.getMaster().getName()):
        if inst.findITerm("SI").getNet() == inst.findITerm("QN").getNet():
            fail(f"{plain(inst.getName())} still shifts from its own output")
for inst in asynchronous:
    print(f"scan_stitch: {plain(inst.getName())} ({inst.getMaster().getName()}) has an asynchronous reset and stays off the chains")
print(f"scan_stitch: {level} stitched from the {edge} edge, every chain in one clock domain, so no lockup latch")
if failures:
    sys.exit(1)

listing.append("# chain position instance inverted")
with open(os.path.splitext(target_odb)[0] + ".chains.txt", "w") as handle:
    handle.write("\n".join(listing + flops) + "\n")
design.writeDb(target_odb)
