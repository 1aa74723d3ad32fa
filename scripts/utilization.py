#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

NAME = "utilization"

try:
    import odb
except ImportError:
    # plain Python has no OpenDB, so the script runs itself again inside OpenROAD
    if shutil.which("openroad") is None:
        print(f"{NAME}: FAIL openroad not found")
        sys.exit(1)
    result = subprocess.run(["openroad", "-python", "-exit", "-no_init", __file__, *sys.argv[1:]])
    sys.exit(result.returncode or 0)

from openroad import Design, Tech

# TARGETS
STARTING = {"txe_port": 58.0, "carbon_txe": 52.0}
TOLERANCE = 2.0                  # points either side
ASPECT = 1.25                    # die width over height, top only
ASPECT_TOLERANCE = 0.10
MAX_CHANNEL_UM = 12.0
SRAM = re.compile(r"^fake(ram|regfile)")
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP")   # fill, decap and tap cells

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=sorted(STARTING))
parser.add_argument("--floorplan", required=True, help="database of the floorplan stage")
parser.add_argument("--final", required=True, help="routed database")
parser.add_argument("--allow-unrouted", action="store_true", help="development only: accept an unrouted --final")
parser.add_argument("--bad-case", action="store_true", help="grow the netlist and spread the partitions, and require a failure")
parser.add_argument("--work", help="folder for the bad case databases")
args = parser.parse_args()


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


for path in (args.floorplan, args.final):
    if not os.path.isfile(path):
        fail(f"missing {path}")

sessions = []


def load(path):
    # each database keeps its own session alive
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    sessions.append((tech, design))
    return design.getBlock()


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def is_cell(inst):
    master = inst.getMaster()
    return master.isCore() and master.getType() not in PHYSICAL_ONLY and not master.isEndCap()


def is_partition(inst):
    return inst.getMaster().isBlock() and not SRAM.match(inst.getMaster().getName())


# BAD CASE
# Ten percent more cell area in both databases, and at the top a die a third wider and the
# southern partition moved south by the channel limit.
if args.bad_case:
    work = args.work or tempfile.mkdtemp(prefix=f"{NAME}_")
    os.makedirs(work, exist_ok=True)
    broken = []
    for path in (args.floorplan, args.final):
        block = load(path)
        dbu = block.getDbUnitsPerMicron()
        cells = [i for i in block.getInsts() if is_cell(i)]
        buffer = next(i.getMaster() for i in cells if i.getMaster().getName().startswith("BUFx2_"))
        added = 0.0
        wanted = 0.10 * sum(area(i.getMaster()) for i in cells)
        while added < wanted:
            odb.dbInst_create(block, buffer, f"bad_case_{int(added * 1000)}")
            added += area(buffer)
        partitions = sorted((i for i in block.getInsts() if is_partition(i)), key=lambda i: i.getBBox().yMin())
        if partitions:
            die = block.getDieArea()
            block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + die.dx() // 3, die.yMax()))
            x, y = partitions[0].getLocation()
            partitions[0].setPlacementStatus("PLACED")
            partitions[0].setLocation(x, y - int(MAX_CHANNEL_UM * dbu))
            partitions[0].setPlacementStatus("FIRM")
        target = os.path.join(work, f"bad_{os.path.basename(path)}")
        sessions[-1][1].writeDb(target)
        broken.append(target)
    result = subprocess.run(["openroad", "-python", "-exit", "-no_init", __file__, "--level", args.level,
                             "--floorplan", broken[0], "--final", broken[1]]
                            + (["--allow-unrouted"] if args.allow_unrouted else []),
                            capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith(f"{NAME}:"):
            print(f"  {line}")
    if result.returncode == 0:
        fail("the bad case passed")
    print(f"{NAME}: the bad case failed as it must")
    sys.exit(0)


# UTILIZATION
# Cells and SRAMs over the core outside the partitions, as the floorplan sizes the core.
def utilization(block):
    insts = list(block.getInsts())
    cell_area = sum(area(i.getMaster()) for i in insts if is_cell(i))
    sram_area = sum(area(i.getMaster()) for i in insts if SRAM.match(i.getMaster().getName()))
    partition_area = sum(area(i.getMaster()) for i in insts if is_partition(i))
    core = block.getCoreArea()
    own_core = core.dx() * core.dy() / dbu / dbu - partition_area
    if own_core <= 0 or cell_area <= 0:
        fail(f"{block.getName()} has no core or no cells")
    return 100.0 * (cell_area + sram_area) / own_core, cell_area


failures = []
start = load(args.floorplan)
dbu = start.getDbUnitsPerMicron()
starting, starting_cells = utilization(start)
target = STARTING[args.level]
if abs(starting - target) > TOLERANCE:
    failures.append(f"starting {starting:.1f}% outside {target:.0f} +-{TOLERANCE:.0f}%")

final = load(args.final)
routed = final.designIsRouted(False)
if not routed:
    print(f"{NAME}: {args.final} is NOT ROUTED, final utilization is a placement figure")
    if not args.allow_unrouted:
        failures.append("final database not routed")
ending, ending_cells = utilization(final)
summary = [f"starting {starting:.1f}% (target {target:.0f} +-{TOLERANCE:.0f})",
           f"final {ending:.1f}%{'' if routed else ' unrouted'}, cell area {ending_cells / starting_cells - 1:+.1%}"]

# OUTLINE AND CHANNELS
partitions = sorted((i for i in start.getInsts() if is_partition(i)), key=lambda i: -i.getBBox().yMin())
if args.level == "carbon_txe":
    die = start.getDieArea()
    aspect = die.dx() / die.dy()
    summary.append(f"outline {die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um {aspect:.2f}:1")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        failures.append(f"outline {aspect:.2f}:1 outside {ASPECT} +-{ASPECT_TOLERANCE}")
    if len(partitions) < 2:
        failures.append(f"{len(partitions)} partitions found")
    channels = [(upper.getBBox().yMin() - lower.getBBox().yMax()) / dbu for upper, lower in zip(partitions, partitions[1:])]
    if channels:
        summary.append(f"channels {min(channels):.2f} to {max(channels):.2f} um")
    for (upper, lower), channel in zip(zip(partitions, partitions[1:]), channels):
        if not 0 < channel <= MAX_CHANNEL_UM:
            failures.append(f"channel {upper.getName()} to {lower.getName()} {channel:.2f} um")

if failures:
    fail(f"{args.level} {', '.join(summary)}; {'; '.join(failures)}")
print(f"{NAME}: PASS {args.level} {', '.join(summary)}")
