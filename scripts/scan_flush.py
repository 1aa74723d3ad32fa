#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

CLOCK = re.compile(r"clk\d*$")
KIT_MODELS = ("asap7sc7p5t_AO_RVT_*.v", "asap7sc7p5t_INVBUF_RVT_*.v", "asap7sc7p5t_OA_RVT_*.v",
              "asap7sc7p5t_SEQ_RVT_*.v", "asap7sc7p5t_SIMPLE_RVT_*.v", "empty.v")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="level netlist written by write_verilog")
parser.add_argument("--chains", required=True, help="chain listing from flow/scan_stitch.py")
parser.add_argument("--partition-netlist", help="stitched txe_port netlist, for the top")
parser.add_argument("--partition-chains", help="txe_port chain listing, for the top")
parser.add_argument("--work", required=True, help="scratch folder for the testbench and results")
parser.add_argument("--break", dest="cut", type=int, metavar="CHAIN",
                    help="cut the middle link of this chain in a copy of the netlist")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=14400, help="seconds allowed for the simulation")
args = parser.parse_args()


def fail(message):
    sys.exit(f"scan_flush: FAIL {message}")


# TOOLS AND FILES
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"{tool} not found")
if not os.environ.get("FLOW_HOME"):
    fail("FLOW_HOME is not set")
model_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
kit_models = []
for pattern in KIT_MODELS:
    found = sorted(glob.glob(os.path.join(model_dir, pattern)))
    if len(found) != 1:
        fail(f"expected one cell model {pattern} in {model_dir}, found {len(found)}")
    kit_models += found
macro_models = sorted(glob.glob(os.path.join(REPOSITORY, "rtl", "models", "*.sv")))
if (args.partition_netlist is None) != (args.partition_chains is None):
    fail("--partition-netlist and --partition-chains go together")
for path in (args.netlist, args.chains, args.partition_netlist, args.partition_chains):
    if path is not None and not os.path.isfile(path):
        fail(f"missing {path}")
os.makedirs(args.work, exist_ok=True)


# CHAIN LISTINGS
def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 4:
                chains[int(fields[1])] = {"clock": fields[2], "length": int(fields[3]), "flops": []}
            elif len(fields) == 4 and int(fields[0]) in chains:
                chain = chains[int(fields[0])]
                if int(fields[1]) != len(chain["flops"]):
                    fail(f"{path} line {number}: position {fields[1]} out of order")
                chain["flops"].append((fields[2], int(fields[3])))
            else:
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
    if not chains:
        fail(f"{path} lists no chain")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


chains = read_chains(args.chains)
partition_chains = read_chains(args.partition_chains) if args.partition_chains else {}


# NETLISTS
# The kit ships RVT models only, so every flavour is read as RVT. Each scan flop is wrapped with a
# clock-to-output delay, because the models have none, and a flop whose clock comes through a
# buffer or a gate a few delta cycles late would otherwise take the value just shifted into the
# flop ahead of it.
def module_names(text):
    return re.findall(r"^\s*(?:primitive|module)\s+(\w+)", text, re.M)


