#!/usr/bin/env python3
"""Routing of a metal-only change's nets, its patches and the router's check around them."""
# The changed nets are routed with every other net held (flow/change_route.py), and the router's checker then looks
# around them in the edited database with every wire in place (flow/change_check.tcl), because the router does not
# hold new wires to the corner spacing rule against held wires. Corner spacing markers on the changed nets get
# patches (flow/change_patch.py) and the check runs again. What it still finds is listed here, and sign-off's routing
# check judges it.
import os
import re
import subprocess
import sys

db_dir = os.environ["DB_DIR"]
report_dir = os.path.join(os.environ["WORK_DIR"], "reports")
os.makedirs(report_dir, exist_ok=True)
openroad = os.environ.get("OPENROAD", "openroad")
boxes = os.path.join(report_dir, "change_boxes.txt")
marker_file = os.path.join(report_dir, "change_markers.txt")
environment = dict(os.environ, CHANGE_BOXES=boxes, CHECK_BOXES=boxes, CHANGE_MARKERS=marker_file)
with open(os.path.join(db_dir, "change_nets.txt")) as handle:
    touched = set(handle.read().split())


def run(script, report=None):
    if script.endswith(".py"):
        command = [openroad, "-python", "-no_splash", "-exit", script]
    else:
        command = [openroad, "-no_init", "-no_splash", "-exit", script]
    if subprocess.run(command, env=dict(environment, CHECK_REPORT=report or "")).returncode:
        sys.exit(f"change_rounds: {script} failed")


def changed_markers(report):
    """Markers of the router's check that name a changed net."""
    with open(report) as handle:
        text = handle.read()
    markers = set()
    for entry in text.split("violation type:")[1:]:
        sources = tuple(re.findall(r"net:(\S+)", entry))
        layer = re.search(r"on Layer (\S+)", entry).group(1)
        values = re.findall(r"-?\d+\.\d+", entry.split("bbox =")[1])[:4]
        if any(source in touched for source in sources):
            markers.add((entry.split("\n")[0].strip(), layer, tuple(float(value) for value in values), sources))
    return sorted(markers)


def show(markers, when):
    print(f"change_rounds: {len(markers)} markers on the changed nets {when}")
    for kind, layer, corners, sources in markers:
        names = " ".join(name.replace(chr(92), "") for name in sources)
        print(f"change_rounds:   {kind} on {layer} at {corners}, {names}")


run("flow/change_route.py")
first_report = os.path.join(report_dir, "change_check_routed.rpt")
run("flow/change_check.tcl", first_report)
markers = changed_markers(first_report)
show(markers, "after routing")

# Patches, then the check again
with open(marker_file, "w") as handle:
    for kind, layer, corners, sources in markers:
        if len(sources) != 2:
            continue
        box = " ".join(str(round(value * 1000)) for value in corners)
        names = " ".join(("changed:" if name in touched else "held:") + name for name in sources)
        handle.write(f"{kind.replace(' ', '_')} {layer} {box} {names}\n")
run("flow/change_patch.py")
report = os.path.join(report_dir, "change_check.rpt")
run("flow/change_check.tcl", report)
show(changed_markers(report), "after the patches")

# Record of every net routed again
with open(os.path.join(db_dir, "change_routed_nets.txt"), "w") as handle:
    for name in sorted(touched):
        handle.write(f"{name}\tchanged\n")
print(f"change_rounds: {len(touched)} changed nets routed again")
