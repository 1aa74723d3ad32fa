#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "reset_xcheck"

parser = argparse.ArgumentParser()
parser.add_argument("--design", default=os.path.join(ROOT, "designs/carbon_txe.json"))
parser.add_argument("--bench", default=os.path.join(ROOT, "tests/reset_xcheck_tb.sv"))
parser.add_argument("--work", help="build folder, a temporary one if not given")
parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
parser.add_argument("--translate", action="store_true",
                    help="simulate the modules that Icarus rejects from yosys's plain Verilog of them")
parser.add_argument("--bad-case", metavar="FILE:REGISTER",
                    help="remove REGISTER's reset assignment from a copy of FILE, and require a failure")
args = parser.parse_args()


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def run(command, log, **options):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout, **options)
    except subprocess.TimeoutExpired:
        fail(f"{os.path.basename(command[0])} timed out after {args.timeout} s, see {log}")
    with open(log) as handle:
        return result.returncode, handle.read()


for tool in ("iverilog", "vvp") + (("yosys",) if args.translate else ()):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
for path in (args.design, args.bench):
    if not os.path.isfile(path):
        fail(f"missing {path}")

work = args.work or tempfile.mkdtemp(prefix=f"{NAME}_")
os.makedirs(work, exist_ok=True)
with open(args.design) as handle:
    design = json.load(handle)
rtl = [os.path.join(ROOT, path) for path in design["files"]]
models = sorted(glob.glob(os.path.join(ROOT, "rtl/models/*.sv")))
for path in rtl + models:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# BAD CASE
if args.bad_case:
    path, _, register = args.bad_case.rpartition(":")
    source = os.path.join(ROOT, path)
    if not path or not os.path.isfile(source) or source not in rtl:
        fail(f"bad case {args.bad_case} does not name a design file and a register")
    with open(source) as handle:
        lines = handle.readlines()
    removed = None
    in_reset = False
    for number, line in enumerate(lines):
        if re.match(r"\s*if \(!\w*rst\w*\) begin", line):
            in_reset = True
        elif in_reset and re.match(r"\s*end\b", line):
            in_reset = False
        elif in_reset and re.match(rf"\s*{re.escape(register)}\s*<=", line):
            removed = number
            break
    if removed is None:
        fail(f"bad case: no reset assignment of {register} in {path}")
    broken = os.path.join(work, "bad_case", os.path.basename(path))
    os.makedirs(os.path.dirname(broken), exist_ok=True)
    with open(broken, "w") as handle:
        handle.writelines(lines[:removed] + lines[removed + 1:])
    print(f"{NAME}: bad case removes {path}:{removed + 1}: {lines[removed].strip()}")

    command = [sys.executable, __file__, "--design", args.design, "--bench", args.bench,
               "--work", os.path.join(work, "bad_case_run"), "--timeout", str(args.timeout)]
    environment = dict(os.environ, RESET_XCHECK_REPLACE=f"{source}={broken}")
    result = subprocess.run(command + (["--translate"] if args.translate else []), env=environment,
                            capture_output=True, text=True)
    summary = [line for line in result.stdout.splitlines() if line.startswith(f"{NAME}:")]
    for line in summary[-3:]:
        print(f"  {line}")
    if result.returncode == 0:
        fail("the bad case passed")
    if not any("unknown" in line for line in summary):
        fail("the bad case failed without an unknown output")
    print(f"{NAME}: the bad case failed as it must")
    sys.exit(0)

# A bad case run swaps one design file for its broken copy.
replace = os.environ.get("RESET_XCHECK_REPLACE")
if replace:
    original, copy = replace.split("=", 1)
    rtl = [copy if path == original else path for path in rtl]

