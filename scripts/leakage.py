"""Leakage of the standard cells of a netlist, by threshold flavour and unit.

Reads a gate-level netlist (the flow's 6_final.v) and the kit's Liberty at one
corner, and sums each cell's leakage. A cell's leakage is the mean of its
leakage_power values over the states that its 'when' conditions name, that
is, every input state taken as equally likely; a cell with a single value
takes that value. Macros, taps and fill are left out and counted apart.

Each cell is given the unit of the nearest register that it feeds (its
name's first part, such as u_tag_lookup), found by walking back from every
register's inputs; a cell that feeds no register takes the unit of the
macro or output it feeds, else 'top'.

--before NETLIST compares two netlists of one layout: it gives the leakage
of both, counts the cells whose master changed, by flavour pair and unit,
and fails if an instance was added or removed or changed to a master of
another function or size, or changed its connections. --at-most F then
fails unless the leakage after is at most F times the leakage before.

Prints a table (reStructuredText) and, with --json, writes the figures.
Any line of the netlist or the Liberty that it can't read fails the script.
"""
import argparse
import glob
import gzip
import json
import os
import re
import sys
from collections import defaultdict

FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
FLAVOUR_FILE = {"SLVT": "SLVT", "LVT": "LVT", "RVT": "RVT"}
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
MACROS = {"fakeram_256x128", "fakeram_32x46", "fakeregfile_128x64"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"FAIL leakage: {message}")
    sys.exit(1)


def flavour_of(master):
    for suffix, flavour in FLAVOURS.items():
        if master.endswith(suffix):
            return flavour, master[: -len(suffix)]
    return None, master


# Liberty
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    unit = None
    cell = None
    depth = 0
    cell_depth = None
    group = None
    group_depth = None
    pin = None
    value = None
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = re.match(r'leakage_power_unit\s*:\s*"?1(pW|nW|uW)"?\s*;', text)
            if match:
                unit = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6}[match.group(1)]
            match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text)
            if match and cell is None:
                cell = {"name": match.group(1), "leakage": [], "outputs": set(), "inputs": set()}
                cell_depth = depth
            elif cell is not None and group is None:
                match = re.match(r"leakage_power\s*\(\s*\)\s*\{", text)
                if match:
                    group = "leakage"
                    group_depth = depth
                    value = None
                match = re.match(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text)
                if match:
                    group = "pin"
                    group_depth = depth
                    pin = match.group(1)
            elif group == "leakage":
                match = re.match(r"value\s*:\s*\"?([-0-9.eE+]+)\"?\s*;", text)
                if match:
                    value = float(match.group(1))
            elif group == "pin" and depth == group_depth + 1:
                match = re.match(r"direction\s*:\s*\"?(input|output|inout|internal)\"?\s*;", text)
                if match:
                    kind = "outputs" if match.group(1) in ("output", "inout") else "inputs"
                    if match.group(1) != "internal":
                        cell[kind].add(pin)
            depth += text.count("{") - text.count("}")
            if group is not None and depth <= group_depth:
                if group == "leakage":
                    if value is None:
                        fail(f"{path}:{number}: leakage_power of {cell['name']} has no value")
                    cell["leakage"].append(value)
                group = None
            if cell is not None and depth <= cell_depth:
                if not cell["leakage"]:
                    fail(f"{path}: cell {cell['name']} has no leakage_power")
                if unit is None:
                    fail(f"{path}: no leakage_power_unit before cell {cell['name']}")
                cells[cell["name"]] = {
                    "leakage_w": sum(cell["leakage"]) / len(cell["leakage"]) * unit,
                    "outputs": cell["outputs"],
                    "inputs": cell["inputs"],
                }
                cell = None
    if depth != 0:
        fail(f"{path}: unbalanced braces")


