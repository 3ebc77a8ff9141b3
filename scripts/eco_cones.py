#!/usr/bin/env python3
# Functional patch of the routed top

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1
sys.setrecursionlimit(100000)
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
parser.add_argument("--strict", help="points whose cones are copied gate by gate, one a line")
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
        for net in self.loads:
            if net not in values:
                values[net] = starts(f"undriven:{net}")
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

# Compare the register sets. Layout takes an added register with its own scan flop, clock
# and chain link; a removed one would need the reverse, which this stage does not do.
registers = [{name for name, (master, _, _) in design.cells.items() if design.kind(master) == "register"}
             for design in (old, new)]
added = sorted(registers[1] - registers[0])
removed = sorted(registers[0] - registers[1])
say(f"registers: {len(registers[0])} routed, {len(registers[1])} patched, {len(added)} added, {len(removed)} removed")
if removed:
    fail(f"the patch removes {len(removed)} registers ({' '.join(removed[:5])}), and this stage only adds them")


# Clock of a register in the patched netlist: a clock port, or the clock gate that drives it
def clock_root(net):
    name, pin = new.driver.get(net, (None, None))
    if name == "":
        return f"port:{pin}"
    if name and new.kind(new.cells[name][0]) == "gate":
        return f"gate:{name}"
    fail(f"register clock {net} comes from neither a clock port nor a clock gate")


# Add each new register to the routed netlist with an open data input, which the cone
# rebuild below drives. Its clock in the netlist is the port or the gate's output.
added_clocks = {}
for index, name in enumerate(added, 1):
    master, pins, token = new.cells[name]
    if set(pins) != {"CLK", "D", "QN"}:
        fail(f"added register {name} has pins {' '.join(sorted(pins))}, not CLK, D and QN")
    root = clock_root(pins["CLK"])
    if root.startswith("port:"):
        clock_net = root[5:]
    else:
        clock_net = old.cells.get(root[5:], [None, {}])[1].get("GCLK")
        if clock_net is None:
            fail(f"no clock gate {root[5:]} in the routed design for {name}")
    added_clocks[name] = root
    old.cells[name] = [master, {"CLK": clock_net, "D": f"eco_net_data_{index}", "QN": f"eco_net_register_{index}"}, token]
    say(f"adding register {name} ({master}) on {root}")
if added:
    old.index()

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
        name = text[:-5]
        if name in new.cells and new.kind(new.cells[name][0]) == "gate":
            return "gate:" + name
        return "register:" + name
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
strict_points = set()
if args.strict:
    with open(args.strict) as channel:
        strict_points = {point_key(line.strip()) for line in channel if line.strip()}
    listed |= strict_points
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


# Bias of each block of patterns: 0 is even, k > 0 ANDs k more words and k < 0 ORs them.
# Uneven blocks reach the terms that even patterns almost never set, such as an OR of eight
# full flags at 0 or a count at its top, so that a net is not taken for another by chance.
BIASES = [0, 0, 1, -1, 2, -2, 4, -4]


def starts(key):
    if key == "port:scan_en" or key.startswith("undriven:"):
        return 0
    generator = random.Random(f"{args.seed}:{key}")
    size = WIDTH // len(BIASES)
    value = 0
    for index, bias in enumerate(BIASES):
        word = generator.getrandbits(size)
        for _ in range(abs(bias)):
            word = word & generator.getrandbits(size) if bias > 0 else word | generator.getrandbits(size)
        value |= word << (index * size)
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
# that have no twin there. A strict cone takes no net by value, only the start points, so
# that a point that a proof found wrong after a match by value is built exactly.
copied = {}


def carry(net, strict=False):
    value = new_values[net]
    key = new.start_key(net)
    if key is not None:
        if key not in start_nets:
            fail(f"no start point {key} in the routed design")
        return start_nets[key]
    if strict and net in copied:
        return copied[net]
    if not strict and safe(value) and value in by_value:
        return by_value[value]
    name, pin = new.driver[net]
    master, pins, _ = new.cells[name]
    inputs = {input_pin: carry(pins[input_pin], strict) for input_pin in new.function(master, pin)[0]
              if input_pin in pins}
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
    if strict:
        copied[net] = output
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


