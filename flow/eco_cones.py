#!/usr/bin/env python3
"""Changed logic cones of a functional ECO."""

import argparse
import glob
import gzip
import json
import random
import re
import subprocess
import sys
import time

sys.setrecursionlimit(100000)

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
parser.add_argument("--new", required=True, help="synthesized netlist of the patched copy")
parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
parser.add_argument("--out", required=True, help="edit list (JSON) for the ECO stage")
parser.add_argument("--rounds", type=int, default=8, help="rounds of 4,096 random vectors")
args = parser.parse_args()
started = time.time()


def progress(message):
    print(f"eco_cones: {message} ({time.time() - started:.1f} s)", flush=True)


# read cell functions
cells = {}
for path in sorted(glob.glob(f"{args.liberty}/*_SS_*.lib*")):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        clock_gate = "clock_gating_integrated_cell" in body
        sequential = bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))
        cells.setdefault(name, {"pins": pins, "sequential": sequential or clock_gate,
                                "clock_gate": clock_gate})
progress(f"read {len(cells)} cells from Liberty")


# compile functions to bitwise Python expressions and to SMT-LIB terms
def parse_function(function):
    """A Liberty function as a tree of ("not", x), ("and", x, y), ("or", x, y),
    ("xor", x, y), ("pin", name) and ("const", value)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|\d", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, parse_not())
        return left

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        value = parse_atom()
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {function}")
            return value
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {function}")
    return tree


def smt_term(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_term(tree[1], pins)})"
    return f"({kind} {smt_term(tree[1], pins)} {smt_term(tree[2], pins)})"


def compile_function(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']|\d", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(M ^ {parse_not()})"
        value = parse_atom()
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {function}")
            return value
        if token == "1":
            return "M"
        if token == "0":
            return "0"
        return f"v['{token}']"

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {function}")
    return eval(f"lambda v, M: {expression}")


# parse a yosys netlist into modules
def tokenize(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|[A-Za-z_][\w$]*|\d+|\S", text)


def parse_netlist(path):
    tokens = tokenize(open(path).read())
    modules = {}
    position = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = {"ports": {}, "widths": {}, "instances": [], "assigns": []}
        module_name = name_of(tokens[position + 1])
        start_position = position
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(name_of(tokens[position]))
                    position += 1
                position += 1
                for name in names:
                    module["widths"][name] = width
                    if keyword != "wire":
                        module["ports"][name] = keyword
            elif keyword == "assign":
                end = tokens.index(";", position)
                equal = tokens.index("=", position)
                module["assigns"].append((tokens[position + 1:equal], tokens[equal + 1:end]))
                position = end + 1
            else:
                master = name_of(keyword)
                instance = name_of(tokens[position + 1])
                position += 3
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = name_of(tokens[position + 1])
                    depth = 0
                    start = position + 3
                    position = start
                    while True:
                        token = tokens[position]
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        position += 1
                    connections[pin] = tokens[start:position]
                    position += 1
                position += 2
                module["instances"].append((master, instance, connections))
        module["digest"] = hash(tuple(tokens[start_position:position]))
        modules[module_name] = module
        position += 1
    return modules


def declared_bits(name, width):
    """Bits of a declared net, most significant first."""
    if width is None:
        return [("net", name, None)]
    high, low = width
    step = -1 if high >= low else 1
    return [("net", name, index) for index in range(high, low + step, step)]


def expression_bits(tokens, widths):
    """Bits of a connection, most significant first."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        constant = re.fullmatch(r"(\d+)'([bhdBHD])([0-9a-fA-FxzXZ_]+)", token)
        if constant:
            size = int(constant.group(1))
            base = {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()]
            value = int(constant.group(3).replace("_", "").replace("x", "0").replace("z", "0"), base)
            bits.extend(("const", (value >> index) & 1) for index in reversed(range(size)))
            position += 1
            continue
        name = token[1:] if token.startswith("\\") else token
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                high, low = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if high >= low else 1
                bits.extend(("net", name, index) for index in range(high, low + step, step))
                position += 6
            else:
                bits.append(("net", name, int(tokens[position + 2])))
                position += 4
            continue
        bits.extend(declared_bits(name, widths.get(name)))
        position += 1
    return bits


