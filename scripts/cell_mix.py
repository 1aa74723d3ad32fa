#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tempfile

NAME = "cell_mix"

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
MAX_SLVT_PERCENT = 35.0          # of standard cells, by count
MAX_HOLD_PERCENT = 10.0          # of standard-cell area, strictly under
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP")   # fill, decap and tap cells
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--odb", required=True, help="routed database")
parser.add_argument("--hold-pattern", default="hold* eco_hold_*",
                    help="instance names of hold buffers, separated by spaces; repair_timing -hold names its "
                         "buffers holdN and the hold stage eco_holdN")
parser.add_argument("--bad-case", action="store_true", help="swap cells to SLVT and add hold buffers, and require a failure")
parser.add_argument("--work", help="folder for the bad case database")
args = parser.parse_args()


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


if not os.path.isfile(args.odb):
    fail(f"missing {args.odb}")
tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


cells = [i for i in block.getInsts()
         if i.getMaster().isCore() and i.getMaster().getType() not in PHYSICAL_ONLY and not i.getMaster().isEndCap()]
if not cells:
    fail(f"no standard cells in {args.odb}")

# BAD CASE
# Every second cell takes its SLVT twin, and buffers under the hold name add 12% of the cell area.
if args.bad_case:
    masters = {m.getName(): m for lib in block.getDb().getLibs() for m in lib.getMasters()}
    swapped = 0
    for inst in cells[::2]:
        twin = masters.get(FLAVOUR.sub("_ASAP7_75t_SL", inst.getMaster().getName()))
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    buffer = masters.get("BUFx2_ASAP7_75t_R") or fail("no BUFx2_ASAP7_75t_R master")
    wanted = 0.12 * sum(area(i.getMaster()) for i in cells)
    count = int(wanted / area(buffer)) + 1
    prefix = args.hold_pattern.split()[0].rstrip("*")
    for index in range(count):
        odb.dbInst_create(block, buffer, f"{prefix}{index}_bad_case")
    work = args.work or tempfile.mkdtemp(prefix=f"{NAME}_")
    os.makedirs(work, exist_ok=True)
    broken = os.path.join(work, "bad_case.odb")
    design.writeDb(broken)
    print(f"{NAME}: bad case swaps {swapped} cells to SLVT and adds {count} hold buffers")
    result = subprocess.run(["openroad", "-python", "-exit", "-no_init", __file__, "--level", args.level,
                             "--odb", broken, "--hold-pattern", args.hold_pattern], capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith(f"{NAME}:"):
            print(f"  {line}")
    if result.returncode == 0:
        fail("the bad case passed")
    print(f"{NAME}: the bad case failed as it must")
    sys.exit(0)

# THRESHOLD FLAVOURS
flavours = {"SL": 0, "L": 0, "R": 0}
unknown = []
for inst in cells:
    match = FLAVOUR.search(inst.getMaster().getName())
    if match is None:
        unknown.append(inst.getMaster().getName())
        continue
    flavours[match.group(1)] += 1
if unknown:
    fail(f"{len(unknown)} cells of no known flavour, first {unknown[0]}")
slvt = 100.0 * flavours["SL"] / len(cells)

# HOLD BUFFERS
cell_area = sum(area(i.getMaster()) for i in cells)
hold_patterns = args.hold_pattern.split()
hold = [i for i in cells if any(fnmatch.fnmatchcase(i.getName(), pattern) for pattern in hold_patterns)]
hold_area = sum(area(i.getMaster()) for i in hold)
hold_percent = 100.0 * hold_area / cell_area

summary = (f"{args.level} SLVT {slvt:.1f}% of {len(cells)} cells (LVT {flavours['L']}, RVT {flavours['R']}, "
           f"SLVT {flavours['SL']}), hold buffers {hold_percent:.2f}% of {cell_area:.0f} um2 "
           f"({len(hold)} named {args.hold_pattern})")
failures = []
if slvt > MAX_SLVT_PERCENT:
    failures.append(f"SLVT above {MAX_SLVT_PERCENT:.0f}%")
if hold_percent >= MAX_HOLD_PERCENT:
    failures.append(f"hold buffers not under {MAX_HOLD_PERCENT:.0f}%")
if failures:
    fail(f"{summary}; {'; '.join(failures)}")
print(f"{NAME}: PASS {summary}")
