import argparse
import glob
import math
import os
import random
import re
import subprocess
import sys
import time

FLOP_DELAY_NS = 0.05
MINIMUM_WINDOW = 64
EXTRA_CLOCKS = 256
FLAVORS = ["L", "SL", "SRAM"]

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="texel_cache")
parser.add_argument("--chains", type=int, default=16)
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
parser.add_argument("--kit", default=os.path.join(flow_home, "platforms/asap7/verilog"))
parser.add_argument("--model", action="append", default=[], help="project model of a macro")
parser.add_argument("--work", default="build/own_checks/scan_shift")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and simulation together")
args = parser.parse_args()

bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
started = time.monotonic()


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def remaining():
    left = args.timeout - (time.monotonic() - started)
    if left <= 0:
        fail(f"time-out after {args.timeout} s")
    return left


def read(path):
    if not os.path.isfile(path):
        fail(f"no file at {path}")
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# netlist
netlist_text = read(args.netlist)
os.makedirs(os.path.join(args.work, "models"), exist_ok=True)

module = re.search(rf"^\s*module\s+{re.escape(args.top)}\b(.*?)^\s*endmodule\b", netlist_text, re.M | re.S)
if module is None:
    fail(f"no module {args.top} in {args.netlist}")
body = module.group(1)

ports = {}
declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", re.M)
for direction, msb, lsb, name in declaration.findall(body):
    width = abs(int(msb) - int(lsb)) + 1 if msb else 1
    ports[name] = (direction, width)
for name, width in [("scan_in", args.chains), ("scan_out", args.chains)]:
    if name not in ports:
        fail(f"{args.top} has no port {name}")
    if ports[name][1] != width:
        fail(f"{args.top} has {ports[name][1]} chains on {name}, {args.chains} expected")
for name in ["clk", "reg_clk", "rst_n", "reg_rst_n", "test_mode", "scan_en"]:
    if name not in ports:
        fail(f"{args.top} has no port {name}")

# instances and their pin nets
identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
instance_pattern = re.compile(rf"^\s*({identifier})\s+({identifier})\s*\((.*?)\)\s*;", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
masters = {}
pins = {}
sinks = {}
for cell, name, connections in instance_pattern.findall(body):
    if cell in keywords:
        continue
    masters[name] = cell
    pins[name] = {}
    for pin, net in pin_pattern.findall(connections):
        if net:
            pins[name][pin] = net
            sinks.setdefault(net, []).append((name, pin))
assigns = {}
for target, source in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", body, re.M):
    assigns.setdefault(source, []).append(target)
if not masters:
    fail(f"no instances in {args.top}")

# nets named like an instance, which Verilog forbids
wires = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+|[\w$]+)\s*;", body, re.M))
clashes = sorted((wires | set(ports)) & set(masters))
if clashes:
    fail(f"{len(clashes)} nets share their name with an instance, for example {', '.join(clashes[:3])}")

scan_flops = sorted(name for name, cell in masters.items() if cell.startswith("SDFH"))
other_flops = [name for name, cell in masters.items() if re.match(r"(DFF|SDFL|DHL|DLL)", cell)]
if not scan_flops:
    fail(f"no SDFH scan flops in {args.top}")


# scan inputs and scan_out ports reached from a net through buffers and inverters
def reach(start):
    found = []
    pending = [(start, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            found.append(("port", int(port.group(1)), parity))
        for target in assigns.get(net, []):
            pending.append((target, parity))
        for name, pin in sinks.get(net, []):
            cell = masters[name]
            if cell.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, parity))
            elif re.match(r"(BUF|HB|INV)", cell) and pin == "A" and "Y" in pins[name]:
                pending.append((pins[name]["Y"], parity ^ cell.startswith("INV")))
    return found


