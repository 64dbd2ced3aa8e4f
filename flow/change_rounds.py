#!/usr/bin/env python3
"""Routing of a metal-only change's nets and the router's check around them."""
# The changed nets are routed with every other net held (flow/change_route.py), and the router's checker then looks
# around them in the edited database with every wire in place (flow/change_check.tcl), because the router does not
# hold new wires to the corner spacing rule against held wires. The markers that name a changed net are listed here,
# and sign-off's routing check judges them. Routing the held neighbours again, or putting obstructions at the
# markers, did not bring them to zero in trials (see the run records).
import os
import re
import subprocess
import sys

db_dir = os.environ["DB_DIR"]
report_dir = os.path.join(os.environ["WORK_DIR"], "reports")
os.makedirs(report_dir, exist_ok=True)
openroad = os.environ.get("OPENROAD", "openroad")
boxes = os.path.join(report_dir, "change_boxes.txt")
report = os.path.join(report_dir, "change_check.rpt")
environment = dict(os.environ, CHANGE_BOXES=boxes, CHECK_BOXES=boxes, CHECK_REPORT=report)
with open(os.path.join(db_dir, "change_nets.txt")) as handle:
    touched = set(handle.read().split())

if subprocess.run([openroad, "-python", "-no_splash", "-exit", "flow/change_route.py"], env=environment).returncode:
    sys.exit("change_rounds: routing failed")
if subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "flow/change_check.tcl"], env=environment).returncode:
    sys.exit("change_rounds: the check failed")

# Markers on the changed nets
with open(report) as handle:
    text = handle.read()
markers = set()
for entry in text.split("violation type:")[1:]:
    sources = tuple(re.findall(r"net:(\S+)", entry))
    layer = re.search(r"on Layer (\S+)", entry).group(1)
    values = re.findall(r"-?\d+\.\d+", entry.split("bbox =")[1])[:4]
    if any(source in touched for source in sources):
        markers.add((entry.split("\n")[0].strip(), layer, tuple(float(value) for value in values), sources))
print(f"change_rounds: {len(markers)} markers on the changed nets")
for kind, layer, corners, sources in sorted(markers):
    print(f"change_rounds:   {kind} on {layer} at {corners}, {' '.join(name.replace(chr(92), '') for name in sources)}")

# Record of every net routed again
with open(os.path.join(db_dir, "change_routed_nets.txt"), "w") as handle:
    for name in sorted(touched):
        handle.write(f"{name}\tchanged\n")
print(f"change_rounds: {len(touched)} changed nets routed again")
