#!/usr/bin/env python3

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

# Patterns come in three equal parts: fair bits, then bits mostly one, then
# bits mostly zero, so that wide conditions of either sense occur too.
PART_BITS = 4096
PATTERN_BITS = 3 * PART_BITS
MASK = (1 << PATTERN_BITS) - 1

# a net is reused only if its values are neither rare nor nearly constant,
# because rare events (a wide compare, say) look alike on random patterns
LEAST_ONES = 16

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
MACROS = set()

ENDPOINT_CONFLICTS = 100

# ports that the comparison holds, as functional operation does
HELD_PORTS = {"scan_en": 0}


def is_boundary(master):
    return bool(SEQUENTIAL.match(master)) or master in MACROS
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Spare cells are left out of both netlists, so that they are neither
# registers, nor reused nets, nor swept as driving nothing.
SPARE = re.compile(r"^spare_")


# liberty
def read_liberty(paths):
    functions = {}
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            cell = cell_match.group(1)
            if cell in directions:
                continue
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end(): end if end > 0 else len(text)]
            pins = {}
            cell_functions = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin = pin_match.group(1)
                rest = body[pin_match.end(): pin_match.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", rest)
                pins[pin] = direction.group(1) if direction else "input"
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]*)\"", rest, re.S)
                if function and pins[pin] == "output":
                    cell_functions[pin] = function.group(1)
            directions[cell] = pins
            if cell_functions:
                functions[cell] = cell_functions
    return functions, directions


def compile_function(expression):
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", code)))
    if code.strip() in ("0", "1"):
        constant = MASK if code.strip() == "1" else 0
        return [], lambda values: constant
    body = compile(code, "<liberty>", "eval")
    return names, lambda values: eval(body, {}, values) & MASK


def read_lef_pins(paths, directions):
    macros = set()
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros.add(macro)
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return macros


# verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


class Netlist:
    def __init__(self, path, top, directions):
        self.cells = {}
        self.ports = {}
        self.aliases = {}
        self.directions = directions
        self.spares = 0
        self.read(path, top)
        self.index()

    def read(self, path, top):
        with open(path) as stream:
            words = list(tokens(stream.read()))
        position = 0
        while not (words[position] == "module" and words[position + 1] == top):
            position += 1
        while words[position] != ";":
            position += 1
        position += 1
        buses = {}
        while words[position] != "endmodule":
            statement = []
            while words[position] != ";":
                statement.append(words[position])
                position += 1
            position += 1
            if not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "wire", "inout"):
                width = None
                names = statement[1:]
                if names and names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    bits = [name] if width is None else [f"{name}[{i}]" for i in range(min(width), max(width) + 1)]
                    if width is not None:
                        buses[name] = width
                    if head in ("input", "output"):
                        for bit in bits:
                            self.ports[bit] = head
            elif head == "assign":
                left, right = self.expression(statement[1:statement.index("=")], buses), \
                    self.expression(statement[statement.index("=") + 1:], buses)
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.instance(statement, buses)

    def expression(self, words, buses):
        if not words:
            return []
        if words[0] == "{":
            result = []
            part = []
            depth = 0
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    result += self.expression(part, buses)
                    part = []
                    continue
                depth += word in "[{"
                depth -= word in "]}"
                part.append(word)
            result += self.expression(part, buses)
            return result
        if re.match(r"\d+'", words[0]):
            size, value = words[0].split("'")
            digits = bin(int(value[1:], 16 if value[0] in "hH" else 2))[2:].zfill(int(size))
            return [f"1'b{digit}" for digit in digits[-int(size):]]
        name = words[0]
        if len(words) >= 4 and words[1] == "[":
            if len(words) >= 6 and words[3] == ":":
                high, low = int(words[2]), int(words[4])
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            return [f"{name}[{words[2]}]"]
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def instance(self, statement, buses):
        master, name = statement[0], statement[1]
        if PHYSICAL.match(master):
            return
        if SPARE.match(name):
            self.spares += 1
            return
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                position += 3
                start = position
                while not (statement[position] == ")" and depth == 0):
                    depth += statement[position] == "("
                    depth -= statement[position] == ")"
                    position += 1
                bits = self.expression(statement[start:position], buses)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            position += 1
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 16:
            net = self.aliases[net]
            seen += 1
        return net

    def direction(self, master, pin):
        pins = self.directions.get(master, {})
        if pin in pins:
            return pins[pin]
        base = pin.split("[")[0]
        for name, direction in pins.items():
            if name.split("[")[0] == base:
                return direction
        if master.startswith("fakeram"):
            return "output" if base == "rd_out" else "input"
        raise KeyError(f"no direction for {master}/{pin}")

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)


