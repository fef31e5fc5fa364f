#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

CHAIN_MOST = {"base": 540, "filler": 600}
SHIFT_MARGIN = 64

# spare flops stay off the chains
SPARE = re.compile(r"(^|/)spare_\d+_\w+$")


class CheckError(Exception):
    pass


# liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_expression(text):
    text = text.strip().strip('"')
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"(?<![\w'])([01])(?![\w'])", r"1'b\1", text)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"missing Liberty file {path}")
        cell = None
        group = None
        depth = 0
        with open_text(path) as lines:
            for line in lines:
                text = line.strip()
                if depth == 1:
                    match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
                    if match and match.group(1) in wanted and match.group(1) not in cells:
                        cell = {"pins": {}, "ff": None, "latch": None, "gate": None}
                        cells[match.group(1)] = cell
                    elif match:
                        cell = None
                elif cell is not None and depth == 2:
                    match = re.match(r"(pin|ff|latch)\s*\(\s*\"?([\w$]+)\"?\s*(?:,\s*\"?([\w$]+)\"?)?\s*\)\s*\{", text)
                    if match:
                        kind, first, second = match.groups()
                        if kind == "pin":
                            group = cell["pins"].setdefault(first, {})
                        else:
                            group = {"state": first, "inverse": second}
                            cell[kind] = group
                    match = re.match(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", text)
                    if match:
                        cell["gate"] = match.group(1)
                elif cell is not None and depth == 3 and group is not None:
                    match = re.match(r"(\w+)\s*:\s*(.*?);?$", text)
                    if match:
                        group[match.group(1)] = match.group(2).strip().strip('"')
                depth += text.count("{") - text.count("}")
                if depth < 3:
                    group = None
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise CheckError("no Liberty cell for " + ", ".join(missing))
    return cells


def pins_of(cell, direction):
    return [name for name, pin in cell["pins"].items() if pin.get("direction") == direction]


def evaluate(expression, values):
    text = expression.strip().strip('"')
    text = re.sub(r"[A-Za-z_][\w$]*", lambda m: str(values[m.group(0)]), text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(text, {"__builtins__": {}}) & 1


def buffer_polarity(cell):
    # a single-input cell whose output is its input or the inverse
    inputs = pins_of(cell, "input")
    outputs = pins_of(cell, "output")
    if len(inputs) != 1 or len(outputs) != 1 or cell["ff"] or cell["latch"] or cell["gate"]:
        return None
    function = cell["pins"][outputs[0]].get("function")
    if not function:
        return None
    low = evaluate(function, {inputs[0]: 0})
    high = evaluate(function, {inputs[0]: 1})
    if (low, high) == (0, 1):
        return inputs[0], 0
    if (low, high) == (1, 0):
        return inputs[0], 1
    return None


def scan_polarity(cell):
    # inversion from SI to each output while SE is high, or None
    ff = cell["ff"]
    if not ff or "SI" not in cell["pins"] or "SE" not in cell["pins"]:
        return None
    inputs = pins_of(cell, "input")
    polarity = {}
    for output in pins_of(cell, "output"):
        seen = set()
        for data in (0, 1):
            for scan_in in (0, 1):
                values = {name: 0 for name in inputs}
                values.update({"SE": 1, "SI": scan_in, "D": data})
                state = evaluate(ff["next_state"], values)
                result = evaluate(cell["pins"][output]["function"],
                                  {ff["state"]: state, ff["inverse"]: 1 - state})
                seen.add((scan_in, result))
        if seen == {(0, 0), (1, 1)}:
            polarity[output] = 0
        elif seen == {(0, 1), (1, 0)}:
            polarity[output] = 1
    return polarity


# netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read the netlist near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError("netlist ends early")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise CheckError(f"netlist: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        kind, value = self.tokens[self.index]
        self.index += 1
        if kind == "number":
            return ("const", value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return ("slice", value, high, low)
        return ("net", value)


def parse_netlist(path):
    if not os.path.exists(path):
        raise CheckError(f"missing netlist {path}")
    with open(path) as handle:
        reader = Reader(tokenize(handle.read()))
    modules = {}
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(reader.take())
        modules[module.name] = module
        if reader.peek() == "(":
            reader.take("(")
            while reader.peek() != ")":
                word = reader.take()
                if word != ",":
                    module.ports.append(word)
            reader.take(")")
        reader.take(";")
        while True:
            word = reader.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                bounds = None
                if reader.peek() == "[":
                    reader.take("[")
                    high = int(reader.take())
                    reader.take(":")
                    low = int(reader.take())
                    reader.take("]")
                    bounds = (high, low)
                while True:
                    name = reader.take()
                    if bounds:
                        module.ranges[name] = bounds
                    if word != "wire":
                        module.direction[name] = word
                    if reader.take() == ";":
                        break
            elif word == "assign":
                target = reader.expression()
                reader.take("=")
                source = reader.expression()
                reader.take(";")
                module.assigns.append((target, source))
            elif word in ("parameter", "localparam", "defparam"):
                reader.skip_to(";")
            else:
                master = word
                if reader.peek() == "#":
                    reader.take("#")
                    reader.take("(")
                    depth = 1
                    while depth:
                        symbol = reader.take()
                        depth += {"(": 1, ")": -1}.get(symbol, 0)
                name = reader.take()
                reader.take("(")
                connections = {}
                while reader.peek() != ")":
                    if reader.peek() == ",":
                        reader.take(",")
                        continue
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    connections[pin] = reader.expression() if reader.peek() != ")" else None
                    reader.take(")")
                reader.take(")")
                reader.take(";")
                module.instances.append((master, name, connections))
    return modules


def bits(module, expression):
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits(module, part)]
    if kind == "const":
        text = expression[1]
        if "'" not in text:
            return [("const", "1" if int(text) else "0")]
        width, value = text.split("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value[1:] if value[0] not in "sS" else value[2:]
        digits = digits.replace("_", "").lower()
        if base == "b":
            binary = digits
        elif base == "h":
            binary = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else f"{int(d, 16):04b}" for d in digits)
        else:
            binary = f"{int(digits, 10 if base == 'd' else 8):b}"
        width = int(width) if width else len(binary)
        binary = binary.rjust(width, "0")[-width:]
        return [("const", digit) for digit in binary]
    name = expression[1]
    if kind == "slice":
        high, low = expression[2], expression[3]
    elif name in module.ranges:
        high, low = module.ranges[name]
    else:
        return [(name, None)]
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)]


