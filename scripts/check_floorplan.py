"""Floorplan and scan targets of the placed texel_cache and of the flow settings.

    openroad -python -exit scripts/check_floorplan.py --placed PLACED.odb
        [--floorplan FLOORPLAN.odb] [--config flow/config.mk]

A DEF is read with the kit's LEFs. An item that cannot run fails.
"""

import argparse
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.05
HALO = 1.0
MACROS = {"fakeram_256x128": 8, "fakeram_32x46": 8, "fakeregfile_128x64": 4}
ORIENTATIONS = {"R0", "MY"}
ROUTING_LAYERS = ("M2", "M7")
FORBIDDEN_LAYERS = {"M8", "M9", "Pad"}
SUPPLY_PIN_LAYER = "M7"
CHAINS = 16
CHAIN_SPREAD = 10
M4_PITCH = 0.048
M4_OFFSET = 0.012
PIN_SIDES = [("req_", "west"), ("tex_", "east"), ("l2_", "north")]

KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef"] + [name + ".lef" for name in MACROS]

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}")


def load(path):
    """The placed design in the tool's own database, where its Tcl commands can reach it."""
    tech = Tech()
    design = Design(tech)
    design.tech = tech
    if path.endswith(".def"):
        lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        for name in KIT_LEFS:
            design.evalTclString(f"read_lef {os.path.join(lef_dir, name)}")
        design.evalTclString(f"read_def {path}")
    else:
        design.readDb(path)
    if design.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return design


