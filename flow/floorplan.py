"""Outline, pins and macros of texel_cache, with the outline fixed at RTL freeze.

    openroad -python -exit flow/floorplan.py 1_synth.odb OUTPUT_DIR
"""

import fnmatch
import math
import os
import re
import sys

import odb

HALO = 1.0
DIE_MARGIN = 2.16

# macro corners sit on the placement site in x and, in y, on the common
# grid of the rows (0.27 um) and the M4 tracks (0.048 um) that the macro pins use
X_GRID = 0.054
Y_GRID = 2.16

# The outline was sized for 52% starting utilization at an aspect ratio of 1.6
# and fixed at RTL freeze, so a later netlist keeps it.
CORE_WIDTH = 5023 * X_GRID
CORE_HEIGHT = 79 * Y_GRID

NORTH_STRIP = 6.48
WALK_SHARE = 0.12
QUEUE_EAST_SHARE = 0.75
# a channel between two macros must hold a whole VDD and VSS pair of the M5
# straps (5.4 um pitch), or its row rails float
TAG_CHANNEL = 8.64
QUEUE_CHANNEL = 8.64
MIN_DATA_CHANNEL = 12.0

# pins sit on the tracks of M4 (west and east) and M5 (north and south)
PIN_PITCH = 0.048
PIN_OFFSET = 0.012
PIN_MIN_TRACKS = 2
PIN_DEPTH = 0.192
PIN_WIDTH = 0.024

DATA_RAM = "fakeram_256x128"
TAG_RAM = "fakeram_32x46"
QUEUE_RAM = "fakeregfile_128x64"


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def microns(block, dbu):
    return dbu / block.getDbUnitsPerMicron()


def read_exclusions(path):
    patterns = []
    with open(path) as listing:
        for line in listing:
            line = line.strip()
            if line and not line.startswith("#"):
                patterns.append(line.split()[0])
    return patterns