class Design:
    def __init__(self, modules, cells, models):
        self.modules = modules
        self.cells = cells
        self.models = models
        self.views = {}

    def view(self, name):
        if name not in self.views:
            self.views[name] = ModuleView(self, self.modules[name])
        return self.views[name]


class ModuleView:
    def __init__(self, design, module):
        self.module = module
        self.parent = {}
        self.drivers = {}
        self.pin_nets = {}
        for target, source in module.assigns:
            for left, right in zip(bits(module, target), bits(module, source)):
                self.join(left, right)
        for name in module.ports:
            for bit in bits(module, ("net", name)):
                if module.direction.get(name) == "input":
                    self.drivers.setdefault(self.find(bit), []).append(("port", name, bit))
        for master, name, connections in module.instances:
            nets = {}
            for pin, expression in connections.items():
                if expression is None:
                    continue
                pin_bits = [self.find(bit) for bit in bits(module, expression)]
                nets[pin] = pin_bits
                if master in design.cells:
                    direction = design.cells[master]["pins"].get(pin, {}).get("direction")
                    if direction == "output":
                        self.drivers.setdefault(pin_bits[0], []).append(("cell", master, name, pin))
                elif master in design.modules:
                    sub = design.modules[master]
                    if sub.direction.get(pin) == "output":
                        for offset, bit in enumerate(pin_bits):
                            self.drivers.setdefault(bit, []).append(("module", master, name, pin, offset))
                elif design.models.get(master, {}).get(pin) == "output":
                    for bit in pin_bits:
                        self.drivers.setdefault(bit, []).append(("macro", master, name, pin))
            self.pin_nets[name] = (master, nets)

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit in self.parent:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # constants and ports stay roots, so a net names its source
        if left[0] == "const" or (right[0] != "const" and left[0] in self.module.direction):
            left, right = right, left
        self.parent[left] = right

    def net(self, instance, pin):
        master, nets = self.pin_nets[instance]
        return nets.get(pin, [None])[0] if pin in nets else None


