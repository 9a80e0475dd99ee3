#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys
from collections import defaultdict, deque

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"
SHIFT_PORTS = {"scan_mode": 1, "scan_en": 1, "rst_n": 1}
ASYNC_PINS = ("RESET_B", "SET_B")


# Liberty reader

LIBERTY_TOKEN = re.compile(
    r'(?P<group>\w+)\s*\((?P<name>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;'
)


def read_liberty(path, cells):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            kind = match.group("group")
            name = match.group("name").replace('"', "").strip()
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cells[name] = {"pins": {}, "ff": False, "latch": None, "clock_gate": False}
            elif kind in ("pin", "bus") and len(stack) == 3 and stack[1][0] == "cell":
                cells[stack[1][1]]["pins"][name] = {"direction": None, "function": None}
            elif kind == "ff" and len(stack) == 3:
                cells[stack[1][1]]["ff"] = True
            elif kind == "latch" and len(stack) == 3:
                cells[stack[1][1]]["latch"] = {}
        elif match.group("close"):
            if stack:
                stack.pop()
        elif len(stack) >= 2 and stack[1][0] == "cell":
            key = match.group("key")
            value = match.group("value").strip().strip('"').strip()
            cell = cells[stack[1][1]]
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
            elif len(stack) == 3 and stack[2][0] in ("pin", "bus") and key in ("direction", "function"):
                cell["pins"][stack[2][1]][key] = value
            elif len(stack) == 3 and stack[2][0] == "latch" and key in ("data_in", "enable"):
                cell["latch"][key] = value


def classify(cells):
    """Give every cell a kind and, for the kinds on a chain, their data pins."""
    for name, cell in cells.items():
        pins = cell["pins"]
        inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
        outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
        cell["inputs"] = set(inputs)
        cell["outputs"] = set(outputs)
        cell["inverting"] = {}
        if cell["clock_gate"] or re.search(r"__s?dlclkp_", name):
            cell["kind"] = "clock_gate"
        elif cell["ff"] and {"SCD", "SCE"} <= cell["inputs"]:
            cell["kind"] = "scan_flop"
            cell["data_pin"] = "SCD"
        elif cell["ff"]:
            cell["kind"] = "flop"
        elif cell["latch"] is not None:
            cell["kind"] = "latch"
            cell["data_pin"] = cell["latch"].get("data_in", "D")
        elif len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()]", "", pins[outputs[0]]["function"] or "")
            if function == inputs[0]:
                cell["kind"] = "buffer"
            elif function in ("!" + inputs[0], inputs[0] + "'"):
                cell["kind"] = "inverter"
            else:
                cell["kind"] = "logic"
            cell["data_pin"] = inputs[0]
        else:
            cell["kind"] = "logic"

        # Output polarity
        if cell["kind"] in ("scan_flop", "flop", "latch"):
            for pin in outputs:
                function = (pins[pin]["function"] or "").replace(" ", "")
                cell["inverting"][pin] = function.startswith("!") or function.endswith("_N")
        elif cell["kind"] in ("buffer", "inverter"):
            cell["inverting"][outputs[0]] = cell["kind"] == "inverter"


# Liberty functions

FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]")


def parse_function(text):
    """Parse a Liberty function into nested tuples."""
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def product():
        terms = [unary()]
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = either()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return either()


def evaluate_function(node, value_of):
    """Three-valued value of a parsed function, None standing for unknown."""
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return value_of(node[1])
    if kind == "not":
        value = evaluate_function(node[1], value_of)
        return None if value is None else 1 - value
    values = []
    for term in node[1]:
        value = evaluate_function(term, value_of)
        if kind == "and" and value == 0:
            return 0
        if kind == "or" and value == 1:
            return 1
        values.append(value)
    if None in values:
        return None
    if kind == "xor":
        return sum(values) % 2
    return int(kind == "and")


