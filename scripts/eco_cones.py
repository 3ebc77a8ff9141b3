#!/usr/bin/env python3
# Functional patch of the routed top

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# A net is taken for another by value alone only if both show at least this many ones and zeros
RARE = 32

parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["prepare", "patch"])
parser.add_argument("--routed", required=True, help="netlist of the routed top")
parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--block-lib", required=True, help="timing view of the bank, for its pin directions")
parser.add_argument("--lib", action="append", required=True, help="cell libraries")
parser.add_argument("--out", required=True, help="folder of the results")
parser.add_argument("--points", help="points that differ, one a line")
parser.add_argument("--drive", help="nets of the routed design to drive from nets of the patched one, a pair a line")
parser.add_argument("--witness", help="start point values that tell the designs apart, one JSON object a line")
parser.add_argument("--seed", default="eco")
args = parser.parse_args()


def say(text):
    print(f"eco_cones: {text}", flush=True)


def fail(text):
    print(f"eco_cones: FAIL: {text}", flush=True)
    sys.exit(1)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def verilog_name(token):
    return token + " " if token.startswith("\\") else token


# Read the logic function of every output pin of the cell libraries
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, cell in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[cell.end():end]
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                found = re.match(r'[^}]*?function\s*:\s*"([^"]*)"', body[pin.end():pin.end() + 600], re.S)
                if found:
                    pins[pin.group(1)] = found.group(1)
            functions[cell.group(1)] = pins
    return functions


def compile_function(expression):
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b1\b", "MASK", code)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", code)) - {"MASK"})
    return names, eval(f"lambda {', '.join(names)}: ({code}) & MASK", {"MASK": MASK})


# Read the bank's output pins from its timing view
def read_block_outputs(path):
    with open(path) as channel:
        text = channel.read()
    return {pin.group(1) for pin in re.finditer(r'pin\s*\(\s*"([^"]+)"\s*\)\s*\{\s*direction\s*:\s*output', text)}