def show(bit):
    name, index = bit
    if name == "const":
        return f"constant {index}"
    return name if index is None else f"{name}[{index}]"


def trace_chain(design, top, out_bit, polarities, buffers):
    # walk back from a scan output through buffers, inverters and scan flops
    stack = []
    view = design.view(top)
    net = view.find(out_bit)
    flops = []
    inversions = 0
    steps = 0
    while True:
        steps += 1
        if steps > 200000:
            raise CheckError(f"{show(out_bit)}: the chain loops")
        if net[0] == "const":
            raise CheckError(f"{show(out_bit)}: reaches a {show(net)} after {len(flops)} flops")
        drivers = view.drivers.get(net, [])
        if len(drivers) != 1:
            where = "/".join(name for _, name in stack + [(None, view.module.name)])
            state = "no driver" if not drivers else f"{len(drivers)} drivers"
            raise CheckError(f"{show(out_bit)}: net {show(net)} in {where} has {state}, after {len(flops)} flops")
        driver = drivers[0]
        if driver[0] == "port":
            if not stack:
                return driver[2], flops, inversions
            parent_view, instance = stack.pop()
            port_bits = bits(view.module, ("net", driver[1]))
            offset = port_bits.index(driver[2])
            _, nets = parent_view.pin_nets[instance]
            if driver[1] not in nets:
                raise CheckError(f"{show(out_bit)}: port {driver[1]} of {instance} is not connected")
            view = parent_view
            net = nets[driver[1]][offset]
            continue
        if driver[0] == "module":
            _, master, instance, pin, offset = driver
            stack.append((view, instance))
            view = design.view(master)
            net = view.find(bits(view.module, ("net", pin))[offset])
            continue
        if driver[0] == "macro":
            raise CheckError(f"{show(out_bit)}: reaches {driver[1]} {driver[2]}.{driver[3]}, which has no netlist, "
                             f"after {len(flops)} flops")
        _, master, instance, pin = driver
        if master in buffers:
            source, inverts = buffers[master]
            inversions += inverts
            net = view.net(instance, source)
        elif master in polarities and pin in polarities[master]:
            inversions += polarities[master][pin]
            path = "/".join([name for _, name in stack] + [instance])
            flops.append((path, view, instance, list(stack)))
            net = view.net(instance, "SI")
        else:
            raise CheckError(f"{show(out_bit)}: reaches {master} {instance}.{pin} after {len(flops)} flops, "
                             "which is neither a buffer, an inverter nor a scan flop output")
        if net is None:
            raise CheckError(f"{show(out_bit)}: {instance} has an open input, after {len(flops)} flops")


def clock_root(view, stack, instance, cells, memo):
    # clock port behind buffers, inverters, clock gates and partition ports
    net = view.net(instance, "CLK")
    path = list(stack)
    visited = []
    root = None
    while net is not None and len(visited) < 64:
        key = (tuple(name for _, name in path), net)
        if key in memo:
            root = memo[key]
            break
        visited.append(key)
        drivers = view.drivers.get(net, [])
        if len(drivers) != 1:
            break
        driver = drivers[0]
        if driver[0] == "port":
            if not path:
                root = driver[1]
                break
            parent_view, parent_instance = path.pop()
            offset = bits(view.module, ("net", driver[1])).index(driver[2])
            net = parent_view.pin_nets[parent_instance][1].get(driver[1], [None] * (offset + 1))[offset]
            view = parent_view
            continue
        if driver[0] != "cell":
            break
        cell = cells[driver[1]]
        inputs = pins_of(cell, "input")
        if cell["gate"]:
            source = next((name for name, pin in cell["pins"].items() if pin.get("clock_gate_clock_pin") == "true"), None)
        elif len(inputs) == 1:
            source = inputs[0]
        else:
            break
        net = view.net(driver[2], source)
    for key in visited:
        memo[key] = root
    return root