def load_other(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        raise RuntimeError(f"{path} holds no design")
    return db.getChip().getBlock()


def read_settings(path, settings=None):
    """The exported settings of a flow makefile and of the files it includes."""
    settings = {} if settings is None else settings
    project = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
            match = re.match(r"\s*include\s+(\S+)", line)
            if match:
                read_settings(match.group(1).replace("$(PROJECT_DIR)", project), settings)
    return settings


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def utilization(block):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight()
    return used / (core.dx() * core.dy())


def check_settings(settings):
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report("routing_layers", layers == ROUTING_LAYERS, f"{layers[0]} to {layers[1]}")
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    rows = (settings.get("MACRO_ROWS_HALO_X"), settings.get("MACRO_ROWS_HALO_Y"))
    report("halo_settings", halo == ["1", "1"] and rows == ("1", "1"),
           f"MACRO_PLACE_HALO {' '.join(halo)}, MACRO_ROWS_HALO {rows[0]} {rows[1]}")


def check_outline(block, floorplan):
    core = box_um(block, block.getCoreArea())
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report("aspect_ratio", abs(aspect - ASPECT_RATIO) <= ASPECT_TOLERANCE,
           f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, ratio {aspect:.3f}")
    source = floorplan if floorplan is not None else block
    value = utilization(source)
    report("utilization", abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{100 * value:.1f}% at {'floorplan' if floorplan is not None else 'placement'}")


def check_macros(block):
    core = box_um(block, block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    report("macro_count", counts == MACROS, ", ".join(f"{n} {c}" for n, c in sorted(counts.items())))

    wrong = [f"{i.getName()} {i.getOrient()}" for i in macros if i.getOrient() not in ORIENTATIONS]
    report("macro_orientation", not wrong, "; ".join(wrong) if wrong else "R0 (N) and MY (FN) only")

    unfixed = [i.getName() for i in macros if i.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report("macro_fixed", not unfixed, ", ".join(unfixed) if unfixed else "every macro is fixed")

    boxes = [(i, box_um(block, i.getBBox())) for i in macros]
    outside = [i.getName() for i, b in boxes
               if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6 or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6]
    report("macro_inside_core", not outside, ", ".join(outside) if outside else "every macro lies in the core")

    crowded = []
    for n, (a, ab) in enumerate(boxes):
        for b, bb in boxes[n + 1:]:
            if ab[0] < bb[2] + 2 * HALO - 1e-6 and bb[0] < ab[2] + 2 * HALO - 1e-6 and \
                    ab[1] < bb[3] + 2 * HALO - 1e-6 and bb[1] < ab[3] + 2 * HALO - 1e-6:
                crowded.append(f"{a.getName()} and {b.getName()}")
    report("macro_halo_spacing", not crowded, "; ".join(crowded[:5]) if crowded else f"{2 * HALO:.0f} um between macros")

    slivers = []
    for inst, b in boxes:
        gaps = (b[0] - core[0], b[1] - core[1], core[2] - b[2], core[3] - b[3])
        if any(1e-6 < gap < 2 * HALO for gap in gaps):
            slivers.append(inst.getName())
    report("macro_flush", not slivers, ", ".join(slivers) if slivers else "no sliver between a macro and the core edge")

    off_track = []
    for inst in macros:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = iterm.getBBox()
            centre = um(block, (box.yMin() + box.yMax()) / 2)
            track = (centre - M4_OFFSET) / M4_PITCH
            if abs(track - round(track)) > 1e-3:
                off_track.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report("macro_pins_on_tracks", not off_track,
           f"{len(off_track)} pins off the M4 tracks, first {off_track[0]}" if off_track else "every M4 pin on a track")

    encroached = []
    for row in block.getRows():
        rb = box_um(block, row.getBBox())
        for inst, b in boxes:
            if rb[0] < b[2] + HALO - 1e-6 and b[0] - HALO + 1e-6 < rb[2] and \
                    rb[1] < b[3] + HALO - 1e-6 and b[1] - HALO + 1e-6 < rb[3]:
                encroached.append(f"{row.getName()} at {inst.getName()}")
    report("macro_halo_rows", not encroached,
           f"{len(encroached)} rows inside a halo, first {encroached[0]}" if encroached else "no row inside a 1 um halo")


def side_of(block, bterm):
    die = box_um(block, block.getDieArea())
    sides = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            b = box_um(block, box)
            if b[0] <= die[0] + 1e-6:
                sides.add("west")
            if b[2] >= die[2] - 1e-6:
                sides.add("east")
            if b[1] <= die[1] + 1e-6:
                sides.add("south")
            if b[3] >= die[3] - 1e-6:
                sides.add("north")
    return sides, die


def check_pins(block):
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not bterm.getBPins():
            unplaced.append(name)
            continue
        expected = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), "south")
        sides, die = side_of(block, bterm)
        if sides != {expected}:
            wrong.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'}")
    report("pins_placed", not unplaced, ", ".join(unplaced[:5]) if unplaced else "every signal pin is placed")
    report("pin_sides", not wrong, "; ".join(wrong[:5]) if wrong else "req_ west, tex_ east, l2_ north, the rest south")

    clock = block.findBTerm("clk")
    if clock is None or not clock.getBPins():
        report("clock_pin", False, "clk is missing")
        return
    die = box_um(block, block.getDieArea())
    pin = box_um(block, clock.getBPins()[0].getBoxes()[0])
    offset = (pin[0] + pin[2]) / 2 - (die[0] + die[2]) / 2
    report("clock_pin", abs(offset) <= 0.5 and pin[1] <= die[1] + 1e-6,
           f"clk {offset:+.3f} um from the middle of the south edge")


def check_layers(block):
    used = set()
    supply_pins = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    used.add(shape.getTechLayer().getName())
                    continue
                via = shape.getTechVia() or shape.getBlockVia()
                used.update({via.getBottomLayer().getName(), via.getTopLayer().getName()})
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None:
                    used.add(layer.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                used.add(layer.getName())
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_pins.add(layer.getName())
    forbidden = sorted(used & FORBIDDEN_LAYERS)
    report("layers", not forbidden, f"shapes on {', '.join(forbidden)}" if forbidden else "nothing above M7")
    report("supply_pins", supply_pins == {SUPPLY_PIN_LAYER}, f"supply pins on {', '.join(sorted(supply_pins)) or 'no layer'}")


def check_grid(design):
    for name in ("VDD", "VSS"):
        failed = design.evalTclString(f"catch {{check_power_grid -floorplanning -net {name}}}")
        report(f"grid_{name}", failed == "0",
               "every shape is connected" if failed == "0" else "check_power_grid found unconnected shapes")


def check_supplies(block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report("supply_connections", not loose,
           f"{len(loose)} supply pins unconnected, first {loose[0]}" if loose else "every supply pin is on VDD or VSS")


def check_scan(block, exclusions):
    def listed(inst):
        return any(fnmatch.fnmatchcase(inst.getName(), p) for p in exclusions)

    def driving_flop(net):
        while net is not None:
            drivers = [it.getInst() for it in net.getITerms() if it.isOutputSignal()]
            if not drivers:
                return None
            master = drivers[0].getMaster().getName()
            if master.startswith("DFF"):
                return drivers[0]
            if not re.match(r"(INV|BUF)x", master):
                return None
            net = drivers[0].findITerm("A").getNet()
        return None

    def second_stage(inst):
        source = driving_flop(inst.findITerm("D").getNet())
        if source is None or not listed(source):
            return False
        earlier = driving_flop(source.findITerm("D").getNet())
        return earlier is None or not listed(earlier)

    plain = [i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("DFFHQN")
             and not listed(i) and not second_stage(i)]
    report("scan_swapped", not plain,
           f"{len(plain)} plain flops outside the list, first {plain[0]}" if plain else "only synchronizer flops stay plain")

    flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")}
    lengths = []
    seen = set()
    problems = []
    for chain in range(CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if start is None or end is None or start.getNet() is None:
            problems.append(f"chain {chain} has no ports")
            continue
        net = start.getNet()
        length = 0
        last = {end.getNet().getName()} if end.getNet() is not None else set()
        for it in end.getNet().getITerms() if end.getNet() is not None else []:
            if it.isOutputSignal() and it.getInst().getMaster().getName().startswith("BUF"):
                if it.getInst().findITerm("A").getNet() is not None:
                    last.add(it.getInst().findITerm("A").getNet().getName())
        while True:
            if net.getName() in last:
                break
            sinks = [it for it in net.getITerms() if it.isInputSignal()]
            if len(sinks) == 1 and sinks[0].getInst().getMaster().getName().startswith("BUF"):
                net = sinks[0].getInst().findITerm("Y").getNet()
                if net is None:
                    problems.append(f"chain {chain} ends at {sinks[0].getInst().getName()} without an output")
                    break
                continue
            following = [it for it in net.getITerms() if it.getMTerm().getName() == "SI"]
            if len(following) != 1:
                problems.append(f"chain {chain} breaks after {length} flops")
                break
            inst = following[0].getInst()
            if inst.getName() in seen:
                problems.append(f"chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
            if net is None:
                problems.append(f"chain {chain} ends at {inst.getName()} without an output")
                break
        lengths.append(length)
    missing = len(flops - seen)
    if missing:
        problems.append(f"{missing} scan flops in no chain")
    report("scan_chains", not problems, "; ".join(problems[:4]) if problems else f"{CHAINS} chains hold {len(seen)} flops")
    spread = max(lengths) - min(lengths) if lengths else None
    report("scan_balance", spread is not None and spread <= CHAIN_SPREAD and min(lengths) > 0,
           f"lengths {min(lengths)} to {max(lengths)}" if lengths else "no chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--nonscan", default="flow/nonscan.txt")
    args = parser.parse_args()

    steps = []
    try:
        settings = read_settings(args.config)
        steps.append(("settings", lambda: check_settings(settings)))
        design = load(args.placed)
        block = design.getBlock()
        floorplan = load_other(args.floorplan) if args.floorplan else None
        with open(args.nonscan) as listing:
            exclusions = [line.split()[0] for line in listing if line.strip() and not line.startswith("#")]
    except (OSError, RuntimeError) as error:
        report("inputs", False, str(error))
        block = None

    if block is not None:
        steps += [("outline", lambda: check_outline(block, floorplan)),
                  ("macros", lambda: check_macros(block)),
                  ("pins", lambda: check_pins(block)),
                  ("layers", lambda: check_layers(block)),
                  ("supplies", lambda: check_supplies(block)),
                  ("grid", lambda: check_grid(design)),
                  ("scan", lambda: check_scan(block, exclusions))]
    for name, step in steps:
        try:
            step()
        except Exception as error:
            report(name, False, f"could not run: {error}")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


main()
