#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed."""

import argparse
import glob
import hashlib
import os
import re
import shlex
import subprocess
import sys

import yaml

# our stages and the ORFS stages whose variables they read
ORFS_STAGES = {
    "synth": ["synth"],
    "floorplan": ["floorplan"],
    "place": ["place"],
    "global-place": ["place"],
    "cts": ["cts"],
    "route": ["grt", "route"],
    "final": ["final"],
    "eco": ["grt", "route", "final"],
    "eco2": ["grt", "route", "final"],
}

# settings that ORFS does not list but that every layout step reads
LAYOUT_VARIABLES = ["CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "TYP_LIB_FILES", "ADDITIONAL_SLOW_LIBS",
                    "ADDITIONAL_FAST_LIBS", "ADDITIONAL_TYP_LIBS", "PLATFORM", "DESIGN_NAME"]

ASSIGNMENT = re.compile(r"^\s*(?:export\s+|override\s+)*([A-Z][A-Z0-9_]*)\s*(?:[:?+]|::)?=", re.M)

digests = {}


def file_digest(path):
    if path not in digests:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        digests[path] = digest.hexdigest()
    return digests[path]


def orfs_environment(orfs):
    """Return the flow's exported settings and the makefiles that it read."""
    recipe = "portlandite-environment: ; @printf '%s\\0' \"$(MAKEFILE_LIST)\"; env -0"
    command = shlex.split(orfs) + ["--eval", recipe, "portlandite-environment"]
    result = subprocess.run(command, capture_output=True, check=False)
    if result.returncode != 0:
        sys.stderr.write(result.stderr.decode(errors="replace"))
        raise SystemExit(f"stage_hash: could not read the flow's settings ({' '.join(command[:3])} ...)")
    entries = result.stdout.decode(errors="replace").split("\0")
    makefiles = entries[0].split()
    environment = {}
    for entry in entries[1:]:
        name, _, value = entry.partition("=")
        if name:
            environment[name] = value
    return environment, makefiles


def project_names(makefiles, flow_home):
    """Names that the project's own makefiles set, such as the floorplan's."""
    names = set()
    flow_home = os.path.realpath(flow_home) + os.sep
    for path in makefiles:
        path = os.path.realpath(path)
        if path.startswith(flow_home) or not os.path.isfile(path):
            continue
        with open(path, encoding="utf-8", errors="replace") as handle:
            names.update(ASSIGNMENT.findall(handle.read()))
    return names


def stage_variables(stage, environment, makefiles):
    flow_home = environment["FLOW_HOME"]
    with open(os.path.join(flow_home, "scripts", "variables.yaml"), encoding="utf-8") as handle:
        known = yaml.safe_load(handle)
    own = project_names(makefiles, flow_home)
    wanted = set(ORFS_STAGES[stage])
    names = []
    for name in environment:
        if name in known:
            stages = known[name].get("stages")
            if stages is None or "All stages" in stages or wanted & set(stages):
                names.append(name)
        elif stage != "synth" and (name in LAYOUT_VARIABLES or name in own):
            names.append(name)
    return sorted(names)


def orfs_key(stage, orfs, work):
    environment, makefiles = orfs_environment(orfs)
    lines = []
    work = os.path.realpath(work) + os.sep
    for name in stage_variables(stage, environment, makefiles):
        value = environment[name]
        lines.append(f"{name}={value}")
        for token in value.split():
            path = os.path.realpath(token)
            if os.path.isfile(path) and not path.startswith(work):
                lines.append(f"  {token} {file_digest(path)}")

    # the flow's own scripts and the tools
    flow_home = environment["FLOW_HOME"]
    for path in sorted(glob.glob(os.path.join(flow_home, "scripts", "*")) + [os.path.join(flow_home, "Makefile")]):
        if os.path.isfile(path):
            lines.append(f"{os.path.relpath(path, flow_home)} {file_digest(path)}")
    tool = ["yosys", "-V"] if stage == "synth" else ["openroad", "-version"]
    version = subprocess.run(tool, capture_output=True, text=True, check=False).stdout.strip()
    lines.append(f"{tool[0]} {version}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--stamp", required=True, help="file that records the inputs of the last good run")
    parser.add_argument("--after", action="append", default=[], help="stamp of a stage that comes first")
    parser.add_argument("--files", nargs="*", default=[], help="more inputs, by content")
    parser.add_argument("--orfs", help="the make command of the flow, to read its settings")
    parser.add_argument("--work", default="build", help="build folder, left out of the content")
    parser.add_argument("--output", nargs="*", default=[], help="what the stage must leave behind")
    parser.add_argument("--run", required=True, help="the stage's command, for bash")
    args = parser.parse_args()

    # the key: earlier stages, input files, the flow's settings
    lines = [f"stage {args.stage}"]
    for stamp in args.after:
        if not os.path.isfile(stamp):
            raise SystemExit(f"stage_hash: {args.stage} needs {stamp}, which an earlier stage writes")
        with open(stamp, encoding="utf-8") as handle:
            lines.append(f"after {os.path.basename(stamp)} {handle.read().strip()}")
    for path in args.files:
        if not os.path.isfile(path):
            raise SystemExit(f"stage_hash: input {path} is missing")
        lines.append(f"{path} {file_digest(path)}")
    if args.orfs:
        lines += orfs_key(args.stage, args.orfs, args.work)
    key = hashlib.sha256("\n".join(lines).encode()).hexdigest()

    previous = ""
    if os.path.isfile(args.stamp):
        with open(args.stamp, encoding="utf-8") as handle:
            previous = handle.read().strip()
    missing = [path for path in args.output if not os.path.exists(path)]
    if previous == key and not missing:
        print(f"{args.stage}: inputs unchanged, kept {' '.join(args.output)}")
        return 0

    # say why it runs
    if previous == key:
        print(f"{args.stage}: outputs missing, running")
    elif os.path.isfile(args.stamp + ".inputs"):
        with open(args.stamp + ".inputs", encoding="utf-8") as handle:
            before = set(handle.read().splitlines())
        print(f"{args.stage}: inputs changed, running")
        for line in [line for line in lines if line not in before][:8]:
            print(f"  now {line[:160]}")
    else:
        print(f"{args.stage}: first run, running")

    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(["bash", "-o", "pipefail", "-c", args.run], check=False)
    if result.returncode != 0:
        print(f"{args.stage}: failed (exit {result.returncode})", file=sys.stderr)
        return result.returncode
    missing = [path for path in args.output if not os.path.exists(path)]
    if missing:
        print(f"{args.stage}: finished without {' '.join(missing)}", file=sys.stderr)
        return 1

    with open(args.stamp + ".inputs", "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.stamp, "w", encoding="utf-8") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
