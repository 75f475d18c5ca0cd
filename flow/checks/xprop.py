"""Four-state simulation of the portlandite RTL through reset, in Icarus.

Run as: python3 flow/checks/xprop.py --root . --build DIR
"""

import argparse
import json
import os
import re
import signal
import subprocess
import sys

CHECKS_DIR = os.path.dirname(os.path.abspath(__file__))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = f"{PDK_ROOT}/ihp-sg13g2/libs.ref"
LIBERTY = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
MACROS = [f"{KIT}/sg13g2_sram/verilog/{name}.v"
          for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist")]
MODELS = [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", *MACROS,
          f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v"]

parser = argparse.ArgumentParser()
parser.add_argument("--root", default=".", help="tree that holds design.json and rtl/")
parser.add_argument("--build", required=True)
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()


def fail(message):
    print(f"check-xprop: {message}")
    print("check-xprop: FAIL")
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


build = os.path.abspath(args.build)
os.makedirs(build, exist_ok=True)
try:
    with open(os.path.join(args.root, "design.json")) as file:
        sources = [os.path.abspath(os.path.join(args.root, name)) for name in json.load(file)["files"]]
except (OSError, KeyError, ValueError) as error:
    fail(f"no source list: {error}")
for path in sources + MODELS + [LIBERTY]:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# The RTL goes through the flow's front end into one flat module first, since
# Icarus 13 does not take every construct of it. Branches then become ?: muxes,
# which are more pessimistic than if statements about an unknown select, and
# bit-wise muxes from writes into packed arrays become gates, since Icarus has
# no model of $bwmux.
flat = os.path.join(build, "portlandite_flat.v")
script = (f"read_liberty -lib {LIBERTY}; read_verilog -lib -DFUNCTIONAL {' '.join(MACROS)}; "
          f"read_slang --top portlandite {' '.join(sources)}; hierarchy -top portlandite; "
          f"bwmuxmap; write_verilog -noattr {flat}")
run(["yosys", "-q", "-p", script], os.path.join(build, "yosys.log"))

run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xprop_tb", "-o", os.path.join(build, "xprop.vvp"),
     flat, os.path.join(CHECKS_DIR, "xprop_tb.sv"), *MODELS], os.path.join(build, "iverilog.log"))
log = os.path.join(build, "simulation.log")
run(["vvp", "-n", os.path.join(build, "xprop.vvp")], log, cwd=build)

# results
with open(log) as file:
    text = file.read()
start = re.search(r"^XPROP start (\d+) unknown", text, re.M)
summary = re.search(r"^XPROP checked (\d+) edges, (\d+) with an unknown output", text, re.M)
if not start or not summary:
    fail(f"the simulation gave no summary, see {log}")
if start.group(1) != "1":
    fail("the control outputs were already known before reset, so the start was not unknown")
for line in re.findall(r"^XPROP \S+ is .*$", text, re.M):
    print(line[6:])
edges, unknown = int(summary.group(1)), int(summary.group(2))
if edges < 1000:
    fail(f"only {edges} clock edges were checked")
print(f"check-xprop: {edges} clock edges after reset, {unknown} with an unknown control output "
      f"{'FAIL' if unknown else 'PASS'}")
sys.exit(1 if unknown else 0)