# flatten into leaf cells on merged nets
class Flat:
    def __init__(self, modules, top):
        self.parent = {}
        self.cells = []
        self.ports = {}
        self.top = top
        self.expand(modules, top, "", {})
        self.resolve()

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if isinstance(second, tuple) and second[0] == "const":
                first, second = second, first
            self.parent[second] = first

    @staticmethod
    def bit_name(prefix, bit):
        if bit[0] == "const":
            return bit
        name = bit[1] if bit[2] is None else f"{bit[1]}[{bit[2]}]"
        return prefix + name

    def expand(self, modules, module_name, prefix, bindings):
        module = modules[module_name]
        for local, outer in bindings.items():
            self.union(outer, local)
        if not prefix:
            for name, direction in module["ports"].items():
                self.ports[name] = (direction, [self.bit_name("", bit) for bit in declared_bits(name, module["widths"][name])])
        for left, right in module["assigns"]:
            for first, second in zip(expression_bits(left, module["widths"]), expression_bits(right, module["widths"])):
                self.union(self.bit_name(prefix, first), self.bit_name(prefix, second))
        for master, instance, connections in module["instances"]:
            path = prefix + instance
            if master in modules:
                child = modules[master]
                child_bindings = {}
                for pin, tokens in connections.items():
                    child_bits = declared_bits(pin, child["widths"][pin])
                    parent_bits = expression_bits(tokens, module["widths"])
                    if len(parent_bits) != len(child_bits):
                        raise ValueError(f"width mismatch on {path}.{pin}")
                    for child_bit, parent_bit in zip(child_bits, parent_bits):
                        child_bindings[self.bit_name(path + "/", child_bit)] = self.bit_name(prefix, parent_bit)
                self.expand(modules, master, path + "/", child_bindings)
            else:
                pins = {}
                for pin, tokens in connections.items():
                    bits = expression_bits(tokens, module["widths"])
                    if len(bits) == 1:
                        pins[pin] = self.bit_name(prefix, bits[0])
                        continue
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = self.bit_name(prefix, bit)
                self.cells.append({"name": path, "master": master, "pins": pins, "module": module_name})

    def resolve(self):
        self.driver = {}
        for cell in self.cells:
            library = cells.get(cell["master"])
            if library is None:
                library = {"pins": {}, "sequential": True, "clock_gate": False}
                cells[cell["master"]] = library
            cell["library"] = library
            for pin, net in list(cell["pins"].items()):
                net = self.find(net)
                cell["pins"][pin] = net
                direction = library["pins"].get(pin, (None, None))[0]
                if direction == "output" or (cell["master"].startswith("fakeram") and pin.startswith("rd_out")):
                    self.driver[net] = (cell, pin)
        for name, (direction, bits) in self.ports.items():
            self.ports[name] = (direction, [self.find(bit) for bit in bits])
            if direction == "input":
                for index, bit in enumerate(bits):
                    self.driver[self.find(bit)] = ("port", name, index)


def database_name(path):
    """The flat database's name of a netlist instance path."""
    return path.replace("[", "\\[").replace("]", "\\]")


def register_base(path):
    return re.sub(r"\$_[A-Za-z0-9_]+$", "", path)


progress(f"reading {args.old}")
old_modules = parse_netlist(args.old)
old = Flat(old_modules, "rpr")
progress(f"old netlist: {len(old.cells)} cells")
progress(f"reading {args.new}")
new_modules = parse_netlist(args.new)
new = Flat(new_modules, "rpr")
progress(f"new netlist: {len(new.cells)} cells")
changed_modules = sorted(name for name, module in new_modules.items()
                         if name not in old_modules or old_modules[name]["digest"] != module["digest"])
progress(f"modules whose netlist changed: {changed_modules}")


def registers(flat):
    found = {}
    gates = {}
    for cell in flat.cells:
        if cell["library"]["clock_gate"]:
            gates[cell["name"]] = cell
        elif cell["library"]["sequential"] and not cell["master"].startswith("fakeram"):
            found[register_base(cell["name"])] = cell
    return found, gates


old_registers, old_gates = registers(old)
new_registers, new_gates = registers(new)
progress(f"registers {len(old_registers)} old, {len(new_registers)} new; clock gates {len(old_gates)} old, {len(new_gates)} new")
if set(old_gates) != set(new_gates):
    sys.exit("eco_cones: the two netlists do not have the same clock gates")


