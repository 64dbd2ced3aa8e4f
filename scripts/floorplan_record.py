# As-built floorplan tables of a stage database for the floorplan record, run by openroad -python
import argparse
import collections
import os
import re
import sys
import textwrap

import odb

parser = argparse.ArgumentParser(description="Write the as-built floorplan tables of a stage database.")
parser.add_argument("database", help="stage database (.odb)")
parser.add_argument("--ir", nargs="+", required=True, help="sign-off IR drop reports, one per rail")
parser.add_argument("--clock", nargs="+", required=True, help="clock reports of make clock-report, slow and fast")
parser.add_argument("--output", required=True, help="reStructuredText file to write")
args = parser.parse_args()


def fail(message):
    sys.exit(f"floorplan_record: FAIL {message}")


def read_report(path):
    if not os.path.isfile(path):
        fail(f"report {path} is missing")
    with open(path) as handle:
        return handle.read()


if not os.path.isfile(args.database):
    fail(f"database {args.database} is missing")

# IR drop per rail
number = r"([-+0-9.eE]+)"
ir_fields = {
    "net": ("Net", r"^Net\s*:\s*(\S+)"),
    "supply": ("Supply voltage", rf"^Supply voltage\s*:\s*{number} V"),
    "worst": ("Worstcase IR drop", rf"^Worstcase IR drop\s*:\s*{number} V"),
    "average": ("Average IR drop", rf"^Average IR drop\s*:\s*{number} V"),
    "percent": ("Percentage drop", rf"^Percentage drop\s*:\s*{number} %"),
}
ir_drops = {}
for path in args.ir:
    text = read_report(path)
    found = {}
    for key, (label, pattern) in ir_fields.items():
        match = re.search(pattern, text, re.MULTILINE)
        if match is None:
            fail(f"no '{label}' line in the IR report {path}")
        found[key] = match.group(1) if key == "net" else float(match.group(1))
    if found["net"] in ir_drops:
        fail(f"two IR reports for {found['net']}")
    ir_drops[found["net"]] = found

# Clock arrival at the slow and fast corners
corner_names = {"slow": "SS", "fast": "FF"}
clock_groups = ("registers", "sram", "ports")
arrivals = {}
stage = os.path.splitext(os.path.basename(args.database))[0]
for path in args.clock:
    text = read_report(path)
    header = re.search(r"^# Clock arrival at the clock pins, (\w+) database, (\w+) corner", text, re.MULTILINE)
    if header is None:
        fail(f"no header line naming the database and corner in the clock report {path}")
    if header.group(1) != stage:
        fail(f"clock report {path} is of the {header.group(1)} database, not of {args.database}")
    corner = corner_names.get(header.group(2))
    if corner is None:
        fail(f"clock report {path} is of the {header.group(2)} corner, expected slow or fast")
    for group in clock_groups:
        match = re.search(rf"^{group}\s+(\d+)" + rf"\s+{number}" * 4 + r"\s*$", text, re.MULTILINE)
        if match is None:
            fail(f"no '{group}' line in the clock report {path}")
        arrivals[(corner, group)] = [int(match.group(1))] + [float(value) for value in match.groups()[1:]]
for corner in corner_names.values():
    if (corner, "registers") not in arrivals:
        fail(f"no clock report of the {corner} corner among {', '.join(args.clock)}")

# Database
db = odb.read_db(odb.dbDatabase.create(), args.database)
if db is None or db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"cannot read {args.database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


# odb hands out outlines as Rect objects that swig cannot free, and it warns for each one at exit unless the
# object is disowned.
def outline(rect):
    rect.thisown = False
    return rect


die = outline(block.getDieArea())
core = outline(block.getCoreArea())


def um(value):
    return f"{value / dbu:.3f}"


def name_of(thing):
    return thing.getName().replace("\\", "")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def spread(values):
    values = sorted(values)
    if not values:
        return "none"
    if values[0] == values[-1]:
        return f"{values[0]}"
    return f"{values[0]} to {values[-1]}"


def modal_step(positions):
    positions = sorted(set(positions))
    steps = collections.Counter(b - a for a, b in zip(positions, positions[1:]))
    return steps.most_common(1)[0][0] if steps else None


