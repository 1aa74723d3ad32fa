#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

try:
    import odb
except ImportError:
    # plain Python has no OpenDB, so the check runs itself again inside OpenROAD
    if shutil.which("openroad") is None:
        sys.exit("check_floorplan: openroad not found")
    result = subprocess.run(["openroad", "-python", "-exit", "-no_init", __file__, *sys.argv[1:]])
    sys.exit(result.returncode or 0)

from openroad import Design, Tech

# TARGETS
UTILIZATION = {"txe_port": 58.0, "carbon_txe": 52.0}
UTILIZATION_TOLERANCE = 2.0
ASPECT = (1.15, 1.35)
MAX_PARTITION_CHANNEL_UM = 12.0
MIN_KEEPOUT_UM = 2.0
MIN_PIN_CHANNEL_UM = 14.0
TOP_LAYER = {"txe_port": "M5", "carbon_txe": "M7"}
SCAN_CHAINS = {"txe_port": 4, "carbon_txe": 21}
SRAM = re.compile(r"^fake(ram|regfile)")

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=sorted(UTILIZATION))
parser.add_argument("--odb", required=True)
parser.add_argument("--floorplan")
parser.add_argument("--bad-case", help="Tcl edits that must make the check fail")
args = parser.parse_args()
floorplan_odb = args.floorplan or os.path.join(os.path.dirname(args.odb), "2_floorplan.odb")
for path in (args.odb, floorplan_odb):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: FAIL missing {path}")

# BAD CASE
if args.bad_case:
    with tempfile.TemporaryDirectory() as scratch:
        broken = os.path.join(scratch, "broken.odb")
        script = os.path.join(scratch, "edit.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {args.odb}\nsource {os.path.abspath(args.bad_case)}\nwrite_db {broken}\n")
        subprocess.run(["openroad", "-exit", "-no_init", script], check=True, stdout=subprocess.DEVNULL)
        result = subprocess.run(["openroad", "-python", "-exit", "-no_init", __file__, "--level", args.level,
                                 "--odb", broken, "--floorplan", floorplan_odb])
    if result.returncode == 0:
        sys.exit("check_floorplan: FAIL the bad case passed")
    print("check_floorplan: the bad case failed as it must")
    sys.exit(0)


sessions = []


def load(path):
    # each database keeps its own session alive
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    sessions.append((tech, design))
    return design.getBlock()


block = load(args.odb)
dbu = block.getDbUnitsPerMicron()
failures = []


def um(value):
    return value / dbu


def check(name, ok, detail):
    print(f"check_floorplan: {'pass' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def plain(name):
    return name.replace("\\", "")


def area(inst):
    master = inst.getMaster()
    return um(master.getWidth()) * um(master.getHeight())


def is_partition(inst):
    return inst.getMaster().isBlock() and not SRAM.match(inst.getMaster().getName())


# STARTING UTILIZATION
start = load(floorplan_odb)
start_core = start.getCoreArea()
start_insts = list(start.getInsts())
logic = sum(area(i) for i in start_insts
            if (i.getMaster().isCore() and not i.getMaster().getType().startswith("CORE_WELLTAP")
                and not i.getMaster().isEndCap()) or SRAM.match(i.getMaster().getName()))
partition_area = sum(area(i) for i in start_insts if is_partition(i))
own_core = um(start_core.dx()) * um(start_core.dy()) - partition_area
utilization = 100.0 * logic / own_core
target = UTILIZATION[args.level]
check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
      f"{utilization:.1f}% at the floorplan, target {target:.0f}%")

die = block.getDieArea()
core = block.getCoreArea()
if args.level == "carbon_txe":
    aspect = die.dx() / die.dy()
    check("outline", ASPECT[0] <= aspect <= ASPECT[1], f"{um(die.dx()):.1f} x {um(die.dy()):.1f} um, {aspect:.3f}:1")

# MACROS
insts = list(block.getInsts())
blocks = [i for i in insts if i.getMaster().isBlock()]
cells = [i for i in insts if i.getMaster().isCore() and i.isPlaced()]
site = next(i.getMaster().getSite() for i in cells if i.getMaster().getSite())
grid = block.getTech().getManufacturingGrid()
for inst in blocks:
    box = inst.getBBox()
    on_grid = (box.xMin() % grid == 0 and box.yMin() % grid == 0
               and (box.xMin() - core.xMin()) % site.getWidth() == 0
               and (box.yMin() - core.yMin()) % site.getHeight() == 0)
    check("macro grid", on_grid and inst.isFixed(),
          f"{plain(inst.getName())} at {um(box.xMin()):.3f} {um(box.yMin()):.3f}, {inst.getPlacementStatus()}")

    halo = inst.getHalo()
    keepout = um(-halo.xMin()) if halo else 0.0
    margin = int(round(keepout * dbu))
    intruders = [c for c in cells
                 if c.getBBox().xMax() > box.xMin() - margin and c.getBBox().xMin() < box.xMax() + margin
                 and c.getBBox().yMax() > box.yMin() - margin and c.getBBox().yMin() < box.yMax() + margin]
    check("keep-out", keepout >= MIN_KEEPOUT_UM and not intruders,
          f"{plain(inst.getName())} {keepout:.2f} um, {len(intruders)} cells inside")

