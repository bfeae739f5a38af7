#!/usr/bin/env python3
# usage: power_groups.py SIGNOFF_RUN_FOLDER [COUNT]
# register power of sign-off's workload run, split by whether the register's
# clock pin toggles at the full core_clk rate, with the largest free-running
# groups by name
import collections
import csv
import re
import sys

run = sys.argv[1]
count = int(sys.argv[2]) if len(sys.argv) > 2 else 12

clock_rates = {}
core_rate = None
pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
with open(f"{run}/activity/activity.tcl") as handle:
    for line in handle:
        match = pattern.match(line)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if name == "core_clk":
            core_rate = float(match.group(2))
        elif name.endswith(".CLK"):
            clock_rates[name[:-4]] = float(match.group(2))
if core_rate is None or not clock_rates:
    sys.exit("power_groups: no core_clk or register clock activity in the run")

groups = collections.defaultdict(lambda: [0, 0.0])
totals = {"free": [0, 0.0], "gated": [0, 0.0]}
missing = 0
with open(f"{run}/power/instances.tsv") as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        if not re.match(r"sg13g2_s?df", row["cell"]):
            continue
        rate = clock_rates.get(row["instance"].replace("/", "."))
        if rate is None:
            missing += 1
            continue
        power = float(row["total_w"])
        kind = "free" if rate >= 0.99 * core_rate else "gated"
        totals[kind][0] += 1
        totals[kind][1] += power
        if kind == "free":
            path = row["instance"].split("/")
            group = re.sub(r"\[\d+\]", "[*]", "/".join(path[:-1])) + "/" + re.sub(r"[\[$].*", "", path[-1])
            groups[group][0] += 1
            groups[group][1] += power
if missing:
    sys.exit(f"power_groups: {missing} registers have no clock activity")

for kind in ("free", "gated"):
    print(f"{kind:6s} {totals[kind][0]:6d} registers {totals[kind][1] * 1e3:7.2f} mW")
for group, (number, power) in sorted(groups.items(), key=lambda item: -item[1][1])[:count]:
    print(f"  {group:58s} {number:5d} {power * 1e3:6.2f} mW")