# Netlist reader

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
NETLIST_TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|[()\[\]{},.;:=#]"
)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.wires = set()
        self.ranges = {}
        self.alias = {}
        self.read(path)

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.alias[right] = left

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        tokens = NETLIST_TOKEN.findall(text)
        self.tokens = tokens
        position = 0
        modules = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                modules += 1
                if modules > 1:
                    raise SystemExit(f"scan_chains: FAIL, {path}: more than one module, the netlist must be flat")
                position = self.skip_statement(position)
            elif token == "endmodule":
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position = self.read_declaration(position)
            elif token == "assign":
                position = self.read_assign(position)
            else:
                position = self.read_instance(position)

    def skip_statement(self, position):
        while self.tokens[position] != ";":
            position += 1
        return position + 1

    def read_range(self, position):
        if self.tokens[position] != "[":
            return None, position
        high = int(self.tokens[position + 1])
        low = int(self.tokens[position + 3])
        return (high, low), position + 5

    def read_declaration(self, position):
        direction = self.tokens[position]
        bits, position = self.read_range(position + 1)
        while True:
            name = self.tokens[position]
            self.wires.add(name)
            if bits is not None:
                self.ranges[name] = bits
            if direction in ("input", "output"):
                (self.inputs if direction == "input" else self.outputs).extend(self.bits_of(name))
            position += 1
            if self.tokens[position] == ";":
                return position + 1
            position += 1

    def bits_of(self, name, bits=None):
        """Bit names of a vector or of a part of it, most significant first."""
        bits = bits or self.ranges.get(name)
        if bits is None:
            return [name]
        step = -1 if bits[0] >= bits[1] else 1
        return [f"{name}[{bit}]" for bit in range(bits[0], bits[1] + step, step)]

    def read_expression(self, position):
        """Return the bits of one connection, most significant first, and its text."""
        tokens = self.tokens
        start = position
        if tokens[position] == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position, _ = self.read_expression(position)
                bits.extend(part)
            return bits, position + 1, " ".join(tokens[start:position + 1])
        if tokens[position] in (")", ",", "}", ";"):
            return [], position, ""
        name = tokens[position]
        position += 1
        if "'" in name:
            width, value = name.split("'")
            if not width or re.search(r"[xXzZ?]", value):
                return [f"const:{name}"] * int(width or 1), position, name
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]))
            digits = digits[2:].zfill(int(width))[-int(width):]
            return [f"const:1'b{digit}" for digit in digits], position, name
        # An escaped simple name is the plain name
        if name.startswith("\\") and SIMPLE_NAME.fullmatch(name[1:]):
            name = name[1:]
        if tokens[position] == "[" and tokens[position + 2] == ":":
            part = (int(tokens[position + 1]), int(tokens[position + 3]))
            return self.bits_of(name, part), position + 5, " ".join(tokens[start:position + 5])
        if tokens[position] == "[":
            name = f"{name}[{tokens[position + 1]}]"
            position += 3
            return [name], position, " ".join(tokens[start:position])
        return self.bits_of(name), position, " ".join(tokens[start:position])

    def read_assign(self, position):
        left, position, _ = self.read_expression(position + 1)
        position += 1
        right, position, _ = self.read_expression(position)
        if len(left) != len(right):
            raise SystemExit(f"scan_chains: FAIL, {self.path}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.join(target, source)
        return self.skip_statement(position)

    def read_instance(self, position):
        tokens = self.tokens
        master = tokens[position]
        position += 1
        if tokens[position] == "#":
            depth = 0
            position += 1
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        name = tokens[position]
        position += 1
        if tokens[position] != "(":
            raise SystemExit(f"scan_chains: FAIL, {self.path}: cannot read the statement at {master} {name}")
        position += 1
        pins = {}
        texts = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise SystemExit(f"scan_chains: FAIL, {self.path}: {name} connects a pin by order, which is not supported")
            pin = tokens[position + 1]
            bits, position, text = self.read_expression(position + 3)
            pins[pin] = bits
            texts[pin] = text
            position += 1
        self.instances[name] = {"master": master, "pins": pins, "texts": texts}
        return self.skip_statement(position)


# Design graph

class Design:
    def __init__(self, netlist, cells, macros):
        self.netlist = netlist
        self.cells = cells
        self.loads = defaultdict(list)
        self.driver = {}
        self.unknown = set()
        self.physical = set()
        for name, instance in netlist.instances.items():
            master = instance["master"]
            cell = cells.get(master)
            if cell is None:
                if instance["pins"] and master not in macros:
                    self.unknown.add(master)
                elif not instance["pins"]:
                    self.physical.add(master)
                continue
            for pin, bits in instance["pins"].items():
                direction = cell["pins"].get(pin, {}).get("direction")
                for net in bits:
                    net = netlist.find(net)
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    elif direction == "input":
                        self.loads[net].append((name, pin))
        self.port_of = defaultdict(list)
        for port in netlist.inputs:
            self.driver.setdefault(netlist.find(port), ("port", port))
        for port in netlist.outputs:
            self.port_of[netlist.find(port)].append(port)

    def kind(self, instance):
        cell = self.cells.get(self.netlist.instances[instance]["master"])
        return cell["kind"] if cell else "macro"

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance]["master"]]

    def net(self, instance, pin):
        bits = self.netlist.instances[instance]["pins"].get(pin, [])
        return self.netlist.find(bits[0]) if len(bits) == 1 else None

    def successors(self, net, inverted):
        """Chain elements that a net reaches through buffers and inverters."""
        found = []
        ports = []
        queue = deque([(net, inverted)])
        seen = {net}
        while queue:
            net, inverted = queue.popleft()
            for port in self.port_of.get(net, []):
                ports.append(port)
                if port.startswith(SCAN_OUT + "["):
                    found.append(("port", port, inverted))
            for instance, pin in self.loads.get(net, []):
                kind = self.kind(instance)
                if kind == "macro" or pin != self.cell(instance).get("data_pin"):
                    continue
                if kind in ("scan_flop", "latch"):
                    found.append((instance, pin, inverted))
                elif kind in ("buffer", "inverter"):
                    cell = self.cell(instance)
                    output = next(iter(cell["outputs"]))
                    following = self.net(instance, output)
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append((following, inverted ^ cell["inverting"][output]))
        return found, ports

    def source(self, net):
        """First driver behind a net that is neither a buffer nor an inverter."""
        inverted = False
        for _ in range(1000):
            driver = self.driver.get(net)
            if driver is None:
                return None, inverted
            instance, pin = driver
            if instance == "port" or self.kind(instance) not in ("buffer", "inverter"):
                return driver, inverted
            cell = self.cell(instance)
            inverted ^= cell["inverting"][pin]
            net = self.net(instance, cell["data_pin"])
        return None, inverted

    def value(self, net, fixed, memo):
        """Three-valued value of a net with only the given ports known."""
        if net in memo:
            return memo[net]
        memo[net] = None
        result = None
        if net.startswith("const:"):
            literal = net.split("'")[-1][1:]
            result = int(literal) if literal in ("0", "1") else None
        else:
            driver = self.driver.get(net)
            if driver is not None and driver[0] == "port":
                result = fixed.get(driver[1])
            elif driver is not None and self.kind(driver[0]) in ("buffer", "inverter", "logic"):
                instance, pin = driver
                cell = self.cell(instance)
                if "parsed" not in cell:
                    cell["parsed"] = {output: parse_function(cell["pins"][output]["function"])
                                      for output in cell["outputs"] if cell["pins"][output]["function"]}

                def value_of(input_pin):
                    input_net = self.net(instance, input_pin)
                    return None if input_net is None else self.value(input_net, fixed, memo)

                if cell["pins"][pin]["function"]:
                    result = evaluate_function(cell["parsed"][pin], value_of)
        memo[net] = result
        return result

    def clock_root(self, instance, pin):
        """Ports behind the clock mux at the root of the tree that reaches a pin."""
        net = self.net(instance, pin)
        for _ in range(1000):
            driver, _ = self.source(net)
            if driver is None:
                return "undriven"
            if driver[0] == "port":
                return driver[1]
            if self.kind(driver[0]) != "clock_gate":
                break
            net = self.net(driver[0], "CLK")

        # Name the root by its input ports, since the resizer clones the muxes
        root = driver[0]
        ports = set()
        for pin in self.cell(root)["inputs"] if self.kind(root) != "macro" else []:
            source, _ = self.source(self.net(root, pin))
            ports.add(source[1] if source and source[0] == "port" else "logic")
        return "/".join(sorted(ports)) or root


