# Spare cells of a stage database, their ties, clock and reach, run by openroad -python
import argparse
import collections
import os
import re
import sys
import textwrap

import numpy
import odb

LOGIC_KINDS = ("inv", "buf", "nand2", "nor2", "aoi21", "oai21", "ao22", "xor2")
FLOP_KINDS = ("flop",)
TIE_KINDS = ("tiehi", "tielo")
KINDS = LOGIC_KINDS + FLOP_KINDS + TIE_KINDS
SPARE_NAME = re.compile(r"spare_(\d{2})_([a-z0-9]+)_(\d+)")
PHYSICAL_PREFIXES = ("TAPCELL", "DECAP", "FILLER")
CLOCK_REPEATER_PREFIXES = ("BUF", "INV", "CKINV")

parser = argparse.ArgumentParser(description="Report the spare cells of a stage database and check them.")
parser.add_argument("database", help="stage database (.odb)")
parser.add_argument("--table", help="reStructuredText file to write the tables to")
parser.add_argument("--logic-reach", type=float, default=30.0,
                    help="largest distance from a cell to the nearest spare gate of each kind, um")
parser.add_argument("--flop-reach", type=float, default=50.0,
                    help="largest distance from a cell to the nearest spare flop, um")
parser.add_argument("--edits", help="a metal-only change's record of its edits: instance, pin and net a line")
args = parser.parse_args()

if not os.path.isfile(args.database):
    sys.exit(f"spare_report: FAIL, database {args.database} is missing")
db = odb.read_db(odb.dbDatabase.create(), args.database)
if db is None or db.getChip() is None or db.getChip().getBlock() is None:
    sys.exit(f"spare_report: FAIL, cannot read {args.database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def stop():
    sys.stdout.flush()
    sys.exit("\n".join(f"spare_report: FAIL, {message}" for message in failures))


def name_of(thing):
    return thing.getName().replace("\\", "")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def simple_table(headers, rows):
    rows = [[str(cell) or "-" for cell in row] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule]


def source_through_repeaters(net):
    visited = set()
    while net is not None and net.getId() not in visited:
        visited.add(net.getId())
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        driver = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None or not driver.getMaster().getName().startswith(CLOCK_REPEATER_PREFIXES):
            return driver
        net = next((iterm.getNet() for iterm in driver.getITerms() if iterm.isInputSignal()), None)
    return None


# Edits of a metal-only change
# A spare that the record names is used. Its recorded pins must be on the recorded nets, and the rest of its inputs
# stay on its cluster's tie cells.
edits = collections.defaultdict(dict)
if args.edits:
    if not os.path.isfile(args.edits):
        sys.exit(f"spare_report: FAIL, change record {args.edits} is missing")
    with open(args.edits) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"spare_report: FAIL, {args.edits} line {number} is not instance, pin and net")
            edits[fields[0]][fields[1]] = fields[2]

# Spares, placed cells and SRAM macros
spares = {}
placed = []
sram_edges = []
for inst in block.getInsts():
    name = inst.getName()
    master = inst.getMaster()
    if name.startswith("spare_"):
        match = SPARE_NAME.fullmatch(name)
        if match is None:
            failures.append(f"{name_of(inst)} starts with spare_ but is not named spare_<NN>_<kind>_<i>")
        elif match.group(2) not in KINDS:
            failures.append(f"{name_of(inst)} is of no known spare kind ({match.group(2)})")
        else:
            spares[name] = (match.group(1), match.group(2), inst)
        continue
    if master.isBlock():
        if master.getName().startswith("fakeram"):
            sram_edges += [inst.getBBox().yMin(), inst.getBBox().yMax()]
        continue
    if not master.getName().startswith(PHYSICAL_PREFIXES):
        placed.append(inst)

if not placed:
    sys.exit(f"spare_report: FAIL, no placed standard cells in {args.database}")
print(f"spare_report: {len(placed):,} placed cells, taps and spares apart")
if not spares:
    failures.append(f"no spare cells in {args.database}")
    stop()

used = {name for name in edits if name in spares}

# Kinds
by_kind = collections.defaultdict(list)
clusters = collections.defaultdict(list)
for name, (cluster, kind, inst) in sorted(spares.items()):
    by_kind[kind].append(inst)
    clusters[cluster].append((kind, inst))

kind_rows = []
used_kinds = collections.Counter(spares[name][1] for name in used)
for kind in KINDS:
    masters = collections.Counter(inst.getMaster().getName() for inst in by_kind[kind])
    if len(masters) > 1:
        master_text = ", ".join(f"{master} ({count})" for master, count in sorted(masters.items()))
    else:
        master_text = next(iter(masters), "none")
    kind_rows.append([kind, master_text, f"{len(by_kind[kind]):,}", f"{used_kinds[kind]:,}",
                      f"{len(by_kind[kind]) - used_kinds[kind]:,}"])
    print(f"spare_report: {kind:6} {len(by_kind[kind]):5,}  {master_text}, {used_kinds[kind]} used")
    if not by_kind[kind] and kind not in TIE_KINDS:
        failures.append(f"no spare {kind}")