# Drive a net of the routed design from a net's new function, moving every load that it had
# before, where that mends points in simulation and breaks none
redriven = set()


def try_drive(routed_net, new_net, label):
    trial = propagate({routed_net: new_values[new_net]})
    touched = {key for key, net in old_points.items() if net in trial}
    fixed = {key for key in touched if new_values[new_points[key]] == trial[old_points[key]]
             and new_values[new_points[key]] != old_values[old_points[key]]}
    broken = {key for key in touched if new_values[new_points[key]] != trial[old_points[key]]
              and new_values[new_points[key]] == old_values[old_points[key]]}
    if not fixed or broken:
        say(f"leaving {label}: driven from {new_net} it mends {len(fixed)} points and breaks {len(broken)}")
        return False
    loads = list(old.loads.get(routed_net, ()))
    source = carry(new_net)
    if source == routed_net:
        return False
    for cell, pin in loads:
        move(cell, pin, source)
    refresh()
    redriven.update(touched)
    say(f"{label} takes its {len(loads)} loads to the function of {new_net}, mending {len(fixed)} points")
    return True


# Drive the nets that the proof names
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
        driven += try_drive(routed_net, new_net, routed_name)


# Nets of a cone back to its start points and to nets that the other design carries by value
def cone(design, values, net, matched):
    found = []
    stack = [net]
    seen_nets = set()
    while stack:
        current = stack.pop()
        if current in seen_nets or design.start_key(current) is not None:
            continue
        seen_nets.add(current)
        if matched(values[current]):
            continue
        found.append(current)
        name, pin = design.driver[current]
        master, pins, _ = design.cells[name]
        stack.extend(pins[i] for i in design.function(master, pin)[0] if i in pins)
    return found


# Find more nets to drive. A new net that several wrong points read and that no routed net
# carries is tried against the routed net nearest to it in value among those that the same
# points read, so that a changed term such as a stall is mended where it is made, and the
# cones behind it stay as they are.
wrong_now = sorted(key for key in new_points if new_values[new_points[key]] != old_values[old_points[key]])
readers = defaultdict(int)
for key in wrong_now:
    for net in cone(new, new_values, new_points[key], lambda value: safe(value) and value in by_value):
        readers[net] += 1
shared = sorted((net for net, count in readers.items() if count >= 2), key=lambda net: -readers[net])[:200]
say(f"{len(wrong_now)} points wrong, {len(shared)} new nets read by two or more of them to try")
if shared:
    nearby = set()
    for key in wrong_now:
        nearby.update(cone(old, old_values, old_points[key], lambda value: False))
    nearby = sorted(nearby)
    tried = set()
    for net in shared:
        if all(new_values[new_points[key]] == old_values[old_points[key]] for key in wrong_now):
            break
        value = new_values[net]
        best = min(nearby, key=lambda candidate: (old_values[candidate] ^ value).bit_count())
        if (best, net) in tried or old_values[best] == value:
            continue
        tried.add((best, net))
        if try_drive(best, net, best):
            driven += 1
            nearby = [candidate for candidate in nearby if candidate in old.driver]


# Gate a point whose new value is its old value with some cases cleared, such as a read
# that now gives zero past the end of an array: one AND gate with a net that holds exactly
# the cases kept, where the cone would otherwise be built again. The gate net is looked for
# among the nets of both designs, and the one found first is tried first for the next point.
GATE_CELL = "AND2x2_ASAP7_75t_L"
TWO_INPUT = {"NAND2x1_ASAP7_75t_L": lambda a, b: ~(a & b) & MASK, "NOR2x1_ASAP7_75t_L": lambda a, b: ~(a | b) & MASK,
             "AND2x2_ASAP7_75t_L": lambda a, b: a & b, "OR2x2_ASAP7_75t_L": lambda a, b: a | b}
gates = []
gated = 0


