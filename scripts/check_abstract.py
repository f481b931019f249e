import argparse
import bisect
import os
import re
import sys

TOP = "texel_cache"
CORNERS = ["slow", "fast", "typical"]
CORNER_VOLTAGE = {"slow": 0.63, "fast": 0.77, "typical": 0.70}

# The view and the block's own timing come from one engine on the same
# database, parasitics and constraints, and their setup and hold agree to a
# hundredth of a picosecond. The margin covers the five digits that the view
# keeps and the linear interpolation of its clock-to-output tables between
# load points. A view of another corner, database or extraction is off by
# several picoseconds at many ports.
TOLERANCE_PS = 1.0

# The views follow the block within that tolerance only up to about 30 fF of
# external load, so no output may allow more than this through its
# max_capacitance, which is the pin's own capacitance plus the external load
# that it allows.
LOAD_LIMIT_FF = 30.0

# The hand-off run times the block at each output's max_capacitance load and
# keeps its slew there within the limit, so at that load the block's slew
# differs from the hand-off run's only by the five digits of the view and by
# what differs between two sessions on the same database, parasitics and
# constraints, which is a hundredth of a picosecond for setup and hold.
SLEW_TOLERANCE_PS = 0.5

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CHIP_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
EDGES = ["west", "east", "north", "south"]
ESTIMATE = "estimate, since the SRAM macros have typical views only"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL abstract: {message}")


def stop(message):
    fail(message)
    sys.exit(1)


def read_text(path, kind):
    if not os.path.isfile(path):
        stop(f"no {kind} at {path}")
    with open(path) as source:
        return source.read()