# random simulation of the combinational logic
WIDTH = 4096
MASK = (1 << WIDTH) - 1
compiled = {}


def evaluator(flat, leaves, alias=None):
    alias = alias or {}
    values = {}

    def value(net):
        if isinstance(net, tuple):
            return MASK if net[1] else 0
        if net in values:
            return values[net]
        driver = flat.driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver")
        if driver[0] == "port":
            result = leaves(("port", driver[1], driver[2]))
        else:
            cell, pin = driver
            library = cell["library"]
            if library["sequential"]:
                base = register_base(cell["name"])
                result = leaves(("cell", alias.get(base, base) if not cell["master"].startswith("fakeram") else cell["name"], pin, cell["master"]))
            else:
                key = (cell["master"], pin)
                if key not in compiled:
                    compiled[key] = compile_function(library["pins"][pin][1])
                inputs = {name: value(cell["pins"][name]) for name, (direction, _) in library["pins"].items()
                          if direction == "input" and name in cell["pins"]}
                result = compiled[key](inputs, MASK)
        values[net] = result
        return result

    return value


# Leaves take the same random values in both netlists: a register's state,
# a port bit, a bank output. scan_en is 0, as in functional mode. After the
# first rounds each leaf is biased towards 0 or 1 by its own amount, because
# an address decode or a handshake state with uniform bits is true in only
# one vector of several hundred.
def random_word(seed, name):
    generator = random.Random(f"{seed}{name}")
    word = generator.getrandbits(WIDTH)
    if not str(seed).startswith("pair") and int(str(seed)) >= 4:
        depth = generator.randrange(4)
        for _ in range(depth):
            if generator.random() < 0.5:
                word &= generator.getrandbits(WIDTH)
            else:
                word |= generator.getrandbits(WIDTH)
    return word


def make_leaves(seed):
    table = {}

    def leaves(key):
        if key[0] == "port":
            if key[1] == "scan_en":
                return 0
            name = ("port", key[1], key[2])
        elif key[3].startswith("fakeram"):
            name = ("bank", key[1], key[2])
        elif key[2] in ("QN",):
            name = ("state", key[1])
            if name not in table:
                table[name] = random_word(seed, name)
            return MASK ^ table[name]
        elif key[2] in ("Q",):
            name = ("state", key[1])
        else:
            name = ("other", key[1], key[2])
        if name not in table:
            table[name] = random_word(seed, name)
        return table[name]

    return leaves


def gate_of(flat, register):
    """The clock gate that drives a register's clock pin, or None."""
    clock = register["pins"].get("CLK")
    driver = flat.driver.get(clock)
    while driver and driver[0] != "port":
        cell, pin = driver
        if cell["library"]["clock_gate"]:
            return cell
        if cell["library"]["sequential"]:
            return None
        inputs = [net for name, (direction, _) in cell["library"]["pins"].items() if direction == "input" and name in cell["pins"]]
        if len(inputs) != 1:
            return None
        driver = flat.driver.get(cell["pins"][inputs[0]])
    return None


# Synthesis may name a register after a port that it drives. Pair the
# registers that only one netlist has by their data function and clock gate,
# and give the new one the old name, which the database has.
only_old = sorted(set(old_registers) - set(new_registers))
only_new = sorted(set(new_registers) - set(old_registers))
alias = {}
if only_old or only_new:
    progress(f"pairing {len(only_old)} old and {len(only_new)} new registers that differ in name")
    signatures = {}
    for round_index in range(2):
        leaves = make_leaves(f"pair{round_index}")
        old_value = evaluator(old, leaves)
        new_value = evaluator(new, leaves)
        for base in only_old:
            gate = gate_of(old, old_registers[base])
            signatures.setdefault(("old", base), []).append((old_value(old_registers[base]["pins"]["D"]), gate and gate["name"]))
        for base in only_new:
            gate = gate_of(new, new_registers[base])
            signatures.setdefault(("new", base), []).append((new_value(new_registers[base]["pins"]["D"]), gate and gate["name"]))
    for new_base in only_new:
        matches = [old_base for old_base in only_old if signatures[("old", old_base)] == signatures[("new", new_base)]]
        if len(matches) != 1:
            sys.exit(f"eco_cones: register {new_base} of the new netlist pairs with {len(matches)} old registers")
        alias[new_base] = matches[0]
        print(f"eco_cones: new register {new_base} is old register {matches[0]}")
    if len(set(alias.values())) != len(only_old):
        sys.exit("eco_cones: the registers of the two netlists do not pair")
    new_registers = {alias.get(base, base): cell for base, cell in new_registers.items()}

