#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import time

NAME = "metal_gaps"

try:
    import klayout.db as db
except ImportError:
    # plain Python may lack KLayout's module, so the script runs itself again under the kit's Python
    python = os.environ.get("PYTHON_EXE", "")
    if not python or not shutil.which(python) or os.path.realpath(python) == os.path.realpath(sys.executable):
        print(f"{NAME}: FAIL the klayout module is missing and PYTHON_EXE has none")
        sys.exit(1)
    sys.exit(subprocess.run([python, __file__, *sys.argv[1:]]).returncode)

# KIT MINIMUMS
# Smallest width and spacing of each routing layer in the kit's design rules (nm), and whether its
# wires must run straight. The flow's deck tests spacing by edge-length classes and by projection, and
# drops markers that touch an edge of 36 nm or less, so a line end that comes too close is reported
# by no rule. Here every pair of edges counts, whatever its length or angle.
LAYERS = {
    "M1": (19, 18, 18, False),
    "M2": (20, 18, 18, False),
    "M3": (30, 18, 18, False),
    "M4": (40, 24, 24, True),
    "M5": (50, 24, 24, True),
    "M6": (60, 32, 32, True),
    "M7": (70, 32, 32, True),
}
SHOWN = 10                        # places printed for each item

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--report", required=True, help="every marker, one a line")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--bad-case", action="store_true", help="add a short-edge gap, a sliver and a bend to a copy, and require a failure")
parser.add_argument("--work", help="folder for the bad case's copy")
args = parser.parse_args()


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


if not os.path.isfile(args.gds):
    fail(f"missing {args.gds}")

start = time.time()
layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{args.gds} has {len(tops)} top cells")
top = tops[0]
nm = 0.001 / layout.dbu
box = top.dbbox()

# BAD CASE
# Beside the die's south-west corner: an M2 line end 12 nm from a long M2 edge, an M3 wire 12 nm
# wide, and an M4 wire with a jog.
if args.bad_case:
    if not args.work:
        fail("--bad-case needs --work")
    x0 = top.bbox().left + round(2000 * nm)
    y0 = top.bbox().bottom - round(2000 * nm)

    def rect(layer, left, bottom, right, top_edge):
        index = layout.layer(LAYERS[layer][0], 0)
        top.shapes(index).insert(db.Box(x0 + round(left * nm), y0 + round(bottom * nm), x0 + round(right * nm), y0 + round(top_edge * nm)))

    rect("M2", 0, 0, 400, 18)
    rect("M2", 100, 30, 118, 200)
    rect("M3", 600, 0, 612, 400)
    rect("M4", 1000, 0, 1400, 24)
    rect("M4", 1300, 0, 1700, 48)
    os.makedirs(args.work, exist_ok=True)
    args.gds = os.path.join(args.work, "bad_case.gds")
    layout.write(args.gds)
    print(f"{NAME}: bad case written to {args.gds}")

# CHECKS
store = db.DeepShapeStore()
store.threads = args.threads
counts = {}
places = []
for layer, (number, width, space, straight) in LAYERS.items():
    index = layout.find_layer(number, 0)
    if index is None and layer in ("M1", "M2"):
        fail(f"{args.gds} has no {layer} (GDS layer {number})")
    if index is None:
        print(f"{NAME}: {layer} is not in the layout")
        continue
    metal = db.Region(top.begin_shapes_rec(index), store).merged()
    found = {
        "gaps": metal.space_check(round(space * nm), False, db.Metrics.Euclidian),
        "widths": metal.width_check(round(width * nm), False, db.Metrics.Euclidian),
    }
    if straight:
        found["bends"] = metal.non_rectangles()
    for kind, markers in found.items():
        boxes = [each.bbox() for each in markers.each()]
        counts[f"{layer} {kind}"] = len(boxes)
        places += [(layer, kind, each) for each in boxes]

with open(args.report, "w") as report:
    for layer, kind, each in places:
        report.write(f"{layer} {kind} {each.left / 1000 / nm:.3f} {each.bottom / 1000 / nm:.3f} {each.right / 1000 / nm:.3f} {each.top / 1000 / nm:.3f}\n")

# RESULT
print(f"{NAME}: {args.gds}, die {box.width():.1f} x {box.height():.1f} um, {args.threads} threads, {time.time() - start:.0f} s")
for item, count in counts.items():
    print(f"{NAME}: {item} {count}")
    shown = [each for layer, kind, each in places if f"{layer} {kind}" == item][:SHOWN]
    for each in shown:
        print(f"{NAME}:   at ({each.center().x / 1000 / nm:.3f}, {each.center().y / 1000 / nm:.3f}) um")
total = sum(counts.values())
print(f"{NAME}: FIGURE metal_gap_markers {total}")
if args.bad_case:
    missing = [item for item in ("M2 gaps", "M3 widths", "M4 bends") if not counts.get(item)]
    if missing:
        fail(f"the bad case shows no {', '.join(missing)}")
if total:
    fail(f"{total} markers; places in {args.report}")
print(f"{NAME}: PASS")