# chain connectivity in the netlist
wiring = []
traced = {}
on_chain = set()
for chain in range(args.chains):
    net = f"scan_in[{chain}]"
    where = net
    length = 0
    parity = 0
    while True:
        found = reach(net)
        if not found:
            wiring.append(f"chain {chain} in the netlist ends at {where} without reaching scan_out[{chain}]")
            break
        if len(found) > 1:
            wiring.append(f"chain {chain} in the netlist forks after {where} into {len(found)} scan inputs")
            break
        kind, target, step = found[0]
        parity ^= step
        if kind == "port":
            if target == chain:
                traced[chain] = (length, parity)
            else:
                wiring.append(f"chain {chain} in the netlist leads from {where} to scan_out[{target}]")
            break
        if target in on_chain:
            wiring.append(f"chain {chain} in the netlist reaches {target} a second time")
            break
        on_chain.add(target)
        length += 1
        parity ^= 1
        where = target
        net = pins[target].get("QN", "")
missing = len(scan_flops) - len(on_chain)
if missing:
    wiring.append(f"{missing} of {len(scan_flops)} scan flops are on no chain in the netlist")

# models
# every flop output is delayed by 50 ps, because the clock tree cells have zero
# delay and a flop behind more clock buffers than its neighbour in the chain
# would otherwise capture the neighbour's new value in the same edge
models = []
stdcells = sorted(glob.glob(os.path.join(args.kit, "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")))
stdcells.append(os.path.join(args.kit, "stdcell", "empty.v"))
for path in stdcells:
    text = read(path)
    if "_SEQ_" in path:
        text, count = re.subn(r"\bbuf \((QN?), ", rf"buf #({FLOP_DELAY_NS}) (\1, ", text)
        if count == 0:
            fail(f"no flop output buffer in {path}")
    for flavor in ["R"] + FLAVORS:
        copy = os.path.join(args.work, "models", f"{flavor}_{os.path.basename(path)}")
        write(copy, re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
        models.append(copy)

# Icarus rejects the specify blocks of the kit's RAM models, and their warning
# on an unknown address would print every clock until the chains fill
project_models = {}
for path in args.model:
    for name in re.findall(r"^\s*module\s+(\w+)", read(path), re.M):
        project_models[name] = path
macros = sorted({cell for cell in masters.values() if "_ASAP7_75t_" not in cell})
for macro in macros:
    if macro in project_models:
        models.append(project_models[macro])
        continue
    text = read(os.path.join(args.kit, f"{macro}.v"))
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
    text = re.sub(r"^\s*\$display\(.*?\);", "", text, flags=re.M)
    copy = os.path.join(args.work, "models", f"{macro}.v")
    write(copy, text)
    models.append(copy)

# instance and patterns
driven = ["clk", "reg_clk", "rst_n", "reg_rst_n", "test_mode", "scan_en", "scan_in", "scan_out"]
connections = [f"    .{name} ({name})" for name in driven]
for name, (direction, width) in sorted(ports.items()):
    if direction == "input" and name not in driven:
        connections.append(f"    .{name} ({width}'d0)")
write(os.path.join(args.work, "scan_shift_dut.svh"), f"  {args.top} dut (\n" + ",\n".join(connections) + "\n  );\n")

cycles = math.ceil(len(scan_flops) / args.chains) + EXTRA_CLOCKS
patterns = []
for chain in range(args.chains):
    generator = random.Random(chain + 1)
    patterns.append("".join(str(generator.getrandbits(1)) for _ in range(cycles)))
words = ["".join(patterns[chain][cycle] for chain in reversed(range(args.chains))) for cycle in range(cycles)]
write(os.path.join(args.work, "patterns.mem"), "\n".join(words) + "\n")

# compile and shift
program = os.path.join(args.work, "scan_shift.vvp")
compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", program, "-I", args.work,
                   f"-Pscan_shift_tb.CHAINS={args.chains}", f"-Pscan_shift_tb.CYCLES={cycles}",
                   bench, args.netlist] + models
