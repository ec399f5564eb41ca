#!/usr/bin/env python3
# ============================================================================
# read_latency.py : read latency per bank from the netlists
# ============================================================================

import argparse
import gzip
import os
import re
import sys
import time
from collections import defaultdict, deque

# ----------------------------------------------------------------------------
# Read pipeline of the specification
# ----------------------------------------------------------------------------
ENGINE_A_CYCLES    = 5
ENGINE_B_DELAY     = 2
READ_LATENCY_LIMIT = 8

SLICE_MODULE       = "ime_slice"
SLICE_INSTANCE     = re.compile(r"^u_slice_([ab])([0-3])$")
ADDRESS_PIN        = "bank_addr"
LANE_WORD_PIN      = "lane_word"
ADDRESS_REGISTER   = "bank_addr"
LANE_INPUT         = "u_lane.input_word"
SCAN_ENABLE_PORT   = "scan_en"
SCAN_ENABLE_PIN    = "SE"

# Stage levels from the address register on, as (level, kind)
ENGINE_A_STAGES = [("bank", "register"), ("bank", "memory"), ("bank", "register"),
                   ("top", "register"), ("lane", "register")]
ENGINE_B_STAGES = ENGINE_A_STAGES[:4] + [("top", "register")] * ENGINE_B_DELAY + [("lane", "register")]

LIBERTY_FILES = (
    [f"asap7sc7p5t_{group}_{vt}_SS_nldm_{stamp}.lib{suffix}"
     for vt in ("LVT", "RVT", "SLVT")
     for group, stamp, suffix in (("SEQ", "220123", ""), ("INVBUF", "220122", ".gz"),
                                  ("SIMPLE", "211120", ".gz"), ("AO", "211120", ".gz"),
                                  ("OA", "211120", ".gz"))]
    + ["fakeram_256x128.lib", "fakeram7_256x32.lib"])


class CheckError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name       = name
        self.inputs     = set()
        self.outputs    = set()
        self.kind       = "logic"
        self.data_pins  = set()
        self.read_pins  = set()
        self.read_from  = set()
        self.functions  = {}


# Liberty Boolean expression at the given values
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&|+^()]", expression)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            result = not primary()
        elif token == "(":
            result = alternatives()
            position += 1
        elif token in ("0", "1"):
            result = token == "1"
        else:
            result = values[token]
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            result = not result
        return result

    def product():
        nonlocal position
        result = primary()
        while position < len(tokens) and tokens[position] not in ("+", "|", "^", ")"):
            if tokens[position] in ("*", "&"):
                position += 1
            result = primary() and result
        return result

    def alternatives():
        nonlocal position
        result = product()
        while position < len(tokens) and tokens[position] in ("+", "|", "^"):
            operator = tokens[position]
            position += 1
            right = product()
            result = (result != right) if operator == "^" else (result or right)
        return result

    result = alternatives()
    if position != len(tokens):
        raise CheckError(f"unparsed next_state {expression!r}")
    return result


