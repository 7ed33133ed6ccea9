#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TESTBENCH = PROJECT / "tb" / "scan_flush_tb.sv"

WALKING_BITS = 64
RANDOM_BITS = 256
MARGIN = 64
RESET_CYCLES = 24


class CheckError(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}        # pin -> direction
        self.buses = {}       # bus -> (direction, width)
        self.functions = {}   # output pin -> Liberty expression
        self.ff = None        # (state, inverted state, clocked_on, next_state)
        self.gating = None    # clock_gating_integrated_cell value
        self.gate_pins = {}   # clock_gate_*_pin role -> pin
        self.other_state = False

    @property
    def is_scan_flop(self):
        return self.ff is not None and "SI" in self.pins and "SE" in self.pins

    def shift_parity(self):
        """Output pin of a scan flop in shift, and whether it inverts SI."""
        state, inverted, _, next_state = self.ff
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if len(outputs) != 1 or outputs[0] not in self.functions:
            raise CheckError(f"scan flop {self.name} has no single output function")
        values = []
        for scan_input in (0, 1):
            inputs = {pin: 0 for pin in self.pins}
            inputs.update(SE=1, SI=scan_input)
            captured = eval(liberty_to_verilog(next_state, python=True), {}, inputs)
            inputs = {state: captured}
            if inverted:
                inputs[inverted] = 1 - captured
            values.append(eval(liberty_to_verilog(self.functions[outputs[0]], python=True), {}, inputs))
        if values[0] == values[1]:
            raise CheckError(f"scan flop {self.name} does not pass SI in shift")
        return outputs[0], values[0]

    def single_input_function(self):
        inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in self.functions:
            return None
        function = self.functions[outputs[0]].replace(" ", "").strip("()")
        if function == inputs[0]:
            return inputs[0], outputs[0], 0
        if function in ("!" + inputs[0], inputs[0] + "'", "!(" + inputs[0] + ")"):
            return inputs[0], outputs[0], 1
        return None


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\[\]\'-]+|[{}();:,]|\\\n|/\*.*?\*/', re.S)


def read_liberty_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def parse_cell(name, text, types):
    """Parse one cell group: pins, buses, functions and state groups."""
    cell = Cell(name)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    stack = []
    current = {"kind": "cell", "args": [name], "attrs": {}}
    header = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "{":
            stack.append(current)
            current = {"kind": header[0], "args": header[1], "attrs": {}} if header else {"kind": None, "args": [], "attrs": {}}
            header = None
            index += 1
            continue
        if token == "}":
            if not stack:
                cell.gating = current["attrs"].get("clock_gating_integrated_cell")
                break
            finished = current
            current = stack.pop()
            if len(stack) == 0:
                record_group(cell, finished, types)
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            value = tokens[index + 2] if index + 2 < len(tokens) else ""
            current["attrs"][token] = value.strip('"')
            index += 3
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            args = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            header = (token, args)
            index = close + 1
            if index < len(tokens) and tokens[index] == ";":
                header = None
                index += 1
            continue
        index += 1
    return cell


def record_group(cell, group, types):
    kind = group["kind"]
    attrs = group["attrs"]
    if kind == "pin":
        pin = group["args"][0]
        direction = attrs.get("direction")
        if direction in ("input", "output", "inout"):
            cell.pins[pin] = direction
        if "function" in attrs:
            cell.functions[pin] = attrs["function"]
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if attrs.get(role) == "true":
                cell.gate_pins[role] = pin
    elif kind == "bus":
        bus = group["args"][0]
        width = types.get(attrs.get("bus_type"))
        if width is None:
            raise CheckError(f"liberty: bus {bus} of {cell.name} has an unknown bus_type")
        cell.buses[bus] = (attrs.get("direction"), width)
    elif kind == "ff":
        args = group["args"]
        cell.ff = (args[0], args[1] if len(args) > 1 else None, attrs.get("clocked_on"), attrs.get("next_state"))
    elif kind in ("latch", "statetable", "ff_bank", "latch_bank"):
        cell.other_state = True


