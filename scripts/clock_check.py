#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE_PS = 15.0
BAD_CASE_SHIFT_PS = 50.0
CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}


def fail(message):
    print(f"clock_check: FAIL {message}")
    sys.exit(1)


# DOCUMENT TABLES
def simple_table(path, title):
    lines = path.read_text().splitlines()
    if title not in lines:
        fail(f"no table '{title}' in {path}")
    start = lines.index(title)
    rules = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index])][:3]
    if len(rules) < 3:
        fail(f"table '{title}' in {path} is not a simple table")
    starts = [match.start() for match in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        bounds = zip(starts, starts[1:] + [None])
        rows.append([line[first:last].strip() for first, last in bounds])
    return rows


def read_schedule(path):
    schedule = []
    for group, sinks, placement, slow, fast in simple_table(path, "Skew schedule"):
        pattern = re.escape(sinks.strip("`")).replace(r"\*", ".*")
        if placement not in ("early", "late"):
            fail(f"schedule group '{group}' has placement '{placement}'")
        schedule.append({"group": group, "pattern": re.compile(f"^{pattern}$"), "sinks": sinks.strip("`"),
                         "placement": placement, "slow": float(slow), "fast": float(fast)})
    if not schedule:
        fail(f"empty skew schedule in {path}")
    return schedule


def read_limits(path):
    # The clock table of the integration notes is a list table: a row per clock, a cell per line.
    text = path.read_text()
    match = re.search(r"^Clocks\n-+\n(.*?)(?=^[^\n]+\n-+\n|\Z)", text, re.S | re.M)
    if not match:
        fail(f"no Clocks section in {path}")
    rows = []
    for line in match.group(1).splitlines():
        cell = re.match(r"^\s+(\*)? +- ?(.*)$", line)
        if cell:
            if cell.group(1):
                rows.append([])
            rows[-1].append(cell.group(2).strip())
    header = rows[0]
    insertion = header.index("Insertion limit")
    skew = header.index("Skew limit")
    limits = {}
    for row in rows[1:]:
        names = re.findall(r"``([^`]+)``", row[0])
        for name in names:
            values = [re.match(r"([0-9.]+) ps", row[column]) for column in (insertion, skew)]
            if all(values):
                limits[name] = tuple(float(value.group(1)) for value in values)
    if "core_clk" not in limits:
        fail(f"no core_clk limits in {path}")
    return limits


def limit_for(limits, clock):
    if clock in limits:
        return limits[clock]
    for name, values in limits.items():
        # port_clk0 .. port_clk3 stand for every numbered port clock
        if re.sub(r"\d+$", "", clock) == re.sub(r"\d+$", "", name.split()[0]) and re.search(r"\d$", name):
            return values
    return None


# MEASUREMENT
def library_lists():
    names = ["SLOW_LIB_FILES", "FAST_LIB_FILES", "PLATFORM_DIR"]
    if all(os.environ.get(name) for name in names):
        return {name: os.environ[name] for name in names}
    values = {}
    for name in names:
        result = subprocess.run(["make", "-s", "--no-print-directory", "--eval", "print-%: ; @echo $($*)",
                                 f"print-{name}"], cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0 or not result.stdout.strip():
            fail(f"make cannot give {name}: {result.stderr.strip()}")
        values[name] = result.stdout.strip()
    return values


def measure(level, odb, spef, partition_dir, work):
    out = work / f"{level}.arrivals"
    env = dict(os.environ, LEVEL=level, CHECK_ODB=str(odb), CHECK_OUT=str(out), CHECK_PARTITION_DIR=str(partition_dir))
    env.update(library_lists())
    if spef:
        env["CHECK_SPEF_SLOW"] = str(spef["slow"])
        env["CHECK_SPEF_FAST"] = str(spef["fast"])
    command = ["openroad", "-threads", "4", "-exit", "-no_init", str(ROOT / "scripts/clock_measure.tcl")]
    try:
        result = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        fail("openroad is not installed")
    except subprocess.TimeoutExpired:
        fail("openroad timed out")
    log = work / f"{level}.log"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not out.exists() or re.search(r"^Error", result.stdout + result.stderr, re.M):
        fail(f"openroad could not measure {odb} (log {log})")
    arrivals = []
    for line in out.read_text().splitlines():
        kind, clock, pin, slow, fast = line.split()
        arrivals.append({"kind": kind, "clock": clock, "pin": pin, "slow": float(slow), "fast": float(fast)})
    if not any(entry["kind"] == "register" for entry in arrivals):
        fail(f"no register clock pins found in {odb}; is the tree built?")
    return arrivals


# FIGURES
def scheduled(schedule, pin):
    for entry in schedule:
        if entry["pattern"].match(pin):
            return entry
    return None


def summarize(values):
    return {"min": min(values), "mean": sum(values) / len(values), "max": max(values), "count": len(values)}


def main():
    parser = argparse.ArgumentParser(description="Clock insertion, skew and skew schedule at SS and FF.")
    parser.add_argument("--level", required=True, choices=["txe_port", "carbon_txe"])
    parser.add_argument("--odb", required=True, type=Path)
    parser.add_argument("--spef", action="append", default=[],
                        help="FILE for both corners, or slow=FILE and fast=FILE")
    parser.add_argument("--partition", type=Path,
                        help="the partition's own figures (written by its run with --write), needed at the top")
    parser.add_argument("--partition-views", type=Path, default=ROOT / "build/txe_port",
                        help="folder of the partition's timing views")
    parser.add_argument("--write", type=Path, help="write this level's figures as JSON")
    parser.add_argument("--bad-case", action="store_true",
                        help=f"move the first schedule entry by {BAD_CASE_SHIFT_PS:.0f} ps, which must fail")
    args = parser.parse_args()

    schedule = read_schedule(ROOT / "doc/clocking.rst")
    limits = read_limits(ROOT / "doc/integration.rst")
    if args.bad_case:
        schedule[0]["slow"] += BAD_CASE_SHIFT_PS
        schedule[0]["fast"] += BAD_CASE_SHIFT_PS
        print(f"clock_check: bad case, group '{schedule[0]['group']}' moved by {BAD_CASE_SHIFT_PS:.0f} ps")

    if not args.odb.is_file():
        fail(f"no database {args.odb}")
    spef = None
    if args.spef:
        named = dict(item.split("=", 1) if "=" in item else ("both", item) for item in args.spef)
        spef = {corner: Path(named.get(corner, named.get("both", ""))) for corner in CORNERS}
        for corner, path in spef.items():
            if not path.is_file():
                fail(f"no {CORNER_NAMES[corner]} parasitics {path}")
    partition = None
    if args.level == "carbon_txe":
        if not args.partition or not args.partition.is_file():
            fail("the top needs --partition with the partition's own figures")
        partition = json.loads(args.partition.read_text())

    with tempfile.TemporaryDirectory(prefix="clock_check.") as folder:
        arrivals = measure(args.level, args.odb, spef, args.partition_views, Path(folder))

    misses = []

    # LEVEL REGISTERS AND SCHEDULED SINKS
    own = {}
    sinks = {}
    blocks = {entry["pin"] for entry in arrivals if entry["kind"] == "partition"}
    for entry in arrivals:
        if entry["kind"] not in ("register", "macro") or entry["pin"] in blocks:
            continue
        group = scheduled(schedule, entry["pin"])
        if group:
            sinks.setdefault(entry["pin"], (group, entry))
        elif entry["kind"] == "register":
            own.setdefault(entry["clock"], []).append(entry)
    registers = {clock: {corner: [entry[corner] for entry in entries] for corner in CORNERS}
                 for clock, entries in own.items()}

    # FLAT CLOCKS
    # Partition registers sit their own latency, counted from their clock root, behind their pins.
    flat = {clock: {corner: [(entry[corner], entry["pin"]) for entry in entries] for corner in CORNERS}
            for clock, entries in own.items()}
    # A level's own latency leaves out the clock port's driving cell, the least delay at any root.
    roots = {}
    for entry in (entry for entry in arrivals if entry["kind"] == "root"):
        for corner in CORNERS:
            roots.setdefault(entry["clock"], {}).setdefault(corner, []).append(entry[corner])
    figures = {"clocks": {}}
    for clock, values in registers.items():
        if clock not in roots:
            fail(f"no cell input found behind the port of {clock}")
        figures["clocks"][clock] = {
            corner: summarize([value - min(roots[clock][corner]) for value in values[corner]]) for corner in CORNERS}
    if partition:
        for entry in (entry for entry in arrivals if entry["kind"] == "partition"):
            inner = entry["pin"].split("/")[-1]
            if inner not in partition["clocks"]:
                fail(f"the partition figures have no clock {inner}")
            for corner in CORNERS:
                inside = partition["clocks"][inner][corner]
                flat.setdefault(entry["clock"], {name: [] for name in CORNERS})
                flat[entry["clock"]][corner] += [(entry[corner] + inside["min"], f"{entry['pin']} (first inside)"),
                                                 (entry[corner] + inside["max"], f"{entry['pin']} (last inside)")]

    print(f"clock_check: {args.level} {args.odb}" + (" with SPEF" if spef else " on placement parasitics"))
    print(f"{'clock':<11} {'corner':<6} {'insertion':>9} {'limit':>6} {'skew':>7} {'limit':>6} {'sinks':>6}")
    extremes = []
    for clock in sorted(flat):
        limit = limit_for(limits, clock)
        for corner in CORNERS:
            first = min(flat[clock][corner])
            last = max(flat[clock][corner])
            extremes.append(f"{clock} {CORNER_NAMES[corner]}: first {first[1]} {first[0]:.1f}, last {last[1]} {last[0]:.1f}")
            insertion = last[0]
            skew = last[0] - first[0]
            count = len(registers.get(clock, {}).get(corner, []))
            shown = limit if limit else ("-", "-")
            verdict = ""
            if limit and (insertion > limit[0] or skew > limit[1]):
                verdict = "MISS"
                misses.append(f"{clock} at {CORNER_NAMES[corner]}: insertion {insertion:.1f} ps, skew {skew:.1f} ps")
            print(f"{clock:<11} {CORNER_NAMES[corner]:<6} {insertion:9.1f} {shown[0]:>6} {skew:7.1f} {shown[1]:>6} "
                  f"{count:6d} {verdict}")

    for line in extremes:
        print(f"  {line}")

    if args.level == "carbon_txe":
        print("scheduled offsets against the mean of the level's own unscheduled registers, in ps")
        found = {entry["group"]: [] for entry in schedule}
        for pin, (group, entry) in sorted(sinks.items()):
            reference = {corner: sum(registers[entry["clock"]][corner]) / len(registers[entry["clock"]][corner])
                         for corner in CORNERS}
            offsets = {corner: entry[corner] - reference[corner] for corner in CORNERS}
            found[group["group"]].append(offsets)
            for corner in CORNERS:
                if abs(offsets[corner] - group[corner]) > TOLERANCE_PS:
                    misses.append(f"{pin} offset {offsets[corner]:.1f} ps at {CORNER_NAMES[corner]}, "
                                  f"schedule {group[corner]:.0f} ps")
        print(f"{'group':<12} {'sinks':>5} {'SS min':>7} {'SS max':>7} {'SS sched':>8} {'FF min':>7} {'FF max':>7} "
              f"{'FF sched':>8}")
        for group in {entry["group"]: entry for entry in schedule}.values():
            offsets = found[group["group"]]
            if not offsets:
                misses.append(f"schedule group '{group['group']}' ({group['sinks']}) matches no clock pin")
                continue
            slow = [offset["slow"] for offset in offsets]
            fast = [offset["fast"] for offset in offsets]
            print(f"{group['group']:<12} {len(offsets):5d} {min(slow):7.1f} {max(slow):7.1f} {group['slow']:8.0f} "
                  f"{min(fast):7.1f} {max(fast):7.1f} {group['fast']:8.0f}")
        figures["offsets"] = {name: [dict(offset) for offset in values] for name, values in found.items()}

    if args.write:
        args.write.parent.mkdir(parents=True, exist_ok=True)
        args.write.write_text(json.dumps(figures, indent=1) + "\n")

    for miss in misses[:40]:
        print(f"clock_check: miss {miss}")
    if misses:
        fail(f"{len(misses)} misses")
    print("clock_check: PASS")


if __name__ == "__main__":
    main()