def all_instances(design, top, path=()):
    module = design.modules[top]
    for master, name, _ in module.instances:
        if master in design.modules:
            yield from all_instances(design, master, path + (name,))
        else:
            yield master, "/".join(path + (name,))


# models

def cell_model(name, cell):
    inputs = pins_of(cell, "input")
    outputs = pins_of(cell, "output")
    ports = ", ".join([f"output {pin}" for pin in outputs] + [f"input {pin}" for pin in inputs])
    lines = [f"module {name} ({ports});"]
    if cell["gate"]:
        # own model of the clock gate: enables latched while the clock is low
        pins = cell["pins"]
        clock = next(p for p in inputs if pins[p].get("clock_gate_clock_pin") == "true")
        enables = [p for p in inputs if p != clock]
        if not cell["gate"].startswith("latch_posedge") or len(outputs) != 1:
            raise CheckError(f"no model for the clock gate {name} ({cell['gate']})")
        lines += ["  reg enabled;",
                  f"  always @(*) if (!{clock}) enabled = {' | '.join(enables)};",
                  f"  assign {outputs[0]} = {clock} & enabled;"]
    elif cell["ff"] or cell["latch"]:
        group = cell["ff"] or cell["latch"]
        state, inverse = group["state"], group["inverse"]
        lines.append(f"  reg {state};")
        functions = " ".join(cell["pins"][pin].get("function", "") for pin in outputs)
        if inverse and re.search(r"\b" + re.escape(inverse) + r"\b", functions):
            lines.append(f"  wire {inverse} = ~{state};")
        if cell["ff"]:
            clocked = group["clocked_on"].strip()
            edge = "negedge" if clocked.startswith("!") else "posedge"
            events = [f"{edge} {clocked.lstrip('!').strip('() ')}"]
            branches = []
            for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if kind in group:
                    lines.append(f"  wire {kind} = {liberty_expression(group[kind])};")
                    events.append(f"posedge {kind}")
                    branches.append(f"if ({kind}) {state} <= {value};")
            branches.append(f"{state} <= {liberty_expression(group['next_state'])};")
            lines.append(f"  always @({' or '.join(events)}) " + " else ".join(branches))
        else:
            lines.append(f"  always @(*) if ({liberty_expression(group['enable'])}) "
                         f"{state} = {liberty_expression(group['data_in'])};")
        for pin in outputs:
            lines.append(f"  assign {pin} = {liberty_expression(cell['pins'][pin]['function'])};")
    else:
        for pin in outputs:
            function = cell["pins"][pin].get("function")
            if not function:
                raise CheckError(f"{name}.{pin} has no function in the Liberty")
            lines.append(f"  assign {pin} = {liberty_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def model_modules(paths):
    # port directions of the behavioural models of macros
    models = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"missing model {path}")
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)\bendmodule", text, re.M | re.S):
            models[name] = dict((port, direction) for direction, port in re.findall(
                r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", body))
    return models


# chains

def check_chains(arguments):
    modules = {}
    for path in arguments.netlist:
        modules.update(parse_netlist(path))
    if arguments.top not in modules:
        raise CheckError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
    models = model_modules(arguments.model)
    masters = {master for module in modules.values() for master, _, _ in module.instances}
    wanted = masters - set(modules) - set(models)
    cells = read_liberty(arguments.liberty, wanted)
    design = Design(modules, cells, models)
    top = modules[arguments.top]

    buffers = {name: found for name, cell in cells.items() if (found := buffer_polarity(cell))}
    polarities = {name: found for name, cell in cells.items() if (found := scan_polarity(cell))}

    width_in = bits(top, ("net", "scan_in"))
    width_out = bits(top, ("net", "scan_out"))
    if "scan_in" not in top.direction or "scan_out" not in top.direction or len(width_in) != len(width_out):
        raise CheckError(f"{arguments.top} has no matching scan_in and scan_out buses")

    most = CHAIN_MOST[arguments.revision]
    problems = []
    chains = []
    memo = {}
    for out_bit in sorted(width_out, key=lambda bit: bit[1] if bit[1] is not None else 0):
        index = out_bit[1] if out_bit[1] is not None else 0
        try:
            start, flops, inversions = trace_chain(design, arguments.top, out_bit, polarities, buffers)
        except CheckError as error:
            problems.append(str(error))
            continue
        if start != ("scan_in", out_bit[1]):
            problems.append(f"{show(out_bit)}: chain starts at {show(start)}, not at scan_in[{index}]")
            continue
        if not flops:
            problems.append(f"{show(out_bit)}: no flop between scan_in[{index}] and scan_out[{index}]")
            continue
        clocks = sorted({clock_root(view, stack, instance, cells, memo) or "unknown"
                         for _, view, instance, stack in flops})
        if len(clocks) != 1 or clocks[0] == "unknown":
            problems.append(f"{show(out_bit)}: chain of {len(flops)} flops is clocked by {', '.join(clocks)}")
        if len(flops) > most:
            problems.append(f"{show(out_bit)}: {len(flops)} flops, over {most} for the {arguments.revision} revision")
        chains.append({"index": index, "length": len(flops), "inverts": inversions % 2, "clock": clocks[0],
                       "first": flops[-1][0], "last": flops[0][0], "flops": [flop[0] for flop in flops]})

    # every scan flop on exactly one chain, and no other flop but those with an asynchronous clear
    on_chain = {}
    for chain in chains:
        for path in chain["flops"]:
            if path in on_chain:
                problems.append(f"{path} is on chains {on_chain[path]} and {chain['index']}")
            on_chain[path] = chain["index"]
    off_chain = []
    kept_out = []
    spares = []
    for master, path in all_instances(design, arguments.top):
        cell = cells.get(master)
        if not cell or not cell["ff"]:
            continue
        if SPARE.search(path):
            spares.append(path)
        elif master in polarities:
            if path not in on_chain:
                off_chain.append(path)
        elif "clear" in cell["ff"] or "preset" in cell["ff"]:
            kept_out.append(path)
        else:
            problems.append(f"{path} is a {master}, which has no scan input")
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.txt"), "w") as report:
        report.write(f"{arguments.top}: {len(chains)} chains traced of {len(width_out)}, "
                     f"{len(on_chain)} scan flops, {len(kept_out)} flops with asynchronous clear or preset, "
                     f"{len(spares)} spare flops off the chains\n")
        for chain in chains:
            report.write(f"chain {chain['index']:3}: {chain['length']:4} flops, clock {chain['clock']}, "
                         f"{'inverting' if chain['inverts'] else 'non-inverting'}, first {chain['first']}, "
                         f"last {chain['last']}\n")
        for path in kept_out:
            report.write(f"kept out: {path}\n")
        for path in spares:
            report.write(f"spare: {path}\n")
        for problem in problems:
            report.write(f"error: {problem}\n")
    with open(os.path.join(arguments.out, "chains.txt")) as report:
        sys.stdout.write(report.read())
    if problems:
        raise CheckError(f"{len(problems)} scan problems in {arguments.top}")

    write_bench(arguments, top, cells, chains)


def write_bench(arguments, top, cells, chains):
    with open(os.path.join(arguments.out, "cells.v"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            handle.write(cell_model(name, cells[name]))

    width = len(bits(top, ("net", "scan_in")))
    shift_cycles = max(chain["length"] for chain in chains) + SHIFT_MARGIN
    with open(os.path.join(arguments.out, "scan_chains_pkg.sv"), "w") as handle:
        handle.write("`timescale 1ns/1ps\npackage scan_chains_pkg;\n")
        handle.write(f"  localparam int SCAN_WIDTH = {width};\n")
        handle.write(f"  localparam int CHAINS = {len(chains)};\n")
        handle.write(f"  localparam int SHIFT_CYCLES = {shift_cycles};\n")
        for name, key in (("CHAIN_PORT", "index"), ("CHAIN_LENGTH", "length"), ("CHAIN_INVERTS", "inverts")):
            values = ", ".join(str(chain[key]) for chain in chains)
            handle.write(f"  localparam int {name} [CHAINS] = '{{{values}}};\n")
        handle.write("endpackage\n")

    clocks = {chain["clock"] for chain in chains}
    connections = []
    for name in top.ports:
        direction = top.direction.get(name)
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in ("scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        elif name in clocks:
            connections.append(f".{name}(clock)")
        elif direction == "input":
            connections.append(f".{name}('0)")
    with open(os.path.join(arguments.out, "scan_dut.sv"), "w") as handle:
        handle.write("`timescale 1ns/1ps\nmodule scan_dut (\n  input logic clock,\n"
                     f"  input logic [{width - 1}:0] scan_in,\n  output logic [{width - 1}:0] scan_out\n);\n")
        handle.write(f"  {arguments.top} dut (\n    " + ",\n    ".join(connections) + "\n  );\n")
        handle.write("endmodule\n")


# faulted copies for the failure demonstration

def flop_span(text, path):
    name = path if re.fullmatch(r"[A-Za-z_]\w*", path) else "\\" + path + " "
    match = re.search(r"^\s*SDF\w+\s+" + re.escape(name) + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        raise CheckError(f"no scan flop {path} in the netlist")
    return match


def pin_net(text, path, pin):
    return re.search(r"\." + pin + r"\(([^)]*)\)", flop_span(text, path).group(0)).group(1)


def connect(text, path, pin, net):
    span = flop_span(text, path)
    body = re.sub(r"\." + pin + r"\([^)]*\)", lambda _: f".{pin}({net})", span.group(0))
    return text[:span.start()] + body + text[span.end():]


def write_faults(arguments):
    if not os.path.exists(arguments.netlist[0]):
        raise CheckError(f"missing netlist {arguments.netlist[0]}")
    with open(arguments.netlist[0]) as handle:
        text = handle.read()
    first = {}
    last = {}
    with open(os.path.join(arguments.chains, "chains.txt")) as report:
        for line in report:
            match = re.match(r"chain\s+(\d+):.*first (\S+), last (\S+)", line)
            if match:
                first[int(match.group(1))] = match.group(2)
                last[int(match.group(1))] = match.group(3)
    if len(first) < 2:
        raise CheckError("the chain report lists fewer than two chains")
    one, two = sorted(first)[:2]
    os.makedirs(arguments.out, exist_ok=True)

    # the first flops of two chains take each other's scan input
    net_one = pin_net(text, first[one], "SI")
    net_two = pin_net(text, first[two], "SI")
    swapped = connect(connect(text, first[one], "SI", net_two), first[two], "SI", net_one)

    # the first flop of a chain loses its scan input
    cut = connect(text, first[one], "SI", "1'b0")

    # one flop is held in capture, which the trace does not look at
    held = connect(text, first[two], "SE", "1'b0")

    # the second chain runs on behind the first, from the second's scan input
    joined = connect(connect(text, first[one], "SI", net_two), first[two], "SI", pin_net(text, last[one], "QN"))

    for name, faulted in (("swapped.v", swapped), ("cut.v", cut), ("held.v", held), ("joined.v", joined)):
        if faulted == text:
            raise CheckError(f"{name} came out the same as the netlist")
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write(faulted)
    print(f"swapped.v: first flops of chains {one} and {two} exchange scan inputs")
    print(f"cut.v: scan input of {first[one]} (chain {one}) tied low")
    print(f"held.v: scan enable of {first[two]} (chain {two}) tied low")
    print(f"joined.v: chain {two} continues behind chain {one}, from scan_in of chain {two}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("chains")
    chains.add_argument("--top", required=True)
    chains.add_argument("--out", required=True)
    chains.add_argument("--revision", choices=sorted(CHAIN_MOST), default="base")
    chains.add_argument("--liberty", action="append", required=True)
    chains.add_argument("--model", action="append", default=[])
    chains.add_argument("netlist", nargs="+")
    faults = commands.add_parser("faults")
    faults.add_argument("--chains", required=True)
    faults.add_argument("--out", required=True)
    faults.add_argument("netlist", nargs=1)
    arguments = parser.parse_args()
    try:
        if arguments.command == "chains":
            check_chains(arguments)
        else:
            write_faults(arguments)
    except CheckError as error:
        print(f"scan check: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