# Chain trace

def trace(design, chains):
    netlist = design.netlist
    problems = []
    results = []
    visited = {}
    for chain in range(chains):
        port = f"{SCAN_IN}[{chain}]"
        result = {"chain": chain, "flops": [], "latches": [], "inverted": False, "end": None}
        results.append(result)
        if port not in netlist.inputs:
            problems.append(f"chain {chain}: port {port} is missing")
            continue
        net = netlist.find(port)
        inverted = False
        last = port
        while True:
            found, ports = design.successors(net, inverted)
            if not found:
                reached = f", it reaches only {', '.join(sorted(ports))}" if ports else ""
                problems.append(f"chain {chain}: broken after {last} (position {len(result['flops'])}), "
                                f"no scan input or scan_out follows{reached}")
                break
            if len(found) > 1:
                names = ", ".join(item[0] if item[0] != "port" else item[1] for item in found[:4])
                problems.append(f"chain {chain}: {last} feeds {len(found)} chain elements ({names}), "
                                f"so it would be in two chains")
                break
            instance, pin, inverted = found[0]
            if instance == "port":
                result["end"] = pin
                result["inverted"] = inverted
                if pin != f"{SCAN_OUT}[{chain}]":
                    problems.append(f"chain {chain}: ends at {pin}, not at {SCAN_OUT}[{chain}]")
                break
            if instance in visited:
                other = visited[instance]
                where = "again" if other == chain else f"after chain {other} took it"
                problems.append(f"chain {chain}: reaches {instance} {where}")
                break
            visited[instance] = chain
            cell = design.cell(instance)
            if cell["kind"] == "latch":
                result["latches"].append((len(result["flops"]), instance))
            else:
                result["flops"].append(instance)
            outputs = [output for output in cell["outputs"] if design.net(instance, output) is not None]
            if len(outputs) != 1:
                # Both outputs may be wired, and only one of them may carry the chain
                carriers = []
                for output in outputs:
                    following, _ = design.successors(design.net(instance, output),
                                                     inverted ^ cell["inverting"][output])
                    if following:
                        carriers.append(output)
                outputs = carriers or outputs[:1]
                if len(carriers) > 1:
                    problems.append(f"chain {chain}: both outputs of {instance} carry the chain")
                    break
            if not outputs:
                problems.append(f"chain {chain}: {instance} has no connected output")
                break
            output = outputs[0]
            inverted ^= cell["inverting"][output]
            net = design.net(instance, output)
            last = instance
    return results, problems, visited