def term_names(master):
    return {term.getName() for term in master.getMTerms()}


def is_flop(master):
    names = term_names(master)
    return (not master.isBlock() and "D" in names
            and any(term.getSigType() == "CLOCK" for term in master.getMTerms()))


# Tables in reStructuredText, with a caption each
sections = []


def table(caption, headers, rows, note=None):
    rows = [[str(cell) if str(cell) else "-" for cell in row] for row in rows]
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", "", "   " + rule]
    lines.append("   " + "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    if note:
        lines += [""] + textwrap.wrap(note, 118, break_on_hyphens=False)
    sections.append("\n".join(lines))


# Outline
outline_rows = []
for label, box in (("die", die), ("core", core)):
    outline_rows.append([label, f"{um(box.xMin())}, {um(box.yMin())}", f"{um(box.xMax())}, {um(box.yMax())}",
                         f"{um(box.dx())} x {um(box.dy())}", f"{box.dx() * box.dy() / dbu / dbu:,.1f}",
                         f"{box.dx() / box.dy():.3f}"])
table("Die and core", ["Outline", "Lower left (um)", "Upper right (um)", "Size (um)", "Area (um2)", "Aspect"],
      outline_rows)

rows = block.getRows()
if not rows:
    fail(f"{args.database} has no rows")
row_rows = []
by_site = collections.defaultdict(list)
for row in rows:
    by_site[row.getSite().getName()].append(row)
for site_name, site_rows in sorted(by_site.items()):
    site = site_rows[0].getSite()
    orients = collections.Counter(row.getOrient() for row in site_rows)
    row_rows.append([site_name, um(site.getWidth()), um(site.getHeight()),
                     len({outline(row.getBBox()).yMin() for row in site_rows}), f"{len(site_rows):,}",
                     f"{sum(row.getSiteCount() for row in site_rows):,}",
                     ", ".join(f"{orient} {count:,}" for orient, count in sorted(orients.items()))])
table("Rows", ["Site", "Site width (um)", "Row height (um)", "Rows", "Segments", "Sites", "Segments by orientation"],
      row_rows, "Rows are cut around the macros, so a row is made of several segments.")

# Macros
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macros.sort(key=lambda inst: natural(inst.getName()))
if not macros:
    fail(f"{args.database} has no macros")
masters = collections.Counter(inst.getMaster().getName() for inst in macros)
macro_rows = []
for inst in macros:
    box = inst.getBBox()
    macro_rows.append([f"``{name_of(inst)}``", inst.getMaster().getName(), um(box.xMin()), um(box.yMin()),
                       inst.getOrient(), str(inst.getPlacementStatus())])
table(f"Macros ({len(macros)})", ["Instance", "Master", "x (um)", "y (um)", "Orientation", "Status"], macro_rows,
      "The position is the lower left corner of the placed outline.")
master_rows = []
for master_name, count in sorted(masters.items()):
    master = db.findMaster(master_name)
    master_rows.append([master_name, count, f"{um(master.getWidth())} x {um(master.getHeight())}"])
table("Macro masters", ["Master", "Count", "Size (um)"], master_rows)

# Bands and channels
# The SRAM row is the set of macros that share one height span, the largest such set.
spans = collections.defaultdict(list)
for inst in macros:
    spans[(inst.getBBox().yMin(), inst.getBBox().yMax())].append(inst)
row_bottom, row_top = max(spans, key=lambda span: len(spans[span]))
sram_row = sorted(spans[(row_bottom, row_top)], key=lambda inst: inst.getBBox().xMin())
others = [inst for inst in macros if inst not in sram_row]


def band_of(y_min, y_max):
    if y_max <= row_bottom:
        return "south"
    if y_min >= row_top:
        return "north"
    return "SRAM row"


band_rows = []
for label, bottom, top in (("north", row_top, core.yMax()), ("SRAM row", row_bottom, row_top),
                           ("south", core.yMin(), row_bottom)):
    inside = [inst for inst in others if band_of(inst.getBBox().yMin(), inst.getBBox().yMax()) == label]
    holds = collections.Counter(inst.getMaster().getName() for inst in inside)
    if label == "SRAM row":
        holds = collections.Counter(inst.getMaster().getName() for inst in sram_row)
    band_rows.append([label, um(bottom), um(top), um(top - bottom),
                      ", ".join(f"{count} {name}" for name, count in sorted(holds.items())) or "none"])
table("Bands", ["Band", "From y (um)", "To y (um)", "Height (um)", "Macros"], band_rows)

# Flops by unit and band, the unit being the first instance in the hierarchy whose name starts with u_
units = collections.defaultdict(collections.Counter)
for inst in block.getInsts():
    if is_flop(inst.getMaster()):
        unit = next((part for part in name_of(inst).split(".") if part.startswith("u_")), "top level")
        box = inst.getBBox()
        units[unit][band_of(box.yMin(), box.yMax())] += 1
unit_rows = []
for unit, counts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
    unit_rows.append([f"``{unit}``" if unit != "top level" else unit, f"{counts['north']:,}",
                      f"{counts['SRAM row']:,}", f"{counts['south']:,}"])
table("Flops by unit and band", ["Unit", "North", "SRAM row", "South"], unit_rows,
      "A flop counts in the SRAM row when it overlaps the row's height, which holds the channels.")

channel_rows = []
touching = 0
west_end = core.xMin()
west_label = "core's west side"
for inst in sram_row + [None]:
    east_end = inst.getBBox().xMin() if inst else core.xMax()
    east_label = f"``{name_of(inst)}``" if inst else "core's east side"
    if east_end > west_end:
        channel_rows.append([um(west_end), um(east_end), um(east_end - west_end), west_label, east_label])
    else:
        touching += 1
    if inst:
        west_end = inst.getBBox().xMax()
        west_label = f"``{name_of(inst)}``"
table("Channels in the SRAM row", ["From x (um)", "To x (um)", "Width (um)", "West side", "East side"],
      channel_rows, f"The other {touching} neighbouring pairs in the row, the core's sides included, touch with no "
      "gap.")

# Blockages, halos and row keep-outs
blockages = block.getBlockages()
halos = [inst for inst in macros if inst.getHalo() is not None]
keepout_rows = [
    ["placement blockages", len(blockages),
     spread([f"{um(b.getBBox().dx())} x {um(b.getBBox().dy())}" for b in blockages])],
    ["macro halos", len(halos), spread([name_of(inst) for inst in halos])],
    ["routing obstructions", len(block.getObstructions()),
     spread([o.getBBox().getTechLayer().getName() for o in block.getObstructions()])],
]
table("Placement blockages, halos and obstructions", ["Kind", "Count", "Detail"], keepout_rows)

row_boxes = [outline(row.getBBox()) for row in rows]


def gap_towards(box, other, side):
    if side in ("west", "east"):
        across = other.yMin() < box.yMax() and box.yMin() < other.yMax()
        gap = box.xMin() - other.xMax() if side == "west" else other.xMin() - box.xMax()
    else:
        across = other.xMin() < box.xMax() and box.xMin() < other.xMax()
        gap = box.yMin() - other.yMax() if side == "south" else other.yMin() - box.yMax()
    return gap if across and gap >= 0 else None


# Nearest row, macro or core side on each side of each macro
clearance = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
for inst in macros:
    box = inst.getBBox()
    core_gaps = {"west": box.xMin() - core.xMin(), "east": core.xMax() - box.xMax(),
                 "south": box.yMin() - core.yMin(), "north": core.yMax() - box.yMax()}
    for side in ("west", "east", "south", "north"):
        found = [(core_gaps[side], 2, "core side")]
        found += [(gap, 0, "row") for gap in (gap_towards(box, row, side) for row in row_boxes) if gap is not None]
        found += [(gap, 1, "macro") for gap in (gap_towards(box, other.getBBox(), side) for other in macros
                                                if other != inst) if gap is not None]
        gap, _, kind = min(found)
        label = um(gap) if kind == "row" else f"{kind} at {um(gap)}"
        clearance[inst.getMaster().getName()][side][label] += 1
clearance_rows = []
for master_name in sorted(clearance):
    cells = []
    for side in ("west", "east", "south", "north"):
        counts = clearance[master_name][side]
        cells.append(", ".join(f"{label} ({count})" for label, count in sorted(counts.items())))
    clearance_rows.append([master_name] + cells)
table("Row keep-out around the macros", ["Master", "West (um)", "East (um)", "South (um)", "North (um)"],
      clearance_rows, "Each entry gives the distance from the macro's side to the nearest row, or to a macro or "
      "the core's side where that comes first, with the number of macros in parentheses.")

# Pins by edge and group
# A per-port vector is split into eight groups by its bit number. West and east pins are grouped by band too.
bits = collections.Counter()
pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = name_of(bterm)
    bus, bit = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name).groups()
    bits[bus] += 1
    box = outline(bterm.getBBox())
    if bterm.getFirstPinPlacementStatus() == "NONE":
        fail(f"port {name} is not placed")
    if box.yMax() == die.yMax():
        edge, along = "north", box.xCenter()
    elif box.yMin() == die.yMin():
        edge, along = "south", box.xCenter()
    elif box.xMin() == die.xMin():
        edge, along = "west", box.yCenter()
    elif box.xMax() == die.xMax():
        edge, along = "east", box.yCenter()
    else:
        fail(f"port {name} is not on the die's edge")
    layers = {pin_box.getTechLayer().getName() for pin in bterm.getBPins() for pin_box in pin.getBoxes()}
    pins.append((edge, along, bus, None if bit is None else int(bit), layers, name))