def statements(path, kind):
    """The lines of a file that hold more than a comment."""
    for index, raw in enumerate(read_text(path, kind).splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if line:
            yield f"{path}:{index}", line, raw.strip()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        stop(f"{where}: '{text}' is not a number")


# interface document

def rst_table(lines, start, where):
    """Rows of the simple table whose top border is at lines[start]."""
    border = lines[start]
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", border)]
    rows = []
    borders = 1
    index = start + 1
    while index < len(lines) and borders < 3:
        line = lines[index]
        if line.startswith("="):
            borders += 1
        elif line.strip():
            cells = []
            for i, (left, _) in enumerate(spans):
                end = spans[i + 1][0] if i + 1 < len(spans) else len(line)
                cells.append(line[left:end].strip())
            rows.append((index + 1, cells))
        index += 1
    if borders < 3:
        stop(f"{where}: the table at line {start + 1} has no closing border")
    return rows


def section_table(lines, title, where):
    for i, line in enumerate(lines[:-1]):
        if line == title and re.fullmatch(r"-+", lines[i + 1]):
            for j in range(i + 2, len(lines)):
                if lines[j].startswith("="):
                    return rst_table(lines, j, where)
                if j + 1 < len(lines) and re.fullmatch(r"-+", lines[j + 1]):
                    break
    stop(f"{where}: no table under a '{title}' heading")


def read_interface(path):
    lines = read_text(path, "interface document").splitlines()

    parameters = {}
    for line_number, cells in section_table(lines, "Parameters", path)[1:]:
        match = re.fullmatch(r"``(\w+)``", cells[0])
        if match:
            parameters[match.group(1)] = cells[1]

    rows = section_table(lines, "Ports", path)
    header = [cell.lower() for cell in rows[0][1]]
    for column in ["port", "dir", "clock", "edge", "layer"]:
        if column not in header:
            stop(f"{path}: the port table has no {column.capitalize()} column")
    columns = {name: header.index(name) for name in header}

    ports = {}
    clock_names = set()
    for line_number, cells in rows[1:]:
        if not cells[columns["port"]]:
            continue
        match = re.fullmatch(r"``(\w+)(?:\[([^:\]]+):([^\]]+)\])?``", cells[columns["port"]])
        if not match:
            stop(f"{path}:{line_number}: unparsed port '{cells[columns['port']]}'")
        name, high, low = match.groups()
        direction = cells[columns["dir"]]
        edge = cells[columns["edge"]].lower()
        layer = cells[columns["layer"]]
        if direction not in ("in", "out"):
            stop(f"{path}:{line_number}: {name} has direction '{direction}'")
        if edge not in EDGES:
            stop(f"{path}:{line_number}: {name} has edge '{cells[columns['edge']]}'")
        if layer not in SIGNAL_LAYERS:
            stop(f"{path}:{line_number}: {name} has layer '{layer}'")
        clock_names.update(re.findall(r"``(\w+)``", cells[columns["clock"]]))
        bits = [name]
        if high is not None:
            msb = bound(high, parameters, f"{path}:{line_number}")
            lsb = bound(low, parameters, f"{path}:{line_number}")
            bits = [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
        for bit in bits:
            ports[bit] = {"direction": direction, "edge": edge, "layer": layer}
    if not ports:
        stop(f"{path}: the port table is empty")
    for name, port in ports.items():
        port["clocks"] = name in clock_names
    return ports


def bound(text, parameters, where):
    expression = text
    for name, value in parameters.items():
        expression = re.sub(rf"\b{name}\b", value, expression)
    if not re.fullmatch(r"[0-9+\-* ]+", expression):
        stop(f"{where}: bus bound '{text}' does not evaluate")
    return int(eval(expression))


def read_die(path):
    text = read_text(path, "specification")
    match = re.search(r"the die at ([0-9.]+) x ([0-9.]+) um", text)
    if not match:
        stop(f"{path} states no die size")
    return match.group(1), match.group(2)


# LEF abstract

def read_lef(path):
    macros = {}
    macro = None
    pin = None
    block = None
    layer = None

    for where, line, raw in statements(path, "LEF abstract"):
        words = line.rstrip(";").split()
        keyword = words[0]

        if macro is None:
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE") and line.endswith(";"):
                continue
            if line in ("UNITS", "END UNITS", "END LIBRARY"):
                continue
            if keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "pins": {}, "obstructions": {}, "size": None,
                         "origin": ("0", "0"), "class": None}
                macros[words[1]] = macro
                continue
        elif pin is None and block is None:
            if keyword == "CLASS" and line.endswith(";"):
                macro["class"] = " ".join(words[1:])
                continue
            if keyword in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY") and line.endswith(";"):
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (words[1], words[3])
                continue
            if keyword == "ORIGIN" and len(words) == 3:
                macro["origin"] = (words[1], words[2])
                continue
            if keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                continue
            if keyword == "OBS" and len(words) == 1:
                block = "obs"
                layer = None
                continue
            if words == ["END", macro["name"]]:
                macro = None
                continue
        elif block is None:
            if keyword == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
                continue
            if keyword == "USE" and len(words) == 2:
                pin["use"] = words[1]
                continue
            if keyword == "SHAPE" or keyword.startswith("ANTENNA"):
                continue
            if keyword == "PORT" and len(words) == 1:
                block = "port"
                layer = None
                continue
            if words == ["END", pin["name"]]:
                if pin["name"] in macro["pins"]:
                    stop(f"{where}: pin {pin['name']} appears twice")
                macro["pins"][pin["name"]] = pin
                pin = None
                continue
        else:
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                if block == "obs":
                    macro["obstructions"].setdefault(layer, [])
                continue
            if keyword == "RECT" and len(words) == 5 and layer is not None:
                rect = tuple(number(word, where) for word in words[1:])
                if block == "obs":
                    macro["obstructions"][layer].append(rect)
                else:
                    pin["shapes"].append((layer, rect))
                continue
            if line == "END":
                block = None
                continue
        stop(f"{where}: unparsed line '{raw}'")

    if macro is not None or pin is not None or block is not None:
        stop(f"{path}: ends inside a statement")
    return macros


def pin_edge(rect, width, height):
    x0, y0, x1, y1 = rect
    touching = []
    if abs(x0) < 1e-6:
        touching.append("west")
    if abs(x1 - width) < 1e-6:
        touching.append("east")
    if abs(y1 - height) < 1e-6:
        touching.append("north")
    if abs(y0) < 1e-6:
        touching.append("south")
    return touching


def check_lef(path, ports, die):
    macros = read_lef(path)
    if list(macros) != [TOP]:
        stop(f"{path} holds macros {sorted(macros)}, not {TOP} alone")
    macro = macros[TOP]
    if macro["class"] != "BLOCK":
        fail(f"{path}: class {macro['class']}, not BLOCK")

    # outline
    # the specification rounds the die to its stated decimals, and the LEF
    # keeps the database's nanometres, so the two agree to half a last digit
    if macro["size"] is None:
        stop(f"{path}: no SIZE")
    width, height = (number(value, path) for value in macro["size"])
    for axis, stated, actual in (("width", die[0], width), ("height", die[1], height)):
        decimals = len(stated.split(".")[1]) if "." in stated else 0
        if abs(actual - float(stated)) > 0.5 * 10 ** -decimals + 1e-9:
            fail(f"{path}: outline {axis} {actual} um, the specification states a die of {stated} um")
    if tuple(number(value, path) for value in macro["origin"]) != (0.0, 0.0):
        fail(f"{path}: origin {' '.join(macro['origin'])}, not 0 0")

    # pins against the port table
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        fail(f"{path}: no pin {name}, which the interface lists")
    for name in sorted(set(signal) - set(ports)):
        fail(f"{path}: pin {name} is not in the interface")
    expected_direction = {"in": "INPUT", "out": "OUTPUT"}
    for name in sorted(set(ports) & set(signal)):
        pin = signal[name]
        port = ports[name]
        if pin["direction"] != expected_direction[port["direction"]]:
            fail(f"{path}: pin {name} has direction {pin['direction']}, the interface says {port['direction']}")
        if not pin["shapes"]:
            fail(f"{path}: pin {name} has no shape")
        for layer, rect in pin["shapes"]:
            if layer != port["layer"]:
                fail(f"{path}: pin {name} is on {layer}, the interface puts it on {port['layer']}")
            edges = pin_edge(rect, width, height)
            if edges != [port["edge"]]:
                found = " and ".join(edges) + " edge" if edges else "inside of the outline"
                fail(f"{path}: pin {name} is on the {found}, the interface puts it on the {port['edge']} edge")

    # layers of the chip
    for name, pin in supply.items():
        if not pin["shapes"]:
            fail(f"{path}: supply pin {name} has no shape")
    for name, pin in signal.items():
        for layer, _ in pin["shapes"]:
            if layer in CHIP_LAYERS:
                fail(f"{path}: signal pin {name} has a shape on {layer}, which belongs to the chip")
    for layer in SIGNAL_LAYERS:
        if not macro["obstructions"].get(layer):
            fail(f"{path}: no obstruction on {layer}")
    for layer in sorted(set(macro["obstructions"]) & CHIP_LAYERS):
        fail(f"{path}: obstruction on {layer}, which belongs to the chip")

    print(f"abstract: {path}: {len(signal)} signal pins and {len(supply)} supply pins "
          f"({', '.join(sorted(supply)) or 'none'}), outline {width} x {height} um")


# Liberty view

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text, path):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if rest:
                stop(f"{path}:{line}: unparsed text '{rest.splitlines()[0][:40]}'")
            break
        start = match.start(match.lastindex)
        line += text.count("\n", position, start)
        string, punctuation, word = match.group(2), match.group(3), match.group(5)
        if string is not None:
            found.append(("value", string[1:-1], line))
        elif punctuation is not None:
            found.append((punctuation, punctuation, line))
        elif word is not None:
            found.append(("value", word, line))
        line += text.count("\n", start, match.end())
        position = match.end()
    return found


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def named(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    found = tokens(read_text(path, "Liberty view"), path)
    position = 0

    def peek(offset=0):
        return found[position + offset] if position + offset < len(found) else ("end", "", found[-1][2] if found else 0)

    def parse_body(group):
        nonlocal position
        while True:
            kind, value, line = peek()
            if kind == "}":
                position += 1
                return
            if kind == "end":
                stop(f"{path}: ends inside the {group.kind} group")
            if kind != "value":
                stop(f"{path}:{line}: unparsed '{value}'")
            name = value
            position += 1
            kind, value, line = peek()
            if kind == ":":
                position += 1
                kind, value, line = peek()
                if kind != "value":
                    stop(f"{path}:{line}: no value for {name}")
                group.attributes[name] = value
                position += 1
                # the Liberty writer ends some simple attributes without a semicolon
                if peek()[0] == ";":
                    position += 1
            elif kind == "(":
                position += 1
                arguments = []
                while peek()[0] != ")":
                    kind, value, line = peek()
                    if kind == "value":
                        arguments.append(value)
                    elif kind != ",":
                        stop(f"{path}:{line}: unparsed '{value}' in {name}")
                    position += 1
                position += 1
                if peek()[0] == "{":
                    position += 1
                    child = Group(name, arguments, line)
                    group.groups.append(child)
                    parse_body(child)
                elif peek()[0] == ";":
                    position += 1
                    group.complex[name] = arguments
                else:
                    stop(f"{path}:{line}: unparsed statement {name}")
            else:
                stop(f"{path}:{line}: unparsed statement {name}")

    if peek()[1] != "library":
        stop(f"{path}: no library group")
    position += 1
    if peek()[0] != "(":
        stop(f"{path}: unparsed library header")
    position += 1
    arguments = []
    while peek()[0] == "value":
        arguments.append(peek()[1])
        position += 1
    if peek()[0] != ")" or peek(1)[0] != "{":
        stop(f"{path}: unparsed library header")
    position += 2
    library = Group("library", arguments, 1)
    parse_body(library)
    if position != len(found):
        stop(f"{path}:{peek()[2]}: text after the library group")
    return library


def values(group, where):
    if "values" not in group.complex:
        stop(f"{where}: {group.kind} has no values")
    result = []
    for item in group.complex["values"]:
        result += [number(value, where) for value in item.replace(",", " ").split()]
    return result


def interpolate(points, table, load):
    if len(points) == 1:
        return table[0]
    i = min(max(bisect.bisect_left(points, load), 1), len(points) - 1)
    x0, x1 = points[i - 1], points[i]
    return table[i - 1] + (table[i] - table[i - 1]) * (load - x0) / (x1 - x0)


def read_view(path, corner, ports):
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        stop(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
    if library.complex.get("capacitive_load_unit") != ["1", "fF"]:
        stop(f"{path}: capacitive load unit {library.complex.get('capacitive_load_unit')}, not 1 fF")
    if "estimate" not in library.attributes.get("comment", ""):
        fail(f"{path}: the comment does not mark the arcs through the typical-only macro views as estimates")
    voltage = number(library.attributes.get("nom_voltage", "nan"), path)
    if abs(voltage - CORNER_VOLTAGE[corner]) > 1e-6:
        fail(f"{path}: nominal voltage {voltage} V, the {corner} corner is at {CORNER_VOLTAGE[corner]} V")

    templates = {}
    for template in library.named("lu_table_template"):
        variable = template.attributes.get("variable_1")
        points = [number(v, path) for item in template.complex.get("index_1", []) for v in item.replace(",", " ").split()]
        templates[template.arguments[0]] = (variable, points)

    cells = library.named("cell")
    if [cell.arguments for cell in cells] != [[TOP]]:
        stop(f"{path}: cells {[cell.arguments for cell in cells]}, not {TOP} alone")
    cell = cells[0]

    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.arguments[0]] = group
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind != "pin":
                    stop(f"{path}:{member.line}: {member.kind} in bus {group.arguments[0]}")
                pins[member.arguments[0]] = member
        elif group.kind not in ("leakage_power", "pg_pin"):
            stop(f"{path}:{group.line}: unexpected {group.kind} group in the cell")

    arcs = {}
    clocks = []
    expected_direction = {"in": "input", "out": "output"}
    for name, pin in pins.items():
        direction = pin.attributes.get("direction")
        if pin.attributes.get("clock") == "true":
            clocks.append(name)
        if name not in ports:
            if pin.groups:
                fail(f"{path}: pin {name} is not in the interface and has timing")
            continue
        if direction != expected_direction[ports[name]["direction"]]:
            fail(f"{path}: pin {name} has direction {direction}, the interface says {ports[name]['direction']}")
        for timing in pin.groups:
            where = f"{path}:{timing.line}"
            if timing.kind != "timing":
                stop(f"{where}: unexpected {timing.kind} group in pin {name}")
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for transition in ("rise", "fall"):
                    for table in timing.named(f"{transition}_constraint"):
                        if table.arguments != ["scalar"]:
                            stop(f"{where}: {check} of {name} is a table, not a scalar")
                        arcs[(check, name, related, transition)] = values(table, where)[0]
            elif kind == "rising_edge":
                for transition in ("rise", "fall"):
                    for table in timing.named(f"cell_{transition}"):
                        variable, points = templates.get(table.arguments[0], (None, None))
                        if variable != "total_output_net_capacitance":
                            stop(f"{where}: cell_{transition} of {name} is not indexed by output load")
                        if "index_1" in table.complex:
                            points = [number(v, where) for item in table.complex["index_1"]
                                      for v in item.replace(",", " ").split()]
                        # A table indexed by total_output_net_capacitance is read at
                        # the external load plus the pin's own capacitance, which
                        # the view sets to the block's wire from driver to pin.
                        # The timing engine that wrote the view reads it so
                        # (report_dcalc on a one-instance netlist of the run 16
                        # view: 10.68 fF of pin and 5 fF of load at 15.68 fF).
                        pin_cap = number(pin.attributes.get("capacitance", "nan"), where)
                        arcs[("output", name, related, transition)] = (points, values(table, where), pin_cap)
            else:
                stop(f"{where}: timing type {kind} of {name} is not checked")
    return arcs, pins, clocks


# block timing from the routed database

def read_timing(path, corner):
    measured = {}
    loads = {}
    slews = {}
    ports = set()
    stated_corner = None
    slew_limit = None
    at_limit = False
    for where, line, raw in statements(path, "timing table"):
        words = line.split()
        if words[0] == "corner" and len(words) == 2:
            stated_corner = words[1]
        elif words[0] == "slew_limit" and len(words) == 2:
            slew_limit = number(words[1], where)
        elif words == ["loads", "max_capacitance"]:
            at_limit = True
        elif words[0] == "slew" and len(words) == 4 and words[2] in ("rise", "fall"):
            slews.setdefault(words[1], {})[words[2]] = number(words[3], where)
        elif words[0] == "port" and len(words) == 3 and words[2] == "input":
            ports.add(words[1])
        elif words[0] == "port" and len(words) == 4 and words[2] == "output":
            ports.add(words[1])
            loads[words[1]] = number(words[3], where)
        elif words[0] in ("setup", "hold") and len(words) == 5 and words[3] in ("rise", "fall"):
            measured[(words[0], words[1], words[2], words[3])] = number(words[4], where)
        elif words[0] == "output" and len(words) == 6 and words[3] in ("rise", "fall") and words[4] in ("max", "min"):
            measured.setdefault(("output", words[1], words[2], words[3]), {})[words[4]] = number(words[5], where)
        else:
            stop(f"{where}: unparsed line '{raw}'")
    if stated_corner != corner:
        stop(f"{path} is a table of the {stated_corner} corner, not {corner}")
    if slew_limit is None:
        stop(f"{path}: no slew_limit line")
    return {"measured": measured, "loads": loads, "ports": ports, "slews": slews,
            "slew_limit": slew_limit, "at_limit": at_limit}


# slew and load limits of the view

def pin_limit(pin, attribute, name, path):
    if attribute not in pin.attributes:
        return None
    return number(pin.attributes[attribute], f"{path}: {attribute} of {name}")


def allowed_loads(pins, ports, path):
    """The external load that each output's max_capacitance allows, None where it has none."""
    allowed = {}
    for name in sorted(ports):
        if ports[name]["direction"] != "out" or name not in pins:
            continue
        limit = pin_limit(pins[name], "max_capacitance", name, path)
        own = pin_limit(pins[name], "capacitance", name, path)
        if own is None:
            stop(f"{path}: output {name} has no capacitance")
        allowed[name] = None if limit is None else limit - own
    return allowed


def check_limits(corner, view_path, pins, ports, slew_limit):
    allowed = allowed_loads(pins, ports, view_path)
    edges = {}
    for name in sorted(set(ports) & set(pins)):
        port = ports[name]
        kind = "output" if port["direction"] == "out" else "input"
        transition = pin_limit(pins[name], "max_transition", name, view_path)
        if transition is None:
            fail(f"{view_path}: {kind} {name} has no max_transition")
        elif kind == "output" and abs(transition - slew_limit) > 0.01:
            fail(f"{view_path}: output {name} has a max_transition of {transition:.2f} ps, "
                 f"the cells' limit is {slew_limit:.2f} ps")
        elif kind == "input" and not 0 < transition <= slew_limit + 0.01:
            fail(f"{view_path}: input {name} has a max_transition of {transition:.2f} ps, "
                 f"outside 0 to the cells' limit of {slew_limit:.2f} ps")
        edge = edges.setdefault(port["edge"], {"load": None, "slew": None})
        if kind == "input" and transition is not None:
            if edge["slew"] is None or transition < edge["slew"][0]:
                edge["slew"] = (transition, name)
        if kind != "output":
            continue
        load = allowed[name]
        if load is None:
            fail(f"{view_path}: output {name} has no max_capacitance")
            continue
        if load > LOAD_LIMIT_FF + 1e-3:
            fail(f"{view_path}: output {name} allows {load:.2f} fF of external load (max_capacitance less its "
                 f"capacitance), more than {LOAD_LIMIT_FF:.0f} fF")
        elif load <= 0:
            fail(f"{view_path}: output {name} allows no external load ({load:.2f} fF)")
        if edge["load"] is None or load < edge["load"][0]:
            edge["load"] = (load, name)

    summary = []
    for edge in EDGES:
        if edge not in edges:
            continue
        load, slew = edges[edge]["load"], edges[edge]["slew"]
        load_text = f"load {load[0]:.2f} fF ({load[1]})" if load else "no output load"
        slew_text = f"slew {slew[0]:.2f} ps ({slew[1]})" if slew else "no input slew"
        summary.append(f"{edge} {load_text}, {slew_text}")
    print(f"abstract: {corner} corner, largest external load and input slew by edge: {'; '.join(summary)}")
    return allowed


def check_slews(corner, timing_path, timing, allowed, slew_limit):
    """The block's slew at each output wherever the view allows the output's load."""
    judged = []
    for name in sorted(allowed):
        load = timing["loads"].get(name)
        if load is None or allowed[name] is None:
            continue
        if timing["at_limit"] and abs(load - allowed[name]) > 1e-3:
            fail(f"{timing_path}: output {name} was timed at {load:.4f} fF, its max_capacitance allows "
                 f"{allowed[name]:.4f} fF")
            continue
        if load > allowed[name] + 1e-3:
            continue
        slews = timing["slews"].get(name, {})
        if set(slews) != {"rise", "fall"}:
            fail(f"{timing_path}: no rise and fall slew at the output {name}")
            continue
        slew = max(slews.values())
        judged.append((slew, name, load))
        if slew > slew_limit + SLEW_TOLERANCE_PS:
            fail(f"{corner} corner, output {name}: slew {slew:.2f} ps at {load:.2f} fF, within its max_capacitance, "
                 f"is over max_transition ({slew_limit:.2f} ps) by more than {SLEW_TOLERANCE_PS} ps")
    if not judged:
        if timing["at_limit"]:
            fail(f"{timing_path}: no output slew to judge at max_capacitance")
        return
    slew, name, load = max(judged)
    print(f"abstract: {corner} corner, {len(judged)} output slews within max_capacitance, the largest "
          f"{slew:.2f} ps at {name} ({load:.2f} fF), against {slew_limit:.2f} ps")


def check_corner(corner, view_path, timing_path, ports):
    arcs, pins, clocks = read_view(view_path, corner, ports)
    timing = read_timing(timing_path, corner)
    measured, loads, timed_ports = timing["measured"], timing["loads"], timing["ports"]

    for name in sorted(set(ports) - set(pins)):
        fail(f"{view_path}: no pin {name}, which the interface lists")
    interface_clocks = {name for name, port in ports.items() if port["clocks"]}
    if set(clocks) != interface_clocks:
        fail(f"{view_path}: clock pins {sorted(clocks)}, not {sorted(interface_clocks)}")
    for name in sorted(set(ports) - set(timed_ports) - set(clocks)):
        fail(f"{timing_path}: port {name} was not timed")

    compared = {"setup and hold": [], "clock-to-output": []}
    early = []
    for key in sorted(set(arcs) | set(measured)):
        kind, name, clock, transition = key
        label = f"{kind} of {name} {transition} to {clock}"
        if key not in arcs:
            fail(f"{view_path}: no {label}, which the routed database has")
            continue
        if key not in measured:
            fail(f"{view_path}: {label} is not found in the routed database")
            continue
        if kind == "output":
            points, table, pin_cap = arcs[key]
            if name not in loads:
                stop(f"{timing_path}: no load of {name}")
            if "max" not in measured[key]:
                fail(f"{timing_path}: no late arrival at {name}")
                continue
            model = interpolate(points, table, loads[name] + pin_cap)
            block = measured[key]["max"]
            compared["clock-to-output"].append((model - block, label, model, block))
            if "min" in measured[key]:
                early.append((model - measured[key]["min"], label))
        else:
            model = arcs[key]
            block = measured[key]
            compared["setup and hold"].append((model - block, label, model, block))

    # worst first, ten of each kind
    if not any(compared.values()):
        fail(f"{view_path}: no arcs to compare")
    for kind, rows in compared.items():
        if not rows:
            continue
        rows.sort(key=lambda row: -abs(row[0]))
        outside = [row for row in rows if abs(row[0]) > TOLERANCE_PS]
        difference, label, model, block = rows[0]
        print(f"abstract: {corner} corner, {len(rows)} {kind} arcs, worst {round(difference, 2) + 0.0:+.2f} ps "
              f"at {label} ({model:.2f} ps in the view, {block:.2f} ps on the routed database; {ESTIMATE})")
        for difference, label, model, block in outside[:10]:
            print(f"  {label}: {model:.2f} ps in the view, {block:.2f} ps on the routed database ({difference:+.2f} ps)")
        if outside:
            signs = {row[0] > 0 for row in outside}
            side = {frozenset([True]): "later than", frozenset([False]): "earlier than"}.get(frozenset(signs), "off")
            fail(f"{corner} corner, {len(outside)} of {len(rows)} {kind} arcs of the view are {side} the routed "
                 f"database by more than {TOLERANCE_PS} ps, the worst by {abs(outside[0][0]):.2f} ps at {outside[0][1]}")

    allowed = check_limits(corner, view_path, pins, ports, timing["slew_limit"])
    check_slews(corner, timing_path, timing, allowed, timing["slew_limit"])

    # The view has one clock-to-output arc, from the late arrival, which
    # the chip also uses for hold, so the early arrival is reported beside it.
    if early:
        gap, label = max(early)
        print(f"abstract: {corner} corner, the view is up to {gap:.2f} ps later than the block's early arrival "
              f"({label}), a margin that hold checks at the chip need")


def write_limit_loads(corner, view_path, output_path, ports):
    _, pins, _ = read_view(view_path, corner, ports)
    allowed = allowed_loads(pins, ports, view_path)
    missing = [name for name, load in allowed.items() if load is None]
    if missing:
        stop(f"{view_path}: {len(missing)} outputs have no max_capacitance, the first {missing[0]}")
    if not allowed:
        stop(f"{view_path}: no output of the interface")
    with open(output_path, "w") as table:
        for name, load in allowed.items():
            table.write(f"{name} {load:.5f}\n")
    print(f"abstract: external loads at max_capacitance of {len(allowed)} outputs written to {output_path}")
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--corner", nargs=3, action="append", default=[],
                        metavar=("NAME", "LIBERTY", "TIMING"))
    parser.add_argument("--limit-loads", nargs=3, metavar=("NAME", "LIBERTY", "OUTPUT"),
                        help="write the external load that each output's max_capacitance allows, and stop")
    args = parser.parse_args()

    ports = read_interface(args.interface)
    if args.limit_loads:
        name, view, output = args.limit_loads
        if name not in CORNERS:
            stop(f"corner '{name}' is not one of {', '.join(CORNERS)}")
        write_limit_loads(name, view, output, ports)
        return
    if not args.lef:
        parser.error("--lef is required")
    die = read_die(args.specification)
    check_lef(args.lef, ports, die)

    given = {}
    for name, view, timing in args.corner:
        if name not in CORNERS:
            stop(f"corner '{name}' is not one of {', '.join(CORNERS)}")
        given[name] = (view, timing)
    for corner in CORNERS:
        if corner not in given:
            fail(f"no {corner} corner was given")
            continue
        check_corner(corner, *given[corner], ports)

    if failures:
        print(f"FAIL abstract: {len(failures)} finding{'' if len(failures) == 1 else 's'}")
        sys.exit(1)
    print(f"PASS abstract: LEF pins, edges, layers and outline match the interface, the Liberty arcs "
          f"of {', '.join(CORNERS)} match the routed database within {TOLERANCE_PS} ps ({ESTIMATE}), and every "
          f"signal pin has its slew limit and every output its largest load")


main()
