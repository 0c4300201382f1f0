#!/usr/bin/env python3
# Design description of a patched copy

import json
import os
import sys

# --run ARGS adds a bench run (a release's own test) to the source's runs
arguments = sys.argv[1:]
extra_runs = []
while arguments and arguments[0] == "--run":
    if len(arguments) < 2:
        sys.exit("ack_design: --run needs the run's plusargs")
    extra_runs.append(arguments[1])
    arguments = arguments[2:]
if len(arguments) not in (3, 4):
    sys.exit("usage: ack_design.py [--run ARGS]... SOURCE FOLDER OUT [PERIOD_NS]")
source, folder, out = arguments[:3]
with open(source) as channel:
    design = json.load(channel)
for run in extra_runs:
    if run in design["bench"]["plusargs"]:
        sys.exit(f"ack_design: {source} already has the run {run}")
    design["bench"]["plusargs"].append(run)

# A speed grade gives its core_clk period in ns, which the bench takes as +period_ns
if len(arguments) > 3:
    period = float(arguments[3])
    for clock in design["clocks"]:
        if clock["port"] == "core_clk":
            clock["period_ns"] = period
            clock["target_ns"] = period
    design["bench"]["plusargs"] = [f"{args} +period_ns={arguments[3]}" for args in design["bench"]["plusargs"]]
design["files"] = [os.path.join(folder, "rtl", os.path.basename(path)) for path in design["files"]]
design["bench"]["files"] = [os.path.join(folder, "tb", os.path.basename(path)) for path in design["bench"]["files"]]
for path in design["files"] + design["bench"]["files"]:
    if not os.path.isfile(path):
        sys.exit(f"ack_design: {path} not found")
with open(out + ".new", "w") as channel:
    json.dump(design, channel, indent=2)
    channel.write("\n")
os.replace(out + ".new", out)
print(f"ack_design: {out} names {len(design['files'])} RTL files and the bench of {folder}")