groups = collections.defaultdict(list)
for edge, along, bus, bit, layers, name in pins:
    if bus.startswith(("lookup_", "resp_")) and bit is not None and bits[bus] % 8 == 0:
        key = f"{bus.split('_')[0]} port {bit // (bits[bus] // 8)}"
    elif bus.startswith("cfg_"):
        key = "_".join(bus.split("_")[:2]) + "_*"
    else:
        key = bus
    if edge in ("west", "east"):
        key += f", {band_of(along, along)} band" if band_of(along, along) != "SRAM row" else ", SRAM row"
    groups[(edge, key)].append((along, layers))

edge_order = {"north": 0, "south": 1, "west": 2, "east": 3}
edge_rows = []
for edge in sorted({pin[0] for pin in pins}, key=edge_order.get):
    on_edge = [pin for pin in pins if pin[0] == edge]
    alongs = [pin[1] for pin in on_edge]
    edge_rows.append([edge, len(on_edge), ", ".join(sorted(set().union(*(pin[4] for pin in on_edge)))),
                      um(min(alongs)), um(max(alongs)), len({key for e, key in groups if e == edge})])
table("Pins by edge", ["Edge", "Pins", "Layers", "From (um)", "To (um)", "Groups"], edge_rows,
      "Positions run along the edge, x on the north and south edges and y on the west and east edges, from the "
      "die's origin to the pin's centre.")

