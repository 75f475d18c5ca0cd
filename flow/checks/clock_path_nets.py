"""Capacitance of each net on a traced clock path, ground and coupled, from the trace's SPEF."""
import re
import sys

report_file, spef_file = sys.argv[1], sys.argv[2]

# clock path of the capture edge
lines = open(report_file).read().splitlines()
start = None
for number, line in enumerate(lines):
    if re.search(r"clock clk \(rise edge\)", line) and start is None and number > 0:
        start = number
    if re.search(r"clock clk \(rise edge\)", line):
        start = number
if start is None:
    sys.exit("clock_path_nets: no capture clock in " + report_file)
stages = []
for line in lines[start:]:
    if "clock uncertainty" in line or "library hold time" in line or "data required time" in line:
        break
    net = re.match(r"^\s+(\S+) \(net\)$", line)
    if net:
        stages.append({"net": net.group(1), "fanout": driver.get("fanout", ""), "load": driver.get("load", "")})
        continue
    pin = re.match(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+[\^v]\s+(\S+) \((\S+)\)$", line)
    if pin:
        driver = {"fanout": pin.group(1) or "", "load": pin.group(2) or ""}
        stages.append({"pin": pin.group(6), "cell": pin.group(7), "slew": pin.group(3),
                       "delay": pin.group(4), "arrival": pin.group(5)})
if not any("net" in stage for stage in stages):
    sys.exit("clock_path_nets: no nets on the clock path in " + report_file)

# ground and coupled capacitance of those nets
wanted = {stage["net"] for stage in stages if "net" in stage}
names = {}
scale = None
caps = {}
with open(spef_file) as spef:
    section = None
    current = None
    for line in spef:
        if line.startswith("*C_UNIT"):
            scale = float(line.split()[1])
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            section = "net"
            key, total = line.split()[1:3]
            name = names.get(key, key).replace("\\", "")
            current = name if name in wanted else None
            if current:
                caps[current] = {"total": float(total), "coupled": 0.0, "ground": 0.0}
        elif line.startswith("*CAP"):
            section = "cap" if current else None
        elif re.match(r"^\*[A-Z]", line) and section == "map":
            section = None
        elif line.startswith("*RES") or line.startswith("*END"):
            section = "net" if current else None
        elif section == "map" and re.match(r"^\*\d+\s", line):
            key, name = line.split()[:2]
            names[key] = name
        elif section == "cap":
            fields = line.split()
            if len(fields) == 4:
                caps[current]["coupled"] += float(fields[3])
            elif len(fields) == 3:
                caps[current]["ground"] += float(fields[2])
if scale is None:
    sys.exit("clock_path_nets: no C_UNIT line in " + spef_file)
missing = wanted - caps.keys()
if missing:
    sys.exit("clock_path_nets: nets not in the SPEF: " + " ".join(sorted(missing)))

print(f"{'pin or net':60s} {'cell':16s} {'fanout':>6s} {'load fF':>8s} {'wire fF':>8s} {'coupled fF':>10s} "
      f"{'slew ns':>8s} {'delay ns':>8s} {'arrival ns':>10s}")
for stage in stages:
    if "net" in stage:
        cap = caps[stage["net"]]
        load = f"{float(stage['load']) * 1000:8.2f}" if stage["load"] else f"{'':8s}"
        print(f"  {stage['net']:58s} {'':16s} {stage['fanout']:>6s} {load} {cap['total'] * scale * 1000:8.2f} "
              f"{cap['coupled'] * scale * 1000:10.2f}")
    else:
        print(f"{stage['pin']:60s} {stage['cell']:16s} {'':>6s} {'':>8s} {'':>8s} {'':>10s} {stage['slew']:>8s} "
              f"{stage['delay']:>8s} {stage['arrival']:>10s}")
