#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cap_patch.py      Netlist patch of the read starvation cap ECO
# ----------------------------------------------------------------------------
# Net names differ between the netlists, so nets are matched by function:
# random simulation proposes a start net for a revision 2 net, and only a SAT
# proof over the two cones, cut at flops, ports and macros, accepts it.

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np
import pycosat

WORDS = 32
SCAN_ENABLE_LOADS = 24
FLOPS_PER_LEAF = 2
HELD_INPUTS = {"scan_en": 0}
GROUP_OF_PREFIX = {"u_sched_a/": "group_a", "u_sched_b/": "group_b"}


def fail(message):
    print(f"ECO PATCH FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

class LibCell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.functions = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
                if match:
                    cell = cells.setdefault(match.group(1), LibCell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                if match:
                    pin = match.group(2)
                    continue
                if re.match(r"(ff|latch)\s*\(", text) and cell.kind == "comb":
                    cell.kind = "state"
                elif text.startswith("clock_gating_integrated_cell"):
                    cell.kind = "gate"
                elif text.startswith("memory"):
                    cell.kind = "state"
                elif pin is not None and re.match(r"function\s*:", text):
                    cell.functions.setdefault(pin, text.split(":", 1)[1].strip(' ;"'))
    return cells


def parse_function(expression, cell_name):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*+^&|']", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        fail(f"cannot read the function '{expression}' of {cell_name}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                fail(f"unbalanced function '{expression}' of {cell_name}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            fail(f"cannot read the function '{expression}' of {cell_name}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position[0] != len(tokens):
        fail(f"cannot read the function '{expression}' of {cell_name}")
    return tree


def tree_inputs(tree, names):
    if tree[0] == "var":
        if tree[1] not in names:
            names.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_inputs(child, names)
    return names


def tree_python(tree):
    kind = tree[0]
    if kind == "var":
        return f"v_{tree[1]}"
    if kind == "const":
        return "ONES" if tree[1] else "ZEROS"
    if kind == "not":
        return f"(~{tree_python(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({tree_python(tree[1])} {operator} {tree_python(tree[2])})"


def compile_function(expression, cell_name):
    tree = parse_function(expression, cell_name)
    names = tree_inputs(tree, [])
    code = eval(f"lambda {', '.join('v_' + name for name in names)}: {tree_python(tree)}",
                {"ONES": ONES, "ZEROS": ZEROS})
    return names, code, tree


ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
ZEROS = np.uint64(0)


# ----------------------------------------------------------------------------
# Netlist listing
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.insts = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        self.clock_nets = set()
        self.regions = defaultdict(list)
        for line in Path(path).read_text().splitlines():
            fields = line.split(" ")
            kind = fields[0]
            if kind == "P":
                self.pins[fields[1]][fields[2]] = (fields[3], fields[4])
            elif kind == "I":
                name, master, mtype, x, y, status, group = fields[1:8]
                self.insts[name] = {"master": master, "type": mtype, "x": int(x), "y": int(y),
                                    "status": status, "group": group}
            elif kind == "B":
                self.ports[fields[1]] = (fields[2], fields[3])
            elif kind == "C":
                self.clock_nets.add(fields[1])
            elif kind == "R":
                self.regions[fields[1]].append(tuple(int(value) for value in fields[2:6]))
        self.driver = {}
        self.loads = defaultdict(list)
        for inst, pins in self.pins.items():
            for pin, (direction, net) in pins.items():
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("PORT", port)
            else:
                self.loads[net].append(("PORT", port))


def classify(netlist, library):
    kinds = {}
    for name, inst in netlist.insts.items():
        master = inst["master"]
        if inst["type"] == "BLOCK":
            kinds[name] = "macro"
        elif master in library:
            kinds[name] = library[master].kind
        elif netlist.pins.get(name):
            fail(f"{name} is a {master}, which no Liberty file describes")
        else:
            kinds[name] = "physical"
    return kinds


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
# A cut point is the output of a flop, clock gate or macro, or an input port.
# An endpoint is a flop's D, a clock gate's enable, a macro input or an output
# port. Scan pins are left out: the chains are the database's own.

ENDPOINT_PINS = {"state": {"D"}, "gate": {"ENA"}}


def endpoints(netlist, kinds):
    result = {}
    for name, pins in netlist.pins.items():
        kind = kinds[name]
        for pin, (direction, net) in pins.items():
            if direction != "INPUT":
                continue
            if kind in ENDPOINT_PINS and pin in ENDPOINT_PINS[kind]:
                result[f"{name}/{pin}"] = net
            elif kind == "macro" and net not in netlist.clock_nets:
                result[f"{name}/{pin}"] = net
    for port, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and not port.startswith("scan_out"):
            result[f"PORT:{port}"] = net
    return result


def cut_name(netlist, kinds, net):
    source = netlist.driver.get(net)
    if source is None:
        return "UNDRIVEN"
    inst, pin = source
    if inst == "PORT":
        return f"PORT:{pin}"
    if kinds[inst] in ("state", "gate", "macro"):
        return f"{inst}/{pin}"
    return None


def topological_cells(netlist, kinds):
    cells = [name for name, kind in kinds.items() if kind == "comb"]
    waiting = {}
    users = defaultdict(list)
    for name in cells:
        count = 0
        for pin, (direction, net) in netlist.pins[name].items():
            if direction != "INPUT":
                continue
            source = netlist.driver.get(net)
            if source and source[0] != "PORT" and kinds.get(source[0]) == "comb":
                count += 1
                users[source[0]].append(name)
        waiting[name] = count
    ready = [name for name in cells if waiting[name] == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(order) != len(cells):
        fail(f"{len(cells) - len(order)} gates lie on combinational loops")
    return order


class Functions:
    def __init__(self, library):
        self.library = library
        self.compiled = {}

    def get(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            expression = self.library[master].functions.get(pin)
            if expression is None:
                fail(f"{master} has no function on {pin}")
            self.compiled[key] = compile_function(expression, master)
        return self.compiled[key]


def variable_words(name):
    if name.startswith("PORT:") and name[5:] in HELD_INPUTS:
        return np.full(WORDS, ONES if HELD_INPUTS[name[5:]] else ZEROS, dtype=np.uint64)
    if name == "UNDRIVEN":
        return np.zeros(WORDS, dtype=np.uint64)
    seed = int.from_bytes(hashlib.blake2b(name.encode(), digest_size=8).digest(), "little")
    generator = np.random.default_rng(seed)
    raw = generator.integers(0, 2**63, size=(3, WORDS), dtype=np.uint64) * np.uint64(2) \
        + generator.integers(0, 2, size=(3, WORDS), dtype=np.uint64)
    words = raw[0].copy()
    # Biased blocks, so that wide AND and OR terms are exercised too
    words[16:20] = raw[0][16:20] & raw[1][16:20]
    words[20:24] = raw[0][20:24] | raw[1][20:24]
    words[24:28] = raw[0][24:28] & raw[1][24:28] & raw[2][24:28]
    words[28:32] = raw[0][28:32] | raw[1][28:32] | raw[2][28:32]
    return words


class Support:
    """Exact cone support as a bit set over the cut points of all netlists."""

    def __init__(self):
        self.index = {}

    def bit(self, name):
        if name not in self.index:
            self.index[name] = len(self.index)
        return 1 << self.index[name]


def simulate(netlist, kinds, functions, order, support_index, words_of=variable_words):
    values = {}
    support = {}
    for net, source in netlist.driver.items():
        name = cut_name(netlist, kinds, net)
        if name is not None:
            values[net] = words_of(name)
            support[net] = 0 if name.startswith("PORT:") and name[5:] in HELD_INPUTS \
                else support_index.bit(name)
    for cell in order:
        pins = netlist.pins[cell]
        master = netlist.insts[cell]["master"]
        for pin, (direction, net) in pins.items():
            if direction != "OUTPUT":
                continue
            names, code, _ = functions.get(master, pin)
            arguments = []
            bits = 0
            for name in names:
                input_net = pins.get(name, ("INPUT", None))[1]
                arguments.append(values.get(input_net, ZEROS))
                bits |= support.get(input_net, 0)
            values[net] = code(*arguments)
            support[net] = bits
    return values, support


class Prover:
    """Combinational equivalence of two nets by SAT, cut points shared by name."""

    def __init__(self, functions, limit):
        self.functions = functions
        self.limit = limit
        self.count = 0
        self.variables = {}
        self.clauses = {}
        self.true = self.new()
        self.outcomes = defaultdict(int)

    def new(self):
        self.count += 1
        return self.count

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = self.new()
        return self.variables[key]

    def net_literal(self, label, netlist, kinds, net):
        name = cut_name(netlist, kinds, net)
        if name is not None:
            if name.startswith("PORT:") and name[5:] in HELD_INPUTS:
                return self.true if HELD_INPUTS[name[5:]] else -self.true
            if name == "UNDRIVEN":
                return -self.true
            return self.variable(("cut", name))
        return self.variable((label, net))

    def encode(self, tree, inputs, clauses):
        kind = tree[0]
        if kind == "var":
            return inputs[tree[1]]
        if kind == "const":
            return self.true if tree[1] else -self.true
        if kind == "not":
            return -self.encode(tree[1], inputs, clauses)
        first = self.encode(tree[1], inputs, clauses)
        second = self.encode(tree[2], inputs, clauses)
        out = self.new()
        if kind == "and":
            clauses += [[-out, first], [-out, second], [out, -first, -second]]
        elif kind == "or":
            clauses += [[out, -first], [out, -second], [-out, first, second]]
        else:
            clauses += [[-out, first, second], [-out, -first, -second],
                        [out, -first, second], [out, first, -second]]
        return out

    def gate_clauses(self, label, netlist, kinds, cell):
        key = (label, cell)
        if key not in self.clauses:
            pins = netlist.pins[cell]
            master = netlist.insts[cell]["master"]
            clauses = []
            for pin, (direction, net) in pins.items():
                if direction != "OUTPUT":
                    continue
                names, _, tree = self.functions.get(master, pin)
                inputs = {}
                for name in names:
                    input_net = pins.get(name, ("INPUT", None))[1]
                    inputs[name] = -self.true if input_net is None \
                        else self.net_literal(label, netlist, kinds, input_net)
                top = self.encode(tree, inputs, clauses)
                out = self.net_literal(label, netlist, kinds, net)
                clauses += [[-out, top], [out, -top]]
            self.clauses[key] = clauses
        return self.clauses[key]

    def cone(self, label, netlist, kinds, net, clauses):
        stack = [net]
        seen = set()
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            if cut_name(netlist, kinds, item) is not None:
                continue
            cell = netlist.driver[item][0]
            clauses += self.gate_clauses(label, netlist, kinds, cell)
            for direction, input_net in netlist.pins[cell].values():
                if direction == "INPUT":
                    stack.append(input_net)

    def decide(self, clauses):
        result = pycosat.solve(clauses, prop_limit=self.limit)
        outcome = "equal" if result == "UNSAT" else "unknown" if result == "UNKNOWN" else "different"
        self.outcomes[outcome] += 1
        return outcome == "equal"

    def equal(self, first, second, inverted=False):
        """first and second are (label, netlist, kinds, net); True only when proved."""
        clauses = [[self.true]]
        self.cone(*first, clauses)
        self.cone(*second, clauses)
        a = self.net_literal(*first)
        b = self.net_literal(*second) * (-1 if inverted else 1)
        return self.decide(clauses + [[a, b], [-a, -b]])

    def expression(self, tree, sides, clauses):
        kind = tree[0]
        if kind == "net":
            side = sides[tree[1]] + (tree[2],)
            self.cone(*side, clauses)
            return self.net_literal(*side)
        if kind == "not":
            return -self.expression(tree[1], sides, clauses)
        literals = [self.expression(child, sides, clauses) for child in tree[1]]
        value = literals[0]
        for literal in literals[1:]:
            y = self.new()
            if kind == "and":
                clauses += [[-y, value], [-y, literal], [y, -value, -literal]]
            else:
                clauses += [[-y, value, literal], [-y, -value, -literal], [y, -value, literal], [y, value, -literal]]
            value = y
        return value

    def matches(self, target, tree, sides):
        """target equals the expression tree over nets of the given sides."""
        clauses = [[self.true]]
        self.cone(*target, clauses)
        t = self.net_literal(*target)
        value = self.expression(tree, sides, clauses)
        return self.decide(clauses + [[t, value], [-t, -value]])


class Structure:
    """Hash-consed cone structure shared by several netlists."""

    def __init__(self):
        self.table = {}

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def build(self, netlist, kinds, order):
        ids = {}
        for net in netlist.driver:
            name = cut_name(netlist, kinds, net)
            if name is not None:
                ids[net] = self.intern(("cut", name))
        undriven = self.intern(("cut", "UNDRIVEN"))
        for cell in order:
            pins = netlist.pins[cell]
            inputs = tuple(sorted((pin, ids.get(net, undriven)) for pin, (direction, net) in pins.items()
                                  if direction == "INPUT"))
            for pin, (direction, net) in pins.items():
                if direction == "OUTPUT":
                    ids[net] = self.intern((netlist.insts[cell]["master"], pin, inputs))
        return ids, undriven


def clock_root(netlist, kinds, net):
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None:
            return "UNDRIVEN"
        inst, pin = source
        if inst == "PORT":
            return f"PORT:{pin}"
        if kinds[inst] == "gate":
            return inst
        inputs = [value[1] for value in netlist.pins[inst].values() if value[0] == "INPUT"]
        if kinds[inst] != "comb" or len(inputs) != 1:
            return inst
        net = inputs[0]
    return "DEEP"


def region_of(name):
    for prefix, group in GROUP_OF_PREFIX.items():
        if name.startswith(prefix):
            return group
    return "-"


def cell_prefix(name):
    return name.rsplit("/", 1)[0] + "/" if "/" in name else ""


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Patch of the read starvation cap ECO.")
    parser.add_argument("--base", required=True, help="listing of the base synthesized netlist")
    parser.add_argument("--rev2", required=True, help="listing of the revision 2 synthesized netlist")
    parser.add_argument("--start", required=True, help="listing of the start database")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--chains", required=True, help="scan chain list of the start database")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--tag", default="eco_cap")
    parser.add_argument("--sat-limit", type=int, default=2000000, help="propagations for one proof")
    parser.add_argument("--candidates", type=int, default=3, help="start nets or masks tried for one net")
    parser.add_argument("--mask-terms", type=int, default=8, help="most terms of a mask")
    parser.add_argument("--parity-leaves", type=int, default=6,
                        help="fewest leaves of an unchanged parity cone that is copied")
    parser.add_argument("--parity-folds", action="store_true",
                        help="patch a parity fold as the old next state XOR a mask (off: such a "
                             "register gets revision 2's whole cone; see the form's comment)")
    args = parser.parse_args()

    library = read_liberty([path for path in args.liberty if Path(path).exists()])
    if not library:
        fail("no Liberty cell was read")
    functions = Functions(library)
    base = Netlist(args.base)
    rev2 = Netlist(args.rev2)
    start = Netlist(args.start)
    kinds = {label: classify(netlist, library) for label, netlist in
             (("base", base), ("rev2", rev2), ("start", start))}
    orders = {label: topological_cells(netlist, kinds[label]) for label, netlist in
              (("base", base), ("rev2", rev2), ("start", start))}
    report = []

    # ------------------------------------------------------------------------
    # Structural difference of the synthesized netlists
    # ------------------------------------------------------------------------

    structure = Structure()
    base_ids, undriven = structure.build(base, kinds["base"], orders["base"])
    rev2_ids, _ = structure.build(rev2, kinds["rev2"], orders["rev2"])
    base_points = endpoints(base, kinds["base"])
    rev2_points = endpoints(rev2, kinds["rev2"])
    new_points = sorted(set(rev2_points) - set(base_points))
    gone_points = sorted(set(base_points) - set(rev2_points))
    changed_points = sorted(point for point in set(rev2_points) & set(base_points)
                            if base_ids.get(base_points[point], undriven)
                            != rev2_ids.get(rev2_points[point], undriven))

    def register_of(point):
        return point.rsplit("/", 1)[0] if not point.startswith("PORT:") else point

    new_registers = sorted({register_of(point) for point in new_points})
    for register in new_registers:
        if kinds["rev2"].get(register) != "state":
            fail(f"revision 2 adds {register}, which is not a flop; the patch adds flops only")

    base_roots = {name: clock_root(base, kinds["base"], base.pins[name]["CLK"][1])
                  for name, kind in kinds["base"].items() if kind == "state" and "CLK" in base.pins[name]}
    rev2_roots = {name: clock_root(rev2, kinds["rev2"], rev2.pins[name]["CLK"][1])
                  for name, kind in kinds["rev2"].items() if kind == "state" and "CLK" in rev2.pins[name]}
    moved_clocks = sorted(name for name in base_roots
                          if name in rev2_roots and base_roots[name] != rev2_roots[name])
    if moved_clocks:
        fail(f"{len(moved_clocks)} registers change clock in revision 2, for example {moved_clocks[0]}")

    # ------------------------------------------------------------------------
    # Functional difference against the start database
    # ------------------------------------------------------------------------

    support_index = Support()
    base_values, _ = simulate(base, kinds["base"], functions, orders["base"], support_index)
    rev2_values, rev2_support = simulate(rev2, kinds["rev2"], functions, orders["rev2"], support_index)
    start_values, start_support = simulate(start, kinds["start"], functions, orders["start"], support_index)
    start_points = endpoints(start, kinds["start"])
    new_mask = 0
    for register in new_registers:
        new_mask |= support_index.bit(f"{register}/QN")

    def same(first, second):
        return np.array_equal(np.broadcast_to(first, (WORDS,)), np.broadcast_to(second, (WORDS,)))

    # Every endpoint of the start database computes what the base netlist
    # computes, or the start is not the base revision's database.
    stale = sorted(point for point in start_points if point in base_points
                   and not same(start_values.get(start_points[point], ZEROS),
                                base_values.get(base_points[point], ZEROS)))
    if stale:
        fail(f"{len(stale)} endpoints of the start database differ from the base netlist, for example "
             f"{stale[0]}: the start database is not the base revision's")

    # An endpoint changes when its revision 2 cone reads a new register or
    # when the simulation tells it apart from the start database. Cones that
    # synthesis only restructured keep their start logic.
    patch_points = []
    unchanged_by_function = []
    absent_points = []
    for point in sorted(rev2_points):
        rev2_net = rev2_points[point]
        if point in new_points:
            patch_points.append(point)
            continue
        reads_new = rev2_support.get(rev2_net, 0) & new_mask != 0
        if point not in start_points:
            # The flow removes flops whose outputs nothing reads.
            if reads_new or not same(rev2_values.get(rev2_net, ZEROS), base_values.get(base_points[point], ZEROS)):
                fail(f"changed endpoint {point} of revision 2 is missing from the start database")
            absent_points.append(point)
            continue
        differs = not same(rev2_values.get(rev2_net, ZEROS), start_values.get(start_points[point], ZEROS))
        if differs and point not in changed_points:
            fail(f"{point} differs between the start database and revision 2 but not between the "
                 "synthesized netlists: the start database is not the base revision's")
        if differs or reads_new:
            patch_points.append(point)
        elif point in changed_points:
            unchanged_by_function.append(point)
    for point in patch_points:
        if point.startswith("PORT:"):
            fail(f"output port {point[5:]} changes; the patch reconnects register and gate inputs only")
        if point not in new_points and kinds["start"][register_of(point)] == "macro":
            fail(f"macro input {point} changes; the patch reconnects register and gate inputs only")

    # Start nets by simulated value and exact support. A revision 2 net takes
    # a start net only once SAT has proved them equal.
    by_function = defaultdict(list)
    base_names = defaultdict(set)
    for net, identity in base_ids.items():
        base_names[identity].add(net)
    for net, words in start_values.items():
        if net in start.clock_nets or net not in start.driver:
            continue
        source = start.driver[net]
        buffered = source[0] != "PORT" and re.match(r"(BUF|HB)", start.insts[source[0]]["master"]) is not None
        by_function[(words.tobytes(), start_support.get(net, 0))].append((buffered, len(net), net))
    prover = Prover(functions, args.sat_limit)
    mapping = {}
    inverted_nets = {}
    inverted_tried = set()

    def start_net_for(rev2_net, invert=True):
        if rev2_net in mapping and (mapping[rev2_net] is not None or rev2_net in inverted_tried or not invert):
            return mapping[rev2_net]
        if invert:
            inverted_tried.add(rev2_net)
        mapping[rev2_net] = None
        words = rev2_values.get(rev2_net)
        if words is None:
            return None
        candidates = by_function.get((words.tobytes(), rev2_support.get(rev2_net, 0)), [])
        named = base_names.get(rev2_ids.get(rev2_net), set())
        ranked = sorted(candidates, key=lambda item: (item[2] not in named, item))
        for _, _, net in ranked[:args.candidates]:
            if prover.equal(("rev2", rev2, kinds["rev2"], rev2_net), ("start", start, kinds["start"], net)):
                mapping[rev2_net] = net
                return net

        if not invert:
            return None

        # A net equal to the complement of a start net takes an inverter.
        candidates = by_function.get(((~words).tobytes(), rev2_support.get(rev2_net, 0)), [])
        for _, _, net in sorted(candidates)[:args.candidates]:
            if prover.equal(("rev2", rev2, kinds["rev2"], rev2_net), ("start", start, kinds["start"], net), True):
                if net not in inverted_nets:
                    source = rev2.driver.get(rev2_net)
                    prefix = cell_prefix(source[0]) if source and source[0] != "PORT" else ""
                    inverted_nets[net] = add_gate(prefix, "INVx1_ASAP7_75t_R", [net])
                mapping[rev2_net] = inverted_nets[net]
                return mapping[rev2_net]
        return None

    # ------------------------------------------------------------------------
    # Patch: revision 2 gates back to start nets
    # ------------------------------------------------------------------------

    new_cells = {}
    new_nets = {}
    reused = {}
    counter = [0]

    def fresh(prefix, kind):
        counter[0] += 1
        return f"{prefix}{args.tag}_{kind}{counter[0]}"

    def add_gate(prefix, master, inputs):
        name = fresh(prefix, "")
        output = fresh(prefix, "net")
        new_cells[name] = {"source": None, "master": master,
                           "inputs": dict(zip("AB", inputs)), "outputs": {"Y": output}}
        return output

    new_flops = {register: {"master": rev2.insts[register]["master"]} for register in new_registers}
    for register in new_registers:
        qn = rev2.pins[register].get("QN")
        if qn is None:
            fail(f"new flop {register} has no QN output")
        new_nets[qn[1]] = fresh(cell_prefix(register), "net")

    def resolve(rev2_net):
        stack = [rev2_net]
        while stack:
            net = stack[-1]
            if net in new_nets or net in reused:
                stack.pop()
                continue
            mapped = start_net_for(net)
            if mapped is not None:
                reused[net] = mapped
                stack.pop()
                continue
            source = rev2.driver.get(net)
            if source is not None and source[0] != "PORT" and kinds["rev2"][source[0]] != "comb":
                fail(f"{source[0]} of revision 2 is missing from the start database, "
                     "which is then not the base revision's")
            if source is None or source[0] == "PORT":
                fail(f"revision 2 net {net} has no counterpart in the start database")
            cell = source[0]
            pending = [input_net for pin, (direction, input_net) in rev2.pins[cell].items()
                       if direction == "INPUT" and input_net not in new_nets and input_net not in reused]
            if pending:
                stack.extend(pending)
                continue
            prefix = cell_prefix(cell)
            new_cells[fresh(prefix, "")] = {"source": cell, "master": rev2.insts[cell]["master"]}
            for pin, (direction, pin_net) in rev2.pins[cell].items():
                if direction == "OUTPUT":
                    new_nets[pin_net] = fresh(prefix, "net")
            stack.pop()

    def target(rev2_net):
        resolve(rev2_net)
        return new_nets.get(rev2_net) or reused[rev2_net]

    # ------------------------------------------------------------------------
    # Decomposition: new next state from the old one and a small mask
    # ------------------------------------------------------------------------
    # Synthesis merges the cap's terms deep into the eligibility cones, so a
    # copy of each revision 2 cone would duplicate the eligibility logic.
    # Where the revision 2 function is the start function ANDed or XORed with
    # a small cone that reads the new registers, that cone and one gate are
    # added, and the old next-state net stays.

    shapes = {}

    def shape(master, pin):
        """The cell output as a conjunction or a parity of its inputs, from its truth table."""
        key = (master, pin)
        if key not in shapes:
            names, code, _ = functions.get(master, pin)
            rows = []
            for row in range(1 << len(names)):
                values = [ONES if row >> index & 1 else ZEROS for index in range(len(names))]
                rows.append(bool(code(*values) & np.uint64(1)))
            found = {}
            for negate in (False, True):
                hits = [row for row, value in enumerate(rows) if value != negate]
                if len(hits) == 1:
                    found[negate] = [(name, not hits[0] >> index & 1) for index, name in enumerate(names)]
            parity = None
            for constant in (False, True):
                if all(value == ((bin(row).count("1") & 1 == 1) != constant) for row, value in enumerate(rows)):
                    parity = (names, constant)
            shapes[key] = (found, parity)
        return shapes[key]

    def reads_new_net(net):
        return rev2_support.get(net, 0) & new_mask != 0

    def flatten(net):
        """Terms of the top AND tree of a revision 2 net, opened through the
        gates that read new registers: the kept terms and the new ones."""
        kept, terms = [], []
        stack = [(net, False)]
        while stack:
            item, negated = stack.pop()
            found = opened(rev2, kinds["rev2"], item, negated, "and") if reads_new_net(item) else None
            if found is not None:
                stack += found[0]
            else:
                (terms if reads_new_net(item) else kept).append((item, negated))
        return kept, terms

    def literal(net, negated):
        node = ("net", "rev2", net)
        return ("not", node) if negated else node

    # Forms tried, each with the old next state as one input:
    #   old AND mask, where the mask ANDs the terms that read new registers;
    #   old XOR (kept terms AND mask), where the mask XORs such terms below
    #   an AND whose other terms are kept (a parity fold behind a reset).
    sides = {"rev2": ("rev2", rev2, kinds["rev2"]), "start": ("start", start, kinds["start"])}
    def opened(netlist, kinds_of, net, negated, operation):
        source = netlist.driver.get(net)
        if not source or source[0] == "PORT" or kinds_of[source[0]] != "comb":
            return None
        cell, pin = source
        master = netlist.insts[cell]["master"]
        pins = netlist.pins[cell]
        if any(name not in pins for name in functions.get(master, pin)[0]):
            return None
        conjunctions, parity = shape(master, pin)
        if operation == "and":
            if negated in conjunctions:
                return [(pins[name][1], sign) for name, sign in conjunctions[negated]], False
            return None
        if parity is not None:
            return [(pins[name][1], False) for name in parity[0]], parity[1] != negated
        return None

    def gated_parity(netlist, kinds_of, net, budget=4000):
        """net as AND(literals) AND (XOR(leaves) XOR constant), opened through
        every AND and parity gate, or None. Reconvergent cones are walked once
        a path, so the walk gives up after budget gates."""
        literals = []
        parity_nets = []
        stack = [(net, False)]
        while stack:
            budget -= 1
            if budget < 0:
                return None
            item, negated = stack.pop()
            found = opened(netlist, kinds_of, item, negated, "and")
            if found is not None:
                stack += found[0]
                continue
            grown = opened(netlist, kinds_of, item, negated, "xor")
            if grown is not None and len(grown[0]) > 1:
                parity_nets.append((item, negated))
            else:
                literals.append((item, negated))
        if len(parity_nets) != 1:
            return None
        leaves = defaultdict(int)
        constant = parity_nets[0][1]
        stack = [parity_nets[0][0]]
        while stack:
            budget -= 1
            if budget < 0:
                return None
            item = stack.pop()
            found = opened(netlist, kinds_of, item, False, "xor")
            if found is None:
                leaves[item] ^= 1
            else:
                constant ^= found[1]
                stack += [leaf for leaf, _ in found[0]]
        return literals, {leaf for leaf, odd in leaves.items() if odd}, constant

    def start_root(net, negated):
        """A start net and polarity, followed up through buffers and inverters."""
        for _ in range(64):
            found = opened(start, kinds["start"], net, negated, "and")
            if found is None or len(found[0]) != 1:
                break
            net, negated = found[0][0]
        name = cut_name(start, kinds["start"], net)
        return ("cut", name, negated) if name is not None else ("start", net, negated)

    def rev2_key(net, negated):
        name = cut_name(rev2, kinds["rev2"], net)
        if name is not None:
            return ("cut", name, negated)
        mapped = start_net_for(net, invert=False)
        if mapped is None:
            return ("rev2", net, negated)
        return start_root(mapped, negated)

    # A parity fold behind a reset (the signature): the revision 2 function
    # is AND(kept) AND (XOR(leaves) XOR c). When the start function has the
    # same AND terms and its parity leaves are among the revision 2 ones, the
    # new next state is the old one XORed with the kept terms ANDed with the
    # parity of the leaves that the start lacks. Leaves and terms match when
    # they are the same cut point or SAT proves their nets equal.
    # This form is off unless --parity-folds is given: on the trial on run
    # r13's global-route database, sign-off's equivalence proof left all 70
    # registers patched by it undecided (the signatures and the decode
    # syndromes of both schedulers), since the old parity tree XOR the mask
    # shares no inner node with the revision 2 tree that it is proved against.
    def parity_decomposition(rev2_net, start_net):
        first = gated_parity(rev2, kinds["rev2"], rev2_net)
        second = gated_parity(start, kinds["start"], start_net)
        if first is None or second is None:
            return None
        rev2_literals, rev2_leaves, rev2_constant = first
        start_literals, start_leaves, start_constant = second
        if {rev2_key(*item) for item in rev2_literals} != {start_root(*item) for item in start_literals}:
            return None
        keyed = {rev2_key(leaf, False): leaf for leaf in rev2_leaves}
        start_keys = {start_root(leaf, False) for leaf in start_leaves}
        if not start_keys <= set(keyed) or len(set(keyed) - start_keys) > args.mask_terms:
            return None
        extra = [keyed[key] for key in keyed if key not in start_keys]
        if not extra:
            return None
        mask = ("xor", [("net", "rev2", leaf) for leaf in extra])
        if rev2_constant != start_constant:
            mask = ("not", mask)
        gated = ("and", [literal(*item) for item in rev2_literals] + [mask]) if rev2_literals else mask
        return ("xor", [gated, ("net", "start", start_net)])

    # A register's parity cone that synthesis only restructured is copied as
    # well. Sign-off's equivalence proof matches cones by their inner nodes, and
    # two parity trees of one function but different shapes share none: on the
    # trial on run r13's global-route database it left the unchanged signatures
    # and decode syndromes (58 registers) undecided.
    parity_copies = []
    for point in unchanged_by_function:
        if kinds["rev2"].get(register_of(point)) != "state":
            continue
        found = gated_parity(rev2, kinds["rev2"], rev2_points[point])
        if found is not None and len(found[1]) >= args.parity_leaves:
            parity_copies.append(point)
    patch_points += parity_copies
    copied = set(parity_copies)
    unchanged_by_function = [point for point in unchanged_by_function if point not in copied]

    decomposed = {}
    for point in patch_points:
        if point in new_points:
            continue
        old = ("net", "start", start_points[point])
        forms = []
        kept, terms = flatten(rev2_points[point])
        if kept and terms and len(terms) <= args.mask_terms:
            forms.append(("and", [("and", [literal(*term) for term in terms]), old]))
        parity_form = parity_decomposition(rev2_points[point], start_points[point]) \
            if args.parity_folds else None
        if parity_form is not None:
            decomposed[point] = parity_form
            continue
        for form in forms:
            if prover.matches(("rev2", rev2, kinds["rev2"], rev2_points[point]), form, sides):
                decomposed[point] = form
                break

    reconnect = []
    added_by_group = defaultdict(int)
    for point in patch_points:
        register, pin = point.rsplit("/", 1)
        before = len(new_cells)
        group = re.sub(r"\\\[\d+\\\]", "[*]", register)
        if point not in decomposed:
            reconnect.append((register, pin, target(rev2_points[point])))
            added_by_group[group] += len(new_cells) - before
            continue
        prefix = cell_prefix(register)

        def build(tree):
            kind = tree[0]
            if kind == "net":
                return target(tree[2]) if tree[1] == "rev2" else tree[2]
            if kind == "not":
                return add_gate(prefix, "INVx1_ASAP7_75t_R", [build(tree[1])])
            master = "AND2x2_ASAP7_75t_R" if kind == "and" else "XOR2x1_ASAP7_75t_R"
            value = None
            for child in tree[1]:
                item = build(child)
                value = item if value is None else add_gate(prefix, master, [value, item])
            return value

        # The old next state is the last input, so that this late signal
        # passes one gate only.
        value = build(decomposed[point])
        reconnect.append((register, pin, value))
        added_by_group[group] += len(new_cells) - before
    for name, cell in list(new_cells.items()):
        if cell["source"] is not None:
            pins = rev2.pins[cell["source"]].items()
            cell["inputs"] = {pin: target(net) for pin, (direction, net) in pins if direction == "INPUT"}
            cell["outputs"] = {pin: new_nets[net] for pin, (direction, net) in pins if direction == "OUTPUT"}
        cell["pins"] = {**cell["inputs"], **cell["outputs"]}

    # ------------------------------------------------------------------------
    # Dead gates of the old cones
    # ------------------------------------------------------------------------

    loads = {net: len(items) for net, items in start.loads.items()}
    for register, pin, net in reconnect:
        if register in start.insts:
            loads[start.pins[register][pin][1]] -= 1
        loads[net] = loads.get(net, 0) + 1
    for cell in new_cells.values():
        for net in cell["inputs"].values():
            loads[net] = loads.get(net, 0) + 1
    removed = []
    queue = [start.pins[register][pin][1] for register, pin, _ in reconnect if register in start.insts]
    seen = set()
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net in seen:
            continue
        seen.add(net)
        source = start.driver.get(net)
        if source is None or source[0] == "PORT" or kinds["start"][source[0]] != "comb":
            continue
        cell = source[0]
        outputs = [value[1] for value in start.pins[cell].values() if value[0] == "OUTPUT"]
        if any(loads.get(output, 0) > 0 for output in outputs):
            continue
        removed.append(cell)
        for direction, input_net in start.pins[cell].values():
            if direction == "INPUT":
                loads[input_net] -= 1
                queue.append(input_net)

    # ------------------------------------------------------------------------
    # Places: each new cell at the mean of its connections
    # ------------------------------------------------------------------------

    def start_position(inst):
        record = start.insts[inst]
        return record["x"], record["y"]

    net_pins = defaultdict(list)
    for name, cell in new_cells.items():
        for net in cell["pins"].values():
            net_pins[net].append(name)
    for register in new_registers:
        for pin, (direction, net) in rev2.pins[register].items():
            if pin == "D":
                net_pins[target(net)].append(register)
            elif pin == "QN":
                net_pins[new_nets[net]].append(register)
    for register, pin, net in reconnect:
        if register in start.insts:
            net_pins[net].append(register)
    fixed = {}
    for net in net_pins:
        anchors = []
        if net in start.driver and start.driver[net][0] != "PORT":
            anchors.append(start_position(start.driver[net][0]))
        for inst, _ in start.loads.get(net, [])[:16]:
            if inst != "PORT":
                anchors.append(start_position(inst))
        for inst in net_pins[net]:
            if inst in start.insts:
                anchors.append(start_position(inst))
        fixed[net] = anchors
    movable = list(new_cells) + new_registers
    cell_nets = defaultdict(list)
    for net, insts in net_pins.items():
        for inst in insts:
            if inst in new_cells or inst in new_flops:
                cell_nets[inst].append(net)
    anchored = [start_position(register) for register, _, _ in reconnect if register in start.insts]
    centre = (int(np.mean([point[0] for point in anchored])), int(np.mean([point[1] for point in anchored]))) \
        if anchored else (0, 0)
    position = {inst: centre for inst in movable}
    for _ in range(60):
        for inst in movable:
            xs, ys = [], []
            for net in cell_nets[inst]:
                for x, y in fixed[net]:
                    xs.append(x)
                    ys.append(y)
                for other in net_pins[net]:
                    if other != inst and other in position:
                        xs.append(position[other][0])
                        ys.append(position[other][1])
            if xs:
                position[inst] = (int(np.mean(xs)), int(np.mean(ys)))

    # ------------------------------------------------------------------------
    # New flops: clock leaf, scan enable and chain place
    # ------------------------------------------------------------------------

    start_flops = [name for name, kind in kinds["start"].items() if kind == "state"]
    leaves = defaultdict(list)
    for name in start_flops:
        clock = start.pins[name].get("CLK")
        if clock is None:
            continue
        root = clock_root(start, kinds["start"], clock[1])
        leaves[(root, start.insts[name]["group"], clock[1])].append(name)

    enables = {}
    for net, items in start.loads.items():
        if re.fullmatch(r"scan_enable_\d+", net):
            source = start.driver.get(net)
            if source and source[0] != "PORT":
                x, y = start_position(source[0])
                enables[net] = {"loads": len(items), "x": x, "y": y, "group": start.insts[source[0]]["group"]}

    # Chains: successor of each flop through scan buffers
    def next_scan_pin(net):
        nets = [net]
        for _ in range(64):
            further = []
            for item in nets:
                for inst, pin in start.loads.get(item, []):
                    if inst == "PORT":
                        continue
                    if pin == "SI":
                        return inst, pin, item
                    if re.match(r"scan_out_buffer_\d+$", inst):
                        return inst, pin, item
                    if re.match(r"(BUF|HB)", start.insts[inst]["master"]):
                        further.append(start.pins[inst]["Y"][1])
            nets = further
            if not nets:
                break
        return None

    chains = []
    for line in Path(args.chains).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            chains.append(line.split())
    chain_of = {}
    for index in range(len(chains)):
        net = f"scan_in_buffered_{index}"
        order = []
        for _ in range(100000):
            found = next_scan_pin(net)
            if found is None or found[1] != "SI":
                break
            order.append(found[0])
            net = start.pins[found[0]]["QN"][1]
        if len(order) != int(chains[index][3]):
            fail(f"chain {index} of the start database holds {len(order)} flops, "
                 f"and the chain list gives {chains[index][3]}")
        for position_in_chain, flop in enumerate(order):
            chain_of[flop] = (index, position_in_chain, len(order))

    successor = {}
    for flop in chain_of:
        successor[flop] = next_scan_pin(start.pins[flop]["QN"][1])

    leaf_use = defaultdict(int)
    enable_use = defaultdict(int)
    flop_lines = []
    stitch = []
    added_to_chain = defaultdict(int)
    distance = lambda a, b: abs(a[0] - b[0]) + abs(a[1] - b[1])
    for register in sorted(new_registers):
        root = rev2_roots[register]
        group = region_of(register)
        here = position[register]
        candidates = []
        for (leaf_root, leaf_group, leaf_net), members in leaves.items():
            if leaf_root != root or leaf_group != group:
                continue
            eligible = [member for member in members if member in chain_of
                        and chain_of[member][1] < chain_of[member][2] - 1
                        and not re.search(r"/first_stage(\\?\[\d+\\?\])?$", member)]
            if not eligible:
                continue
            centre_x = int(np.mean([start.insts[member]["x"] for member in members]))
            centre_y = int(np.mean([start.insts[member]["y"] for member in members]))
            candidates.append((leaf_use[leaf_net] >= FLOPS_PER_LEAF, distance(here, (centre_x, centre_y)),
                               leaf_net, (centre_x, centre_y), eligible))
        if not candidates:
            fail(f"no clock leaf of {root} in {group} with a chain flop for {register}")
        _, _, leaf_net, leaf_centre, eligible = min(candidates)
        leaf_use[leaf_net] += 1
        here = ((here[0] + leaf_centre[0]) // 2, (here[1] + leaf_centre[1]) // 2)
        position[register] = here

        enable_candidates = [(enable_use[net] + data["loads"] >= SCAN_ENABLE_LOADS, data["group"] != group,
                              distance(here, (data["x"], data["y"])), net) for net, data in enables.items()]
        if not enable_candidates:
            fail("the start database has no scan enable nets")
        enable_net = min(enable_candidates)[3]
        enable_use[enable_net] += 1

        after = min(eligible, key=lambda member: distance(here, (start.insts[member]["x"], start.insts[member]["y"])))
        next_inst, next_pin, next_net = successor[after]
        qn = new_nets[rev2.pins[register]["QN"][1]]
        stitch.append((register, after, next_inst, next_pin, next_net))
        successor[after] = (register, "SI", next_net)
        successor[register] = (next_inst, next_pin, qn)
        added_to_chain[chain_of[after][0]] += 1
        flop = rev2.insts[register]["master"]
        match = re.fullmatch(r"DFFHQNx([123])_ASAP7_75t_(L|R|SL)", flop)
        if not match:
            fail(f"new flop {register} is a {flop}, which has no SDFH twin")
        scan_master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        flop_lines.append((register, scan_master, here, leaf_net, enable_net, after,
                           chain_of[after][0]))

    # ------------------------------------------------------------------------
    # Patch file
    # ------------------------------------------------------------------------

    lines = ["# Generated by scripts/eco_cap_patch.py"]
    created = set(new_nets.values())
    for cell in new_cells.values():
        created |= set(cell["outputs"].values())
    for net in sorted(created):
        lines.append(f"net {net}")
    for name, cell in new_cells.items():
        x, y = position[name]
        lines.append(f"cell {name} {cell['master']} {x} {y}")
    for register, master, (x, y), leaf, enable, after, chain in flop_lines:
        lines.append(f"flop {register} {master} {x} {y}")
    for name, cell in new_cells.items():
        for pin, net in sorted(cell["pins"].items()):
            lines.append(f"connect {name} {pin} {net}")
    for register, master, here, leaf, enable, after, chain in flop_lines:
        lines.append(f"connect {register} CLK {leaf}")
        lines.append(f"connect {register} SE {enable}")
        lines.append(f"connect {register} QN {new_nets[rev2.pins[register]['QN'][1]]}")
    for register, pin, net in reconnect:
        if register in start.insts:
            lines.append(f"disconnect {register} {pin}")
        lines.append(f"connect {register} {pin} {net}")
    for register, after, next_inst, next_pin, next_net in stitch:
        qn = new_nets[rev2.pins[register]["QN"][1]]
        lines.append(f"disconnect {next_inst} {next_pin}")
        lines.append(f"connect {register} SI {next_net}")
        lines.append(f"connect {next_inst} {next_pin} {qn}")
    for cell in removed:
        lines.append(f"remove {cell}")
    Path(args.patch).write_text("\n".join(lines) + "\n")

    chain_lines = []
    for line in Path(args.chains).read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#"):
            index = int(fields[0])
            length = int(fields[3]) + added_to_chain[index]
            chain_lines.append(f"{index:<3d} {fields[1]:<9s} {fields[2]:<7s} {length:4d} {fields[4]} {fields[5]}")
        else:
            chain_lines.append(line)
    Path(args.chains_out).write_text("\n".join(chain_lines) + "\n")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    changed_registers = sorted({register_of(point) for point in changed_points})
    patched_registers = sorted({register_of(point) for point in patch_points
                                if point not in unchanged_by_function} - set(new_registers))
    copied_registers = {register_of(point) for point in parity_copies}
    masters = defaultdict(int)
    for cell in new_cells.values():
        masters[cell["master"]] += 1
    removed_masters = defaultdict(int)
    for cell in removed:
        removed_masters[start.insts[cell]["master"]] += 1

    report.append("Read starvation cap ECO: difference and patch")
    report.append("Generated by scripts/eco_cap_patch.py")
    report.append("")
    report.append(f"{'Cells in the base netlist':<44s} {len(base.insts):8d}")
    report.append(f"{'Cells in the revision 2 netlist':<44s} {len(rev2.insts):8d}")
    report.append(f"{'Cells in the start database':<44s} {len(start.insts):8d}")
    report.append(f"{'New registers':<44s} {len(new_registers):8d}")
    report.append(f"{'Registers with a changed cone (structure)':<44s} {len(changed_registers):8d}")
    report.append(f"{'  of them patched':<44s} {len(patched_registers):8d}")
    report.append(f"{'    patched by a mask gate':<44s} {len(decomposed):8d}")
    report.append(f"{'    equal, parity cone copied':<44s} {len(copied_registers):8d}")
    report.append(f"{'  of them equal in simulation (left)':<44s} "
                  f"{len({register_of(point) for point in unchanged_by_function}):8d}")
    report.append(f"{'Registers only in the base netlist':<44s} {len({register_of(p) for p in gone_points}):8d}")
    report.append(f"{'Unchanged endpoints the flow removed':<44s} {len(absent_points):8d}")
    report.append(f"{'Gates added':<44s} {len(new_cells):8d}")
    reading_new = sum(1 for cell in new_cells.values() if cell["source"] is None
                      or any(rev2_support.get(net, 0) & new_mask for direction, net in rev2.pins[cell["source"]].values()
                             if direction == "OUTPUT"))
    report.append(f"{'  of them reading a new register':<44s} {reading_new:8d}")
    report.append(f"{'Flops added':<44s} {len(new_flops):8d}")
    report.append(f"{'Start nets reused':<44s} {len(set(reused.values())):8d}")
    report.append(f"{'Gates removed':<44s} {len(removed):8d}")
    report.append(f"{'Net proofs: equal, different, undecided':<44s} {prover.outcomes['equal']:8d} "
                  f"{prover.outcomes['different']:8d} {prover.outcomes['unknown']:8d}")
    report.append("")
    report.append("New registers (clock leaf, scan enable, after flop in chain)")
    for register, master, here, leaf, enable, after, chain in flop_lines:
        report.append(f"  {register} {master} leaf {leaf} enable {enable} chain {chain} after {after}")
    report.append("")
    report.append("Registers with a changed cone")
    for register in changed_registers:
        state = "equal in simulation, left" if register not in patched_registers \
            else "parity cone copied" if register in copied_registers else "patched"
        report.append(f"  {register} ({state})")
    report.append("")
    report.append("Registers only in the base netlist")
    for register in sorted({register_of(point) for point in gone_points}):
        report.append(f"  {register}")
    report.append("")
    report.append("Gates added by endpoint group, each gate counted once")
    for group, count in sorted(added_by_group.items(), key=lambda item: -item[1]):
        report.append(f"  {group:<60s} {count:6d}")
    report.append("")
    report.append("Gates added by master")
    for master, count in sorted(masters.items()):
        report.append(f"  {master:<28s} {count:6d}")
    report.append("Gates removed by master")
    for master, count in sorted(removed_masters.items()):
        report.append(f"  {master:<28s} {count:6d}")
    report.append("")
    report.append("Chains lengthened")
    for index in sorted(index for index, count in added_to_chain.items() if count):
        report.append(f"  chain {index:<3d} +{added_to_chain[index]}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print(f"ECO PATCH: {len(new_registers)} new flops, {len(patched_registers)} registers patched "
          f"({len(copied_registers)} of them unchanged parity cones), "
          f"{len(new_cells)} gates added, {len(removed)} gates removed, {len(set(reused.values()))} nets reused")


if __name__ == "__main__":
    main()