group_rows = []
for (edge, key), members in sorted(groups.items(),
                                   key=lambda item: (edge_order[item[0][0]], min(member[0] for member in item[1]))):
    alongs = sorted(member[0] for member in members)
    pitch = modal_step(alongs)
    group_rows.append([edge, key, len(members), ", ".join(sorted(set().union(*(m[1] for m in members)))),
                       um(alongs[0]), um(alongs[-1]), um(pitch) if pitch else "-"])
table("Pin groups", ["Edge", "Group", "Pins", "Layers", "From (um)", "To (um)", "Pitch (um)"], group_rows)

# Power grid from the special wires
supply_nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND") and net.getSWires()]
if not supply_nets:
    fail(f"{args.database} has no special wires")
supply_nets.sort(key=lambda net: (net.getSigType() != "POWER", net.getName()))
net_names = [name_of(net) for net in supply_nets]
macro_boxes = [(inst.getBBox(), inst.getMaster().getName(), inst) for inst in macros]


def region_of(shape):
    for box, master_name, inst in macro_boxes:
        if (shape.xMin() >= box.xMin() and shape.xMax() <= box.xMax() and shape.yMin() >= box.yMin()
                and shape.yMax() <= box.yMax()):
            return master_name, inst
    return "core", None


# Special wires by kind: straps, via pads and vias
straps = collections.defaultdict(list)
pads = {}
vias = []
for net in supply_nets:
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                vias.append((name_of(net), shape))
            elif shape.getWireShapeType() == "DRCFILL":
                centre = ((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)
                pads[(name_of(net), shape.getTechLayer().getName(), centre)] = shape
            else:
                region, inst = region_of(shape)
                key = (shape.getTechLayer(), shape.getDY() > shape.getDX(), region)
                straps[key].append((name_of(net), shape, inst))

strap_rows = []
for (layer, vertical, region), members in sorted(straps.items(), key=lambda item: (item[0][0].getRoutingLevel(),
                                                                                 item[0][2] != "core", item[0][2])):
    widths = sorted({min(shape.getDX(), shape.getDY()) for _, shape, _ in members})

    def centre(shape):
        return (shape.xMin() + shape.xMax()) // 2 if vertical else (shape.yMin() + shape.yMax()) // 2

    pitches = set()
    counts = []
    spacing = collections.Counter()
    for net_name in net_names:
        by_inst = collections.defaultdict(set)
        for name, shape, inst in members:
            if name == net_name:
                by_inst[inst.getName() if inst else ""].add(centre(shape))
        for positions in by_inst.values():
            step = modal_step(positions)
            if step:
                pitches.add(step)
        count = str(sum(len(positions) for positions in by_inst.values()))
        if region != "core" and by_inst:
            count += f" ({spread({len(positions) for positions in by_inst.values()})} per macro)"
        counts.append(count)
        theirs = {centre(shape) for name, shape, _ in members if name != net_name}
        for position in set().union(*by_inst.values()):
            if theirs:
                spacing[min(abs(position - other) for other in theirs) - widths[-1]] += 1
    strap_rows.append([layer.getName(), "vertical" if vertical else "horizontal", region,
                       ", ".join(um(width) for width in widths), ", ".join(um(step) for step in sorted(pitches)),
                       um(spacing.most_common(1)[0][0]) if spacing else ""] + counts)
table("Power straps and rails", ["Layer", "Direction", "Over", "Width (um)", "Pitch (um)", "Spacing (um)"]
      + net_names, strap_rows,
      "Straps are the special wires other than vias and via pads. The pitch is taken between straps of one net, "
      "within one macro for the straps over a macro. The spacing is the most common gap to the nearest strap of "
      "the other net, and each net's column counts its straps by position.")

# Via stacks: the vias of one net at one position, from the lowest to the highest metal they touch
stacks = collections.defaultdict(list)
for net_name, shape in vias:
    via = shape.getBlockVia()
    definition = via if via is not None else shape.getTechVia()
    x, y = shape.getViaXY()
    boxes = definition.getBoxes()
    cuts = [box for box in boxes if box.getTechLayer().getType() == "CUT"]
    array = (1, len(cuts), None)
    if via is not None and via.hasParams():
        params = via.getViaParams()
        pitch = None
        if params.getNumCutRows() > 1 or params.getNumCutCols() > 1:
            pitch = (f"{um(params.getXCutSize() + params.getXCutSpacing())} x "
                     f"{um(params.getYCutSize() + params.getYCutSpacing())}")
        array = (params.getNumCutRows(), params.getNumCutCols(), pitch)
    metals = [(box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
              for box in boxes if box.getTechLayer().getType() == "ROUTING"]
    stacks[(net_name, x, y)].append((cuts[0].getTechLayer().getName(), array, metals))

stack_counts = collections.defaultdict(collections.Counter)
stack_arrays = collections.defaultdict(lambda: collections.defaultdict(set))
stack_pads = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
for (net_name, x, y), members in stacks.items():
    metals = [metal for _, _, shapes in members for metal in shapes]
    levels = sorted({metal[0].getRoutingLevel() for metal in metals})
    names = {metal[0].getRoutingLevel(): metal[0].getName() for metal in metals}
    key = (levels[0], levels[-1], names[levels[0]], names[levels[-1]])
    stack_counts[key][net_name] += 1
    for cut_name, array, _ in members:
        stack_arrays[key][cut_name].add(array)
    # The pads that pdngen adds on a middle layer widen the via metal there, so they count in its outline.
    for level in levels[1:-1]:
        extent = [metal[1:] for metal in metals if metal[0].getRoutingLevel() == level]
        pad = pads.get((net_name, names[level], (x, y)))
        if pad is not None:
            extent.append((pad.xMin(), pad.yMin(), pad.xMax(), pad.yMax()))
        width = max(box[2] for box in extent) - min(box[0] for box in extent)
        height = max(box[3] for box in extent) - min(box[1] for box in extent)
        stack_pads[key][names[level]][f"{um(width)} x {um(height)}"] += 1

stack_rows = []
for key in sorted(stack_counts):
    _, _, bottom_name, top_name = key
    arrays = []
    for cut_name, found in sorted(stack_arrays[key].items(), key=lambda item: natural(item[0])):
        sizes = sorted((rows, columns) for rows, columns, _ in found)
        text = " to ".join(sorted({f"{rows}x{columns}" for rows, columns in (sizes[0], sizes[-1])}, key=natural))
        pitches = sorted({pitch for _, _, pitch in found if pitch})
        arrays.append(f"{cut_name} {text}" + (f" at {' or '.join(pitches)}" if pitches else ""))
    middle = []
    for layer_name, outlines in sorted(stack_pads[key].items(), key=lambda item: natural(item[0])):
        middle.append(f"{layer_name} {outlines.most_common(1)[0][0]}")
    stack_rows.append([bottom_name, top_name, ", ".join(arrays), ", ".join(middle)]
                      + [f"{stack_counts[key][name]:,}" for name in net_names])
table("Power via stacks", ["From", "To", "Cut arrays (rows x columns, pitch in um)", "Metal on middle layers (um)"]
      + net_names,
      stack_rows, "A stack is the set of vias of one net at one position. A rail via runs the length of its rail "
      "segment, so its column count varies. The metal on a middle layer is the most common outline of the vias' "
      "metal and pad there, width x height.")

# IR drop per rail, from the sign-off reports
for net_name in net_names:
    if net_name not in ir_drops:
        fail(f"no IR report for {net_name} among {', '.join(args.ir)}")
ir_rows = []
for net_name in net_names:
    drop = ir_drops[net_name]
    ir_rows.append([net_name, f"{drop['supply']:.2f}", f"{1000 * drop['worst']:.1f}", f"{drop['percent']:.2f}",
                    f"{1000 * drop['average']:.2f}"])
table("Static IR drop", ["Rail", "Supply (V)", "Worst drop (mV)", "Worst drop (%)", "Average drop (mV)"], ir_rows)


# Clock tree from the clock ports, as the netlist gives it
def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def signal_terms(master, direction):
    return [term for term in master.getMTerms()
            if term.getSigType() in ("SIGNAL", "CLOCK") and term.getIoType() == direction]


def is_repeater(master):
    return (not master.isBlock() and len(signal_terms(master, "INPUT")) == 1
            and len(signal_terms(master, "OUTPUT")) == 1)


def is_gate(master):
    return master.getName().startswith("ICG")


clock_ports = [bterm for bterm in block.getBTerms() if bterm.getIoType() == "INPUT" and bterm.getNet() is not None
               and bterm.getNet().getSigType() == "CLOCK"]
if not clock_ports:
    fail(f"{args.database} has no clock port")
clock_cells = collections.defaultdict(collections.Counter)
sink_levels = collections.defaultdict(collections.Counter)
gate_loads = {}
other_loads = collections.Counter()
root_rows = []
for port in clock_ports:
    net = port.getNet()
    first = collections.Counter(iterm.getInst().getMaster().getName() for iterm in net.getITerms()
                                if iterm.isInputSignal())
    edge, along = next((pin[0], pin[1]) for pin in pins if pin[5] == name_of(port))
    layers = {pin_box.getTechLayer().getName() for pin in port.getBPins() for pin_box in pin.getBoxes()}
    root_rows.append([f"``{name_of(port)}``", edge, um(along), ", ".join(sorted(layers)),
                      ", ".join(f"{count} {name}" for name, count in sorted(first.items()))])
    pending = [(net, 0, None)]
    seen = set()
    while pending:
        net, level, gate = pending.pop()
        if net.getId() in seen:
            fail(f"clock net {name_of(net)} is reached twice")
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if iterm.getMTerm().getSigType() == "CLOCK" and not is_gate(master):
                kind = "sram" if master.isBlock() else ("gated" if gate else "free")
                sink_levels[kind][level] += 1
                if gate:
                    gate_loads[gate][kind] += 1
            elif is_gate(master) or is_repeater(master):
                following = output_net(inst)
                role = "driving" if following is not None else "dummy"
                clock_cells[("gate" if is_gate(master) else "repeater", master.getName())][role] += 1
                if is_gate(master):
                    gate_loads.setdefault(inst.getName(), collections.Counter())
                if following is not None:
                    pending.append((following, level + 1, inst.getName() if is_gate(master) else gate))
            else:
                other_loads[f"{master.getName()}/{iterm.getMTerm().getName()}"] += 1
if other_loads:
    fail(f"clock tree drives pins that are neither clock pins nor tree cells: {dict(other_loads)}")

table("Clock root", ["Port", "Edge", "Position (um)", "Layer", "Loads of the port's net"], root_rows)

cell_rows = []
for (kind, master_name), roles in sorted(clock_cells.items(),
                                        key=lambda item: (item[0][0] != "gate", natural(item[0][1]))):
    cell_rows.append([kind, master_name, roles["driving"], roles["dummy"]])
table("Clock tree cells", ["Kind", "Master", "Driving", "Dummy loads"], cell_rows,
      "Dummy loads are cells that the tree builder added to balance load, with no net on their output. Every "
      "single-input, single-output cell on the tree counts as a repeater, including the balance delay buffers.")

gate_rows = []
for label, test in (("SRAM clock pins", lambda loads: loads["sram"] > 0),
                    ("registers only", lambda loads: loads["sram"] == 0 and loads["gated"] > 0),
                    ("nothing", lambda loads: sum(loads.values()) == 0)):
    chosen = [loads for loads in gate_loads.values() if test(loads)]
    if chosen:
        per_gate = sorted({loads["sram"] + loads["gated"] for loads in chosen})
        gate_rows.append([label, len(chosen), sum(loads["sram"] for loads in chosen),
                          sum(loads["gated"] for loads in chosen), spread(per_gate)])
table("Clock gates by load", ["Gates driving", "Gates", "SRAM clock pins", "Registers", "Pins per gate"], gate_rows)

level_rows = []
all_levels = sorted(set().union(*(set(counts) for counts in sink_levels.values())))
for level in all_levels:
    level_rows.append([level, sink_levels["free"][level], sink_levels["gated"][level], sink_levels["sram"][level]])
level_rows.append(["all", sum(sink_levels["free"].values()), sum(sink_levels["gated"].values()),
                   sum(sink_levels["sram"].values())])
table("Clock levels", ["Cells from the port", "Free registers", "Registers behind a gate", "SRAM clock pins"],
      level_rows, "A level is one buffer or clock gate between the clock port and the clock pin.")

arrival_rows = []
labels = {"registers": "registers", "sram": "SRAM clock pins", "ports": "port registers"}
for corner in corner_names.values():
    for group in clock_groups:
        count, minimum, mean, maximum, width = arrivals[(corner, group)]
        arrival_rows.append([corner, labels[group], count, f"{minimum:.1f}", f"{mean:.1f}", f"{maximum:.1f}",
                             f"{width:.1f}"])
table("Clock arrival from the clk pin", ["Corner", "Pins", "Count", "Earliest (ps)", "Mean (ps)", "Latest (ps)",
                                         "Spread (ps)"], arrival_rows)


# Scan chains, traced from the scan inputs through SI and the flop outputs
# Loads behind a net and its repeaters, each with the number of repeaters passed on the way
def loads_through_repeaters(net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, depth = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        found += [(bterm, depth) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if is_repeater(iterm.getInst().getMaster()):
                pending.append((output_net(iterm.getInst()), depth + 1))
            else:
                found.append((iterm, depth))
    return found


source_cache = {}


def source_port(net):
    if net is None:
        return "unconnected"
    start = net
    for _ in range(64):
        if net is None:
            return "unconnected"
        if net.getId() in source_cache:
            result = source_cache[net.getId()]
            break
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            result = name_of(ports[0])
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers or not is_repeater(drivers[0].getInst().getMaster()):
            result = "logic"
            break
        inst = drivers[0].getInst()
        net = next(iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal())
    else:
        result = "logic"
    source_cache[start.getId()] = result
    return result


flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
scan_flops = {inst.getName() for inst in flops if {"SI", "SE"} <= term_names(inst.getMaster())}
if not scan_flops:
    fail(f"{args.database} has no scan flops")
scan_inputs = []
for bterm in block.getBTerms():
    if bterm.getIoType() == "INPUT" and bterm.getNet() is not None:
        loads = loads_through_repeaters(bterm.getNet())
        if any(isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SI" for load, _ in loads):
            scan_inputs.append(bterm)
if not scan_inputs:
    fail("no input port reaches the SI pin of a scan flop")
scan_inputs.sort(key=lambda bterm: natural(bterm.getName()))

chained = set()
chain_rows = []
for index, port in enumerate(scan_inputs):
    net = port.getNet()
    members = []
    repeaters = 0
    while True:
        loads = loads_through_repeaters(net)
        targets = [(load, depth) for load, depth in loads
                   if isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SI"]
        # The last flop of a chain can be a port register too, so its output reaches a functional port as well.
        if not targets:
            targets = [(load, depth) for load, depth in loads
                       if isinstance(load, odb.dbBTerm) and load.getName().startswith("scan")]
        if len(targets) != 1:
            reached = ", ".join(name_of(load) if isinstance(load, odb.dbBTerm) else name_of(load.getInst())
                                for load, _ in targets)
            problem = "forks" if targets else "breaks"
            fail(f"chain from {name_of(port)} {problem} after {len(members)} flops ({reached or 'no scan port'})")
        target, depth = targets[0]
        repeaters += depth
        if isinstance(target, odb.dbBTerm):
            end = name_of(target)
            break
        inst = target.getInst()
        if inst.getName() in chained:
            fail(f"chain from {name_of(port)} passes {name_of(inst)} a second time")
        chained.add(inst.getName())
        members.append(inst)
        net = output_net(inst)
    enables = collections.Counter(source_port(inst.findITerm("SE").getNet()) for inst in members)
    heights = [inst.getBBox().yMin() for inst in members]
    chain_rows.append([index, f"``{name_of(port)}``", f"``{end}``", f"{len(members):,}", repeaters,
                       ", ".join(f"{name} ({count:,})" for name, count in sorted(enables.items())),
                       f"{um(min(heights))} to {um(max(heights))}" if heights else "none"])
off_chain = sorted(name_of(inst) for inst in flops if inst.getName() not in chained)
table("Scan chains", ["Chain", "Scan in", "Scan out", "Flops", "Repeaters", "SE from", "Flop rows y (um)"],
      chain_rows, f"{len(flops):,} flops, {len(scan_flops):,} of them scan flops, {len(chained):,} on the chains. "
      f"Flops on no chain: {', '.join(f'``{name}``' for name in off_chain) or 'none'}. Repeaters are the buffers "
      "and hold cells between the flops of a chain, and SE from gives the port that drives each flop's scan enable, "
      "through repeaters, with the number of flops.")

# Output
script = os.path.relpath(os.path.abspath(__file__), os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
header = textwrap.wrap(f"Generated by {script} from {args.database} and the reports {', '.join(args.ir + args.clock)}. "
                       "Do not edit: make floorplan-record writes it again.", 114, break_on_hyphens=False)
with open(args.output, "w") as handle:
    handle.write(".. " + "\n   ".join(header) + "\n\n" + "\n\n".join(sections) + "\n")
print(f"floorplan_record: {len(sections)} tables from {args.database} written to {args.output}")