def functional_inputs(expression, cell_name):
    # In functional mode the scan enable is low, so the scan input of a scan
    # flip-flop is no data input. The inputs are those that the next state
    # still depends on with the scan enable held at 0.
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    free = [name for name in names if name != SCAN_ENABLE_PIN]
    inputs = set()
    for index in range(2 ** len(free)):
        values = {name: bool(index >> bit & 1) for bit, name in enumerate(free)}
        values[SCAN_ENABLE_PIN] = False
        for name in free:
            flipped = dict(values, **{name: not values[name]})
            if evaluate(expression, values) != evaluate(expression, flipped):
                inputs.add(name)
    if not inputs:
        raise CheckError(f"{cell_name}: next_state {expression!r} has no data input")
    return inputs


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    depth = 0
    cell = None
    pin = None
    group_stack = []
    for line in text.splitlines():
        header = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
        if header:
            group, argument = header.group(1), header.group(2).strip().strip('"')
            if group == "cell":
                cell = Cell(argument)
                cells[argument] = cell
            elif cell and group in ("pin", "bus") and group_stack == ["library", "cell"]:
                pin = argument
            elif cell and group == "ff":
                cell.kind = "register"
            elif cell and group == "latch":
                cell.kind = "latch"
            elif cell and group == "statetable":
                cell.kind = "clock gate"
            elif cell and group == "memory":
                cell.kind = "memory"
        attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if attribute and cell:
            name, value = attribute.group(1), attribute.group(2).strip()
            if name == "direction" and pin and len(group_stack) == 3:
                (cell.inputs if value == "input" else cell.outputs if value == "output" else set()).add(pin)
            elif name == "next_state" and group_stack[-1:] == ["ff"]:
                cell.data_pins = functional_inputs(value, cell.name)
            elif name == "function" and pin and len(group_stack) == 3:
                cell.functions[pin] = value
            elif name == "address" and group_stack[-1:] == ["memory_read"]:
                cell.read_pins.add(pin)
                cell.read_from.add(value)

        for character in re.sub(r"\"[^\"]*\"", "", line):
            if character == "{":
                depth += 1
                group_stack.append(header.group(1) if header and len(group_stack) < depth else "")
            elif character == "}":
                depth -= 1
                closed = group_stack.pop()
                if closed in ("pin", "bus") and len(group_stack) == 2:
                    pin = None
                if closed == "cell":
                    cell = None
    if depth != 0:
        raise CheckError(f"{path}: unbalanced braces")


# ============================================================================
# Verilog netlist
# ============================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdo][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.ranges    = {}
        self.instances = []
        self.assigns   = []

    def bits(self, name, select=None):
        if name not in self.ranges:
            raise CheckError(f"{self.name}: undeclared net {name}")
        declared = self.ranges[name]
        if declared is None:
            if select is not None:
                raise CheckError(f"{self.name}: select on scalar {name}")
            return [(name, None)]
        high, low = select if select is not None else declared
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped))
        elif word is not None:
            tokens.append(("name", word))
        elif constant is not None:
            tokens.append(("constant", constant))
        elif number is not None:
            tokens.append(("number", int(number)))
        else:
            tokens.append(("symbol", symbol))
    return tokens


