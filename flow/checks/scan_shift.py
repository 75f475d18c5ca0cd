"""Shift simulation of every scan chain of a stitched portlandite netlist.

Run as: python3 flow/checks/scan_shift.py --netlist 3_place.v --chains scan_chains.json --build DIR
"""

import argparse
import json
import math
import os
import re
import shutil
import signal
import subprocess
import sys

CHECKS_DIR = os.path.dirname(os.path.abspath(__file__))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdfrbpq?_[12])\s+(\\\S+|\w+)\s*\(", re.M)
HALF_PERIOD_NS = 20
CHAINS = 8

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for the run each")
args = parser.parse_args()


def fail(message):
    print(f"check-scan: {message}")
    print("check-scan: FAIL")
    sys.exit(1)


# The tool runs in a session of its own, so that a time-out also ends the compilers it started.
def run(command, log, cwd=None):
    try:
        with open(log, "w") as out:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
            try:
                returncode = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                fail(f"{command[0]} timed out after {args.timeout} s, see {log}")
    except OSError as error:
        fail(f"{command[0]} cannot run: {error}")
    if returncode != 0:
        fail(f"{command[0]} exited with {returncode}, see {log}")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


for path in (args.netlist, args.chains, LIBERTY):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
os.makedirs(args.build, exist_ok=True)

# chains and the netlist's scan flops
with open(args.chains) as file:
    chains = json.load(file)["chains"]
if len(chains) != CHAINS:
    fail(f"{args.chains} lists {len(chains)} chains, not {CHAINS}")
for index, chain in enumerate(chains):
    if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
        fail(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
    if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
        fail(f"chain {index} has length {chain['length']} and {len(chain['flops'])} flops")

with open(args.netlist) as file:
    netlist = file.read()
flops = {match.group(2).lstrip("\\") for match in SCAN_FLOP.finditer(netlist)}
listed = [name for chain in chains for name in chain["flops"]]
if len(set(listed)) != len(listed):
    fail("a flop is listed in two chains or twice in one")
if set(listed) != flops:
    missing = sorted(flops - set(listed))[:3]
    unknown = sorted(set(listed) - flops)[:3]
    fail(f"{len(flops)} scan flops in the netlist, {len(listed)} in the chains "
         f"(not chained: {missing}, not in the netlist: {unknown})")
ports = re.search(r"^module\s+portlandite\s*\((.*?)\);(.*?)^\s*(wire|sg13g2_|RM_)", netlist, re.S | re.M)
if not ports:
    fail(f"{args.netlist} has no module portlandite")
directions = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", ports.group(2), re.M)

# shift pattern
# Phases: alternating bits, a walking one, one load for each bit of the flop
# position (so that a swap of any two flops shows in one of them), then random
# bits, and a flush that brings everything out.
longest = max(chain["length"] for chain in chains)
patterns = [[] for _ in range(CHAINS)]
peeks = []
for index in range(CHAINS):
    patterns[index] += [(shift + index) % 2 for shift in range(longest + 16)]
walk_start = len(patterns[0])
walk_length = 2 * longest + 128
walk_at = [walk_start + longest + 16 + 5 * index for index in range(CHAINS)]
for index in range(CHAINS):
    patterns[index] += [int(walk_start + shift == walk_at[index]) for shift in range(walk_length)]
peeks.append(len(patterns[0]) - 1)
for bit in range(math.ceil(math.log2(longest))):
    for index in range(CHAINS):
        flip = (index >> (bit % 3)) & 1
        patterns[index] += [((longest - 1 - shift) >> bit & 1) ^ flip for shift in range(longest)]
    peeks.append(len(patterns[0]) - 1)
for index in range(CHAINS):
    state = 0xACE1 + 977 * index
    for _ in range(longest):
        state = (state >> 1) ^ (0xB400 if state & 1 else 0)
        patterns[index].append(state & 1)
peeks.append(len(patterns[0]) - 1)
for index in range(CHAINS):
    patterns[index] += [index % 2] * (longest + 16)
shifts = len(patterns[0])

with open(os.path.join(args.build, "scan_patterns.mem"), "w") as file:
    file.write("// Generated by flow/checks/scan_shift.py, scan_in[7:0] for each shift\n")
    for shift in range(shifts):
        file.write("".join(str(patterns[index][shift]) for index in reversed(range(CHAINS))) + "\n")

# testbench
lines = [f"// Generated by flow/checks/scan_shift.py from {args.chains}",
         "`timescale 1ns/1ps",
         "module scan_shift_tb;",
         f"  localparam int SHIFTS = {shifts};",
         "  logic clk = 0, axil_clk = 0;",
         "  logic [7:0] scan_in = 0;",
         "  wire [7:0] scan_out;",
         "  logic [7:0] pattern [SHIFTS];",
         "  integer trace;",
         ""]
connections = []
for direction, width, name in directions:
    if direction == "output":
        if name != "scan_out":
            lines.append(f"  wire {width} {name};")
    elif name not in ("clk", "axil_clk", "scan_in"):
        value = "'1" if name in ("rst_n", "axil_rst_n", "scan_en", "test_mode") else "'0"
        lines.append(f"  wire {width} {name} = {value};")
    connections.append(f".{name}({name})")
lines.append(f"  portlandite dut ({', '.join(connections)});")
lines.append("")
for index, chain in enumerate(chains):
    references = ", ".join(f"dut.{verilog_name(name)}.Q" for name in reversed(chain["flops"]))
    lines.append(f"  wire [{chain['length'] - 1}:0] chain_{index} = {{{references}}};")
lines += ["",
          "  task automatic peek(int shift);",
          "    int errors = 0;",
          "    int shown;"]
for index, chain in enumerate(chains):
    lines += ["    shown = 0;",
              f"    for (int position = 0; position < {chain['length']}; position++)",
              f"      if (shift - position >= 0 && chain_{index}[position] !== pattern[shift - position][{index}]) begin",
              "        errors++;",
              "        shown++;",
              f"        if (shown <= 20) $display(\"PEEK %0d {index} %0d %b\", shift, position, chain_{index}[position]);",
              "      end"]
lines += ["    $display(\"PEEKED %0d %0d\", shift, errors);",
          "  endtask",
          "",
          "  initial begin",
          "    $readmemb(\"scan_patterns.mem\", pattern);",
          "    trace = $fopen(\"scan_out.trace\", \"w\");",
          "    for (int shift = 0; shift < SHIFTS; shift++) begin",
          "      scan_in = pattern[shift];",
          f"      #{HALF_PERIOD_NS};",
          "      clk = 1;",
          "      axil_clk = 1;",
          "      #1;",
          "      $fdisplay(trace, \"%b\", scan_out);"]
lines += [f"      if (shift == {peek}) peek(shift);" for peek in peeks]
lines += [f"      #{HALF_PERIOD_NS - 1};",
          "      clk = 0;",
          "      axil_clk = 0;",
          "    end",
          "    $fclose(trace);",
          "    $display(\"SHIFTED %0d\", SHIFTS);",
          "    $finish;",
          "  end",
          "",
          "endmodule"]
with open(os.path.join(args.build, "scan_shift_tb.sv"), "w") as file:
    file.write("\n".join(lines) + "\n")

# cell models from Liberty, the clock gate by hand
cells = os.path.join(args.build, "liberty_cells.v")
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"],
    os.path.join(args.build, "yosys.log"))
with open(cells) as file:
    text = file.read()
with open(cells, "w") as file:
    file.write("// Generated by yosys read_liberty from the kit's typical corner\n" + text)

# build and run
binary_dir = os.path.abspath(os.path.join(args.build, "obj"))
shutil.rmtree(binary_dir, ignore_errors=True)
sources = [cells, os.path.join(CHECKS_DIR, "sg13g2_slgcp_1.v"),
           f"{SRAM_MODELS}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
sources += [f"{SRAM_MODELS}/{macro}.v" for macro in MACROS]
sources += [os.path.abspath(args.netlist), os.path.join(args.build, "scan_shift_tb.sv")]
run(["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-DFUNCTIONAL",
     "--timescale", "1ns/1ps",
     "--x-initial", "unique", "--Mdir", binary_dir, "-o", "scan_shift", "-CFLAGS", "-O1"] + sources,
    os.path.join(args.build, "verilator.log"))
run([os.path.join(binary_dir, "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
    os.path.join(args.build, "simulation.log"), cwd=args.build)

# results
with open(os.path.join(args.build, "simulation.log")) as file:
    log = file.read()
with open(os.path.join(args.build, "scan_out.trace")) as file:
    trace = [line.strip() for line in file if line.strip()]
if f"SHIFTED {shifts}" not in log or len(trace) != shifts:
    fail(f"the simulation stopped after {len(trace)} of {shifts} shifts")
peek_errors = {int(shift): int(errors) for shift, errors in re.findall(r"^PEEKED (\d+) (\d+)", log, re.M)}
if sorted(peek_errors) != sorted(peeks):
    fail("the simulation did not look into the chains at every load")
misplaced = {}
for shift, index, position, _ in re.findall(r"^PEEK (\d+) (\d+) (\d+) (\w)", log, re.M):
    misplaced.setdefault(int(index), set()).add(int(position))

failed = False
for index, chain in enumerate(chains):
    length = chain["length"]
    out = [int(line[CHAINS - 1 - index]) if line[CHAINS - 1 - index] in "01" else None for line in trace]
    errors = sum(out[shift] != patterns[index][shift - length + 1] for shift in range(length - 1, shifts))
    arrival = next((shift for shift in range(walk_at[index], walk_start + walk_length) if out[shift] == 1), None)
    measured = None if arrival is None else arrival - walk_at[index] + 1
    wrong = sorted(misplaced.get(index, ()))
    state = "ok" if errors == 0 and measured == length and not wrong else "wrong"
    arrived = "never" if measured is None else f"after {measured} shifts"
    print(f"chain {index} ({chain['clock']}): {length} flops, walking one out {arrived}, "
          f"{errors} of {shifts - length + 1} bits wrong at scan_out, "
          f"{len(wrong)} flops seen holding a wrong bit at {len(peeks)} loads, {state}")
    for position in wrong[:5]:
        print(f"  position {position}: {chain['flops'][position]}")
    failed |= state != "ok"

print(f"check-scan: {len(chains)} chains, {len(listed)} flops, {shifts} shifts at "
      f"{2 * HALF_PERIOD_NS} ns {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