simulate_command = ["vvp", "-n", os.path.abspath(program)]
steps = [("compile", compile_command, "compile.log"), ("simulation", simulate_command, "simulation.log")]
for step, command, log in steps:
    log = os.path.join(args.work, log)
    if os.path.exists(os.path.join(args.work, "samples.txt")):
        os.remove(os.path.join(args.work, "samples.txt"))
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=remaining(),
                                    cwd=args.work if step == "simulation" else None)
    except subprocess.TimeoutExpired:
        fail(f"{step} time-out after {args.timeout} s, see {log}")
    except FileNotFoundError:
        fail(f"no {command[0]} for the {step}")
    if result.returncode != 0:
        print(read(log)[-3000:])
        fail(f"{step} error {result.returncode}, see {log}")

lines = read(os.path.join(args.work, "samples.txt")).split()
if len(lines) != cycles + 1 or any(len(line) != args.chains for line in lines):
    fail(f"samples.txt holds {len(lines)} samples, {cycles + 1} expected")
outputs = ["".join(line[args.chains - 1 - chain] for line in lines) for chain in range(args.chains)]


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


# delay and polarity at which a pattern comes out
def match(output, pattern):
    for delay in range(1, len(output) - MINIMUM_WINDOW + 1):
        window = output[delay:]
        expected = pattern[:len(window)]
        if window == expected:
            return delay, 0
        if window == invert(expected):
            return delay, 1
    return None


# chains in simulation
problems = []
measured = {}
for chain in range(args.chains):
    output = outputs[chain]
    found = match(output, patterns[chain])
    if found:
        measured[chain] = found
        if chain in traced and traced[chain] != found:
            shown = f"{found[0]} flops {'inverted' if found[1] else 'direct'}"
            connected = f"{traced[chain][0]} {'inverted' if traced[chain][1] else 'direct'}"
            problems.append(f"chain {chain} shifts through {shown}, but the netlist connects {connected}")
        continue
    others = [other for other in range(args.chains) if other != chain and match(output, patterns[other])]
    known = [index for index, bit in enumerate(output) if bit in "01"]
    if others:
        problems.append(f"chain {chain} does not return its pattern, "
                        f"scan_out[{chain}] carries the pattern of chain {others[0]}")
    elif not known:
        problems.append(f"chain {chain} does not return its pattern, "
                        f"scan_out[{chain}] stays unknown for {cycles} clocks")
    elif any(bit not in "01" for bit in output[known[0]:]):
        unknown = next(index for index in range(known[0], len(output)) if output[index] not in "01")
        problems.append(f"chain {chain} does not return its pattern, scan_out[{chain}] is unknown at clock {unknown} "
                        f"after the chain filled at clock {known[0]}")
    else:
        problems.append(f"chain {chain} does not return its pattern "
                        f"with any delay up to {cycles - MINIMUM_WINDOW} clocks")

# report
print(f"scan shift of {args.netlist}: {len(scan_flops)} scan flops, {len(other_flops)} other flops, "
      f"{cycles} clocks, {time.monotonic() - started:.0f} s")
print()
print(f"{'chain':>5}  {'netlist':>7}  {'simulated':>9}  {'polarity':>8}  result")
for chain in range(args.chains):
    netlist_length = str(traced[chain][0]) if chain in traced else "-"
    length, polarity = "-", "-"
    if chain in measured:
        length, polarity = str(measured[chain][0]), "inverted" if measured[chain][1] else "direct"
    result = "pass" if chain in traced and traced[chain] == measured.get(chain) else "fail"
    print(f"{chain:>5}  {netlist_length:>7}  {length:>9}  {polarity:>8}  {result}")
print()
for problem in problems + wiring:
    print(f"FAIL scan_shift: {problem}")
if problems or wiring:
    sys.exit(1)
lengths = sorted(length for length, _ in measured.values())
span = f"{lengths[0]}" if lengths[0] == lengths[-1] else f"{lengths[0]} to {lengths[-1]}"
print(f"PASS scan_shift: {args.chains} chains of {span} flops shift with the polarity of their stages")