def liberty_files(lib_dir, corner):
    files = []
    for flavour in FLAVOUR_FILE.values():
        for group in GROUPS:
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*")))
            found = [name for name in found if "FAKE" not in name]
            if len(found) != 1:
                fail(f"expected one {group} {flavour} {corner} Liberty file in {lib_dir}, found {len(found)}")
            files.append(found[0])
    return files


# netlist
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
DECLARATION = re.compile(r"^\s*(module|endmodule|input|output|inout|wire|assign|//|$)")


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), from a flat netlist whose
    instances may run over several lines."""
    instances = {}
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not statement:
                if re.match(r"^\s*(endmodule\b|//|$)", line):
                    continue
                if DECLARATION.match(line):
                    while not line.rstrip().endswith(";"):
                        line = next(handle, None)
                        if line is None:
                            fail(f"{path}: declaration without an end")
                    continue
                if not INSTANCE.match(line):
                    fail(f"{path}:{number}: unread line: {line.strip()[:80]}")
            statement += line
            if statement.rstrip().endswith(";"):
                match = INSTANCE.match(statement)
                master, name = match.group(1), match.group(2).strip().lstrip("\\")
                pins = {}
                for pin, net in CONNECTION.findall(statement):
                    if net:
                        pins[pin] = net.strip().lstrip("\\")
                if name in instances:
                    fail(f"{path}: instance {name} twice")
                instances[name] = (master, pins)
                statement = ""
    if statement:
        fail(f"{path}: instance without an end")
    return instances


def unit_of_name(name):
    head = re.split(r"[.\[$]", name, 1)[0]
    return head if head.startswith("u_") else "top"


def assign_units(instances, cells):
    """The unit of the nearest register (or macro, or output) each cell feeds."""
    driver = {}
    for name, (master, pins) in instances.items():
        info = cells.get(master)
        if info is None:
            continue
        for pin, net in pins.items():
            if pin in info["outputs"]:
                driver[net] = name
    units = {}
    frontier = []
    for name, (master, pins) in instances.items():
        info = cells.get(master)
        sequential = master in MACROS or (info is not None and master.startswith(("SDF", "DFF", "DHL", "DLL", "ICG")))
        if sequential:
            units[name] = unit_of_name(name) if master not in MACROS else unit_of_name(name)
            frontier.append(name)
    # walk back, level by level, so that a cell takes the nearest register's unit
    while frontier:
        following = []
        for name in frontier:
            master, pins = instances[name]
            info = cells.get(master)
            for pin, net in pins.items():
                if info is not None and pin in info["outputs"]:
                    continue
                source = driver.get(net)
                if source is not None and source not in units:
                    units[source] = units[name]
                    following.append(source)
        frontier = following
    return units


def summarize(instances, units, cells):
    by_flavour = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0])
    other = defaultdict(int)
    for name, (master, pins) in instances.items():
        if master in MACROS:
            other["macro"] += 1
            continue
        if PHYSICAL.match(master):
            other["physical"] += 1
            continue
        info = cells.get(master)
        flavour, _ = flavour_of(master)
        if info is None or flavour is None:
            fail(f"no Liberty cell for {master} ({name})")
        by_flavour[flavour][0] += 1
        by_flavour[flavour][1] += info["leakage_w"]
        unit = units.get(name, "top")
        by_unit[unit][0] += 1
        by_unit[unit][1] += info["leakage_w"]
    total = sum(power for _, power in by_flavour.values())
    return {
        "cells": sum(number for number, _ in by_flavour.values()),
        "leakage_mw": total * 1e3,
        "by_flavour": {flavour: {"cells": number, "leakage_mw": power * 1e3}
                       for flavour, (number, power) in sorted(by_flavour.items())},
        "by_unit": {unit: {"cells": number, "leakage_mw": power * 1e3}
                    for unit, (number, power) in sorted(by_unit.items())},
        "left_out": dict(other),
    }


def print_summary(title, figures):
    total = figures["leakage_mw"]
    print(title)
    print()
    print("======== ======== ============ =======")
    print("Flavour  Cells    Leakage (mW) Share")
    print("======== ======== ============ =======")
    for flavour in ["SLVT", "LVT", "RVT"]:
        item = figures["by_flavour"].get(flavour, {"cells": 0, "leakage_mw": 0.0})
        share = 100 * item["leakage_mw"] / total if total else 0.0
        print(f"{flavour:<8} {item['cells']:<8} {item['leakage_mw']:<12.4f} {share:.1f}%")
    print(f"{'total':<8} {figures['cells']:<8} {total:<12.4f} 100.0%")
    print("======== ======== ============ =======")
    print()
    print("====================== ======== ============")
    print("Unit                   Cells    Leakage (mW)")
    print("====================== ======== ============")
    for unit, item in figures["by_unit"].items():
        print(f"{unit:<22} {item['cells']:<8} {item['leakage_mw']:.4f}")
    print("====================== ======== ============")
    print(f"left out: {figures['left_out']}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--before", help="netlist of the same layout before a threshold exchange")
    parser.add_argument("--at-most", type=float, help="largest allowed ratio of leakage after to before")
    parser.add_argument("--json", help="figures to this file")
    args = parser.parse_args()

    for path in [args.netlist] + ([args.before] if args.before else []):
        if not os.path.exists(path):
            fail(f"no netlist at {path}")
    cells = {}
    for path in liberty_files(args.lib_dir, args.corner):
        read_liberty(path, cells)

    figures = {"corner": args.corner, "netlist": args.netlist}
    instances = read_netlist(args.netlist)
    units = assign_units(instances, cells)
    figures.update(summarize(instances, units, cells))
    print_summary(f"Standard-cell leakage at {args.corner} of {args.netlist} (each input state equally likely)",
                  figures)

    if args.at_most is not None and not args.before:
        fail("--at-most needs --before")
    if args.before:
        before = read_netlist(args.before)
        figures["before"] = summarize(before, assign_units(before, cells), cells)
        print_summary(f"Standard-cell leakage at {args.corner} of {args.before}, before", figures["before"])
        if set(before) != set(instances):
            added = len(set(instances) - set(before))
            removed = len(set(before) - set(instances))
            fail(f"instances differ from {args.before}: {added} added, {removed} removed")
        changes = defaultdict(int)
        changes_by_unit = defaultdict(int)
        for name, (master, pins) in instances.items():
            old_master, old_pins = before[name]
            if old_master == master:
                continue
            old_flavour, old_base = flavour_of(old_master)
            new_flavour, new_base = flavour_of(master)
            if old_flavour is None or new_flavour is None or old_base != new_base:
                fail(f"{name} changed from {old_master} to {master}, not a threshold exchange")
            if old_pins != pins:
                fail(f"{name} changed its connections")
            changes[f"{old_flavour} to {new_flavour}"] += 1
            changes_by_unit[units.get(name, "top")] += 1
        figures["exchanged"] = dict(changes)
        figures["exchanged_by_unit"] = dict(changes_by_unit)
        print()
        print(f"exchanged against {args.before}: {sum(changes.values())} cells")
        for pair, number in sorted(changes.items()):
            print(f"  {pair}: {number}")
        for unit, number in sorted(changes_by_unit.items()):
            print(f"  {unit}: {number}")
        ratio = figures["leakage_mw"] / figures["before"]["leakage_mw"]
        figures["ratio"] = ratio
        print(f"leakage at {args.corner}: {figures['before']['leakage_mw']:.4f} mW before, "
              f"{figures['leakage_mw']:.4f} mW after, {100 * (1 - ratio):.1f}% less")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1, sort_keys=True)
    if args.at_most is not None:
        if figures["ratio"] > args.at_most:
            fail(f"leakage at {args.corner} is {figures['ratio']:.4f} of the leakage before, "
                 f"more than {args.at_most}")
        print(f"PASS leakage: {figures['ratio']:.4f} of the leakage before, at most {args.at_most}")


if __name__ == "__main__":
    main()