def check_scan_enables(design, members):
    problems = []
    for instance in members:
        net = design.net(instance, "SCE")
        driver, inverted = design.source(net) if net else (None, False)
        if driver != ("port", SCAN_ENABLE) or inverted:
            problems.append(f"{instance}: SCE is not driven by {SCAN_ENABLE} through buffers")
    return problems


def check_async_controls(design, flops):
    """Every asynchronous reset and set must stay inactive in shift while rst_n is high."""
    memo = {}
    failing = defaultdict(list)
    for instance in flops:
        for pin in ASYNC_PINS:
            net = design.net(instance, pin)
            if net is None or design.value(net, SHIFT_PORTS, memo) == 1:
                continue
            driver, _ = design.source(net)
            origin = driver[0] if driver and driver[0] != "port" else (driver[1] if driver else "nothing")
            failing[origin].append(f"{instance}/{pin}")
    if not failing:
        return []
    count = sum(len(pins) for pins in failing.values())
    examples = ", ".join(f"{pins[0]} behind {origin}" for origin, pins in sorted(failing.items())[:3])
    return [f"{count} asynchronous resets and sets behind {len(failing)} drivers are not held inactive "
            f"in shift with rst_n high, for example {examples}"]


def describe_trees(design, result):
    """Count the clock tree changes along a chain and the latches at them."""
    changes = 0
    bare = 0
    latch_positions = {position for position, _ in result["latches"]}
    previous = None
    for position, instance in enumerate(result["flops"]):
        root = design.clock_root(instance, "CLK")
        if previous is not None and root != previous:
            changes += 1
            if position not in latch_positions:
                bare += 1
        previous = root
    return changes, bare


def load(arguments):
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    classify(cells)
    print(f"scan_chains: read {len(cells)} cells from {len(arguments.liberty)} Liberty files", flush=True)
    netlist = Netlist(arguments.netlist)
    print(f"scan_chains: read {len(netlist.instances)} instances from {arguments.netlist}", flush=True)
    return Design(netlist, cells, set(arguments.macro))


def complete(results, chains):
    return all(result["end"] == f"{SCAN_OUT}[{result['chain']}]" for result in results[:chains])


def write_outputs(arguments, design, results):
    """Write the chain table for the testbench, the flop listing and the stubs."""
    if arguments.table:
        with open(arguments.table, "w") as handle:
            for result in results:
                handle.write(f"{(int(result['inverted']) << 31) | len(result['flops']):08x}\n")
    if arguments.listing:
        with open(arguments.listing, "w") as handle:
            for result in results:
                latches = dict(result["latches"])
                for position, instance in enumerate(result["flops"]):
                    if position in latches:
                        handle.write(f"{result['chain']} - {latches[position]}\n")
                    handle.write(f"{result['chain']} {position} {instance}\n")
    if arguments.stubs:
        with open(arguments.stubs, "w") as handle:
            handle.write("// Empty models of cells without pins, written by scripts/scan_chains.py\n")
            for master in sorted(design.physical):
                handle.write(f"module {master};\nendmodule\n")