changed_data = set()
changed_state = set()
changed_gates = set()
changed_outputs = set()
for round_index in range(args.rounds):
    leaves = make_leaves(round_index)
    old_value = evaluator(old, leaves)
    new_value = evaluator(new, leaves, alias)
    for base, old_register in old_registers.items():
        new_register = new_registers[base]
        old_data = old_value(old_register["pins"]["D"])
        new_data = new_value(new_register["pins"]["D"])
        state = leaves(("cell", base, "Q", "register"))
        old_gate = gate_of(old, old_register)
        new_gate = gate_of(new, new_register)
        old_enable = old_value(old_gate["pins"]["ENA"]) if old_gate else MASK
        new_enable = new_value(new_gate["pins"]["ENA"]) if new_gate else MASK
        old_next = (old_enable & old_data) | (~old_enable & MASK & state)
        new_next = (new_enable & new_data) | (~new_enable & MASK & state)
        if old_next != new_next:
            changed_state.add(base)
            if old_data != new_data:
                changed_data.add(base)
    for name, old_gate in old_gates.items():
        if old_value(old_gate["pins"]["ENA"]) != new_value(new_gates[name]["pins"]["ENA"]):
            changed_gates.add(name)
    for name, (direction, bits) in old.ports.items():
        if direction != "output":
            continue
        for index, bit in enumerate(bits):
            if old_value(bit) != new_value(new.ports[name][1][index]):
                changed_outputs.add(f"{name}[{index}]")
    progress(f"round {round_index + 1} of {args.rounds}: {len(changed_state)} registers with a new next state "
             f"({len(changed_data)} with new data), {len(changed_gates)} clock gates with a new enable")

if changed_outputs:
    sys.exit(f"eco_cones: outputs driven by logic that changed: {sorted(changed_outputs)[:10]}; not handled")


# Prove the rest with z3: every register and clock gate that the logic of a
# changed module reaches, in either netlist, and that random simulation did
# not already find changed. Random vectors miss a difference that needs a
# full address match in an unreachable state; the proof does not.
def reached_endpoints(flat, modules):
    loads = {}
    for cell in flat.cells:
        for pin, net in cell["pins"].items():
            if cell["library"]["pins"].get(pin, (None,))[0] == "input":
                loads.setdefault(net, []).append((cell, pin))
    registers_reached = set()
    gates_reached = set()
    seen = set()
    stack = [cell for cell in flat.cells if cell["module"] in modules and not cell["library"]["sequential"]]
    while stack:
        cell = stack.pop()
        if id(cell) in seen:
            continue
        seen.add(id(cell))
        for pin, net in cell["pins"].items():
            if cell["library"]["pins"].get(pin, (None,))[0] != "output":
                continue
            for load, load_pin in loads.get(net, []):
                if load["library"]["clock_gate"]:
                    gates_reached.add(load["name"])
                elif load["library"]["sequential"]:
                    if not load["master"].startswith("fakeram"):
                        registers_reached.add(register_base(load["name"]))
                else:
                    stack.append(load)
    return registers_reached, gates_reached


old_reached = reached_endpoints(old, set(changed_modules))
new_reached = reached_endpoints(new, set(changed_modules))
proof_registers = sorted((old_reached[0] | {alias.get(base, base) for base in new_reached[0]}) - changed_state)
proof_gates = sorted((old_reached[1] | new_reached[1]) - changed_gates)
progress(f"proving {len(proof_registers)} registers and {len(proof_gates)} clock gates that the changed modules reach")

smt_lines = ["(set-option :timeout 120000)"]
smt_names = {}
leaf_names = {}


def smt_leaf(key):
    if key not in leaf_names:
        leaf_names[key] = f"l{len(leaf_names)}"
        smt_lines.append(f"(declare-const {leaf_names[key]} Bool)")
    return leaf_names[key]