# KIT CELLS
# The clock gate wrapper names a kit cell. Its model is taken from the platform at run time, with
# the primitives that it uses, because the kit's Verilog file as a whole does not build in Icarus.
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
cell_pattern = re.compile(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b")
cells = set()
for path in rtl:
    with open(path) as handle:
        cells |= set(cell_pattern.findall(handle.read()))

units = {}
for path in sorted(glob.glob(os.path.join(platform, "verilog/stdcell/*.v"))):
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^(module|primitive)\s+(\w+)\b.*?^end\1\b", text, re.M | re.S):
        units.setdefault(match.group(2), match.group(0))
missing = sorted(cell for cell in cells if cell not in units)
if missing:
    fail(f"no kit model for {' '.join(missing)} under {platform}/verilog/stdcell")
needed = []
pending = sorted(cells)
while pending:
    name = pending.pop()
    if name in needed:
        continue
    needed.append(name)
    body = units[name]
    pending += [unit for unit in units if unit != name and re.search(rf"^\s*{unit}\s", body, re.M)]
kit_models = os.path.join(work, "kit_cells.v")
with open(kit_models, "w") as handle:
    handle.write("\n\n".join(units[name] for name in reversed(needed)) + "\n")


# BUILD
def rejected(log):
    # Icarus reports sensitivity notes as "sorry" on designs that build, so only errors count here.
    found = []
    for line in log.splitlines():
        match = re.match(r"^(\S+?):(\d+): (error|sorry): (.*)$", line)
        if match and "constant selects in always_" not in match.group(4):
            found.append((match.group(1), int(match.group(2)), match.group(4)))
    return found


def iverilog(sources, log):
    command = ["iverilog", "-g2012", "-o", os.path.join(work, "sim.vvp"), "-s", "reset_xcheck_tb",
               args.bench, kit_models, *models, *sources]
    return run(command, log)


def report(problems, files):
    constructs = {}
    for path, line, text in problems:
        if path in files:
            kind = (os.path.relpath(path, ROOT), re.sub(r" \(`\w+'\)", "", text))
            constructs.setdefault(kind, set()).add(line)
    for (path, text), lines in sorted(constructs.items()):
        print(f"{NAME}: iverilog rejects {path}:{','.join(map(str, sorted(lines)))}: {text}")
    return constructs


def design_files(problems):
    return {path for path, _, _ in problems if os.path.abspath(path) in map(os.path.abspath, rtl)}


code, log = iverilog(rtl, os.path.join(work, "iverilog.log"))
translated = []
if code != 0:
    problems = rejected(log)
    files = design_files(problems)
    constructs = report(problems, files)
    if not files:
        fail(f"iverilog stopped outside the design, see {work}/iverilog.log")
    if not args.translate:
        fail(f"iverilog rejects {sum(map(len, constructs.values()))} lines in {len(files)} files "
             f"({' '.join(os.path.basename(f) for f in sorted(files))})")

    # YOSYS TRANSLATION
    # Every module of a rejected file is elaborated flat by yosys's SystemVerilog reader and written as
    # plain Verilog. Those modules then simulate as netlists, so an unknown select gives an unknown
    # result there instead of taking the else branch. Icarus stops at the first files it rejects, so
    # files that it rejects once those are translated join them, until it takes the design.
    libraries = set()
    for cell in cells:
        for lib in sorted(glob.glob(os.path.join(platform, "lib/NLDM/*_TT_*.lib"))):
            with open(lib) as handle:
                if f"cell ({cell})" in handle.read():
                    libraries.add(lib)
                    break
    plain = os.path.join(work, "translated.v")
    while True:
        modules = []
        for path in sorted(files):
            with open(path) as handle:
                modules += re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M)
        script = "; ".join(
            [f"read_liberty -lib {lib}" for lib in sorted(libraries)]
            + [f"read_verilog -sv -lib {' '.join(models)}",
               f"read_slang {' '.join('--top ' + m for m in modules)} {' '.join(rtl)}",
               "proc", "bwmuxmap", "opt_clean", f"write_verilog -noattr -selected {plain}"])
        code, _ = run(["yosys", "-q", "-p", script], os.path.join(work, "yosys.log"))
        if code != 0:
            fail(f"yosys could not translate {' '.join(modules)}, see {work}/yosys.log")
        print(f"{NAME}: simulating {' '.join(modules)} from yosys's translation")
        kept = [path for path in rtl if path not in files]
        code, log = iverilog(kept + [plain], os.path.join(work, "iverilog_translated.log"))
        if code == 0:
            break
        problems = rejected(log)
        more = design_files(problems) - files
        if not more:
            for path, line, text in problems[:8]:
                print(f"{NAME}: iverilog rejects {path}:{line}: {text}")
            fail(f"iverilog failed on the translated design, see {work}/iverilog_translated.log")
        report(problems, more)
        files |= more
    translated = [os.path.basename(f) for f in sorted(files)]

# SIMULATION
code, log = run(["vvp", "-n", os.path.join(work, "sim.vvp")], os.path.join(work, "vvp.log"))
for line in log.splitlines():
    if line.startswith(f"{NAME}:") and "RESULT" not in line:
        print(line)
result = re.search(rf"^{NAME}: RESULT (pass|fail) (.*)$", log, re.M)
if code != 0 or result is None:
    fail(f"the simulation ended without a result (exit {code}), see {work}/vvp.log")
note = f", {' '.join(translated)} simulated from yosys's translation" if translated else ""
if result.group(1) != "pass":
    fail(f"{result.group(2)}{note}")
print(f"{NAME}: PASS no control output unknown, {result.group(2)}{note}")