class Parser:
    def __init__(self, path):
        self.path     = path
        self.tokens   = tokenize(path)
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise CheckError(f"{self.path}: expected {value or kind} at token {self.position}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def accept(self, value):
        if self.position < len(self.tokens) and self.tokens[self.position] == ("symbol", value):
            self.position += 1
            return True
        return False

    def range_select(self):
        high = self.take("number")
        low = high
        if self.accept(":"):
            low = self.take("number")
        self.take("symbol", "]")
        return (high, low)

    def expression(self, module):
        if self.accept("{"):
            bits = []
            while True:
                bits += self.expression(module)
                if self.accept("}"):
                    return bits
                self.take("symbol", ",")
        kind, value = self.peek()
        if kind == "constant":
            self.position += 1
            return [None] * int(value.split("'")[0])
        name = self.take("name")
        select = self.range_select() if self.accept("[") else None
        return module.bits(name, select)

    def modules(self):
        modules = {}
        while self.position < len(self.tokens):
            self.take("name", "module")
            module = Module(self.take("name"))
            self.take("symbol", "(")
            while not self.accept(")"):
                self.position += 1
            self.take("symbol", ";")
            self.body(module)
            modules[module.name] = module
        return modules

    def body(self, module):
        while True:
            keyword = self.take("name")
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                declared = self.range_select() if self.accept("[") else None
                while True:
                    name = self.take("name")
                    module.ranges[name] = declared
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if self.accept(";"):
                        break
                    self.take("symbol", ",")
            elif keyword == "assign":
                target = self.expression(module)
                self.take("symbol", "=")
                source = self.expression(module)
                self.take("symbol", ";")
                if len(target) != len(source):
                    raise CheckError(f"{self.path}: assign width mismatch")
                module.assigns += list(zip(source, target))
            else:
                instance = self.take("name")
                self.take("symbol", "(")
                connections = {}
                while not self.accept(")"):
                    self.take("symbol", ".")
                    pin = self.take("name")
                    self.take("symbol", "(")
                    connections[pin] = [] if self.accept(")") else self.expression(module)
                    if connections[pin]:
                        self.take("symbol", ")")
                    self.accept(",")
                self.take("symbol", ";")
                module.instances.append((keyword, instance, connections))


# ============================================================================
# Graph of one module
# ============================================================================

class Graph:
    def __init__(self, module, cells, blocks):
        self.module   = module
        self.forward  = defaultdict(list)
        self.backward = defaultdict(list)
        self.stages   = {}
        self.outputs  = {}
        self.blocks   = []
        self.drivers  = {}
        self.scan_enables = []

        for source, target in module.assigns:
            self.drivers[target] = (None, None, source)
            if source is not None:
                self.add(source, target, 0, None)

        for cell_name, instance, connections in module.instances:
            if cell_name in blocks:
                self.blocks.append((cell_name, instance, connections))
                continue
            cell = cells.get(cell_name)
            if cell is None:
                raise CheckError(f"{module.name}: cell {cell_name} of {instance} is in no Liberty file")
            unknown = set(connections) - cell.inputs - cell.outputs
            if unknown:
                raise CheckError(f"{module.name}: {instance} has pins {sorted(unknown)} unknown to {cell_name}")
            outputs = [bit for pin in cell.outputs for bit in connections.get(pin, []) if bit is not None]
            for pin in cell.outputs:
                for bit in connections.get(pin, []):
                    self.drivers[bit] = (cell, pin, connections)
            if cell.kind == "register" and SCAN_ENABLE_PIN in connections:
                enable = connections[SCAN_ENABLE_PIN]
                self.scan_enables.append((instance, enable[0] if enable else None))

            if cell.kind == "logic":
                sources = [bit for pin in cell.inputs for bit in connections.get(pin, [])]
                weight = 0
            elif cell.kind == "register":
                sources = [bit for pin in cell.data_pins for bit in connections.get(pin, [])]
                weight = 1
            elif cell.kind == "memory":
                sources = [bit for pin in cell.read_from for bit in connections.get(pin, [])]
                outputs = [bit for pin in cell.read_pins for bit in connections.get(pin, []) if bit is not None]
                weight = 1
            else:
                # Clock gates and latches carry no read data. A latch on the
                # path is reported when the walk meets it.
                for pin in cell.inputs:
                    for bit in connections.get(pin, []):
                        if bit is not None:
                            self.forward[bit].append((None, 0, instance))
                self.stages[instance] = (cell.kind, cell_name)
                continue

            self.stages[instance] = (cell.kind, cell_name)
            self.outputs[instance] = outputs
            if cell.kind == "memory":
                # One node per macro keeps the address-to-word arc linear in size
                node = ("read", instance)
                for source in sources:
                    if source is not None:
                        self.add(source, node, 1, instance)
                for output in outputs:
                    self.add(node, output, 0, None)
                continue
            for source in sources:
                if source is None:
                    continue
                for output in outputs:
                    self.add(source, output, weight, instance if weight else None)

    def add(self, source, target, weight, stage):
        self.forward[source].append((target, weight, stage))
        self.backward[target].append((source, weight, stage))


# Register scan enables from scan_en through buffers, or tied low
def check_scan_enable(graph):
    module = graph.module
    if module.ports.get(SCAN_ENABLE_PORT) != "input":
        raise CheckError(f"{module.name}: no {SCAN_ENABLE_PORT} input")
    port = (SCAN_ENABLE_PORT, None)
    known = {port}
    for instance, bit in graph.scan_enables:
        trail = []
        net = bit
        while net not in known:
            trail.append(net)
            driver = graph.drivers.get(net)
            if driver is None:
                raise CheckError(f"{module.name}: {instance}/{SCAN_ENABLE_PIN} net {net} has no driver")
            cell, pin, connections = driver
            if cell is None:
                net = connections
                continue
            function = cell.functions.get(pin, "")
            if function == "0":
                break
            if function not in cell.inputs or len(connections.get(function, [])) != 1:
                raise CheckError(f"{module.name}: {instance}/{SCAN_ENABLE_PIN} is driven through "
                                 f"{cell.name} ({function!r}), not from {SCAN_ENABLE_PORT}")
            net = connections[function][0]
            if net is None:
                raise CheckError(f"{module.name}: {instance}/{SCAN_ENABLE_PIN} is tied to a constant")
        known.update(trail)
    return len(graph.scan_enables)


def port_bits(module, port, connection):
    bits = module.bits(port)
    if len(bits) != len(connection):
        raise CheckError(f"pin {port}: {len(connection)} bits connected, {len(bits)} declared")
    return list(zip(bits, connection))


def base_name(instance):
    name = re.sub(r"\$_\w+$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


# ============================================================================
# Walk
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/anteater_ime/6_final.v")
    parser.add_argument("--slice", default="build/ime_slice/6_final.v")
    parser.add_argument("--report", default="build/anteater_ime/reports/read_latency_final.txt")
    parser.add_argument("--liberty-dir",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms/asap7/lib/NLDM"))
    arguments = parser.parse_args()
    started = time.time()

    # A stale report must never stand in for this run
    if os.path.exists(arguments.report):
        os.remove(arguments.report)

    # Libraries and netlists
    cells = {}
    for name in LIBERTY_FILES:
        path = os.path.join(arguments.liberty_dir, name)
        if not os.path.isfile(path):
            raise CheckError(f"missing Liberty file {path}")
        read_liberty(path, cells)

    top_modules = Parser(arguments.top).modules()
    slice_modules = Parser(arguments.slice).modules()
    if len(top_modules) != 1 or len(slice_modules) != 1 or SLICE_MODULE not in slice_modules:
        raise CheckError(f"expected one top module and one {SLICE_MODULE} module, "
                         f"found {sorted(top_modules)} and {sorted(slice_modules)}")
    top_module = next(iter(top_modules.values()))
    slice_module = slice_modules[SLICE_MODULE]
    top = Graph(top_module, cells, {SLICE_MODULE})
    block = Graph(slice_module, cells, set())
    if block.blocks:
        raise CheckError(f"{SLICE_MODULE}: unexpected sub-blocks {block.blocks[:1]}")
    scan_registers = check_scan_enable(top) + check_scan_enable(block)

    # Slices by bank
    slices = {}
    for _, instance, _ in top.blocks:
        match = SLICE_INSTANCE.match(instance)
        if not match:
            raise CheckError(f"unexpected {SLICE_MODULE} instance {instance}")
        engine, lane = match.group(1).upper(), int(match.group(2))
        slices[instance] = (engine, lane, lane + (4 if engine == "B" else 0))
    if sorted(bank for _, _, bank in slices.values()) != list(range(8)):
        raise CheckError(f"expected eight slices, found {sorted(slices)}")

    # Slice pins
    enter = defaultdict(list)
    leave = defaultdict(list)
    address_pins = {}
    for _, instance, connections in top.blocks:
        for port, direction in slice_module.ports.items():
            if port not in connections:
                continue
            for inner, outer in port_bits(slice_module, port, connections[port]):
                if outer is None:
                    continue
                if direction == "input":
                    enter[outer].append((instance, inner))
                elif direction == "output":
                    leave[(instance, inner)].append(outer)
        if ADDRESS_PIN not in connections:
            raise CheckError(f"{instance}: {ADDRESS_PIN} is not connected")
        address_pins[instance] = connections[ADDRESS_PIN]

    # Lane input registers
    lane_input = set()
    queue = deque(slice_module.bits(LANE_WORD_PIN))
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for target, weight, stage in block.forward[net]:
            if weight:
                lane_input.add(stage)
            elif target is not None and target not in seen:
                seen.add(target)
                queue.append(target)
    lane_input_names = {base_name(stage) for stage in lane_input}
    if lane_input_names != {LANE_INPUT} or len(lane_input) != len(slice_module.bits(LANE_WORD_PIN)):
        raise CheckError(f"{LANE_WORD_PIN} is captured by {sorted(lane_input_names)} "
                         f"({len(lane_input)} registers), expected {LANE_INPUT}")

    def graph(scope):
        return top if scope == "" else block

    def successors(node):
        scope, net = node
        for target, weight, stage in graph(scope).forward[net]:
            yield (scope, target) if target is not None else None, weight, (scope, stage) if stage else None
        if scope == "":
            for instance, inner in enter.get(net, []):
                yield (instance, inner), 0, None
        else:
            for outer in leave.get((scope, net), []):
                yield ("", outer), 0, None

    problems = []
    rows = []
    pipelines = {}
    for bank_instance, (_, _, bank) in sorted(slices.items(), key=lambda item: item[1][2]):

        # Address registers of the bank, behind any buffers
        starts = set()
        queue = deque(bit for bit in address_pins[bank_instance] if bit is not None)
        if len(queue) != len(slice_module.bits(ADDRESS_PIN)):
            raise CheckError(f"{bank_instance}: {ADDRESS_PIN} is not fully connected")
        seen = set(queue)
        while queue:
            net = queue.popleft()
            drivers = top.backward.get(net, [])
            if not drivers:
                raise CheckError(f"{bank_instance}: {ADDRESS_PIN} net {net} has no register behind it")
            for source, weight, stage in drivers:
                if weight:
                    starts.add(stage)
                elif source not in seen:
                    seen.add(source)
                    queue.append(source)
        if {base_name(stage) for stage in starts} != {ADDRESS_REGISTER}:
            raise CheckError(f"{bank_instance}: {ADDRESS_PIN} comes from {sorted(starts)[:4]}")

        # Forward region, ending at the lane input registers
        origin = [("", output) for stage in sorted(starts) for output in top.outputs[stage]]
        region = defaultdict(list)
        ends = []
        queue = deque(origin)
        seen = set(origin)
        while queue:
            node = queue.popleft()
            for target, weight, stage in successors(node):
                if stage and graph(stage[0]).stages[stage[1]][0] == "latch":
                    problems.append(f"bank {bank}: latch {stage[0]}/{stage[1]} on the read path")
                    continue
                if target is None:
                    continue
                if stage and stage[0] in slices and stage[1] in lane_input:
                    ends.append((node, stage))
                    continue
                region[node].append((target, weight, stage))
                if target not in seen:
                    seen.add(target)
                    queue.append(target)

        # Keep the nodes that lead to a lane input register
        useful = set()
        reverse = defaultdict(list)
        for node, edges in region.items():
            for target, _, _ in edges:
                reverse[target].append(node)
        queue = deque({node for node, _ in ends})
        useful.update(queue)
        while queue:
            node = queue.popleft()
            for source in reverse[node]:
                if source not in useful:
                    useful.add(source)
                    queue.append(source)

        # Shortest and longest stage counts over the acyclic region
        incoming = defaultdict(int)
        for node in useful:
            for target, _, _ in region[node]:
                if target in useful:
                    incoming[target] += 1
        shortest = {node: 0 for node in origin if node in useful}
        longest = dict(shortest)
        previous = {}
        order = deque(node for node in useful if incoming[node] == 0)
        visited = 0
        while order:
            node = order.popleft()
            visited += 1
            for target, weight, stage in region[node]:
                if target not in useful:
                    continue
                if node in shortest:
                    if target not in shortest or shortest[node] + weight < shortest[target]:
                        shortest[target] = shortest[node] + weight
                        previous[target] = (node, stage)
                    longest[target] = max(longest.get(target, -1), longest[node] + weight)
                incoming[target] -= 1
                if incoming[target] == 0:
                    order.append(target)
        if visited != len(useful):
            loop = sorted(node for node in useful if incoming[node] > 0)[:3]
            raise CheckError(f"bank {bank}: the read path contains a loop through {loop}")

        # Counts per lane
        for lane_instance, (engine, lane, _) in sorted(slices.items()):
            lane_ends = [(node, stage) for node, stage in ends if stage[0] == lane_instance and node in shortest]
            bits = {stage[1] for _, stage in lane_ends}
            if not lane_ends:
                problems.append(f"bank {bank}: no path to engine {engine} lane {lane}")
                rows.append((bank, engine, lane, lane_instance, 0, None, None))
                continue
            low = min(shortest[node] + 1 for node, _ in lane_ends)
            high = max(longest[node] + 1 for node, _ in lane_ends)
            rows.append((bank, engine, lane, lane_instance, len(bits), low, high))
            if len(bits) != len(lane_input):
                problems.append(f"bank {bank}: {len(bits)} of {len(lane_input)} lane input bits "
                                f"reached in engine {engine} lane {lane}")

            # Stages of one shortest path
            node, stage = min(lane_ends, key=lambda item: shortest[item[0]])
            path = [stage]
            while node in previous:
                node, stage = previous[node]
                if stage:
                    path.append(stage)
            path.reverse()
            found = [(scope or "top", graph(scope).stages[instance][0]) for scope, instance in path]
            scopes = {"bank": bank_instance, "lane": lane_instance, "top": "top"}
            expected = [(scopes[level], kind) for level, kind in
                        (ENGINE_A_STAGES if engine == "A" else ENGINE_B_STAGES)]
            if found != expected:
                problems.append(f"bank {bank}: engine {engine} lane {lane} stages {found} differ from {expected}")
            if lane == 0:
                pipelines[(bank, engine)] = [(f"{scope}/" if scope else "") + base_name(instance)
                                             + (" (SRAM read)" if kind == "memory" else "")
                                             for (scope, instance), (_, kind) in zip(path, found)]
        pipelines[(bank, "start")] = sorted({base_name(stage) for stage in starts})

    # Verdict
    for engine, expected in (("A", ENGINE_A_CYCLES), ("B", ENGINE_A_CYCLES + ENGINE_B_DELAY)):
        counts = {(low, high) for _, row_engine, _, _, _, low, high in rows if row_engine == engine and low}
        if counts != {(expected, expected)}:
            problems.append(f"engine {engine}: cycles {sorted(counts)}, expected {expected} from every bank")
    if ENGINE_A_CYCLES > READ_LATENCY_LIMIT:
        problems.append(f"engine A latency {ENGINE_A_CYCLES} exceeds the limit of {READ_LATENCY_LIMIT}")

    # Report
    lines = ["Read latency from the netlists",
             "",
             f"Top netlist    {arguments.top}",
             f"Slice netlist  {arguments.slice}",
             f"Counted from the {ADDRESS_REGISTER} registers (edge 0) to the {LANE_INPUT} registers, "
             "one cycle per register and per SRAM read.",
             f"Scan enables   {scan_registers} register pins, each from {SCAN_ENABLE_PORT} and taken as low"
             if scan_registers else "Scan enables   none, no scan flip-flops",
             "",
             f"{'Bank':<6}{'Engine':<8}{'Lane':<6}{'Slice':<13}{'Bits':>6}{'Cycles':>10}"]
    for bank, engine, lane, instance, bits, low, high in rows:
        cycles = "none" if low is None else str(low) if low == high else f"{low} to {high}"
        lines.append(f"{bank:<6}{engine:<8}{lane:<6}{instance:<13}{bits:>6}{cycles:>10}")
    lines += ["", "Registers by edge for lane 0 of each engine", ""]
    for bank in range(8):
        start = ", ".join(pipelines.get((bank, "start"), []))
        lines.append(f"Bank {bank}, edge 0: {start}")
        for engine, first in (("A", 1), ("B", len(ENGINE_A_STAGES))):
            for edge, name in enumerate(pipelines.get((bank, engine), []), start=1):
                if edge >= first:
                    lines.append(f"  {engine}  {edge}  {name}")
    lines.append("")
    lines.append(f"Specification  engine A {ENGINE_A_CYCLES}, engine B {ENGINE_A_CYCLES + ENGINE_B_DELAY}, "
                 f"limit {READ_LATENCY_LIMIT}")
    lines += [f"FAIL  {problem}" for problem in problems] or ["PASS  every bank gives the same count"]
    lines.append(f"Run time {time.time() - started:.1f} s")

    os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"read_latency: FAIL  {error}", file=sys.stderr)
        sys.exit(2)