class Netlist:
    """A flat gate-level netlist, its drivers and loads, and the values of its nets"""

    def __init__(self, label, path, functions, block_outputs):
        self.label = label
        self.functions = functions
        self.block_outputs = block_outputs
        self.compiled = {}
        with open(path) as channel:
            text = channel.read()
        header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
        self.top = header.group(1)
        first_cell = re.search(r"^\s*[A-Za-z]\w*\s+(\\\S+|[\w$]+)\s*\(", text[header.end():], re.M)
        declarations = text[header.end():header.end() + first_cell.start()]
        body = text[header.end() + first_cell.start():text.rindex("endmodule")]
        self.header = text[:header.end()]
        self.declarations = declarations
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", declarations, re.M):
            for name in [item.strip() for item in names.split(",")]:
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.cells = {}
        for match in re.finditer(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
            master, token, connections = match.groups()
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections, re.S):
                if not value:
                    continue
                if value.startswith("{"):
                    parts = [part.strip() for part in value[1:-1].split(",")]
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = part
                else:
                    pins[pin] = value.strip()
            self.cells[plain(token)] = [master, pins, token]
        self.index()

    def kind(self, master):
        if re.match(r"^(SDFH|DFFHQN)", master):
            return "register"
        if master.startswith("ICG"):
            return "gate"
        if master == "tsb_bank":
            return "block"
        if self.functions.get(master):
            return "logic"
        return "physical"

    def outputs_of(self, master, pins):
        kind = self.kind(master)
        if kind == "register":
            return [pin for pin in pins if pin in ("QN", "Q")]
        if kind == "gate":
            return [pin for pin in pins if pin == "GCLK"]
        if kind == "block":
            return [pin for pin in pins if pin in self.block_outputs]
        if kind == "logic":
            return [pin for pin in pins if pin in self.functions[master]]
        return []

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins, _) in self.cells.items():
            outputs = self.outputs_of(master, pins)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
        self.by_plain = {plain(net): net for net in list(self.driver) + list(self.loads)}

    # Start point of a net: an input port, a register, a clock gate or a bank output
    def start_key(self, net):
        name, pin = self.driver.get(net, (None, None))
        if name is None:
            return f"undriven:{net}"
        if name == "":
            return f"port:{pin}"
        kind = self.kind(self.cells[name][0])
        if kind in ("register", "gate"):
            return f"{kind}:{name}"
        if kind == "block":
            return f"block:{name}/{pin}"
        return None

    def function(self, master, pin):
        if (master, pin) not in self.compiled:
            self.compiled[(master, pin)] = compile_function(self.functions[master][pin])
        return self.compiled[(master, pin)]

    def simulate(self, starts):
        values = {}
        for net in list(self.driver):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                key = self.start_key(current)
                if key is not None:
                    values[current] = starts(key)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                master, pins, _ = self.cells[name]
                names, function = self.function(master, pin)
                missing = [pins[i] for i in names if i in pins and pins[i] not in values]
                if missing:
                    if len(stack) > len(self.driver):
                        fail(f"{self.label}: a loop through {current}")
                    stack.extend(missing)
                    continue
                values[current] = function(*[values.get(pins.get(i), 0) for i in names])
                stack.pop()
        return values

    # Compare points: register inputs, clock gate enables, bank inputs and output ports
    def points(self):
        found = {}
        for name, (master, pins, _) in self.cells.items():
            kind = self.kind(master)
            if kind == "register" and "D" in pins:
                found[f"register:{name}"] = pins["D"]
            elif kind == "gate" and "ENA" in pins:
                found[f"gate:{name}"] = pins["ENA"]
            elif kind == "block":
                for pin, net in pins.items():
                    if pin not in self.block_outputs and pin != "clk" and not pin.startswith(("scan_in", "scan_en")):
                        found[f"block:{name}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                found[f"port:{port}"] = port
        return found

    # Write the netlist without physical-only cells and with the scan outputs as wires, so
    # that the proof compares it with a netlist whose chains are not stitched
    def write(self, path):
        declarations = re.sub(r"^(\s*)output(\s*(\[\d+:\d+\])?\s*scan_out\s*;)", r"\1wire\2", self.declarations, flags=re.M)
        header = re.sub(r",\s*scan_out\b", "", self.header)
        opened = []
        lines = []
        for name, (master, pins, token) in self.cells.items():
            if self.kind(master) == "physical":
                continue
            buses = defaultdict(dict)
            single = []
            for pin, net in pins.items():
                bit = re.match(r"^(\w+)\[(\d+)\]$", pin)
                if bit:
                    buses[bit.group(1)][int(bit.group(2))] = net
                else:
                    single.append(f".{pin}({verilog_name(net)})")
            for bus, bits in buses.items():
                parts = []
                for index in range(max(bits), -1, -1):
                    if index not in bits:
                        opened.append(f"eco_open_{len(opened) + 1}")
                        bits[index] = opened[-1]
                    parts.append(verilog_name(bits[index]))
                single.append(f".{bus}({{{', '.join(parts)}}})")
            lines.append(f"  {master} {verilog_name(token)} ({', '.join(single)});\n")
        added = sorted({net for _, pins, _ in self.cells.values() for net in pins.values() if net.startswith("eco_net_")})
        with open(path, "w") as channel:
            channel.write(header + declarations)
            for net in added + opened:
                channel.write(f"  wire {net};\n")
            channel.writelines(lines)
            channel.write("endmodule\n")


def ones(value):
    return bin(value).count("1")


def safe(value):
    count = ones(value)
    return min(count, WIDTH - count) >= RARE


say("reading the libraries and the bank view")
functions = read_functions(args.lib)
block_outputs = read_block_outputs(args.block_lib)
say(f"{len(functions)} cells, {len(block_outputs)} bank outputs")
say(f"reading {args.routed}")
old = Netlist("routed", args.routed, functions, block_outputs)
say(f"reading {args.new}")
new = Netlist("patched", args.new, functions, block_outputs)
for design in (old, new):
    unknown = sorted({master for master, _, _ in design.cells.values() if design.kind(master) == "physical"
                      and not re.match(r"^(FILLER|TAPCELL|DECAP)", master)})
    if unknown:
        fail(f"{design.label}: cells without a function: {' '.join(unknown[:10])}")

# Keep the register set: a register added or removed would need a place, a clock and a chain
registers = [{name for name, (master, _, _) in design.cells.items() if design.kind(master) == "register"}
             for design in (old, new)]
added = sorted(registers[1] - registers[0])
removed = sorted(registers[0] - registers[1])
say(f"registers: {len(registers[0])} routed, {len(registers[1])} patched")
if added or removed:
    fail(f"the patch adds {len(added)} registers ({' '.join(added[:5])}) and removes {len(removed)} "
         f"({' '.join(removed[:5])}), and this stage keeps the register set")

if args.step == "prepare":
    old.write(f"{args.out}/routed.v")
    new.write(f"{args.out}/patched.v")
    say(f"netlists for the proof written to {args.out}")
    sys.exit(0)

old_points = old.points()
new_points = new.points()
if set(old_points) != set(new_points):
    fail(f"compare points differ between the netlists: {' '.join(sorted(set(old_points) ^ set(new_points))[:8])}")
blocks = {name for name, (master, _, _) in new.cells.items() if master == "tsb_bank"}


def point_key(text):
    if text.endswith(":data"):
        return "register:" + text[:-5]
    if text.endswith(":input"):
        return "gate:" + text[:-6]
    head = text.split(".", 1)[0]
    if head in blocks and "." in text:
        return f"block:{head}/{text.split('.', 1)[1]}"
    return "port:" + text


def start_key(text):
    if text.endswith(":q"):
        return "register:" + text[:-2]
    head = text.split(".", 1)[0]
    if head in blocks and "." in text:
        return f"block:{head}/{text.split('.', 1)[1]}"
    return "port:" + text


listed = set()
if args.points:
    with open(args.points) as channel:
        listed = {point_key(line.strip()) for line in channel if line.strip()}
strays = sorted(listed - set(new_points))
if strays:
    fail(f"listed points that are no compare point: {' '.join(strays[:8])}")

# Start point values: random, but the first patterns take the witnesses of the proof
witnesses = []
if args.witness:
    with open(args.witness) as channel:
        witnesses = [json.loads(line) for line in channel if line.strip()]
forced = defaultdict(list)
for bit, witness in enumerate(witnesses[:WIDTH // 2]):
    for name, value in witness.items():
        forced[start_key(name)].append((bit, int(value)))


def starts(key):
    if key == "port:scan_en" or key.startswith("undriven:"):
        return 0
    value = random.Random(f"{args.seed}:{key}").getrandbits(WIDTH)
    for bit, level in forced.get(key, ()):
        value = value | (1 << bit) if level else value & ~(1 << bit)
    return value


say(f"simulating both designs with {WIDTH} patterns, {len(witnesses)} of them from witnesses")
new_values = new.simulate(starts)
old_values = old.simulate(starts)
seen = {key for key, net in new_points.items() if new_values[net] != old_values[old_points[key]]}
say(f"{len(listed)} points listed: {len(seen & listed)} differ in simulation, {len(listed - seen)} only in the proof; "
    f"{len(seen - listed)} more differ in simulation")
changed = listed | seen


# Start point of a net of the routed design, through buffers
def origin(net):
    for _ in range(64):
        name, pin = old.driver.get(net, (None, None))
        if not name or not re.match(r"^(BUF|HB)", old.cells[name][0]):
            return net
        net = old.cells[name][1].get("A")
    return net


# Net of the routed design for each start point: a port's buffered net, or the start
# point's own net
start_nets = {}
for net in list(old.driver):
    key = old.start_key(origin(net))
    if key is None or key.startswith(("gate:", "undriven:")):
        continue
    buffered = net != origin(net)
    if key.startswith("port:"):
        if key not in start_nets or buffered and start_nets[key] == origin(net):
            start_nets[key] = net
    elif not buffered:
        start_nets[key] = net


# Nets by value, preferring a net driven by logic over a buffered copy or a port
def rank(net):
    name, _ = old.driver.get(net, (None, None))
    if not name:
        return 3
    return 1 if re.match(r"^(BUF|HB)", old.cells[name][0]) else 0


def refresh():
    global old_values, old_points, by_value
    old.index()
    old_values = old.simulate(starts)
    old_points = old.points()
    by_value = {}
    for net, value in old_values.items():
        key = old.start_key(net)
        if key is not None and not key.startswith(("register:", "block:")):
            continue
        if value not in by_value or rank(net) < rank(by_value[value]):
            by_value[value] = net


by_value = {}
refresh()

created = {}
moves = []


# Net of the routed design that carries a net of the patched design, building the gates
# that have no twin there
def carry(net):
    value = new_values[net]
    key = new.start_key(net)
    if key is not None:
        if key not in start_nets:
            fail(f"no start point {key} in the routed design")
        return start_nets[key]
    if safe(value) and value in by_value:
        return by_value[value]
    name, pin = new.driver[net]
    master, pins, _ = new.cells[name]
    inputs = {input_pin: carry(pins[input_pin]) for input_pin in new.function(master, pin)[0] if input_pin in pins}
    cell = f"eco_cell_{len(created) + 1}"
    output = f"eco_net_{len(created) + 1}"
    connections = dict(inputs)
    connections[pin] = output
    created[cell] = (master, connections, name)
    old.cells[cell] = [master, dict(connections), cell]
    old.driver[output] = (cell, pin)
    for input_pin, input_net in inputs.items():
        old.loads[input_net].append((cell, input_pin))
    old_values[output] = value
    by_value.setdefault(value, output)
    return output


def move(cell, pin, net):
    if cell not in old.cells:
        fail(f"no cell {cell} to move")
    moves.append((cell, pin, net))
    old.cells[cell][1][pin] = net


# Values of the routed design with some nets forced, evaluating only what they reach
def propagate(forced):
    reached = set(forced)
    stack = list(forced)
    while stack:
        net = stack.pop()
        for cell, pin in old.loads.get(net, ()):
            master, pins, _ = old.cells[cell]
            if old.kind(master) == "logic":
                for output in old.outputs_of(master, pins):
                    if pins[output] not in reached:
                        reached.add(pins[output])
                        stack.append(pins[output])
    trial = dict(forced)
    for net in reached:
        pending = [net]
        while pending:
            current = pending[-1]
            if current in trial:
                pending.pop()
                continue
            name, pin = old.driver[current]
            master, pins, _ = old.cells[name]
            names, function = old.function(master, pin)
            missing = [pins[i] for i in names if pins.get(i) in reached and pins[i] not in trial]
            if missing:
                pending.extend(missing)
                continue
            trial[current] = function(*[trial[pins[i]] if pins.get(i) in trial else old_values.get(pins.get(i), 0)
                                        for i in names])
            pending.pop()
    return trial


# Drive the nets that the proof names from their new functions, moving every load that
# they had before, where that mends points in simulation and breaks none
driven = 0
if args.drive:
    with open(args.drive) as channel:
        pairs = [line.split() for line in channel if line.strip()]
    for routed_name, new_name in pairs:
        routed_net = old.by_plain.get(routed_name)
        new_net = new.by_plain.get(new_name)
        if routed_net is None or new_net is None:
            say(f"skipping {routed_name} from {new_name}, which one of the netlists lacks")
            continue
        trial = propagate({routed_net: new_values[new_net]})
        touched = {key for key, net in old_points.items() if net in trial}
        fixed = {key for key in touched if new_values[new_points[key]] == trial[old_points[key]]
                 and new_values[new_points[key]] != old_values[old_points[key]]}
        broken = {key for key in touched if new_values[new_points[key]] != trial[old_points[key]]
                  and new_values[new_points[key]] == old_values[old_points[key]]}
        if not fixed or broken:
            say(f"leaving {routed_name}: driven from {new_name} it mends {len(fixed)} points and breaks {len(broken)}")
            continue
        loads = list(old.loads.get(routed_net, ()))
        source = carry(new_net)
        if source == routed_net:
            continue
        for cell, pin in loads:
            move(cell, pin, source)
        refresh()
        driven += 1
        say(f"{routed_name} takes its {len(loads)} loads to the function of {new_name}, mending {len(fixed)} points")


# Rebuild the cone of every point still wrong, and of each point that the proof names
# where simulation cannot tell
wrong = {key for key in new_points if new_values[new_points[key]] != old_values[old_points[key]]}
wrong |= listed - seen
say(f"{len(wrong)} points to rebuild after {driven} nets were driven anew")
for key in sorted(wrong):
    if key.startswith("port:"):
        fail(f"output {key[5:]} changes, which this stage does not rewire")
    source = carry(new_points[key])
    if key.startswith("block:"):
        cell, pin = key[6:].split("/", 1)
    else:
        cell, pin = key.split(":", 1)[1], ("D" if key.startswith("register:") else "ENA")
    if old.cells[cell][1].get(pin) != source:
        move(cell, pin, source)
refresh()

# Check every point in simulation; the proof follows
left = sorted(key for key in new_points if new_values[new_points[key]] != old_values[old_points[key]])
if left:
    fail(f"{len(left)} points still differ in simulation after the patch: {' '.join(left[:8])}")
say(f"all {len(new_points)} points agree in simulation")

# Write the patch, in names of the routed database
with open(f"{args.out}/patch.txt", "w") as channel:
    for cell, (master, connections, source) in created.items():
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
        channel.write(f"cell {cell} {master} {{{pins}}}\n")
    for cell, pin, net in moves:
        channel.write(f"move {{{old.cells[cell][2]}}} {pin} {{{net}}}\n")
old.write(f"{args.out}/patched_routed.v")
say(f"{len(created)} cells to add and {len(moves)} pins to move, in {args.out}/patch.txt")