def read_liberty(paths, wanted):
    cells = {}
    header = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", re.M)
    type_pattern = re.compile(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", re.S)
    for path in paths:
        text = read_liberty_text(path)
        types = {name: int(width) for name, width in type_pattern.findall(text)}
        starts = [(match.start(), match.group(1)) for match in header.finditer(text)]
        for number, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[text.index("{", start) + 1:end]
            cells[name] = parse_cell(name, body, types)
    return cells


def liberty_to_verilog(expression, python=False):
    """Convert a Liberty function to a Verilog (or Python) expression."""
    def invert(operand):
        return f"(1 ^ {operand})" if python else f"~{operand}"

    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return invert(primary())
        if token == "(":
            inner = either()
            if take() != ")":
                raise CheckError(f"liberty: unbalanced function {expression}")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = token if python else f"1'b{token}"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise CheckError(f"liberty: cannot read function {expression}")
        while peek() == "'":
            take()
            result = invert(result)
        return result

    def conjunction():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            result = f"{result} & {primary()}"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"{result} ^ {conjunction()}"
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"{result} | {exclusive()}"
        return result

    result = either()
    if position != len(tokens):
        raise CheckError(f"liberty: trailing tokens in function {expression}")
    return result


# NETLIST
NETLIST_TOKEN = re.compile(r"\\(\S+)\s|//[^\n]*|/\*.*?\*/|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)", re.S)


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}    # pin bit -> net


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []        # port names in declaration order
        self.directions = {}   # port bit -> direction
        self.widths = {}       # declared name -> (msb, lsb) or None
        self.instances = []
        self.aliases = []      # (lhs net, rhs net) from assign statements

    def bits(self, name):
        span = self.widths.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def tokenize(text):
    for match in NETLIST_TOKEN.finditer(text):
        escaped, constant, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif constant is not None:
            yield ("const", constant)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        elif symbol is not None:
            yield ("sym", symbol)


