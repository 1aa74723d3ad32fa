#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "flat_timing"
SCRIPT = os.path.join(ROOT, "scripts/flat_timing.tcl")

parser = argparse.ArgumentParser(
    description="Flat setup and hold of the top with its partitions linked as netlists, one sta session a mode "
                "and corner. {mode} and {corner} in a path are replaced for each session.")
parser.add_argument("--top", default="carbon_txe")
parser.add_argument("--partition", default="txe_port")
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--partition-netlist", required=True)
parser.add_argument("--top-spef", default="", help="for example build/carbon_txe/6_final_{corner}.spef")
parser.add_argument("--partition-spef", default="")
parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/carbon_txe.{mode}.sdc"))
parser.add_argument("--partition-sdc", default=os.path.join(ROOT, "constraints/txe_port.{mode}.sdc"))
parser.add_argument("--slow-libs", required=True, help="Liberty files of the SS corner, separated by spaces")
parser.add_argument("--fast-libs", required=True, help="Liberty files of the FF corner, separated by spaces")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "FF"])
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
parser.add_argument("--work", help="folder for the session logs")
parser.add_argument("--allow-missing-spef", action="store_true", help="development only: time without parasitics")
parser.add_argument("--ideal-clocks", action="store_true", help="development only: for netlists without a clock tree")
parser.add_argument("--bad-case", action="store_true",
                    help="time a copy of the partition netlist with a slow buffer on one register input, and require a failure")
args = parser.parse_args()


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


if shutil.which("sta") is None:
    fail("sta not found")
work = args.work or tempfile.mkdtemp(prefix=f"{NAME}_")
os.makedirs(work, exist_ok=True)
development = []
if args.allow_missing_spef and not (args.top_spef and args.partition_spef):
    development.append("NO PARASITICS")
if args.ideal_clocks:
    development.append("IDEAL CLOCKS")
if not args.allow_missing_spef and not (args.top_spef and args.partition_spef):
    fail("--top-spef and --partition-spef are required")
if development:
    print(f"{NAME}: DEVELOPMENT RUN, {' and '.join(development)}, not a sign-off figure")

libraries = {"SS": args.slow_libs.split(), "FF": args.fast_libs.split()}
sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
needed = [args.top_netlist, args.partition_netlist, SCRIPT] + [path for corner in args.corners for path in libraries[corner]]
for mode, corner in sessions:
    needed += [args.sdc.format(mode=mode, corner=corner), args.partition_sdc.format(mode=mode, corner=corner)]
    if args.top_spef and args.partition_spef:
        needed += [args.top_spef.format(mode=mode, corner=corner), args.partition_spef.format(mode=mode, corner=corner)]
for path in needed:
    if not os.path.isfile(path):
        fail(f"missing {path}")
if not libraries["SS"] or not libraries["FF"]:
    fail("empty Liberty list")

# BAD CASE
# A chain of the slowest delay cell in front of one core_clk register of the partition breaks setup
# in every copy. The edited netlist takes the place of the partition's own.
partition_netlist = args.partition_netlist
if args.bad_case:
    with open(args.partition_netlist) as handle:
        text = handle.read()
    match = re.search(r"(\bSDFH\w+\s+(\S+)\s*\(.*?\.D\()([^)]+)\)", text, re.S)
    if match is None:
        fail("bad case: no scan flop with a D pin in the partition netlist")
    chain = [f"bad_case_{index}" for index in range(12)]
    cells = []
    previous = match.group(3)
    for name in chain:
        cells.append(f" HB4xp67_ASAP7_75t_R {name} (.A({previous}),\n    .Y({name}_net));\n")
        previous = f"{name}_net"
    wires = "".join(f" wire {name}_net;\n" for name in chain)
    edited = text[:match.start(3)] + previous + text[match.end(3):]
    edited = re.sub(r"^endmodule", lambda _: wires + "".join(cells) + "endmodule", edited, count=1, flags=re.M)
    partition_netlist = os.path.join(work, "bad_case_partition.v")
    with open(partition_netlist, "w") as handle:
        handle.write(edited)
    print(f"{NAME}: bad case puts {len(chain)} HB4xp67 cells in front of {match.group(2)}/D")