srams = [i for i in blocks if SRAM.match(i.getMaster().getName())]
for inst in srams:
    box = inst.getBBox()
    orient = inst.getOrient()
    # fakeram pins are on the master's west edge, so R0 faces west and MY faces east
    facing_west = orient == "R0"
    if facing_west:
        lane = (box.xMin() - int(MIN_PIN_CHANNEL_UM * dbu), box.xMin())
    else:
        lane = (box.xMax(), box.xMax() + int(MIN_PIN_CHANNEL_UM * dbu))
    blocked = [plain(o.getName()) for o in blocks if o.getName() != inst.getName()
               and o.getBBox().xMax() > lane[0] and o.getBBox().xMin() < lane[1]
               and o.getBBox().yMax() > box.yMin() and o.getBBox().yMin() < box.yMax()]
    inside = lane[0] >= core.xMin() and lane[1] <= core.xMax()
    check("orientation", orient in ("R0", "MY") and inside and not blocked,
          f"{plain(inst.getName())} {orient}, pin edge faces {'west' if facing_west else 'east'}"
          + (f", blocked by {blocked[0]}" if blocked else ""))

partitions = sorted((i for i in blocks if is_partition(i)), key=lambda i: -i.getBBox().yMin())
for upper, lower in zip(partitions, partitions[1:]):
    gap = um(upper.getBBox().yMin() - lower.getBBox().yMax())
    check("channel", 0 < gap <= MAX_PARTITION_CHANNEL_UM,
          f"{upper.getName()} to {lower.getName()} {gap:.2f} um")
for inst in partitions:
    check("orientation", inst.getOrient() == "R0", f"{inst.getName()} {inst.getOrient()}")


# PIN SIDES
def edge_of(bterm):
    box = bterm.getBBox()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def wanted_edge(name):
    if args.level == "txe_port":
        return "east" if re.match(r"^(mac_|port_clk|port_rst_n)", name) else "west"
    if re.match(r"^(mac\d_|port_clk\d|port_rst_n\d)", name):
        return "east"
    if re.match(r"^(rng_|ring_)", name):
        return "north"
    if name.startswith("scan_"):
        return "south"
    return "west"


wrong = []
signals = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
for bterm in signals:
    name = plain(bterm.getName())
    if not bterm.getBPins() or bterm.getFirstPinPlacementStatus() not in ("FIRM", "LOCKED", "COVER", "PLACED"):
        wrong.append(f"{name} unplaced")
        continue
    edge = edge_of(bterm)
    if edge != wanted_edge(name):
        wrong.append(f"{name} {edge}")
        continue
    port = re.match(r"^(?:mac|port_clk|port_rst_n)(\d)", name)
    if args.level == "carbon_txe" and port:
        owner = next(p for p in partitions if p.getName().endswith(port.group(1)))
        y = (bterm.getBBox().yMin() + bterm.getBBox().yMax()) // 2
        if not owner.getBBox().yMin() <= y <= owner.getBBox().yMax():
            wrong.append(f"{name} not in front of {owner.getName()}")
check("pin sides", not wrong, f"{len(signals) - len(wrong)} of {len(signals)} on their edge"
      + (f", first misplaced {wrong[0]}" if wrong else ""))

# SCAN
flop_pattern = re.compile(r"^(DFF|SDF|DHL|DLL)")
flops = [i for i in insts if flop_pattern.match(i.getMaster().getName())]
# reset synchronizers keep their asynchronous flops, which have no scan twin
asynchronous = [i for i in flops if i.getMaster().getName().startswith("DFFASR")]
plain_flops = [i for i in flops if not i.getMaster().getName().startswith(("SDF", "DFFASR"))]
check("scan flops", flops and not plain_flops,
      f"{len(flops) - len(plain_flops) - len(asynchronous)} of {len(flops)} flops are scan flops, "
      f"{len(asynchronous)} reset synchronizer flops"
      + (f", first plain {plain(plain_flops[0].getName())}" if plain_flops else ""))


def driven_by_port(iterm, port):
    # walk back through buffers to the port
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return False
        if any(plain(b.getName()) == port for b in net.getBTerms()):
            return True
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"^(BUF|HB)", drivers[0].getInst().getMaster().getName()):
            return False
        inputs = [t for t in drivers[0].getInst().getITerms() if t.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return False


loose = [i for i in flops if i.getMaster().getName().startswith("SDF")
         and not driven_by_port(i.findITerm("SE"), "scan_en")]
check("scan enable", not loose, f"{len(loose)} scan flops without scan_en"
      + (f", first {plain(loose[0].getName())}" if loose else ""))
names = {plain(b.getName()) for b in block.getBTerms()}
chains = SCAN_CHAINS[args.level]
missing = [n for n in ["scan_en"] + [f"scan_in[{k}]" for k in range(chains)] + [f"scan_out[{k}]" for k in range(chains)]
           if n not in names]
check("scan ports", not missing, f"scan_en and {chains} chains" + (f", missing {missing[0]}" if missing else ""))

# ROUTING LAYERS
top_layer = block.getTech().findLayer(TOP_LAYER[args.level])
max_layer = block.getMaxRoutingLayer()
check("signal layers", max_layer == top_layer.getRoutingLevel(),
      f"signals up to level {max_layer}, {top_layer.getName()} is {top_layer.getRoutingLevel()}")
supply_layers = set()
grid_layers = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            supply_layers |= {box.getTechLayer().getName() for box in pin.getBoxes()}
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is not None:
                grid_layers.add(layer.getRoutingLevel())
check("supply pins", supply_layers == {top_layer.getName()},
      f"on {' '.join(sorted(supply_layers)) or 'no layer'}")
check("grid layers", grid_layers and max(grid_layers) == top_layer.getRoutingLevel(),
      f"straps up to level {max(grid_layers) if grid_layers else 0}")

if failures:
    sys.exit(f"check_floorplan: {len(failures)} failed: {' '.join(sorted(set(failures)))}")
print(f"check_floorplan: {args.level} passed")