def cell_types(text):
    return set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|\w+)\s*\(", text, re.M)) - {"module"}


def cut_link(text, instance, path):
    start = text.find(f" \\{instance} ")
    if start < 0:
        start = text.find(f" {instance} (")
    if start < 0:
        fail(f"--break: no instance {instance} in {path}")
    end = text.index(";", start)
    statement = text[start:end]
    cut = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", statement)
    if cut == statement:
        fail(f"--break: {instance} has no SI pin in {path}")
    return text[:start] + cut + text[end:]


def prepare(path, listing, cut_chain):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
    text = re.sub(r"^(\s*)SDFH(x\d)_ASAP7_75t_R\b", r"\1SDFH\2_delayed", text, flags=re.M)
    if cut_chain is not None:
        flops = listing[cut_chain]["flops"]
        instance = flops[len(flops) // 2][0]
        text = cut_link(text, instance, path)
        print(f"scan_flush: chain {cut_chain} cut ahead of position {len(flops) // 2} ({instance}) in the copy of {path}")
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if module is None:
        fail(f"no module in {path}")
    copy = os.path.join(args.work, f"{module[1]}.v")
    with open(copy, "w") as handle:
        handle.write(text)
    return copy, text


cut_own = args.cut if args.cut in chains else None
with open(args.netlist) as handle:
    level_text = handle.read()
level = re.search(r"^\s*module\s+(\w+)", level_text, re.M)
if level is None:
    fail(f"no module in {args.netlist}")
level = level[1]
partition = None
partition_instances = []
if args.partition_netlist:
    with open(args.partition_netlist) as handle:
        partition = re.search(r"^\s*module\s+(\w+)", handle.read(), re.M)
    if partition is None:
        fail(f"no module in {args.partition_netlist}")
    partition = partition[1]
    partition_instances = sorted(re.findall(rf"^\s*{partition}\s+(\w+)\s*\(", level_text, re.M),
                                 key=lambda name: int(re.search(r"(\d+)$", name)[1]))
    if not partition_instances:
        fail(f"{level} has no instance of {partition}")

# CHAIN OF EVERY SCAN BIT
# A bit that the level does not stitch itself goes through a partition, as the top's RTL connects
# them: bit B is chain B mod 4 of partition instance B / 4, with four chains a partition.
scan_out = re.search(r"^\s*output\s+\[(\d+):0\]\s+scan_out;", level_text, re.M)
if scan_out is None:
    fail(f"{level} has no scan_out bus")
width = int(scan_out[1]) + 1
expected_chains = {}
for bit in range(width):
    if bit in chains:
        expected_chains[bit] = ("", chains[bit])
    elif partition_chains and bit // len(partition_chains) < len(partition_instances):
        expected_chains[bit] = (partition_instances[bit // len(partition_chains)] + ".",
                                partition_chains[bit % len(partition_chains)])
    else:
        fail(f"scan_out[{bit}] of {level} belongs to no listed chain")

cut_partition = None
if args.cut is not None and cut_own is None:
    if args.cut not in expected_chains:
        fail(f"--break: no chain {args.cut}")
    cut_partition = args.cut % len(partition_chains)
    print(f"scan_flush: chain {args.cut} passes through {partition}, so its chain {cut_partition} is cut "
          f"in every instance")

sources = []
copy, text = prepare(args.netlist, chains, cut_own)
sources.append(copy)
used = cell_types(text)
if args.partition_netlist:
    copy, partition_text = prepare(args.partition_netlist, partition_chains, cut_partition)
    sources.append(copy)
    used |= cell_types(partition_text)

flop_sizes = sorted({name[len("SDFH"):-len("_delayed")] for name in used if name.startswith("SDFH")})
wrappers = os.path.join(args.work, "scan_flop_delayed.v")
with open(wrappers, "w") as handle:
    handle.write("`timescale 1ns/1ps\n")
    for size in flop_sizes:
        handle.write(f"\nmodule SDFH{size}_delayed (output QN, input D, SE, SI, CLK);\n"
                     f"  wire state;\n"
                     f"  SDFH{size}_ASAP7_75t_R model (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));\n"
                     f"  assign #0.02 QN = state;\n"
                     f"endmodule\n")

defined = set()
for path in kit_models + macro_models + sources + [wrappers]:
    with open(path) as handle:
        defined |= set(module_names(handle.read()))
missing = sorted(used - defined)
if missing:
    fail(f"no model for {', '.join(missing)}")

# STIMULUS
# Every scan_in takes its own bits: a one walking across the inputs for 64 cycles, then pseudo-random
# runs of 1 to 8 equal bits. Runs keep the toggle rate, and with it the simulation time, near a
# quarter of that of random bits. The shift is two longest chains and a margin long, so the
# longest chain is flushed of its unknown state once and of known bits once more.
longest = max(chain["length"] for _, chain in expected_chains.values())
cycles = 2 * longest + 64
generator = random.Random(args.seed)
stimulus = []
for bit in range(width):
    bits = [int(cycle % 32 == bit % 32) for cycle in range(64)]
    while len(bits) < cycles:
        bits += [generator.getrandbits(1)] * generator.randint(1, 8)
    stimulus.append(bits[:cycles])
with open(os.path.join(args.work, "stimulus.mem"), "w") as handle:
    for cycle in range(cycles):
        handle.write("".join(str(stimulus[bit][cycle]) for bit in reversed(range(width))) + "\n")

# TESTBENCH
header = level_text[:level_text.find("endmodule")]
declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", header, re.M)
if not declarations:
    fail(f"no ports found on {level}")
clocks = [name for direction, _, name in declarations if direction == "input" and CLOCK.search(name)]
if not clocks:
    fail(f"{level} has no clock port")

lines = ["`timescale 1ns/1ps", "module scan_flush_tb;", f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];"]
for direction, bus, name in declarations:
    bus = bus.strip() if bus else ""
    if direction == "output":
        lines.append(f"  wire {bus} {name};")
    elif name == "scan_en":
        lines.append("  reg scan_en = 1'b1;")
    else:
        lines.append(f"  reg {bus} {name} = '0;")
lines.append("  integer cycle, response;")
lines.append("")
lines.append(f"  {level} dut (" + ",".join(f"\n    .{name}({name})" for _, _, name in declarations) + ");")
lines.append("")
lines.append(f"  always #5 {{{', '.join(clocks)}}} = ~{{{', '.join(clocks)}}};")
lines.append("")
lines.append("  initial begin")
lines.append('    $readmemb("stimulus.mem", stimulus);')
lines.append('    response = $fopen("response.txt", "w");')
lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
lines.append(f"      @(negedge {clocks[0]});")
lines.append('      $fdisplay(response, "%b", scan_out);')
lines.append("      scan_in = stimulus[cycle];")
lines.append("      if (cycle % 1000 == 0) begin $display(\"cycle %0d\", cycle); $fflush; end")
lines.append("    end")
lines.append(f"    @(negedge {clocks[0]});")
dumped = []
for bit in sorted(expected_chains):
    prefix, chain = expected_chains[bit]
    for name, _ in chain["flops"]:
        dumped.append(f"dut.{prefix}\\{name} .QN")
for start in range(0, len(dumped), 64):
    group = dumped[start:start + 64]
    lines.append(f'    $fdisplay(response, "{"%b" * len(group)}", {", ".join(group)});')
lines.append("    $fclose(response);")
lines.append("    $finish;")
lines.append("  end")
lines.append("endmodule")
testbench = os.path.join(args.work, "scan_flush_tb.v")
with open(testbench, "w") as handle:
    handle.write("\n".join(lines) + "\n")

# SIMULATION
# Icarus runs on one thread.
binary = os.path.join(args.work, "scan_flush.vvp")
compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_flush_tb", testbench, wrappers, *sources,
                   *macro_models, *kit_models]
started = time.time()
result = subprocess.run(compile_command, capture_output=True, text=True)
with open(os.path.join(args.work, "compile.log"), "w") as handle:
    handle.write(result.stdout + result.stderr)
if result.returncode != 0:
    fail(f"iverilog stopped, see {args.work}/compile.log:\n{result.stderr[-2000:]}")
print(f"scan_flush: compiled {level} in {time.time() - started:.0f} s")
started = time.time()
with open(os.path.join(args.work, "simulate.log"), "w") as log:
    try:
        result = subprocess.run(["vvp", "-n", os.path.basename(binary)], cwd=args.work, stdout=log,
                                stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
if result.returncode != 0:
    fail(f"vvp stopped, see {args.work}/simulate.log")
print(f"scan_flush: simulated {cycles} shift cycles at 100 MHz in {time.time() - started:.0f} s")

# CHECK
with open(os.path.join(args.work, "response.txt")) as handle:
    response = handle.read().split()
if len(response) != cycles + (len(dumped) + 63) // 64:
    fail("response.txt is incomplete")
states = "".join(response[cycles:])
broken = []
position_base = 0
for bit in sorted(expected_chains):
    prefix, chain = expected_chains[bit]
    length = chain["length"]
    inverted = chain["flops"][-1][1]
    errors = []
    for cycle in range(length, cycles):
        seen = response[cycle][width - 1 - bit]
        expected = str(stimulus[bit][cycle - length] ^ inverted)
        if seen != expected:
            errors.append(cycle)
    first_wrong = None
    for position, (name, parity) in enumerate(chain["flops"]):
        expected = str(stimulus[bit][cycles - 1 - position] ^ parity)
        if states[position_base + position] != expected:
            first_wrong = (position, prefix + name)
            break
    position_base += length
    label = f"chain {bit:2d} {chain['clock']:9s} {length:5d} flops"
    if prefix:
        label += f" through {prefix[:-1]}"
    if errors or first_wrong:
        broken.append(bit)
        detail = f"{len(errors)} of {cycles - length} bits wrong at scan_out[{bit}]"
        if errors:
            detail += f", the first at cycle {errors[0]}"
        if first_wrong:
            detail += f", first wrong flop at position {first_wrong[0]} ({first_wrong[1]})"
        print(f"scan_flush: {label}: BROKEN, {detail}")
    else:
        print(f"scan_flush: {label}: {cycles - length} bits and every flop as expected")

if broken:
    fail(f"{level} has broken chains: {', '.join(str(bit) for bit in broken)}")
print(f"scan_flush: PASS {level}, {len(expected_chains)} chains")