def constant_bits(text):
    size, _, value = text.partition("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(d, 8), "03b") for d in digits)
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def read_netlist(paths):
    modules = {}
    for path in paths:
        tokens = list(tokenize(Path(path).read_text()))
        position = 0
        module = None

        def expression():
            nonlocal position
            kind, value = tokens[position]
            if kind == "sym" and value == "{":
                position += 1
                bits = []
                while True:
                    bits.extend(expression())
                    kind, value = tokens[position]
                    position += 1
                    if value == "}":
                        return bits
            if kind == "const":
                position += 1
                return constant_bits(value)
            if kind == "id":
                position += 1
                if tokens[position] == ("sym", "["):
                    high = int(tokens[position + 1][1])
                    if tokens[position + 2] == ("sym", ":"):
                        low = int(tokens[position + 3][1])
                        position += 5
                        step = -1 if high >= low else 1
                        return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                    position += 3
                    return [f"{value}[{high}]"]
                return module.bits(value)
            raise CheckError(f"{path}: unexpected {value!r} in a connection")

        while position < len(tokens):
            kind, value = tokens[position]
            if kind == "id" and value == "module":
                module = Module(tokens[position + 1][1])
                modules[module.name] = module
                position += 2
                if tokens[position] == ("sym", "("):
                    while tokens[position] != ("sym", ")"):
                        if tokens[position][0] == "id":
                            module.ports.append(tokens[position][1])
                        position += 1
                while tokens[position] != ("sym", ";"):
                    position += 1
                position += 1
            elif kind == "id" and value == "endmodule":
                module = None
                position += 1
            elif kind == "id" and value in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == ("sym", "["):
                    span = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                    position += 5
                while tokens[position] != ("sym", ";"):
                    if tokens[position][0] == "id":
                        name = tokens[position][1]
                        module.widths[name] = span
                        if value != "wire":
                            for bit in module.bits(name):
                                module.directions[bit] = value
                    position += 1
                position += 1
            elif kind == "id" and value == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of unequal widths")
                module.aliases.extend(zip(left, right))
                position += 1
            elif kind == "id" and module is not None:
                instance = Instance(value, tokens[position + 1][1])
                position += 2
                if tokens[position] != ("sym", "("):
                    raise CheckError(f"{path}: cannot read the statement at {value} {instance.name}")
                position += 1
                while tokens[position] != ("sym", ")"):
                    if tokens[position] == ("sym", ","):
                        position += 1
                        continue
                    if tokens[position] != ("sym", "."):
                        raise CheckError(f"{path}: only named connections are read ({instance.name})")
                    pin = tokens[position + 1][1]
                    position += 3
                    if tokens[position] == ("sym", ")"):
                        position += 1
                        continue
                    instance.pins[pin] = expression()
                    position += 1
                position += 2
                module.instances.append(instance)
            else:
                raise CheckError(f"{path}: cannot read the netlist at {value!r}")
    return modules


# CONNECTIVITY
class Graph:
    """Loads and drivers of every net of one module, bit by bit."""

    def __init__(self, module, directions):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.output_ports = {}
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.pin_nets = {}
        for instance in module.instances:
            pin_direction = directions(instance.cell)
            for pin, nets in instance.pins.items():
                bits = [pin] if len(nets) == 1 and pin_direction(pin) is not None else None
                if bits is None:
                    msb = len(nets) - 1
                    bits = [f"{pin}[{msb - offset}]" for offset in range(len(nets))]
                for bit, net in zip(bits, nets):
                    net = find(net)
                    self.pin_nets[(instance.name, bit)] = net
                    direction = pin_direction(bit)
                    if direction == "input":
                        self.loads.setdefault(net, []).append((instance, bit))
                    elif direction == "output":
                        self.drivers.setdefault(net, []).append((instance, bit))
                    elif direction is None:
                        raise CheckError(f"{module.name}: {instance.cell} has no pin {bit} ({instance.name})")
        for bit, direction in module.directions.items():
            net = find(bit)
            if direction == "output":
                self.output_ports.setdefault(net, []).append(bit)
            elif direction == "input":
                self.drivers.setdefault(net, []).append((None, bit))

    def net(self, instance, pin):
        return self.pin_nets.get((instance.name, pin))


def port_index(bit):
    match = re.fullmatch(r"\w+\[(\d+)\]", bit)
    return int(match.group(1)) if match else 0


def trace_level(module, cells, blocks, expect_chains):
    """Follow every chain of one level from scan_in to scan_out."""
    def directions(cell_name):
        if cell_name in blocks:
            block_module = blocks[cell_name]["module"]
            return lambda pin: block_module.directions.get(pin)
        cell = cells.get(cell_name)
        if cell is None:
            return lambda pin: None
        def lookup(pin):
            if pin in cell.pins:
                return cell.pins[pin]
            base = pin.split("[")[0]
            return cell.buses.get(base, (None, 0))[0]
        return lookup

    graph = Graph(module, directions)
    errors = []
    scan_flops = [instance for instance in module.instances if instance.cell in cells and cells[instance.cell].is_scan_flop]
    plain_flops = [instance.name for instance in module.instances
                   if instance.cell in cells and (cells[instance.cell].ff or cells[instance.cell].other_state)
                   and not cells[instance.cell].is_scan_flop and not cells[instance.cell].gating]
    if plain_flops:
        errors.append(f"{len(plain_flops)} registers without scan, first {plain_flops[0]}")
    visited = {}

    def follow(net):
        """Scan inputs reached from a net through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in graph.output_ports.get(current, []):
                if port.startswith("scan_out"):
                    found.append(("port", port, parity))
            for instance, pin in graph.loads.get(current, []):
                if instance.cell in blocks:
                    if pin.startswith("scan_in["):
                        found.append(("block", (instance, pin), parity))
                    continue
                cell = cells[instance.cell]
                if cell.is_scan_flop:
                    if pin == "SI":
                        found.append(("flop", instance, parity))
                    continue
                single = cell.single_input_function()
                if single and pin == single[0]:
                    output = graph.net(instance, single[1])
                    if output is not None:
                        stack.append((output, parity ^ single[2]))
        return found

    chains = []
    for index in range(expect_chains):
        start = graph.find(f"scan_in[{index}]")
        net = start
        length = 0
        parity = 0
        path = []
        end = None
        while True:
            found = follow(net)
            if len(found) != 1:
                where = " ".join(path[-1:]) or f"scan_in[{index}]"
                if not found:
                    errors.append(f"chain {index}: ends after {length} flops at net {net} (after {where}), reaching no scan input or scan_out")
                else:
                    names = ", ".join(item[1].name if item[0] == "flop" else str(item[1]) for item in found[:4])
                    errors.append(f"chain {index}: forks after {length} flops at net {net} into {len(found)} scan inputs ({names})")
                break
            kind, target, link_parity = found[0]
            parity ^= link_parity
            if kind == "port":
                end = port_index(target)
                break
            if kind == "flop":
                if target.name in visited:
                    errors.append(f"chain {index}: reaches {target.name} a second time (first on chain {visited[target.name]})")
                    break
                visited[target.name] = index
                output, inversion = cells[target.cell].shift_parity()
                length += 1
                parity ^= inversion
                path.append(target.name)
                net = graph.net(target, output)
                if net is None:
                    errors.append(f"chain {index}: {target.name} has no net on {output}")
                    break
                continue
            instance, pin = target
            block = blocks[instance.cell]
            chain = block["chains"].get(port_index(pin))
            if chain is None or chain["end"] is None:
                errors.append(f"chain {index}: enters {instance.name}/{pin}, whose own chain is broken")
                break
            length += chain["length"]
            parity ^= chain["parity"]
            path.append(f"{instance.name}/{pin}")
            net = graph.net(instance, f"scan_out[{chain['end']}]")
            if net is None:
                errors.append(f"chain {index}: {instance.name}/scan_out[{chain['end']}] is open")
                break
        if end is not None and end != index:
            errors.append(f"chain {index}: leaves at scan_out[{end}]")
        chains.append({"length": length, "parity": parity, "end": end, "path": path})

    missed = [instance.name for instance in scan_flops if instance.name not in visited]
    if missed:
        errors.append(f"{len(missed)} scan flops on no chain, first {missed[0]}")

    # Scan enable of every scan flop, clock gate and block, through buffers only.
    def reaches_scan_enable(net):
        parity = 0
        for _ in range(64):
            drivers = graph.drivers.get(net, [])
            if len(drivers) != 1:
                return False
            instance, pin = drivers[0]
            if instance is None:
                return pin == "scan_en" and parity == 0
            cell = cells.get(instance.cell)
            single = cell.single_input_function() if cell else None
            if not single:
                return False
            parity ^= single[2]
            net = graph.net(instance, single[0])
        return False

    enable_faults = []
    for instance in module.instances:
        cell = cells.get(instance.cell)
        if instance.cell in blocks:
            pin = "scan_en"
        elif cell and cell.is_scan_flop:
            pin = "SE"
        elif cell and cell.gating:
            pin = cell.gate_pins.get("clock_gate_test_pin")
            if pin is None:
                enable_faults.append(f"{instance.name} ({instance.cell}) has no test enable")
                continue
        else:
            continue
        if not reaches_scan_enable(graph.net(instance, pin)):
            enable_faults.append(f"{instance.name}/{pin}")
    if enable_faults:
        errors.append(f"{len(enable_faults)} scan enables not driven from scan_en, first {enable_faults[0]}")

    own_flops = len(scan_flops)
    block_flops = sum(blocks[instance.cell]["flops"] for instance in module.instances if instance.cell in blocks)
    return {"module": module, "chains": {index: chain for index, chain in enumerate(chains)},
            "flops": own_flops + block_flops, "own_flops": own_flops, "errors": errors}


# CELL MODELS
def write_models(path, used, cells, modules):
    lines = ["// Cell models for the scan flush, written by scripts/scan_flush.py from Liberty."]
    stubs = []
    for name in sorted(used):
        if name in modules:
            continue
        cell = cells.get(name)
        if cell is None:
            if used[name]:
                raise CheckError(f"no Liberty cell for {name}, which has connections")
            lines.append(f"module {name};\nendmodule")
            continue
        ports = list(cell.pins) + list(cell.buses)
        body = []
        for pin, direction in cell.pins.items():
            body.append(f"  {direction} {pin};")
        for bus, (direction, width) in cell.buses.items():
            body.append(f"  {direction} [{width - 1}:0] {bus};")
        if cell.buses:
            stubs.append(name)
        elif cell.gating:
            roles = cell.gate_pins
            required = {"clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"}
            if not cell.gating.startswith("latch_posedge") or not required <= set(roles):
                raise CheckError(f"clock gate {name} of kind {cell.gating} has no model")
            enable = roles["clock_gate_enable_pin"]
            if "clock_gate_test_pin" in roles:
                enable = f"{enable} | {roles['clock_gate_test_pin']}"
            clock = roles["clock_gate_clock_pin"]
            body.append("  reg state;")
            body.append(f"  always_latch if (!{clock}) state <= {enable};")
            body.append(f"  assign {roles['clock_gate_out_pin']} = {clock} & state;")
        elif cell.ff:
            state, inverted, clocked_on, next_state = cell.ff
            if not clocked_on or not next_state:
                raise CheckError(f"flop {name} has no clocked_on or next_state")
            body.append(f"  reg {state};")
            body.append(f"  wire clocked = {liberty_to_verilog(clocked_on)};")
            body.append(f"  always @(posedge clocked) {state} <= {liberty_to_verilog(next_state)};")
            if inverted:
                body.append(f"  wire {inverted} = ~{state};")
            for pin, function in cell.functions.items():
                body.append(f"  assign {pin} = {liberty_to_verilog(function)};")
        elif cell.other_state:
            raise CheckError(f"{name} holds state that this script cannot model")
        else:
            for pin, function in cell.functions.items():
                if cell.pins.get(pin) == "output":
                    body.append(f"  assign {pin} = {liberty_to_verilog(function)};")
        lines.append(f"module {name} ({', '.join(ports)});\n" + "\n".join(body) + "\nendmodule")
    Path(path).write_text("\n\n".join(lines) + "\n")
    return stubs


# SIMULATION
def make_stimulus(chains, seed):
    generator = random.Random(seed)
    patterns = []
    for _ in range(chains):
        walking = [(0, 0, 1, 1)[bit % 4] for bit in range(WALKING_BITS)]
        patterns.append(walking + [generator.getrandbits(1) for _ in range(RANDOM_BITS)])
    return patterns


def run(command, log, cwd):
    started = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed ({result.returncode}), see {log}:\n  " + "\n  ".join(tail))
    return time.monotonic() - started


def simulate(level, netlists, models, out, chains, cycles, patterns, simulator, threads):
    stimulus = out / f"{level}_stimulus.txt"
    response = out / f"{level}_response.txt"
    rows = []
    for cycle in range(cycles):
        bits = [patterns[chain][cycle] if cycle < len(patterns[chain]) else 0 for chain in range(chains)]
        rows.append("".join(str(bit) for bit in reversed(bits)))
    stimulus.write_text("\n".join(rows) + "\n")
    define = "LEMAN_VPS" if level == "leman_vps" else "VPS_TILE"
    sources = [str(Path(path).resolve()) for path in [models] + list(netlists) + [TESTBENCH]]
    work = out / f"{level}_{simulator}"
    work.mkdir(exist_ok=True)
    plusargs = [f"+stimulus={stimulus}", f"+response={response}"]
    response.unlink(missing_ok=True)
    if simulator == "icarus":
        image = work / "flush.vvp"
        compile_time = run(["iverilog", "-g2012", f"-D{define}", "-s", "scan_flush_tb", f"-Pscan_flush_tb.CYCLES={cycles}",
                            f"-Pscan_flush_tb.RESET_CYCLES={RESET_CYCLES}", "-o", str(image)] + sources, out / f"{level}_compile.log", work)
        run_time = run(["vvp", "-n", str(image)] + plusargs, out / f"{level}_sim.log", work)
    else:
        # The top takes the tile as a hierarchical block, built once, and DFG is
        # off: flat, with DFG on, Verilator spent 15 minutes on the top.
        hierarchy = []
        if level == "leman_vps":
            control = work / "hier_block.vlt"
            control.write_text('`verilator_config\nhier_block -module "vps_tile"\n')
            hierarchy = ["--hierarchical", str(control)]
        compile_time = run(["verilator", "--binary", "--timing", "--threads", "1", "-j", str(threads),
                            "--top-module", "scan_flush_tb", "--timescale", "1ns/1ps"] + hierarchy +
                           [f"-D{define}", f"-GCYCLES={cycles}", f"-GRESET_CYCLES={RESET_CYCLES}",
                            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-PINMISSING",
                            "-fno-dfg", "-CFLAGS", "-O1", "--Mdir", str(work / "obj")] + sources,
                           out / f"{level}_compile.log", work)
        run_time = run([str(work / "obj" / "Vscan_flush_tb")] + plusargs, out / f"{level}_sim.log", work)
    lines = response.read_text().split()
    if len(lines) != cycles or any(len(line) != chains for line in lines):
        raise CheckError(f"{response}: expected {cycles} lines of {chains} bits, read {len(lines)}")
    return [[line[chains - 1 - chain] for line in lines] for chain in range(chains)], compile_time, run_time


def measure(pattern, response):
    """Every lag and parity at which the pattern leaves the chain whole."""
    expected = "".join(str(bit) for bit in pattern)
    inverted = "".join(str(1 - bit) for bit in pattern)
    stream = "".join(response)
    found = []
    for lag in range(len(stream) - len(expected) + 1):
        window = stream[lag:lag + len(expected)]
        if window == expected:
            found.append((lag, 0))
        elif window == inverted:
            found.append((lag, 1))
    return found


# MAIN
def check_level(level, netlists, result, cells, modules, out, simulator, threads, seed):
    chains = result["chains"]
    count = len(chains)
    longest = max(chain["length"] for chain in chains.values())
    patterns = make_stimulus(count, seed)
    cycles = longest + len(patterns[0]) + MARGIN
    used = {}
    for module in modules.values():
        for instance in module.instances:
            used[instance.cell] = used.get(instance.cell, False) or bool(instance.pins)
    models = out / "cells.v"
    stubs = write_models(models, used, cells, modules)
    responses, compile_time, run_time = simulate(level, netlists, models, out, count, cycles, patterns, simulator, threads)

    print(f"{level}: {result['flops']} scan flops ({result['own_flops']} of its own), {count} chains, "
          f"{cycles} shift cycles, {simulator} compile {compile_time:.1f} s, run {run_time:.1f} s")
    if stubs:
        print(f"{level}: empty models for {', '.join(stubs)}")
    print(f"  {'chain':>5} {'netlist':>8} {'parity':>6} {'simulated':>9} {'parity':>6}  result")
    failures = list(result["errors"])
    total = 0
    for index, chain in chains.items():
        found = measure(patterns[index], responses[index])
        unknown = sum(1 for bit in responses[index][chain["length"]:chain["length"] + len(patterns[index])] if bit not in "01")
        derived = chain["end"] is not None
        total += chain["length"]
        if len(found) == 1:
            lag, parity = found[0]
            simulated = (f"{lag:>9}", f"{parity:>6}")
        else:
            simulated = (f"{'none' if not found else 'several':>9}", f"{'-':>6}")
        ok = derived and found == [(chain["length"], chain["parity"])] and unknown == 0
        verdict = "pass" if ok else "FAIL"
        if not ok:
            reasons = []
            if not derived:
                reasons.append("broken in the netlist")
            if found != [(chain["length"], chain["parity"])]:
                reasons.append(f"pattern seen at {found[:3] or 'no lag'}")
            if unknown:
                reasons.append(f"{unknown} unknown bits")
            verdict += " (" + ", ".join(reasons) + ")"
            failures.append(f"chain {index}: {', '.join(reasons)}")
        length = f"{chain['length']:>8}" if derived else f"{'>=' + str(chain['length']):>8}"
        print(f"  {index:>5} {length} {chain['parity']:>6} {simulated[0]} {simulated[1]}  {verdict}")
    if total != result["flops"]:
        failures.append(f"chains hold {total} flops, the netlist has {result['flops']}")
    print(f"  total {total:>8} of {result['flops']} scan flops")
    for failure in result["errors"]:
        print(f"  netlist: {failure}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan flush simulation of every chain.")
    parser.add_argument("--tile", required=True, help="vps_tile netlist")
    parser.add_argument("--top", help="leman_vps netlist, with vps_tile as a black box")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tile-simulator", choices=("verilator", "icarus"), default="icarus")
    parser.add_argument("--top-simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tile-chains", type=int, default=4)
    parser.add_argument("--top-chains", type=int, default=8)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    failures = []
    try:
        for path in [args.tile] + ([args.top] if args.top else []):
            if not Path(path).is_file():
                raise CheckError(f"no netlist at {path}")
        tile_modules = read_netlist([args.tile])
        if "vps_tile" not in tile_modules:
            raise CheckError(f"{args.tile} has no module vps_tile")
        top_modules = read_netlist([args.top]) if args.top else {}
        if args.top and "leman_vps" not in top_modules:
            raise CheckError(f"{args.top} has no module leman_vps")
        wanted = {instance.cell for module in list(tile_modules.values()) + list(top_modules.values())
                  for instance in module.instances}
        cells = read_liberty(args.liberty, wanted)
        print(f"read {len(wanted)} cell types, {len(cells)} found in Liberty")

        tile = trace_level(tile_modules["vps_tile"], cells, {}, args.tile_chains)
        tile_out = out / "vps_tile"
        tile_out.mkdir(exist_ok=True)
        failures += [f"vps_tile: {item}" for item in check_level(
            "vps_tile", [args.tile], tile, cells, tile_modules, tile_out, args.tile_simulator, args.threads, args.seed)]

        if args.top:
            blocks = {"vps_tile": {"module": tile_modules["vps_tile"], "chains": tile["chains"], "flops": tile["flops"]}}
            top = trace_level(top_modules["leman_vps"], cells, blocks, args.top_chains)
            top_out = out / "leman_vps"
            top_out.mkdir(exist_ok=True)
            modules = dict(top_modules)
            modules["vps_tile"] = tile_modules["vps_tile"]
            failures += [f"leman_vps: {item}" for item in check_level(
                "leman_vps", [args.tile, args.top], top, cells, modules, top_out, args.top_simulator, args.threads, args.seed + 1)]
    except CheckError as error:
        failures.append(str(error))

    print(f"scan flush: {time.monotonic() - started:.1f} s")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("scan flush FAILED")
        return 1
    print("scan flush passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