def scan_master(master_name, masters):
    """The SDFH twin of a DFFHQN flop, which the scan step will swap in."""
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master_name)
    if not match:
        return None
    return masters.get(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")


def cell_areas(block, exclusions):
    masters = {}
    for library in block.getDb().getLibs():
        for master in library.getMasters():
            masters[master.getName()] = master

    def area(master):
        return microns(block, master.getWidth()) * microns(block, master.getHeight())

    standard = 0.0
    macro = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro += area(master)
            continue
        # the floorplan removes the buffers of synthesis before it is measured
        if master.getName().startswith("BUF"):
            continue
        twin = scan_master(master.getName(), masters)
        name = inst.getName()
        if twin and not any(fnmatch.fnmatchcase(name, p) for p in exclusions):
            master = twin
        standard += area(master)
    return standard, macro


def find_macros(block, master_name, pattern, count):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != master_name:
            continue
        match = re.search(pattern, inst.getName().replace("\\", ""))
        if not match:
            sys.exit(f"floorplan.py: {inst.getName()} has no index in {pattern}")
        key = tuple(int(group) for group in match.groups())
        found[key] = inst
    if len(found) != count:
        sys.exit(f"floorplan.py: found {len(found)} {master_name}, expected {count}")
    return found


def master_size(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()), microns(block, master.getHeight())


def spread(names, low, high):
    """Evenly spaced track positions for names between low and high."""
    first = math.ceil((low - PIN_OFFSET) / PIN_PITCH)
    last = math.floor((high - PIN_OFFSET) / PIN_PITCH)
    tracks = last - first + 1
    if len(names) * PIN_MIN_TRACKS > tracks:
        sys.exit(f"floorplan.py: {len(names)} pins do not fit between {low:.2f} and {high:.2f}")
    step = tracks / len(names)
    positions = []
    for i, name in enumerate(names):
        track = first + int((i + 0.5) * step)
        positions.append((name, PIN_OFFSET + track * PIN_PITCH))
    return positions


def port_names(block, prefixes):
    names = [bterm.getName() for bterm in block.getBTerms()]
    chosen = []
    for prefix in prefixes:
        group = [n for n in names if n == prefix or n.startswith(prefix + "[")]
        group.sort(key=lambda n: int(re.search(r"\[(\d+)\]", n).group(1)) if "[" in n else -1)
        chosen += group
    return chosen


def main():
    synth_odb, out_dir = sys.argv[1], sys.argv[2]
    exclusions = read_exclusions(os.environ.get("SCAN_EXCLUDE", "flow/nonscan.txt"))

    db = odb.dbDatabase.create()
    odb.read_db(db, synth_odb)
    block = db.getChip().getBlock()

    # outline
    standard, macro = cell_areas(block, exclusions)
    width = CORE_WIDTH
    height = CORE_HEIGHT
    core_x = DIE_MARGIN
    core_y = DIE_MARGIN
    die_width = width + 2 * DIE_MARGIN
    die_height = height + 2 * DIE_MARGIN

    data = find_macros(block, DATA_RAM, r"u_data_array\.g_bank\[(\d+)\]", 8)
    tags = find_macros(block, TAG_RAM, r"u_tag_lookup\.g_bank\[(\d+)\]\.g_pair\[(\d+)\]", 8)
    queues = find_macros(block, QUEUE_RAM, r"u_probe_queue\.g_lane\[(\d+)\]", 4)
    data_width, data_height = master_size(block, data[(0,)])
    tag_width, tag_height = master_size(block, tags[(0, 0)])
    queue_width, queue_height = master_size(block, queues[(0,)])

    placements = []

    # data row under the north strip, mirrored pairs facing a shared channel.
    # The last bank is flush with the east edge of the core.
    walk_east = snap_down(WALK_SHARE * width, X_GRID)
    row_span = width - walk_east - HALO
    data_channel = snap_down((row_span - 8 * data_width - 3 * 2 * HALO) / 4, X_GRID)
    if data_channel < MIN_DATA_CHANNEL:
        sys.exit(f"floorplan.py: data channels of {data_channel:.2f} um are too narrow")
    data_y = snap_down(height - NORTH_STRIP - data_height, Y_GRID)
    x = width - data_width
    for bank in range(7, -1, -1):
        if bank % 2:
            placements.append((data[(bank,)], x, data_y, "R0"))
            x = snap_down(x - data_channel - data_width, X_GRID)
        else:
            placements.append((data[(bank,)], x, data_y, "MY"))
            x = snap_down(x - 2 * HALO - data_width, X_GRID)
    data_west = x + data_width + 2 * HALO

    # tag cluster beside the walk, two pairs high and four banks wide, centred in
    # the band below the data row. Banks 0 and 1, and banks 2 and 3, face a channel.
    tag_pitch = snap_up(tag_height + 2 * HALO, Y_GRID)
    tag_y = snap_down((data_y - HALO - 2 * tag_pitch) / 2, Y_GRID)
    x = snap_up(walk_east + HALO, X_GRID)
    for bank in range(4):
        orientation = "MY" if bank % 2 == 0 else "R0"
        for pair in range(2):
            placements.append((tags[(bank, pair)], x, tag_y + pair * tag_pitch, orientation))
        step = tag_width + (TAG_CHANNEL if bank % 2 == 0 else 2 * HALO)
        x = snap_up(x + step, X_GRID)

    # probe queue in the south, two mirrored pairs, west of the crossbar
    pair_width = 2 * queue_width + QUEUE_CHANNEL
    x = snap_down(QUEUE_EAST_SHARE * width - 2 * pair_width - 2 * HALO, X_GRID)
    for lane in range(4):
        orientation = "MY" if lane % 2 == 0 else "R0"
        placements.append((queues[(lane,)], x, 0.0, orientation))
        step = queue_width + (QUEUE_CHANNEL if lane % 2 == 0 else 2 * HALO)
        x = snap_up(x + step, X_GRID)

    boxes = []
    for inst, x, y, _ in placements:
        w, h = master_size(block, inst)
        if x < 0 or y < 0 or x + w > width + 1e-6 or y + h > height + 1e-6:
            sys.exit(f"floorplan.py: {inst.getName()} falls outside the core")
        for other, ox, oy, ow, oh in boxes:
            if x < ox + ow + 2 * HALO and ox < x + w + 2 * HALO and y < oy + oh + 2 * HALO and oy < y + h + 2 * HALO:
                sys.exit(f"floorplan.py: the halos of {inst.getName()} and {other.getName()} overlap")
        boxes.append((inst, x, y, w, h))

    with open(os.path.join(out_dir, "outline.tcl"), "w") as out:
        out.write("# generated by flow/floorplan.py\n")
        out.write(f"# {standard:.1f} um2 of standard cells with scan flops, {macro:.1f} um2 of macros\n")
        out.write(f"set ::env(DIE_AREA) {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        out.write(f"set ::env(CORE_AREA) {{{core_x:.3f} {core_y:.3f} "
                  f"{core_x + width:.3f} {core_y + height:.3f}}}\n")

    with open(os.path.join(out_dir, "macros.tcl"), "w") as out:
        out.write("# generated by flow/floorplan.py\n")
        for inst, x, y, orientation in placements:
            out.write(f"place_macro -macro_name {{{inst.getName()}}} "
                      f"-location {{{core_x + x:.3f} {core_y + y:.3f}}} -orientation {orientation} -exact\n")

    # pins
    row_bottom = core_y + data_y - HALO
    middle = die_width / 2
    sides = []
    sides.append(("west", spread(port_names(block, ["req_valid", "req_ready", "req_data"]),
                                 core_y, core_y + height)))
    sides.append(("east", spread(port_names(block, ["tex_ready", "tex_valid", "tex_last", "tex_lanes",
                                                    "tex_weight", "tex_data"]),
                                 core_y, row_bottom)))
    sides.append(("north", spread(port_names(block, ["l2_req_valid", "l2_req_ready", "l2_req_id",
                                                     "l2_req_line"]),
                                  core_x, core_x + walk_east)))
    sides.append(("north", spread(port_names(block, ["l2_fill_valid", "l2_fill_ready", "l2_fill_id",
                                                     "l2_fill_data"]),
                                  core_x + data_west, core_x + width)))
    sides.append(("south", spread(port_names(block, ["reg_req", "reg_ack", "reg_write", "reg_addr",
                                                     "reg_wdata", "reg_rdata"]),
                                  core_x + 0.05 * width, core_x + 0.40 * width)))
    sides.append(("south", spread(port_names(block, ["reg_clk", "reg_rst_n"]),
                                  middle - 0.08 * width, middle - 0.02 * width)))
    sides.append(("south", [("clk", PIN_OFFSET + round((middle - PIN_OFFSET) / PIN_PITCH) * PIN_PITCH)]))
    sides.append(("south", spread(port_names(block, ["rst_n", "test_mode", "scan_en"]),
                                  middle + 0.02 * width, middle + 0.08 * width)))
    sides.append(("south", spread(port_names(block, ["scan_in", "scan_out"]),
                                  core_x + 0.62 * width, core_x + 0.95 * width)))

    placed = {name for _, pins in sides for name, _ in pins}
    missing = sorted({b.getName() for b in block.getBTerms()} - placed)
    if missing:
        sys.exit(f"floorplan.py: no side for ports {', '.join(missing)}")

    with open(os.path.join(out_dir, "pins.tcl"), "w") as out:
        out.write("# generated by flow/floorplan.py\n")
        for side, pins in sides:
            for name, position in pins:
                if side == "west":
                    location, size, layer = (PIN_DEPTH / 2, position), (PIN_DEPTH, PIN_WIDTH), "M4"
                elif side == "east":
                    location, size, layer = (die_width - PIN_DEPTH / 2, position), (PIN_DEPTH, PIN_WIDTH), "M4"
                elif side == "north":
                    location, size, layer = (position, die_height - PIN_DEPTH / 2), (PIN_WIDTH, PIN_DEPTH), "M5"
                else:
                    location, size, layer = (position, PIN_DEPTH / 2), (PIN_WIDTH, PIN_DEPTH), "M5"
                out.write(f"place_pin -pin_name {{{name}}} -layer {layer} "
                          f"-location {{{location[0]:.3f} {location[1]:.3f}}} "
                          f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}}\n")

    print(f"floorplan.py: core {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um, "
          f"standard cells {standard:.1f} um2, macros {macro:.1f} um2, "
          f"utilization {100 * (standard + macro) / (width * height):.1f}%, data channels {data_channel:.2f} um")


main()