def smt_net(flat, tag, net, names):
    if isinstance(net, tuple):
        return "true" if net[1] else "false"
    key = (tag, net)
    if key in smt_names:
        return smt_names[key]
    stack = [net]
    while stack:
        current = stack[-1]
        if (tag, current) in smt_names:
            stack.pop()
            continue
        driver = flat.driver.get(current)
        if driver is None:
            raise ValueError(f"net {current} has no driver")
        if driver[0] == "port":
            term = "false" if driver[1] == "scan_en" else smt_leaf(("port", driver[1], driver[2]))
        elif driver[0]["library"]["sequential"]:
            cell, pin = driver
            if cell["master"].startswith("fakeram"):
                term = smt_leaf(("bank", cell["name"], pin))
            elif cell["library"]["clock_gate"]:
                term = smt_leaf(("other", cell["name"], pin))
            else:
                base = register_base(cell["name"])
                state = smt_leaf(("state", names.get(base, base)))
                term = f"(not {state})" if pin == "QN" else state
        else:
            cell, pin = driver
            inputs = {name: cell["pins"][name] for name, (direction, _) in cell["library"]["pins"].items()
                      if direction == "input" and name in cell["pins"]}
            missing = [value for value in inputs.values()
                       if not isinstance(value, tuple) and (tag, value) not in smt_names]
            if missing:
                stack.extend(missing)
                continue
            terms = {name: ("true" if value[1] else "false") if isinstance(value, tuple) else smt_names[(tag, value)]
                     for name, value in inputs.items()}
            tree = parse_function(cell["library"]["pins"][pin][1])
            symbol = f"{tag}{len(smt_names)}"
            smt_lines.append(f"(define-fun {symbol} () Bool {smt_term(tree, terms)})")
            term = symbol
        smt_names[(tag, current)] = term
        stack.pop()
    return smt_names[key]


def smt_next(flat, tag, register, names):
    data = smt_net(flat, tag, register["pins"]["D"], names)
    gate = gate_of(flat, register)
    base = register_base(register["name"])
    state = smt_leaf(("state", names.get(base, base)))
    if gate is None:
        return data
    return f"(ite {smt_net(flat, tag, gate['pins']['ENA'], names)} {data} {state})"


checks = []
for base in proof_registers:
    old_next = smt_next(old, "o", old_registers[base], {})
    new_next = smt_next(new, "n", new_registers[base], alias)
    checks.append(("register", base, old_next, new_next))
for name in proof_gates:
    old_enable = smt_net(old, "o", old_gates[name]["pins"]["ENA"], {})
    new_enable = smt_net(new, "n", new_gates[name]["pins"]["ENA"], alias)
    checks.append(("gate", name, old_enable, new_enable))
for index, (kind, name, old_term, new_term) in enumerate(checks):
    smt_lines.append(f'(push)(assert (not (= {old_term} {new_term})))(echo "check {index}")(check-sat)(pop)')
smt_path = args.out + ".smt2"
with open(smt_path, "w") as handle:
    handle.write("\n".join(smt_lines) + "\n")
result = subprocess.run(["z3", smt_path], capture_output=True, text=True)
answers = re.findall(r"check (\d+)\s+(sat|unsat|unknown)", result.stdout)
if len(answers) != len(checks):
    sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
    sys.exit(f"eco_cones: z3 answered {len(answers)} of {len(checks)} checks")
undecided = []
for index, answer in answers:
    kind, name = checks[int(index)][:2]
    if answer == "sat":
        if kind == "register":
            changed_state.add(name)
        else:
            changed_gates.add(name)
        print(f"eco_cones: z3 finds the {kind} {name} changed")
    elif answer == "unknown":
        undecided.append(name)
if undecided:
    sys.exit(f"eco_cones: z3 could not decide {len(undecided)} points: {undecided[:10]}")
progress(f"z3 proved {len(checks) - sum(1 for _, answer in answers if answer == 'sat')} of {len(checks)} points unchanged")