def run_trace(arguments):
    design = load(arguments)
    netlist = design.netlist
    problems = []
    if design.unknown:
        problems.append(f"cells without a Liberty view: {', '.join(sorted(design.unknown))}")
    results, chain_problems, visited = trace(design, arguments.chains)
    problems.extend(chain_problems)

    # Sort every sequential cell by its place in the chains
    flops = [name for name in netlist.instances if design.kind(name) == "scan_flop"]
    plain = [name for name in netlist.instances if design.kind(name) == "flop"]
    latches = [name for name in netlist.instances if design.kind(name) == "latch"]
    gates = [name for name in netlist.instances if design.kind(name) == "clock_gate"]
    unchained = [name for name in flops if name not in visited]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are in no chain, first {', '.join(unchained[:5])}")
    if plain:
        problems.append(f"{len(plain)} flops have no scan input, first {', '.join(plain[:5])}")
    stray = [name for name in latches if name not in visited]

    # Check the scan enables and the asynchronous controls
    chained = [name for name in flops if name in visited]
    problems.extend(check_scan_enables(design, chained + gates)[:20])
    problems.extend(check_async_controls(design, flops + plain))

    # Check that no instance shares its name with a net
    clashes = sorted(netlist.wires & set(netlist.instances))
    if clashes:
        problems.append(f"{len(clashes)} instances share their name with a net, which simulators reject, "
                        f"first {clashes[0]}")

    # Report the chains
    total = 0
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'tree changes':>12} {'without latch':>13}  end")
    for result in results:
        changes, bare = describe_trees(design, result)
        total += len(result["flops"])
        polarity = ", inverted" if result["inverted"] else ""
        print(f"{result['chain']:>5} {len(result['flops']):>6} {len(result['latches']):>7} "
              f"{changes:>12} {bare:>13}  {result['end'] or 'none'}{polarity}", flush=True)
    print(f"scan_chains: {total} of {len(flops)} scan flops on {arguments.chains} chains, "
          f"{sum(len(result['latches']) for result in results)} lockup latches, "
          f"{len(stray)} other latches, {len(gates)} clock gates")
    if design.physical:
        print(f"scan_chains: cells without pins left out: {', '.join(sorted(design.physical))}")

    # Write the table only when every chain reaches its scan output
    if complete(results, arguments.chains):
        write_outputs(arguments, design, results)
    else:
        print("scan_chains: no chain table written, since a chain does not reach its scan output")

    for problem in problems:
        print(f"scan_chains: FAIL {problem}")
    if problems:
        print(f"scan_chains: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''} in {arguments.netlist}")
        return 1
    print(f"scan_chains: PASS, {arguments.chains} chains from {SCAN_IN} to {SCAN_OUT} in {arguments.netlist}")
    return 0


# Spoiled copy

def run_spoil(arguments):
    """Swap the scan inputs of two flops of one chain in a copy of the netlist."""
    design = load(arguments)
    netlist = design.netlist
    results, problems, _ = trace(design, arguments.chains)
    if not complete(results, arguments.chains):
        print(f"scan_chains: FAIL, the netlist to spoil has broken chains already: {problems[0]}")
        return 1
    write_outputs(arguments, design, results)
    flops = results[arguments.chain]["flops"]
    first = len(flops) // 3
    second = 2 * len(flops) // 3

    # Swap the two SCD connections in the netlist text
    with open(arguments.netlist) as handle:
        text = handle.read()
    for instance, other in ((flops[first], flops[second]), (flops[second], flops[first])):
        source = netlist.instances[other]["texts"]["SCD"]
        pattern = re.compile(r"(\s" + re.escape(instance) + r"\s*\([^;]*?\.SCD\s*\()\s*([^()]*?)\s*(\))")
        # The space closes an escaped name
        text, count = pattern.subn(lambda match: match.group(1) + source + " " + match.group(3), text, 1)
        if count != 1:
            print(f"scan_chains: FAIL, cannot find the SCD pin of {instance} in the netlist text")
            return 1

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"scan_chains: wrote {arguments.output}, chain {arguments.chain} with the SCD inputs of "
          f"{flops[first]} (position {first}) and {flops[second]} (position {second}) swapped")
    return 0


def main():
    # Reset cones are evaluated recursively and may pass deep logic
    sys.setrecursionlimit(20000)

    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat gate-level netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="macro master, kept off the chains")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--table", help="chain lengths for the testbench ($readmemh)")
    parser.add_argument("--listing", help="every chain element in shift order")
    parser.add_argument("--stubs", help="empty models for the cells without pins")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("trace", help="trace and check the chains")
    spoil_command = commands.add_parser("spoil", help="write a copy with two scan inputs of one chain swapped")
    spoil_command.add_argument("--chain", type=int, default=0)
    spoil_command.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return run_trace(arguments)
    return run_spoil(arguments)


if __name__ == "__main__":
    sys.exit(main())