kind_rows.append(["all", "", f"{len(spares):,}", f"{len(used):,}", f"{len(spares) - len(used):,}"])
print(f"spare_report: {len(spares):,} spares in {len(clusters)} clusters, {100 * len(spares) / len(placed):.2f}% "
      f"of the {len(placed):,} placed cells, {len(used)} used")
for name in sorted(used):
    cluster, kind, inst = spares[name]
    pins = ", ".join(f"{pin} {net.replace(chr(92), '')}" for pin, net in sorted(edits[name].items()))
    print(f"spare_report: used {name_of(inst)} ({inst.getMaster().getName()}), cluster {cluster}: {pins}")

# Clusters by band
# A cluster is north or south when its centre is beyond the highest or lowest edge of all the SRAM macros.
if not sram_edges:
    sys.exit(f"spare_report: FAIL, no fakeram macros in {args.database} to set the bands by")
sram_top = max(sram_edges) / dbu
sram_bottom = min(sram_edges) / dbu
cluster_rows = []
for cluster, members in sorted(clusters.items()):
    centres = numpy.array([centre(inst) for _, inst in members])
    x, y = centres.mean(axis=0)
    band = "north" if y > sram_top else "south" if y < sram_bottom else "SRAM row"
    counts = collections.Counter(kind for kind, _ in members)
    taken = ", ".join(sorted(kind for kind, inst in members if inst.getName() in used))
    cluster_rows.append([cluster, band, f"{x:.1f}", f"{y:.1f}"] + [counts[kind] for kind in KINDS] + [taken])
cluster_headers = ["cluster", "band", "x (um)", "y (um)"] + list(KINDS) + ["used"]
for line in simple_table(cluster_headers, cluster_rows):
    print(f"spare_report: {line}")

# Recorded edits against the database
for name, pins in sorted(edits.items()):
    inst = block.findInst(name)
    if inst is None:
        failures.append(f"the change record names {name}, which is not in the database")
        continue
    for pin, net_name in sorted(pins.items()):
        iterm = inst.findITerm(pin)
        net = iterm.getNet() if iterm is not None else None
        if iterm is None:
            failures.append(f"the change record names {name}/{pin}, which does not exist")
        elif net is None or net.getName() != net_name:
            failures.append(f"{name_of(inst)}/{pin} is on {name_of(net) if net else 'no net'}, the change record "
                            f"says {net_name.replace(chr(92), '')}")