# SESSIONS
rows = []
checks = []
for mode, corner in sessions:
    environment = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TOP=args.top, FLAT_PARTITION=args.partition,
                       FLAT_TOP_NETLIST=os.path.abspath(args.top_netlist),
                       FLAT_PARTITION_NETLIST=os.path.abspath(partition_netlist),
                       FLAT_TOP_SPEF=os.path.abspath(args.top_spef.format(mode=mode, corner=corner)) if args.top_spef else "",
                       FLAT_PARTITION_SPEF=os.path.abspath(args.partition_spef.format(mode=mode, corner=corner))
                       if args.partition_spef else "",
                       FLAT_SDC=os.path.abspath(args.sdc.format(mode=mode, corner=corner)),
                       FLAT_PARTITION_SDC=os.path.abspath(args.partition_sdc.format(mode=mode, corner=corner)),
                       FLAT_LIBERTY=" ".join(os.path.abspath(path) for path in libraries[corner]),
                       FLAT_IDEAL_CLOCKS="1" if args.ideal_clocks else "0")
    command_file = os.path.join(work, f"{mode}_{corner}.tcl")
    with open(command_file, "w") as handle:
        handle.write(f"suppress_msg 1212\nif {{[catch {{source {SCRIPT}}} message]}} {{\n"
                     f"  puts \"flat_timing: ERROR $message\"\n  exit 1\n}}\n")
    log = os.path.join(work, f"{mode}_{corner}.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit", command_file],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{mode} {corner} timed out after {args.timeout} s, see {log}")
    with open(log) as handle:
        text = handle.read()

    errors = [line for line in text.splitlines() if re.match(r"^(Error|flat_timing: ERROR)", line)]
    if result.returncode != 0 or errors:
        fail(f"{mode} {corner}: {errors[0] if errors else f'sta exit {result.returncode}'}, see {log}")
    done = False
    annotated = False
    for line in text.splitlines():
        if not line.startswith(f"{NAME}: "):
            continue
        fields = line.split()[1:]
        if fields[0] == "slack" and len(fields) == 8:
            try:
                values = [None if value == "none" else float(value) for value in fields[4:]]
            except ValueError:
                fail(f"unparsed line: {line}")
            rows.append((mode, corner, fields[3], *values))
        elif fields[0] == "clocks" and len(fields) == 8:
            copy, core, port_clock, port, unclocked = fields[1], int(fields[3]), fields[4], int(fields[5]), int(fields[7])
            if port == 0 or unclocked:
                checks.append(f"{mode} {corner} {copy}: {port} registers on {port_clock}, {unclocked} unclocked")
        elif fields[0] == "annotation" and len(fields) == 7:
            missing, partial = int(fields[2]), int(fields[6])
            if partial < 0:
                fail(f"{mode} {corner}: unparsed parasitic annotation report, see {log}")
            if missing or partial:
                checks.append(f"{mode} {corner}: {missing} unannotated and {partial} partially annotated drivers")
            annotated = True
        elif fields[0] == "done":
            done = True
        elif fields[0] not in ("copies", "exceptions", "NO_PARASITICS"):
            fail(f"unparsed line: {line}")
    if not done:
        fail(f"{mode} {corner} ended without its results, see {log}")
    if args.top_spef and args.partition_spef and not annotated:
        fail(f"{mode} {corner}: no parasitic annotation report, see {log}")

# SUMMARY
print(f"{NAME}: {'mode':6} {'corner':6} {'clock':10} {'setup WNS':>10} {'TNS':>10} {'hold WNS':>10} {'TNS':>10}  (ps)")
for mode, corner, clock, *values in rows:
    shown = ["none" if value is None else f"{value:.1f}" for value in values]
    print(f"{NAME}: {mode:6} {corner:6} {clock:10} {shown[0]:>10} {shown[1]:>10} {shown[2]:>10} {shown[3]:>10}")
if not rows:
    fail("no slack reported")

setup = [(row[3], row) for row in rows if row[3] is not None]
hold = [(row[5], row) for row in rows if row[5] is not None]
worst_setup = min(setup, key=lambda item: item[0]) if setup else None
worst_hold = min(hold, key=lambda item: item[0]) if hold else None
figure = ", ".join(f"worst {kind} {value:.1f} ps ({row[2]}, {row[0]}, {row[1]})"
                   for kind, (value, row) in (("setup", worst_setup), ("hold", worst_hold)) if row)
note = f" [{', '.join(development)}: development only]" if development else ""
misses = checks + [f"{kind} {value:.1f} ps" for kind, item in (("setup", worst_setup), ("hold", worst_hold))
                   if item for value in [item[0]] if value < 0]

# BAD CASE VERDICT
if args.bad_case:
    if worst_setup and worst_setup[0] < 0:
        print(f"{NAME}: bad case gave {figure}")
        print(f"{NAME}: the bad case failed as it must")
        sys.exit(0)
    fail(f"the bad case passed: {figure}")

if misses:
    fail(f"{figure}{note}; {'; '.join(misses)}")
print(f"{NAME}: PASS {figure}, {len(sessions)} sessions{note}")
