#!/usr/bin/env python3
"""Rounds of routing and checking for a metal-only change."""
# The router does not hold new wires to the corner spacing and end-of-line rules against fixed shapes: a first trial
# on release 1.3's database left 12 corner spacing violations against held nets on M2 and M3, which sign-off found.
# So each round routes the listed nets (flow/change_route.py), and the router's checker then looks around them in the
# edited database with every wire in place (flow/change_check.tcl). A held net in a marker with a routed net is routed
# again with them in the next round, since obstructions at the markers alone did not converge: the same corners came
# back in three rounds of a trial, where a pin's access fixed the changed net's end. A marker that names no net that
# may move becomes a routing obstruction on its layer.
import os
import re
import subprocess
import sys

db_dir = os.environ["DB_DIR"]
report_dir = os.path.join(os.environ["WORK_DIR"], "reports")
os.makedirs(report_dir, exist_ok=True)
openroad = os.environ.get("OPENROAD", "openroad")
files = {name: os.path.join(report_dir, f"change_round_{name}.txt") for name in ("nets", "obstructions", "boxes",
                                                                                  "fixed")}
environment = dict(os.environ, ROUND_NETS=files["nets"], ROUND_OBSTRUCTIONS=files["obstructions"],
                   ROUND_BOXES=files["boxes"], ROUND_FIXED=files["fixed"])
with open(os.path.join(db_dir, "change_nets.txt")) as handle:
    touched = set(handle.read().split())

routed = set(touched)
obstructions = []
rounds = 8
for number in range(1, rounds + 1):
    with open(files["nets"], "w") as handle:
        handle.write("\n".join(sorted(routed)) + "\n")
    with open(files["obstructions"], "w") as handle:
        handle.write("".join(" ".join(str(value) for value in item) + "\n" for item in obstructions))
    print(f"change_rounds: round {number}, {len(routed)} nets, {len(obstructions)} obstructions", flush=True)
    if subprocess.run([openroad, "-python", "-no_splash", "-exit", "flow/change_route.py"], env=environment).returncode:
        sys.exit(f"change_rounds: round {number} failed in routing")

    # Check
    report = os.path.join(report_dir, f"change_check_{number}.rpt")
    if subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "flow/change_check.tcl"],
                      env=dict(environment, CHECK_BOXES=files["boxes"], CHECK_REPORT=report)).returncode:
        sys.exit(f"change_rounds: round {number} failed in its check")
    with open(report) as handle:
        text = handle.read()
    markers = set()
    for entry in text.split("violation type:")[1:]:
        sources = tuple(re.findall(r"net:(\S+)", entry))
        layer = re.search(r"on Layer (\S+)", entry).group(1)
        values = re.findall(r"-?\d+\.\d+", entry.split("bbox =")[1])[:4]
        if any(source in routed for source in sources):
            kind = entry.split("\n")[0].strip()
            markers.add((kind, layer, tuple(int(round(float(value) * 1000)) for value in values), sources))
    print(f"change_rounds: round {number}, {len(markers)} markers on the routed nets")
    for kind, layer, corners, sources in sorted(markers):
        print(f"change_rounds:   {kind} on {layer} at {corners}, {' '.join(sources)}")
    if not markers:
        break
    if number == rounds:
        sys.exit(f"change_rounds: markers on the routed nets remain after {rounds} rounds, see {report}")

    # Neighbours and obstructions for the next round
    with open(files["fixed"]) as handle:
        fixed = set(handle.read().split())
    before = set(routed)
    for kind, layer, corners, sources in sorted(markers):
        movable = [source for source in sources if source not in before and source not in fixed]
        routed.update(movable)
        if not movable:
            x1, y1, x2, y2 = corners
            obstructions.append((layer, x1 - 40, y1 - 40, x2 + 40, y2 + 40))

# Record of every net routed again, changed nets first
with open(os.path.join(db_dir, "change_routed_nets.txt"), "w") as handle:
    for name in sorted(touched) + sorted(routed - touched):
        handle.write(f"{name}\t{'changed' if name in touched else 'neighbour'}\n")
print(f"change_rounds: {len(touched)} changed nets and {len(routed - touched)} neighbours routed again")