# Placement, do-not-touch and ties
scan_flops = 0
for name, (cluster, kind, inst) in sorted(spares.items()):
    master_name = inst.getMaster().getName()
    recorded = edits.get(name, {})
    if name not in used:
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None and kind in LOGIC_KINDS:
                failures.append(f"{name_of(inst)}/{iterm.getMTerm().getName()} drives {name_of(iterm.getNet())}, "
                                "and no change record names it")
    if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
        failures.append(f"{name} is not placed")
    if kind in LOGIC_KINDS and not inst.isDoNotTouch():
        failures.append(f"{name} has no do-not-touch flag")
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            failures.append(f"{name}/{iterm.getMTerm().getName()} has no supply net")
    if kind in LOGIC_KINDS:
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    elif kind in FLOP_KINDS:
        inputs = [inst.findITerm("D")]
        if inputs[0] is None:
            failures.append(f"{name} ({master_name}) has no D pin")
            inputs = []
    else:
        continue
    ties = [(cluster, tie) for tie in TIE_KINDS]
    for iterm in inputs:
        if iterm.getMTerm().getName() in recorded:
            continue
        pin = f"{name}/{iterm.getMTerm().getName()}"
        net = iterm.getNet()
        if net is None:
            failures.append(f"{pin} is not connected")
            continue
        if net.getSigType() in ("POWER", "GROUND"):
            failures.append(f"{pin} is tied straight to the {net.getSigType().lower()} net {name_of(net)}")
            continue
        drivers = [name_of(driver.getInst()) for driver in net.getITerms() if driver.isOutputSignal()]
        drivers += [f"port {name_of(bterm)}" for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if len(drivers) != 1 or spares.get(drivers[0], (None, None))[:2] not in ties:
            failures.append(f"{pin} is on net {name_of(net)} driven by {', '.join(drivers) or 'nothing'}, "
                            f"not by a tie cell of cluster {cluster}")
    if kind not in FLOP_KINDS:
        continue

    # Clock source
    clock = inst.findITerm("CLK")
    source = source_through_repeaters(clock.getNet() if clock is not None else None)
    if clock is None:
        failures.append(f"{name} ({master_name}) has no CLK pin")
    elif isinstance(source, odb.dbBTerm) and source.getName() == "clk":
        pass
    elif isinstance(source, odb.dbInst) and source.getMaster().getName().startswith("ICG"):
        failures.append(f"{name} clock comes through the clock gate {name_of(source)} "
                        f"({source.getMaster().getName()})")
    else:
        if source is None:
            origin = "nothing"
        elif isinstance(source, odb.dbBTerm):
            origin = f"the port {name_of(source)}"
        else:
            origin = f"{name_of(source)} ({source.getMaster().getName()})"
        failures.append(f"{name} clock comes from {origin}, not from the clk port")

    # Scan enable and chain
    enable = inst.findITerm("SE")
    source = source_through_repeaters(enable.getNet() if enable is not None else None)
    if not (isinstance(source, odb.dbBTerm) and source.getName() == "scan_en"):
        failures.append(f"{name} scan enable is not driven from the scan_en port")
    scan_in = inst.findITerm("SI")
    scan_out = inst.findITerm("QN")
    chained = False
    if (scan_in is not None and scan_in.getNet() is not None and scan_out is not None
            and scan_out.getNet() is not None):
        loads = [iterm for iterm in scan_out.getNet().getITerms() if iterm.isInputSignal()]
        chained = bool(loads or scan_out.getNet().getBTerms())
    if chained:
        scan_flops += 1
    else:
        failures.append(f"{name} is on no scan chain")
flops = sum(len(by_kind[kind]) for kind in FLOP_KINDS)
print(f"spare_report: {scan_flops} of {flops} spare flops in a scan chain")

# Reach from the standard cells
# The distance is Manhattan between bounding-box centres. Cells go in slices to bound the size of the arrays.
cell_centres = numpy.array([centre(inst) for inst in placed])


def farthest_from(targets):
    nearest = numpy.empty(len(cell_centres))
    for start in range(0, len(cell_centres), 1024):
        part = cell_centres[start:start + 1024]
        nearest[start:start + 1024] = numpy.abs(part[:, None, :] - targets[None, :, :]).sum(axis=2).min(axis=1)
    return nearest


# The limit holds for the spares as placed. The reach of those left after a change is reported beside it.
reach_rows = []
for kind in LOGIC_KINDS + FLOP_KINDS:
    targets = numpy.array([centre(inst) for inst in by_kind[kind]
                           if inst.getPlacementStatus() not in ("NONE", "UNPLACED")])
    left = numpy.array([centre(inst) for inst in by_kind[kind] if inst.getName() not in used
                        and inst.getPlacementStatus() not in ("NONE", "UNPLACED")])
    limit = args.flop_reach if kind in FLOP_KINDS else args.logic_reach
    if len(targets) == 0:
        reach_rows.append([kind, "", f"{limit:g}", "", "no spare placed", ""])
        continue
    nearest = farthest_from(targets)
    left_text = f"{farthest_from(left).max():.1f}" if len(left) else "none left"
    farthest = int(nearest.argmax())
    cell = name_of(placed[farthest])
    x, y = cell_centres[farthest]
    percentile = numpy.percentile(nearest, 99)
    print(f"spare_report: reach {kind:6} farthest {nearest[farthest]:6.1f} um (limit {limit:g}), 99th percentile "
          f"{percentile:5.1f} um, at {cell} ({x:.1f}, {y:.1f}), spares left {left_text} um")
    reach_rows.append([kind, f"{nearest[farthest]:.1f}", f"{limit:g}", f"{percentile:.1f}",
                       f"``{cell}`` ({x:.1f}, {y:.1f})", left_text])
    if nearest[farthest] > limit:
        failures.append(f"{kind} reach {nearest[farthest]:.1f} um over the {limit:g} um limit, at {cell} "
                        f"({x:.1f}, {y:.1f})")

# Tables
# The tables are written when checks fail too, so the record shows what failed.
if args.table:
    sections = []
    for caption, headers, rows in (("Spare cells by kind", ["kind", "master", "count", "used", "left"], kind_rows),
                                   ("Spare clusters", cluster_headers, cluster_rows),
                                   ("Reach from the standard cells", ["kind", "farthest (um)", "limit (um)",
                                                                      "99th percentile (um)", "farthest cell",
                                                                      "farthest, spares left (um)"],
                                    reach_rows)):
        lines = [f".. table:: {caption}", ""] + [f"   {line}" for line in simple_table(headers, rows)]
        sections.append("\n".join(lines))
    script = os.path.relpath(os.path.abspath(__file__), os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    header = textwrap.wrap(f"Generated by {script} from {args.database}. Do not edit: make floorplan-record "
                           "writes it again.", 114, break_on_hyphens=False)
    with open(args.table, "w") as handle:
        handle.write(".. " + "\n   ".join(header) + "\n\n" + "\n\n".join(sections) + "\n")
    print(f"spare_report: {len(sections)} tables written to {args.table}")

if failures:
    stop()
print("spare_report: PASS")
