import collections
import re
import sys

import odb
from openroad import Design, Tech

source_odb, target_odb = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source_odb)
block = design.getBlock()
db = tech.getDB()

plain_flop = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")

# SCAN ENABLE
port = block.findBTerm("scan_en")
if port is None or port.getNet() is None:
    sys.exit(f"scan_swap: {block.getName()} has no scan_en port with a net")
scan_en = port.getNet()

# SWAP
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is made anew under its own name and
# takes its old nets. SI is tied to the flop's own QN until the chains are stitched, which keeps
# the placeholder local and adds no fanout to any net.
swapped = collections.Counter()
for inst in list(block.getInsts()):
    match = plain_flop.match(inst.getMaster().getName())
    if not match:
        continue
    twin_name = f"SDFHx{match[1]}_ASAP7_75t_{match[2]}"
    twin = db.findMaster(twin_name)
    if twin is None:
        sys.exit(f"scan_swap: no master {twin_name} is loaded")

    name = inst.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet() is not None}
    for pin in ("CLK", "D", "QN"):
        if pin not in nets:
            sys.exit(f"scan_swap: {name} has nothing on {pin}")
    odb.dbInst.destroy(inst)

    scan_flop = odb.dbInst.create(block, twin, name)
    for pin in ("CLK", "D", "QN"):
        scan_flop.findITerm(pin).connect(nets[pin])
    scan_flop.findITerm("SE").connect(scan_en)
    scan_flop.findITerm("SI").connect(nets["QN"])
    swapped[twin_name] += 1

# CHECK
left = collections.Counter(inst.getMaster().getName() for inst in block.getInsts()
                           if re.match(r"^DFF", inst.getMaster().getName()))
for master, count in sorted(swapped.items()):
    print(f"scan_swap: {count} flops to {master}")
for master, count in sorted(left.items()):
    print(f"scan_swap: {count} flops of {master} stay without scan")
if any(plain_flop.match(master) for master in left):
    sys.exit("scan_swap: plain flops remain")
if not swapped:
    sys.exit(f"scan_swap: {block.getName()} has no flop to swap")

design.writeDb(target_odb)
