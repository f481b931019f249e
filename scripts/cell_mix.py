import argparse
import os
import re
import sys

from openroad import Design, Tech

HOLD_SHARE_LIMIT = 0.10
SLVT_SHARE_LIMIT = 0.25
MACROS = ["fakeram_256x128", "fakeram_32x46", "fakeregfile_128x64"]

# OpenROAD's hold repair names every buffer it inserts hold<N>, and a later
# resize keeps the name, so the name finds the cell whatever its master became
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
PHYSICAL_NAME = re.compile(r"^(FILLER|DECAP|TAPCELL)")

parser = argparse.ArgumentParser()
parser.add_argument("database", help="routed database (.odb) or placed DEF")
args = parser.parse_args()


# openroad -python reports sys.exit as an error with exit code 1, so the
# script flushes its output and leaves through os._exit instead
def finish(code):
    sys.stdout.flush()
    os._exit(code)


def fail(message):
    print(f"FAIL cell_mix: {message}")
    finish(1)


# database
if not os.path.exists(args.database):
    fail(f"no database at {args.database}")
tech = Tech()
if args.database.endswith(".def"):
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    tech.readLef(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
    for vt in ["R", "L", "SL"]:
        tech.readLef(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    for macro in MACROS:
        tech.readLef(os.path.join(lef_dir, f"{macro}.lef"))
design = Design(tech)
if args.database.endswith(".def"):
    design.readDef(args.database)
else:
    design.readDb(args.database)
block = design.getBlock()
if block is None:
    fail(f"{args.database} holds no design")
microns = block.getDbUnitsPerMicron()

# cell classes
cell_area = 0.0
cell_count = 0
hold_area = 0.0
hold_count = 0
slvt_count = 0
tap_area = 0.0
macro_area = 0.0
macro_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / microns**2
    kind = master.getType()
    name = master.getName()
    if master.isBlock():
        macro_area += area
        macro_count += 1
    elif kind == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        tap_area += area
    elif master.isFiller() or master.isEndCap() or PHYSICAL_NAME.match(name):
        continue
    else:
        cell_area += area
        cell_count += 1
        if HOLD_NAME.search(inst.getName()):
            hold_area += area
            hold_count += 1
        if name.endswith("_SL"):
            slvt_count += 1

core = block.getCoreArea()
core_area = core.dx() * core.dy() / microns**2
if cell_count == 0:
    fail(f"{args.database} has no standard cells")
if core_area == 0:
    fail(f"{args.database} has no core area (no rows)")

failures = 0

# hold buffers
hold_share = hold_area / cell_area
print(f"hold buffers: {hold_count} cells, {hold_area:.1f} um2 of {cell_area:.1f} um2 standard-cell area")
if hold_share < HOLD_SHARE_LIMIT:
    print(f"PASS hold_buffer_area: {100 * hold_share:.2f}% (limit under {100 * HOLD_SHARE_LIMIT:.0f}%)")
else:
    print(f"FAIL hold_buffer_area: {100 * hold_share:.2f}% (limit under {100 * HOLD_SHARE_LIMIT:.0f}%)")
    failures += 1

# threshold voltage
slvt_share = slvt_count / cell_count
print(f"slvt cells: {slvt_count} of {cell_count} standard cells")
if slvt_share <= SLVT_SHARE_LIMIT:
    print(f"PASS slvt_cells: {100 * slvt_share:.2f}% (limit {100 * SLVT_SHARE_LIMIT:.0f}%)")
else:
    print(f"FAIL slvt_cells: {100 * slvt_share:.2f}% (limit {100 * SLVT_SHARE_LIMIT:.0f}%)")
    failures += 1

# utilization
# counted as OpenROAD counts it: taps are cells, fill and decap are not
utilization = (cell_area + tap_area + macro_area) / core_area
print(
    f"utilization: {100 * utilization:.1f}% (standard cells {cell_area:.1f} um2, taps {tap_area:.1f} um2, "
    f"{macro_count} macros {macro_area:.1f} um2, core {core_area:.1f} um2)"
)

finish(1 if failures else 0)