def add_cell(master, inputs, value, source):
    cell = f"eco_cell_{len(created) + 1}"
    output = f"eco_net_{len(created) + 1}"
    connections = dict(inputs)
    connections["Y"] = output
    created[cell] = (master, connections, source)
    old.cells[cell] = [master, dict(connections), cell]
    old.driver[output] = (cell, "Y")
    old_values[output] = value
    return output


# Start points of a net's cone in the patched design
def supports(net):
    found = set()
    stack = [net]
    visited = set()
    while stack:
        current = stack.pop()
        if current in visited:
            continue
        visited.add(current)
        if new.start_key(current) is not None:
            found.add(current)
            continue
        name, pin = new.driver[current]
        master, pins, _ = new.cells[name]
        stack.extend(pins[i] for i in new.function(master, pin)[0] if i in pins)
    return sorted(found)


# Net of the routed design that is 1 wherever the point is 1 and 0 wherever only its old
# value is 1: a gate found before, a net of either design, or a two-input gate of the
# point's start points
def find_gate(net, wanted, kept):
    def fits(value):
        return value != wanted and value & wanted == wanted and value & kept & ~wanted & MASK == 0 and safe(value)
    for value, routed in gates:
        if fits(value):
            return routed
    for candidate, value in list(new_values.items()) + list(old_values.items()):
        if fits(value):
            routed = carry(candidate) if candidate in new_values and candidate in new.driver else candidate
            gates.insert(0, (value, routed))
            return routed
    starts_of = supports(net)
    for first_index, first in enumerate(starts_of):
        for second in starts_of[first_index + 1:]:
            for master, function in TWO_INPUT.items():
                value = function(new_values[first], new_values[second])
                if fits(value):
                    routed = add_cell(master, {"A": carry(first), "B": carry(second)}, value, f"{first} {second}")
                    gates.insert(0, (value, routed))
                    say(f"gate net {routed} built as {master} of {first} and {second}")
                    return routed
    return None


wrong = sorted(key for key in new_points if new_values[new_points[key]] != old_values[old_points[key]]
               and key.startswith("register:") and key not in strict_points)
for key in wrong:
    wanted = new_values[new_points[key]]
    kept = old_values[old_points[key]]
    if wanted & ~kept & MASK or not safe(wanted):
        continue
    gate = find_gate(new_points[key], wanted, kept)
    if gate is None:
        continue
    output = add_cell(GATE_CELL, {"A": old_points[key], "B": gate}, wanted, gate)
    move(key.split(":", 1)[1], "D", output)
    gated += 1
if gated:
    refresh()
say(f"{gated} points gated with {len(gates)} gate nets")

# Rebuild the cone of every point still wrong, and of each point that the proof names
# where simulation cannot tell
wrong = {key for key in new_points if new_values[new_points[key]] != old_values[old_points[key]]}
wrong |= listed - seen - redriven
say(f"{len(wrong)} points to rebuild after {driven} nets were driven anew, {len(strict_points)} of them gate by gate")
for key in sorted(wrong):
    if key.startswith("port:"):
        fail(f"output {key[5:]} changes, which this stage does not rewire")
    source = carry(new_points[key], key in strict_points)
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

# Write the patch, in names of the routed database: the added registers with their final
# data input, the new gates, and the pins that move
with open(f"{args.out}/patch.txt", "w") as channel:
    for name in added:
        master, connections, token = old.cells[name]
        pins = " ".join(f"{pin} {{{connections[pin]}}}" for pin in ("D", "QN"))
        channel.write(f"register {{{token}}} {master} {added_clocks[name]} {{{pins}}}\n")
    moves = [entry for entry in moves if entry[0] not in added]
    for cell, (master, connections, source) in created.items():
        pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
        channel.write(f"cell {cell} {master} {{{pins}}}\n")
    for cell, pin, net in moves:
        channel.write(f"move {{{old.cells[cell][2]}}} {pin} {{{net}}}\n")
old.write(f"{args.out}/patched_routed.v")
say(f"{len(added)} registers and {len(created)} cells to add and {len(moves)} pins to move, in {args.out}/patch.txt")
