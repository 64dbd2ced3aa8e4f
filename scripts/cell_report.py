# Threshold-voltage mix and utilization of a stage database, run by openroad -python
import argparse
import sys

import odb

parser = argparse.ArgumentParser(description="Count cells by threshold voltage and report utilization.")
parser.add_argument("database", help="stage database (.odb)")
parser.add_argument("--slvt-limit", type=float, default=25.0, help="largest SLVT share of the cells, percent")
args = parser.parse_args()

db = odb.read_db(odb.dbDatabase.create(), args.database)
if db is None or db.getChip() is None:
    sys.exit(f"cell_report: cannot read {args.database}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Cells by flavour
# ASAP7 names end in _R, _L and _SL. Taps, decap and spare cells count in the area but not in the mix, fill in
# neither.
counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
physical = 0
spares = 0
spare_area = 0.0
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
        continue
    name = master.getName()
    if name.startswith("FILLER"):
        continue
    cell_area += area
    if name.startswith(("TAPCELL", "DECAP")):
        physical += 1
        continue
    if inst.getName().startswith("spare_"):
        spares += 1
        spare_area += area
        continue
    if name.endswith("_SL"):
        counts["SLVT"] += 1
    elif name.endswith("_L"):
        counts["LVT"] += 1
    elif name.endswith("_R"):
        counts["RVT"] += 1
    else:
        sys.exit(f"cell_report: no threshold voltage in the name of {name}")

cells = sum(counts.values())
if cells == 0:
    sys.exit("cell_report: no standard cells")
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
utilization = 100 * (cell_area + macro_area) / core_area
slvt_share = 100 * counts["SLVT"] / cells

print(f"cell_report: {cells} cells, LVT {counts['LVT']}, RVT {counts['RVT']}, SLVT {counts['SLVT']} "
      f"({slvt_share:.1f}% SLVT, limit {args.slvt_limit:.0f}%), {spares} spare cells ({spare_area:.1f} um2) and "
      f"{physical} taps and decap")
print(f"cell_report: standard cells {cell_area:.1f} um2 and macros {macro_area:.1f} um2 in a core of "
      f"{core_area:.1f} um2, utilization {utilization:.1f}%")
if slvt_share > args.slvt_limit:
    sys.exit(f"cell_report: FAIL, SLVT share {slvt_share:.1f}% over {args.slvt_limit:.0f}%")
print("cell_report: PASS")