def register_name(instance):
    return instance.split("$")[0]


def is_register(master):
    return master.startswith(("DFF", "SDF"))


# simulation
class Simulation:
    def __init__(self, netlist, functions, stimulus):
        self.netlist = netlist
        self.functions = functions
        self.stimulus = stimulus
        self.values = {}

    def source(self, key):
        if key not in self.stimulus:
            fair = random.getrandbits(PART_BITS)
            mostly_one = random.getrandbits(PART_BITS) | random.getrandbits(PART_BITS) | random.getrandbits(PART_BITS)
            mostly_zero = random.getrandbits(PART_BITS) & random.getrandbits(PART_BITS) & random.getrandbits(PART_BITS)
            self.stimulus[key] = fair | mostly_one << PART_BITS | mostly_zero << 2 * PART_BITS
        return self.stimulus[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            cell, pin = driver
            if cell == "":
                self.values[current] = self.source(("port", current))
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            if is_register(master):
                state = self.source(("register", register_name(cell)))
                self.values[current] = state if pin == "Q" else ~state & MASK
                stack.pop()
                continue
            if is_boundary(master):
                self.values[current] = self.source(("macro", cell, pin))
                stack.pop()
                continue
            names, function = self.functions[master][pin]
            missing = [pins[name] for name in names if pins.get(name, "1'b0") not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = function({name: self.values[pins.get(name, "1'b0")] for name in names})
            stack.pop()
        return self.values[net]


def endpoints(netlist):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if is_register(master):
            if "D" in pins:
                points[("register", register_name(name))] = pins["D"]
        elif master.startswith("ICG"):
            for pin in ("ENA", "SE"):
                if pin in pins:
                    points[("gate", name, pin)] = pins[pin]
        elif master.startswith("fakeram") or master in MACROS:
            # a block's clock and scan pins are no functional endpoints
            for pin, net in pins.items():
                if netlist.direction(master, pin) == "input" and not pin.startswith(("clk", "scan_in", "scan_en")):
                    points[("macro", name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            points[("port", port)] = netlist.resolve(port)
    return points


def cell_function_table(functions):
    return {cell: {pin: compile_function(text) for pin, text in pins.items()} for cell, pins in functions.items()}



# exact check of what the patterns suggest
# Every reuse of a database net and every endpoint taken as unchanged is
# proved by a SAT sweep in ABC, since random patterns miss a difference that
# only a wide compare at its boundary shows. What is not proved is copied.
def truth_rows(table, master, pin):
    names, function = table[master][pin]
    size = 1 << len(names)
    values = {}
    for position, name in enumerate(names):
        pattern = 0
        for row in range(size):
            if row >> position & 1:
                pattern |= 1 << row
        values[name] = pattern
    result = function(values) & ((1 << size) - 1)
    ones = [row for row in range(size) if result >> row & 1]
    zeros = [row for row in range(size) if not result >> row & 1]
    if len(ones) <= len(zeros):
        return names, ones, "1"
    return names, zeros, "0"


class Miter:
    def __init__(self, table, netlists, held):
        self.table = table
        self.held = held
        self.netlists = netlists
        self.lines = []
        self.inputs = {}
        self.nodes = {}
        self.rows = {}

    def node(self, side, net):
        netlist = self.netlists[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.nodes:
                stack.pop()
                continue
            name = f"{side}{len(self.nodes)}"
            driver = netlist.driver.get(current)
            if current in ("1'b0", "1'b1") or driver is None:
                self.lines.append(f".names {name}" + ("\n1" if current == "1'b1" else ""))
            elif driver[0] == "" and current in self.held:
                self.lines.append(f".names {name}" + ("\n1" if self.held[current] else ""))
            elif driver[0] == "":
                self.lines.append(f".names {self.input(('port', current))} {name}\n1 1")
            else:
                cell, pin = driver
                master, pins = netlist.cells[cell]
                if is_register(master):
                    state = self.input(("register", register_name(cell)))
                    self.lines.append(f".names {state} {name}\n{'1 1' if pin == 'Q' else '0 1'}")
                elif is_boundary(master):
                    self.lines.append(f".names {self.input(('macro', cell, pin))} {name}\n1 1")
                else:
                    key = (master, pin)
                    if key not in self.rows:
                        self.rows[key] = truth_rows(self.table, master, pin)
                    names, rows, polarity = self.rows[key]
                    missing = [pins.get(input_name, "1'b0") for input_name in names
                               if (side, pins.get(input_name, "1'b0")) not in self.nodes]
                    if missing:
                        stack.extend(missing)
                        continue
                    operands = " ".join(self.nodes[(side, pins.get(input_name, "1'b0"))] for input_name in names)
                    body = "".join("\n" + "".join(str(row >> bit & 1) for bit in range(len(names))) + " " + polarity
                                   for row in rows)
                    if not rows:
                        body = "\n1" if polarity == "0" else ""
                        operands = ""
                    self.lines.append(f".names {operands} {name}{body}".replace("  ", " "))
            self.nodes[(side, current)] = name
            stack.pop()
        return self.nodes[(side, net)]

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"i{len(self.inputs)}"
        return self.inputs[key]


def prove_pairs(table, new, base, pairs, folder, conflicts=20000):
    """Indices of the pairs (new net, base net, inverted) that are not proved equal."""
    if not pairs:
        return set()
    miter = Miter(table, {"n": new, "d": base}, HELD_PORTS)
    outputs = []
    for index, (new_net, base_net, inverted) in enumerate(pairs):
        left = miter.node("n", new_net)
        right = miter.node("d", base_net)
        output = f"o{index}"
        miter.lines.append(f".names {left} {right} {output}\n" + ("11 1\n00 1" if inverted else "10 1\n01 1"))
        outputs.append(output)
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, "miter.blif")
    result = os.path.join(folder, "proved.blif")
    with open(source, "w") as stream:
        stream.write(".model miter\n")
        stream.write(".inputs " + " ".join(miter.inputs.values()) + "\n")
        stream.write(".outputs " + " ".join(outputs) + "\n")
        stream.write("\n".join(miter.lines) + "\n.end\n")
    script = (f"read_blif {source}; strash; &get; &fraig -x -C {min(conflicts, 1000)}; &sat -a -z -C {conflicts}; "
              f"&put; write_blif {result}")
    run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(result):
        sys.exit(f"cones: the SAT sweep failed: {run.stdout[-500:]} {run.stderr[-500:]}")
    with open(result) as stream:
        text = stream.read().replace("\\\n", " ")
    outputs_line = re.search(r"^\.outputs (.*)$", text, re.M).group(1).split()
    proved = set()
    for block in re.finditer(r"^\.names ([^\n]*)\n((?:[01 -]+\n)*)", text, re.M):
        words = block.group(1).split()
        rows = block.group(2).strip()
        if len(words) == 1 and rows in ("", "0"):
            proved.add(words[0])
    os.remove(result)
    return {index for index, name in enumerate(outputs_line) if name not in proved}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[], help="abstract of a block that the netlists hold")
    parser.add_argument("--base", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    random.seed(options.seed)

    functions, directions = read_liberty(options.liberty)
    MACROS.update(read_lef_pins(options.lef, directions))
    table = cell_function_table(functions)
    base = Netlist(options.base, options.top, directions)
    new = Netlist(options.new, options.top, directions)

    stimulus = {("port", port): MASK if value else 0 for port, value in HELD_PORTS.items()}
    base_sim = Simulation(base, table, stimulus)
    new_sim = Simulation(new, table, stimulus)

    base_points = endpoints(base)
    new_points = endpoints(new)
    base_registers = {register_name(name): name for name, (master, _) in base.cells.items() if is_register(master)}
    new_registers = {register_name(name): name for name, (master, _) in new.cells.items() if is_register(master)}
    removed = sorted(set(base_registers) - set(new_registers))
    if removed:
        sys.exit(f"cones: registers gone from the new netlist: {' '.join(removed[:10])}")
    missing = sorted(key for key in base_points if key not in new_points)
    if missing:
        sys.exit(f"cones: endpoints gone from the new netlist: {missing[:10]}")

    # nets of the new netlist that new registers reach; none of them can
    # stand in the database, and an endpoint that reads one has changed
    fresh_nets = set()
    frontier = [new.cells[new_registers[register]][1]["QN"] for register in new_registers
                if register not in base_registers]
    while frontier:
        net = frontier.pop()
        if net in fresh_nets:
            continue
        fresh_nets.add(net)
        for cell, pin in new.loads.get(net, []):
            master, pins = new.cells[cell]
            if is_boundary(master) or is_register(master):
                continue
            frontier += [pin_net for pin_name, pin_net in pins.items() if new.direction(master, pin_name) == "output"]

    changed = []
    for key, net in sorted(new_points.items(), key=str):
        if key not in base_points or net in fresh_nets:
            changed.append(key)
        elif new_sim.value(net) != base_sim.value(base_points[key]):
            changed.append(key)

    # database nets by value, for reuse
    for net in list(base.driver):
        base_sim.value(net)
    by_value = {}
    for net, value in base_sim.values.items():
        if net not in base.driver or net.startswith("1'b"):
            continue
        ones = bin(value).count("1")
        if ones < LEAST_ONES or PATTERN_BITS - ones < LEAST_ONES:
            continue
        driver_cell = base.driver[net][0]
        plain = driver_cell == "" or not base.cells[driver_cell][0].startswith(("BUF", "CKINV"))
        if value not in by_value or (plain and not by_value[value][1]):
            by_value[value] = (net, plain)

    def plan(changed, banned):
        commands = []
        added_loads = []
        mapped = {}
        copied = []
        counter = [0]

        def fresh(kind):
            counter[0] += 1
            return f"{options.prefix}_{kind}_{counter[0]}"

        made = {}
        used = []

        def base_output_net(instance, pin):
            master, pins = base.cells[instance]
            if pin in pins and pins[pin] in base.driver:
                return pins[pin]
            if (instance, pin) not in made:
                name = fresh("net")
                commands.append(f"net {name}")
                commands.append(f"connect {instance} {pin} {name}")
                made[(instance, pin)] = name
            return made[(instance, pin)]

        new_flops = {}

        def scan_twin(master):
            match = re.match(r"^DFFHQNx(\d+)_(ASAP7_75t_[A-Z]+)$", master)
            if not match:
                sys.exit(f"cones: new register of kind {master} has no scan twin")
            return f"SDFHx{match.group(1)}_{match.group(2)}"

        def place_new_flop(register):
            if register in new_flops:
                return new_flops[register]
            instance = new_registers[register]
            master, pins = new.cells[instance]
            commands.append(f"flop {instance} {scan_twin(master)}")
            new_flops[register] = instance
            copied.append((instance, scan_twin(master)))
            net = fresh("net")
            commands.append(f"net {net}")
            commands.append(f"connect {instance} QN {net}")
            mapped[pins["QN"]] = net
            pending_flops.append(register)
            return instance

        pending_flops = []

        def resolve(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in mapped:
                    stack.pop()
                    continue
                if current in ("1'b0", "1'b1"):
                    tie = fresh("tie")
                    output = fresh("net")
                    high = current == "1'b1"
                    commands.extend([f"inst {tie} {'TIEHIx1_ASAP7_75t_R' if high else 'TIELOx1_ASAP7_75t_R'}",
                                 f"net {output}", f"connect {tie} {'H' if high else 'L'} {output}"])
                    copied.append((tie, "tie"))
                    mapped[current] = output
                    stack.pop()
                    continue
                cell, pin = new.driver[current]
                if cell == "":
                    mapped[current] = base.resolve(current)
                    stack.pop()
                    continue
                master, pins = new.cells[cell]
                if is_register(master):
                    register = register_name(cell)
                    if register in base_registers:
                        mapped[current] = base_output_net(base_registers[register], "QN")
                    else:
                        place_new_flop(register)
                    stack.pop()
                    continue
                if is_boundary(master):
                    mapped[current] = base_output_net(cell, pin)
                    stack.pop()
                    continue
                value = None if current in fresh_nets or current in banned else new_sim.value(current)
                if value is not None and value in by_value:
                    mapped[current] = by_value[value][0]
                    used.append((current, by_value[value][0], False))
                    stack.pop()
                    continue
                inverse = None if value is None else ~value & MASK
                if inverse is not None and inverse in by_value:
                    inverter = fresh("inv")
                    output = fresh("net")
                    commands.extend([f"inst {inverter} INVx2_ASAP7_75t_R", f"net {output}",
                                 f"connect {inverter} A {by_value[inverse][0]}", f"connect {inverter} Y {output}"])
                    added_loads.append(by_value[inverse][0])
                    used.append((current, by_value[inverse][0], True))
                    copied.append((inverter, "INVx2_ASAP7_75t_R"))
                    mapped[current] = output
                    stack.pop()
                    continue
                inputs = [input_net for input_pin, input_net in pins.items()
                          if new.direction(master, input_pin) != "output" and input_net not in mapped]
                if inputs:
                    stack.extend(inputs)
                    continue
                gate = fresh("gate")
                commands.append(f"inst {gate} {master}")
                copied.append((gate, master))
                for gate_pin, gate_net in pins.items():
                    if new.direction(master, gate_pin) == "output":
                        output = fresh("net")
                        commands.append(f"net {output}")
                        commands.append(f"connect {gate} {gate_pin} {output}")
                        mapped[gate_net] = output
                    else:
                        commands.append(f"connect {gate} {gate_pin} {mapped[gate_net]}")
                        added_loads.append(mapped[gate_net])
                stack.pop()
            return mapped[net]

        # endpoints
        rewired = []
        for key in changed:
            if key[0] == "register" and key[1] not in base_registers:
                place_new_flop(key[1])
        while pending_flops:
            register = pending_flops.pop()
            instance = new_registers[register]
            source = resolve(new.cells[instance][1]["D"])
            commands.append(f"connect {instance} D {source}")
            added_loads.append(source)
        for key in changed:
            if key[0] == "register" and key[1] not in base_registers:
                continue
            source = resolve(new_points[key])
            while pending_flops:
                register = pending_flops.pop()
                instance = new_registers[register]
                source_net = resolve(new.cells[instance][1]["D"])
                commands.append(f"connect {instance} D {source_net}")
                added_loads.append(source_net)
            if key[0] == "register":
                target = (base_registers[key[1]], "D")
            elif key[0] == "port":
                target = ("", key[1])
            else:
                target = (key[1], key[2])
            old = base_points[key]
            if target[0] == "":
                commands.append(f"port {target[1]} {source}")
            else:
                commands.append(f"connect {target[0]} {target[1]} {source}")
            rewired.append((key, old, source))
            added_loads.append(source)
        return commands, added_loads, copied, new_flops, rewired, used

    # endpoints taken as unchanged are proved so, and the nets reused for the
    # new cones too, round by round, until every reuse is proved
    proof = os.path.join(os.path.dirname(os.path.abspath(options.patch)), "proof")
    changed_keys = set(changed)
    unchanged = [key for key in sorted(new_points, key=str) if key not in changed_keys]
    # An endpoint that takes more than a short search to prove is copied too,
    # so that the layout's netlist stays close enough to the new one for the
    # sign-off's comparison to decide it (a popcount built two ways was not).
    doubtful = prove_pairs(table, new, base, [(new_points[key], base_points[key], False) for key in unchanged], proof,
                           ENDPOINT_CONFLICTS)
    changed = sorted(changed_keys | {unchanged[index] for index in doubtful}, key=str)
    print(f"cones: {len(unchanged) - len(doubtful)} endpoints proved unchanged, {len(doubtful)} not: "
          + " ".join(" ".join(unchanged[index][1:]) for index in sorted(doubtful)))
    banned = set()
    for attempt in range(64):
        commands, added_loads, copied, new_flops, rewired, used = plan(changed, banned)
        doubtful = prove_pairs(table, new, base, used, proof)
        print(f"cones: round {attempt + 1}, {len(used) - len(doubtful)} reused nets proved, {len(doubtful)} not: "
              + " ".join(used[index][0] for index in sorted(doubtful)))
        if not doubtful:
            break
        banned |= {used[index][0] for index in doubtful}
    else:
        sys.exit("cones: reused nets still not proved after 64 rounds")

    # sweep of what now drives nothing
    load_count = defaultdict(int)
    for net, loads in base.loads.items():
        load_count[net] = len(loads)
    for port, direction in base.ports.items():
        if direction == "output":
            load_count[base.resolve(port)] += 1
    for key, old, source in rewired:
        load_count[old] -= 1
    for net in added_loads:
        load_count[net] += 1
    swept = []
    queue = [net for net, count in load_count.items() if count <= 0]
    while queue:
        net = queue.pop()
        driver = base.driver.get(net)
        if driver is None or driver[0] == "":
            continue
        cell = driver[0]
        master, pins = base.cells[cell]
        if is_boundary(master) or is_register(master) or cell in swept:
            continue
        outputs = [pin_net for pin, pin_net in pins.items() if base.direction(master, pin) == "output"]
        if any(load_count[output] > 0 for output in outputs):
            continue
        swept.append(cell)
        for pin, pin_net in pins.items():
            if base.direction(master, pin) != "output":
                load_count[pin_net] -= 1
                if load_count[pin_net] <= 0:
                    queue.append(pin_net)
    for cell in swept:
        commands.append(f"remove {cell}")

    # Registers take the names of the new netlist, whose suffix tells the
    # kind of flop that synthesis saw, so that equivalence pairs them by name.
    renamed = [(base_registers[key], new_registers[key]) for key in sorted(base_registers)
               if base_registers[key] != new_registers[key]]
    for old_name, new_name in renamed:
        commands.append(f"rename {old_name} {new_name}")

    with open(options.patch, "w") as stream:
        stream.write("\n".join(commands) + "\n")

    flops = sorted(new_flops.values())
    gates = [name for name, master in copied if name not in new_flops.values()]
    with open(options.report, "w") as stream:
        stream.write(f"patterns {PATTERN_BITS}\n")
        stream.write(f"endpoints changed {sum(1 for key in changed if key[0] != 'register' or key[1] in base_registers)}\n")
        stream.write(f"registers new {len(flops)}\n")
        stream.write(f"cells added {len(copied)}\n")
        stream.write(f"gates added {len(gates)}\n")
        stream.write(f"cells swept {len(swept)}\n")
        stream.write(f"registers renamed {len(renamed)}\n")
        stream.write(f"spare cells left out {base.spares}\n")
        for key, old, source in rewired:
            stream.write(f"rewired {' '.join(key[1:])} {old} -> {source}\n")
        for flop in flops:
            stream.write(f"new register {flop}\n")
        for cell in swept:
            stream.write(f"swept {cell} {base.cells[cell][0]}\n")
        for name, master in copied:
            stream.write(f"added {name} {master}\n")
    print(f"cones: {len(changed)} endpoints changed or new, {len(copied)} cells added, {len(swept)} swept")


if __name__ == "__main__":
    main()