# A register whose next state changed takes its new data cone when its data
# function changed in any state. These few cones go to z3 in a file of
# their own.
data_checks = sorted(changed_state - changed_data)
if data_checks:
    smt_lines[:] = ["(set-option :timeout 120000)"]
    smt_names.clear()
    leaf_names.clear()
    for index, base in enumerate(data_checks):
        old_data = smt_net(old, "o", old_registers[base]["pins"]["D"], {})
        new_data = smt_net(new, "n", new_registers[base]["pins"]["D"], alias)
        smt_lines.append(f'(push)(assert (not (= {old_data} {new_data})))(echo "check {index}")(check-sat)(pop)')
    with open(smt_path, "w") as handle:
        handle.write("\n".join(smt_lines) + "\n")
    result = subprocess.run(["z3", smt_path], capture_output=True, text=True)
    answers = re.findall(r"check (\d+)\s+(sat|unsat|unknown)", result.stdout)
    if len(answers) != len(data_checks) or any(answer == "unknown" for _, answer in answers):
        sys.exit("eco_cones: z3 could not decide the data functions of the changed registers")
    for index, answer in answers:
        if answer == "sat":
            changed_data.add(data_checks[int(index)])
    progress(f"{len(data_checks)} registers changed by the proof, {sum(1 for _, answer in answers if answer == 'sat')} of them in their data")


# collect the new cones
def is_leaf(flat, net):
    if isinstance(net, tuple):
        return True
    driver = flat.driver.get(net)
    return driver is None or driver[0] == "port" or driver[0]["library"]["sequential"]


cone_cells = {}
endpoints = []
for base in sorted(changed_data):
    endpoints.append({"register": database_name(base), "pin": "D", "net": new_registers[base]["pins"]["D"]})
for name in sorted(changed_gates):
    endpoints.append({"gate": database_name(name), "pin": "ENA", "net": new_gates[name]["pins"]["ENA"]})
stack = [endpoint["net"] for endpoint in endpoints]
while stack:
    net = stack.pop()
    if is_leaf(new, net):
        continue
    cell, pin = new.driver[net]
    if cell["name"] in cone_cells:
        continue
    cone_cells[cell["name"]] = cell
    for name, (direction, _) in cell["library"]["pins"].items():
        if direction == "input" and name in cell["pins"]:
            stack.append(cell["pins"][name])
progress(f"{len(cone_cells)} cells in the cones of {len(endpoints)} endpoints")


# name the nets: inside the cones new ones, at their leaves the database's
net_names = {}


def reference(net):
    if isinstance(net, tuple):
        raise ValueError("a cone pin is tied to a constant without a tie cell")
    if net in net_names:
        return net_names[net]
    driver = new.driver.get(net)
    if driver is None:
        raise ValueError(f"net {net} has no driver")
    if driver[0] == "port":
        result = {"port": driver[1], "bit": driver[2],
                  "width": len(new.ports[driver[1]][1])}
    elif driver[0]["library"]["sequential"]:
        cell, pin = driver
        if cell["library"]["clock_gate"] or cell["master"].startswith("fakeram"):
            result = {"instance": database_name(cell["name"]), "pin": pin}
        else:
            base = register_base(cell["name"])
            result = {"register": database_name(alias.get(base, base)), "pin": pin}
    else:
        result = {"net": f"eco_net_{sum(1 for item in net_names.values() if 'net' in item)}"}
    net_names[net] = result
    return result


edit_cells = []
for index, (name, cell) in enumerate(sorted(cone_cells.items())):
    pins = {pin: reference(net) for pin, net in cell["pins"].items()
            if cell["library"]["pins"].get(pin, (None,))[0] in ("input", "output")}
    edit_cells.append({"source": database_name(name), "master": cell["master"], "pins": pins})
for endpoint in endpoints:
    endpoint["net"] = reference(endpoint["net"])

edit = {
    "registers_renamed": {database_name(new_base): database_name(old_base) for new_base, old_base in alias.items()},
    "registers_changed": sorted(database_name(base) for base in changed_state),
    "registers_with_new_data": sorted(database_name(base) for base in changed_data),
    "gates_changed": sorted(database_name(name) for name in changed_gates),
    "endpoints": endpoints,
    "cells": edit_cells,
    "vectors": args.rounds * WIDTH,
}
with open(args.out, "w") as handle:
    json.dump(edit, handle, indent=1)
progress(f"wrote {args.out}: {len(edit_cells)} cells, {len(endpoints)} endpoints, "
         f"{len(changed_state)} registers and {len(changed_gates)} clock gates changed")
