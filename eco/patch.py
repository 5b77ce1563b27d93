"""Functional patch of a routed netlist towards a resynthesized one.

Both netlists are simulated on the same random values of their common
leaves (register outputs, macro outputs and input ports). An endpoint
(register data pin, macro or clock gate input, output port) whose function
differs gets the resynthesized netlist's cone, built from the routed
netlist's own nets wherever one of them already has the function of a cone
net, so that only the changed part is copied. Gates of the routed netlist
that then drive nothing are removed. The patch is written as Tcl lists for
the layout step, and the patched netlist is simulated again to show that
every endpoint now has the resynthesized function.
"""

import argparse
import gzip
import glob
import os
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 512
SEED = 20261223

# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name in cells:
                continue
            body = group_body(text, match.end() - 1)
            sequential = re.search(r"^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body, re.M) is not None
            pins = {}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body, re.M):
                pin_body = group_body(body, pin.end() - 1)
                pin_body_top = strip_groups(pin_body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body_top)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body_top)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced liberty group")


def strip_groups(body):
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def compile_function(expression):
    """Liberty boolean expression to a Python expression over pin arrays."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()01]", expression)
    out = []
    for index, token in enumerate(tokens):
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token == "!":
            out.append("~")
        elif token == "'":
            out.insert(len(out) - 1 if out[-1] != ")" else matching_open(out), "~")
        elif token == "0":
            out.append("ZERO")
        elif token == "1":
            out.append("ONE")
        elif token in ("(", ")"):
            out.append(token)
        else:
            out.append("p['%s']" % token)
        if index + 1 < len(tokens):
            following = tokens[index + 1]
            ends = token not in ("*", "&", "+", "|", "^", "!", "(")
            starts = following not in ("*", "&", "+", "|", "^", ")", "'")
            if ends and starts:
                out.append("&")
    return " ".join(out)


def matching_open(out):
    depth = 0
    for index in range(len(out) - 1, -1, -1):
        if out[index] == ")":
            depth += 1
        elif out[index] == "(":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced function")

# netlist

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, library):
        with open(path) as handle:
            text = handle.read()
        module = text[text.index("module "):]
        self.inputs = []
        self.outputs = []
        for match in PORT.finditer(module):
            names = [plain(n) for n in match.group(5).split(",")]
            bits = [None]
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                step = -1 if high >= low else 1
                bits = list(range(high, low + step, step))
            for name in names:
                for bit in bits:
                    full = name if bit is None else "%s[%d]" % (name, bit)
                    (self.inputs if match.group(1) == "input" else self.outputs).append(full)
        self.cells = {}
        self.pins = {}
        for match in INSTANCE.finditer(module):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            name = plain(name)
            self.cells[name] = master
            connections = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    bits = [plain(n) for n in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(bits):
                        connections["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                elif net:
                    connections[pin] = plain(net)
            self.pins[name] = connections
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, connections in self.pins.items():
            info = library.get(self.cells[name])
            for pin, net in connections.items():
                direction = pin_direction(info, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("<port>", port)
        for port in self.outputs:
            self.loads[port].append(("<port>", port))

    def is_leaf_cell(self, name):
        info = self.library.get(self.cells[name])
        return info is None or info["sequential"]


def pin_direction(info, pin):
    if info is None:
        return "output" if pin in MACRO_OUTPUTS else "input"
    return info["pins"].get(pin, ("input", None))[0]


MACRO_OUTPUTS = set("rd_out[%d]" % bit for bit in range(256))

# simulation

def leaf_key(netlist, net):
    if net in ("1'b0", "1'h0"):
        return "const:0"
    if net in ("1'b1", "1'h1"):
        return "const:1"
    cell, pin = netlist.driver.get(net, (None, None))
    if cell is None:
        return "undriven:" + net
    if cell == "<port>":
        return "port:" + pin
    if netlist.is_leaf_cell(cell):
        return "cell:%s:%s" % (cell, pin)
    return None


def leaf_values(key, rng_cache, held):
    if key in rng_cache:
        return rng_cache[key]
    if key == "const:0" or key in held:
        value = np.zeros(WORDS, dtype=np.uint64)
    elif key == "const:1":
        value = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
    else:
        seed = (hash_key(key) ^ SEED) & 0xFFFFFFFF
        generator = np.random.default_rng(seed)
        value = biased_words(generator)
    rng_cache[key] = value
    return value


def hash_key(key):
    value = 2166136261
    for char in key.encode():
        value = ((value ^ char) * 16777619) & 0xFFFFFFFF
    return value


def biased_words(generator):
    # words of several one-densities, so that wide decodes are seen true
    raw = generator.integers(0, 2**63, size=(5, WORDS), dtype=np.int64).astype(np.uint64)
    raw = raw | (generator.integers(0, 2, size=(5, WORDS), dtype=np.int64).astype(np.uint64) << np.uint64(63))
    words = raw[0].copy()
    quarter = WORDS // 8
    for band in range(8):
        segment = slice(band * quarter, (band + 1) * quarter)
        depth = band // 2 + 1
        value = raw[0][segment]
        for extra in range(1, depth + 1):
            value = value & raw[extra][segment]
        if band % 2:
            value = ~value
        words[segment] = value
    return words


class Simulator:
    def __init__(self, netlist, functions, held):
        self.netlist = netlist
        self.functions = functions
        self.held = held
        self.values = {}
        self.cache = {}

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = leaf_key(self.netlist, current)
            if key is not None:
                self.values[current] = leaf_values(key, self.cache, self.held)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            connections = self.netlist.pins[cell]
            master = self.netlist.cells[cell]
            inputs = [n for p, n in connections.items()
                      if pin_direction(self.netlist.library[master], p) != "output"]
            missing = [n for n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = {p: self.values[n] for p, n in connections.items()
                         if pin_direction(self.netlist.library[master], p) != "output"}
            self.values[current] = self.functions[(master, pin)](arguments)
            stack.pop()
        return self.values[net]


def function_table(library):
    ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
    zeros = np.zeros(WORDS, dtype=np.uint64)
    table = {}
    for master, info in library.items():
        if info["sequential"]:
            continue
        for pin, (direction, function) in info["pins"].items():
            if direction == "output" and function is not None:
                code = compile(compile_function(function), master + "/" + pin, "eval")
                table[(master, pin)] = (lambda code: lambda p: eval(code, {"ONE": ones, "ZERO": zeros, "p": p}))(code)
    return table


def endpoints(netlist):
    """Endpoint name to the net that it reads."""
    points = {}
    for port in netlist.outputs:
        points["port:" + port] = port
    for cell, connections in netlist.pins.items():
        if not netlist.is_leaf_cell(cell):
            continue
        master = netlist.cells[cell]
        info = netlist.library.get(master)
        for pin, net in connections.items():
            if pin_direction(info, pin) == "output" or pin in ("CLK", "clk", "SE", "SI"):
                continue
            points["pin:%s:%s" % (cell, pin)] = net
    return points


def read_designs(liberty_paths, routed_path, resynthesized_path):
    """Liberty models, their functions and both netlists."""
    library = read_liberty(liberty_paths)
    functions = function_table(library)
    routed = Netlist(routed_path, library)
    new = Netlist(resynthesized_path, library)
    for netlist, label in ((routed, "routed"), (new, "resynthesized")):
        unknown = sorted(set(m for m in netlist.cells.values() if m not in library and not m.startswith("fakeram")))
        if unknown:
            sys.exit("patch: %s netlist has cells without a liberty model: %s" % (label, " ".join(unknown[:10])))
    return library, functions, routed, new


def compare_endpoints(routed, new, functions, held, inserted_ports):
    """Both netlists simulated on the same leaves, and the endpoints that differ."""
    routed_sim = Simulator(routed, functions, held)
    new_sim = Simulator(new, functions, held)
    new_sim.cache = routed_sim.cache

    routed_points = endpoints(routed)
    new_points = endpoints(new)
    missing = sorted(set(new_points) - set(routed_points))
    if missing:
        sys.exit("patch: endpoints of the resynthesized netlist missing in the routed one: %s" % " ".join(missing[:10]))

    inserted = tuple("port:%s[" % port for port in inserted_ports) + tuple("port:%s" % port for port in inserted_ports)
    for points in (routed_points, new_points):
        for point in [p for p in points if p.startswith(inserted)]:
            del points[point]

    changed = []
    for point in sorted(new_points):
        if not np.array_equal(new_sim.net(new_points[point]), routed_sim.net(routed_points[point])):
            changed.append(point)
    return routed_sim, new_sim, routed_points, new_points, changed


ONES = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))

# master, function of (point, other), care set, wanted other; None: not possible
POINT_GATES = (
    ("AND2x2_ASAP7_75t_R", lambda o, t: (o, t) if not (t & ~o).any() else None),
    ("OR2x2_ASAP7_75t_R", lambda o, t: (~o, t) if not (~t & o).any() else None),
    ("NAND2x1_ASAP7_75t_R", lambda o, t: (o, ~t) if not (~t & ~o).any() else None),
    ("NOR2x1_ASAP7_75t_R", lambda o, t: (~o, ~t) if not (t & o).any() else None),
    ("XOR2x1_ASAP7_75t_R", lambda o, t: (ONES, o ^ t)),
    ("XNOR2x1_ASAP7_75t_R", lambda o, t: (ONES, ~(o ^ t))),
)

# A point's gate and the gate of a pair of nets merge into one cell where
# the library has it. The gates are of the stronger sizes, since a point is
# often a long net, such as one to an output buffer at the edge.
MERGED_GATES = {
    ("AND2x2_ASAP7_75t_R", "and"): ("AND3x2_ASAP7_75t_R", ("A", "B", "C")),
    ("AND2x2_ASAP7_75t_R", "or"): ("OA21x2_ASAP7_75t_R", ("B", "A1", "A2")),
    ("OR2x2_ASAP7_75t_R", "and"): ("AO21x2_ASAP7_75t_R", ("B", "A1", "A2")),
    ("OR2x2_ASAP7_75t_R", "or"): ("OR3x2_ASAP7_75t_R", ("A", "B", "C")),
    ("NAND2x1_ASAP7_75t_R", "and"): ("NAND3x1_ASAP7_75t_R", ("A", "B", "C")),
    ("NAND2x1_ASAP7_75t_R", "or"): ("OAI21x1_ASAP7_75t_R", ("B", "A1", "A2")),
    ("NOR2x1_ASAP7_75t_R", "and"): ("AOI21x1_ASAP7_75t_R", ("B", "A1", "A2")),
    ("NOR2x1_ASAP7_75t_R", "or"): ("NOR3x1_ASAP7_75t_R", ("A", "B", "C")),
}

PAIR_GATES = (
    ("and", "AND2x2_ASAP7_75t_R", lambda a, b: a & b),
    ("or", "OR2x2_ASAP7_75t_R", lambda a, b: a | b),
    ("nand", "NAND2x1_ASAP7_75t_R", lambda a, b: ~(a & b)),
    ("nor", "NOR2x1_ASAP7_75t_R", lambda a, b: ~(a | b)),
    ("xor", "XOR2x1_ASAP7_75t_R", lambda a, b: a ^ b),
    ("xnor", "XNOR2x1_ASAP7_75t_R", lambda a, b: ~(a ^ b)),
)


def matching_rows(matrix, care, wanted):
    head = slice(0, 8)
    rows = np.nonzero(np.all((matrix[:, head] & care[head]) == (wanted[head] & care[head]), axis=1))[0]
    return [int(r) for r in rows if np.array_equal(matrix[r] & care, wanted & care)]


class PatchBuilder:
    """New cells that give the rectification points their new functions.

    Cells are generic library cells named PREFIX_cell_N, driving
    PREFIX_net_N, and read existing routed nets wherever one has the
    function wanted.
    """

    def __init__(self, routed, new, library, routed_sim, new_sim, substitutions, hold, places, prefix="eco1",
                 excluded=()):
        self.routed = routed
        self.new = new
        self.library = library
        self.routed_sim = routed_sim
        self.new_sim = new_sim
        self.places = places
        self.prefix = prefix
        self.new_cells = []
        self.new_nets = []
        self.connections = []
        self.built = {}
        self.count = 0

        overridden = set()
        for point_net, _ in substitutions:
            overridden |= fanout_nets(routed, point_net)
        excluded = set(excluded)

        # routed nets by function, for reuse, leaving out those behind a
        # rectification point, whose function the patch changes
        self.by_function = {}
        for net in list(routed.driver):
            if routed.driver[net][0] == "<port>" and net in hold:
                continue
            if net in overridden or net in excluded:
                continue
            value = routed_sim.net(net)
            self.by_function.setdefault(value.tobytes(), net)

        # nor a net that a held input reaches, such as the scan enable's
        # tree, whose function the simulation sees only in one mode
        forbidden = set(hold) | excluded
        for port in hold:
            forbidden |= fanout_nets(routed, port)
        for point_net, _ in substitutions:
            forbidden.add(point_net)
            forbidden |= fanout_nets(routed, point_net)
        self.routed_names = [n for n in sorted(routed.driver) if n not in forbidden and n not in hold]
        self.routed_matrix = np.stack([routed_sim.net(n) for n in self.routed_names])
        self.new_names = sorted(n for n in new.driver if n not in hold)
        self.new_matrix = np.stack([new_sim.net(n) for n in self.new_names])
        self.allowed = set(self.routed_names)

    def add_cell(self, master, pins, description, output_pin="Y"):
        self.count += 1
        instance = "%s_cell_%d" % (self.prefix, self.count)
        output = "%s_net_%d" % (self.prefix, self.count)
        self.new_cells.append((instance, master, description))
        self.new_nets.append(output)
        for pin, net in pins:
            self.connections.append((instance, pin, net))
        self.connections.append((instance, output_pin, output))
        return output

    def build(self, net):
        """A net of the resynthesized netlist, from routed nets or copied cells."""
        if net in self.built:
            return self.built[net]
        value = self.new_sim.net(net)
        found = self.by_function.get(value.tobytes())
        key = leaf_key(self.new, net)
        if key is not None and key.startswith("cell:"):
            found = routed_pin_net(self.routed, key)
        if found is not None:
            self.built[net] = found
            return found
        if key is not None:
            sys.exit("patch: no routed net for the leaf %s" % key)
        cell, pin = self.new.driver[net]
        master = self.new.cells[cell]
        self.count += 1
        instance = "%s_cell_%d" % (self.prefix, self.count)
        output = "%s_net_%d" % (self.prefix, self.count)
        self.built[net] = output
        self.new_cells.append((instance, master, cell))
        self.new_nets.append(output)
        for input_pin, input_net in self.new.pins[cell].items():
            if pin_direction(self.library[master], input_pin) == "output":
                continue
            self.connections.append((instance, input_pin, self.build(input_net)))
        self.connections.append((instance, pin, output))
        return output

    def build_cost(self, net, seen):
        if net in self.built or net in seen:
            return 0
        value = self.new_sim.net(net)
        key = leaf_key(self.new, net)
        if self.by_function.get(value.tobytes()) is not None or key is not None:
            return 0
        seen.add(net)
        cell, pin = self.new.driver[net]
        master = self.new.cells[cell]
        return 1 + sum(self.build_cost(n, seen) for p, n in self.new.pins[cell].items()
                       if pin_direction(self.library[master], p) != "output")

    def place_of(self, netlist, net):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "<port>":
            return None
        return self.places.get(driver[0])

    def rectify(self, point_net, new_net):
        """The net that replaces point_net.

        A rectification point keeps its old logic where one gate of its old
        net and one other net gives the new function: the other net is an
        existing net of the routed netlist (none of them behind a point), or
        failing that a net of the resynthesized netlist built as above. Only
        where no such gate exists is the point's whole new cone built.
        """
        old = substitution_old[point_net]
        wanted_value = self.new_sim.net(new_net)
        exact = matching_rows(self.routed_matrix, ONES, wanted_value)
        if exact:
            print("patch: %s takes the existing net %s" % (point_net, self.routed_names[exact[0]]))
            return self.routed_names[exact[0]]
        here = self.place_of(self.routed, point_net)
        best = None
        for master, need in POINT_GATES:
            wanted = need(old, wanted_value)
            if wanted is None:
                continue
            care, other = wanted
            for inverted in (False, True):
                goal = ~other if inverted else other
                for row in matching_rows(self.routed_matrix, care, goal):
                    name = self.routed_names[row]
                    there = self.place_of(self.routed, name)
                    distance = abs(there[0] - here[0]) + abs(there[1] - here[1]) if here and there else 10 ** 9
                    score = (1 + inverted, distance, name)
                    if best is None or score < best[0]:
                        best = (score, master, inverted, ("routed", name))
                for row in matching_rows(self.new_matrix, care, goal):
                    name = self.new_names[row]
                    score = (1 + inverted + self.build_cost(name, set()), 10 ** 9, name)
                    if best is None or score < best[0]:
                        best = (score, master, inverted, ("new", name))
        if best is None or best[0][0] > 1:
            pair = self.rectify_by_pair(point_net, old, wanted_value, here)
            if pair is not None and (best is None or pair[0] < best[0][0]):
                return pair[1]()
        if best is None or best[0][0] >= self.build_cost(new_net, set()):
            print("patch: %s gets the whole cone of %s" % (point_net, new_net))
            return self.build(new_net)
        (cells, _, _), master, inverted, (source, name) = best
        other = name if source == "routed" else self.build(name)
        if inverted:
            other = self.add_cell("INVx1_ASAP7_75t_R", [("A", other)], "inverter of " + other)
        output = self.add_cell(master, [("A", point_net), ("B", other)], "gate of %s and %s" % (point_net, name))
        print("patch: %s gets %s of itself and %s%s%s, %d cells" % (
            point_net, master, "not " if inverted else "", name, "" if source == "routed" else " (built)", cells))
        return output

    def rectify_by_pair(self, point_net, old, wanted_value, here):
        """Failing one net, a pair of existing nets from the point's own fan-in
        cone through one more input, as one merged cell or two cells."""
        pool = sorted(n for n in fanin_nets(self.routed, point_net) if n in self.allowed)
        if not pool:
            return None
        matrix = np.stack([self.routed_sim.net(n) for n in pool])
        head = matrix[:, :8]
        best = None
        for master, need in POINT_GATES[:4]:
            wanted = need(old, wanted_value)
            if wanted is None:
                continue
            care, other = wanted
            care8, other8 = care[:8], other[:8] & care[:8]
            for kind, pair_master, function in PAIR_GATES:
                cells = 1 if (master, kind) in MERGED_GATES else 2
                if best is not None and cells >= best[0][0]:
                    continue
                for first in range(len(pool)):
                    hits = np.nonzero(np.all((function(head[first], head[first + 1:]) & care8) == other8, axis=1))[0]
                    for offset in hits:
                        second = first + 1 + int(offset)
                        if not np.array_equal(function(matrix[first], matrix[second]) & care, other & care):
                            continue
                        places = [self.place_of(self.routed, pool[first]), self.place_of(self.routed, pool[second])]
                        distance = sum(abs(p[0] - here[0]) + abs(p[1] - here[1]) if here and p else 10 ** 9 for p in places)
                        score = (cells, distance, pool[first], pool[second])
                        if best is None or score < best[0]:
                            best = (score, master, kind, pair_master, pool[first], pool[second])
        if best is None:
            return None
        score, master, kind, pair_master, first, second = best

        def apply():
            if (master, kind) in MERGED_GATES:
                cell_master, pins = MERGED_GATES[(master, kind)]
                output = self.add_cell(cell_master, list(zip(pins, (point_net, first, second))),
                                       "gate of %s, %s and %s" % (point_net, first, second))
                print("patch: %s gets %s of itself, %s and %s, 1 cell" % (point_net, cell_master, first, second))
            else:
                pair_net = self.add_cell(pair_master, [("A", first), ("B", second)], "gate of %s and %s" % (first, second))
                output = self.add_cell(master, [("A", point_net), ("B", pair_net)], "gate of %s and %s" % (point_net, pair_net))
                print("patch: %s gets %s of itself and %s of %s and %s, 2 cells" % (point_net, master, pair_master, first, second))
            return output
        return score[0], apply


def rectify_points(builder, routed, substitutions, changed, new_points):
    """New nets for every point and changed endpoint, and the loads that move to them.

    Each rectification point's loads move to its new net. A changed
    endpoint that no point puts right gets its whole new cone, which drives
    the head of the buffer chain in front of it.
    """
    rewired = []
    port_rewired = []
    fixed = set()
    rectified = {}
    for point_net, new_net in substitutions:
        target = builder.rectify(point_net, new_net)
        rectified[point_net] = target
        for cell, pin in list(routed.loads[point_net]):
            if cell == "<port>":
                port_rewired.append((pin, target))
            else:
                rewired.append((cell, pin, point_net, target))
        fixed |= set(p for p in changed if p in substitution_fixes.get(point_net, ()))
    for point in changed:
        if point in fixed:
            continue
        target = builder.build(new_points[point])
        kind, _, rest = point.partition(":")
        if kind == "port":
            cell, pin = chain_head(routed, ("<port>", rest))
        else:
            cell, pin = chain_head(routed, tuple(rest.rsplit(":", 1)))
        if cell == "<port>":
            port_rewired.append((pin, target))
        else:
            rewired.append((cell, pin, routed.pins[cell][pin], target))
    return rewired, port_rewired, rectified


def net_pins(netlist):
    """Net to the set of its driver and load pins."""
    pins = defaultdict(set)
    for net, driver in netlist.driver.items():
        pins[net].add(driver)
    for net, loads in netlist.loads.items():
        pins[net].update(loads)
    return {net: frozenset(p) for net, p in pins.items() if p}


def apply_patch(netlist, library, rewired, port_rewired, cells, connections):
    """Moves the rewired loads and connects the cells, which may already be in the netlist."""
    if port_rewired:
        sys.exit("patch: an output port without a buffer, %s, is not handled" % port_rewired[0][0])
    for cell, pin, old, target in rewired:
        netlist.loads[old].remove((cell, pin))
        netlist.pins[cell][pin] = target
        netlist.loads[target].append((cell, pin))
    for instance, master in cells:
        if instance not in netlist.cells:
            netlist.cells[instance] = master
            netlist.pins[instance] = {}
    for instance, pin, net in connections:
        old = netlist.pins[instance].get(pin)
        output = pin_direction(library[netlist.cells[instance]], pin) == "output"
        if old is not None and not output:
            netlist.loads[old].remove((instance, pin))
        netlist.pins[instance][pin] = net
        if output:
            netlist.driver[net] = (instance, pin)
        else:
            netlist.loads[net].append((instance, pin))


def sweep_dead_cells(netlist, library):
    """Removes the gates that drive nothing, and returns their names."""
    removed = []
    queue = [c for c in list(netlist.cells) if not netlist.is_leaf_cell(c)]
    while queue:
        cell = queue.pop()
        if cell not in netlist.cells or netlist.is_leaf_cell(cell):
            continue
        info = library[netlist.cells[cell]]
        outputs = [n for p, n in netlist.pins[cell].items() if pin_direction(info, p) == "output"]
        if any(netlist.loads.get(n) for n in outputs):
            continue
        removed.append(cell)
        for pin, net in netlist.pins[cell].items():
            if pin_direction(info, pin) == "output":
                netlist.driver.pop(net, None)
            else:
                netlist.loads[net].remove((cell, pin))
                driver = netlist.driver.get(net)
                if driver and driver[0] != "<port>":
                    queue.append(driver[0])
        del netlist.cells[cell]
        del netlist.pins[cell]
    return removed


def check_patched(patched, functions, held, routed_sim, new_sim, new_points, substitutions, rectified):
    """Simulates the patched netlist on the same leaves; every endpoint must match."""
    check = Simulator(patched, functions, held)
    check.cache = routed_sim.cache
    wrong = [p for p in sorted(new_points)
             if not np.array_equal(new_sim.net(new_points[p]), check.net(endpoint_net(patched, p)))]
    for point_net, new_net in substitutions:
        if not np.array_equal(check.net(rectified[point_net]), new_sim.net(new_net)):
            wrong.append("net:" + rectified[point_net])
    if wrong:
        sys.exit("patch: endpoints still differ after the patch: %s" % " ".join(wrong[:10]))


def endpoints_reached(patched, nets, new_points):
    """Endpoints of the resynthesized netlist that the nets reach, for the proof."""
    _fanout_cache.clear()
    reached = set()
    for net in nets:
        reached |= reached_endpoints(patched, [net] + sorted(fanout_nets(patched, net)))
    return sorted(p for p in reached if p in new_points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--resynthesized", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en"])
    parser.add_argument("--inserted", nargs="*", default=["scan_out"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the places of the cells")
    arguments = parser.parse_args()

    library, functions, routed, new = read_designs(arguments.liberty, arguments.routed, arguments.resynthesized)
    held = set("port:" + port for port in arguments.hold)
    routed_sim, new_sim, routed_points, new_points, changed = compare_endpoints(
        routed, new, functions, held, arguments.inserted)

    # rectification points: routed nets that, given the function of a
    # resynthesized net, put right every changed endpoint that they reach
    # and no other, so that the enables and selects are patched rather than
    # the registers' whole cones
    substitutions = find_substitutions(routed, new, routed_sim, new_sim, routed_points, new_points, changed)
    places = read_places(arguments.def_file) if arguments.def_file else {}
    builder = PatchBuilder(routed, new, library, routed_sim, new_sim, substitutions, arguments.hold, places)
    rewired, port_rewired, rectified = rectify_points(builder, routed, substitutions, changed, new_points)
    new_cells, new_nets, connections = builder.new_cells, builder.new_nets, builder.connections

    # apply to a copy and sweep the gates that drive nothing
    pins_before = net_pins(routed)
    apply_patch(routed, library, rewired, port_rewired, [(i, m) for i, m, _ in new_cells], connections)
    removed = sweep_dead_cells(routed, library)
    new_names = set(i for i, _, _ in new_cells)
    if new_names & set(removed):
        sys.exit("patch: new cells drive nothing: %s" % " ".join(sorted(new_names & set(removed))))

    check_patched(routed, functions, held, routed_sim, new_sim, new_points, substitutions, rectified)

    # nets whose pins the patch changes, new nets and nets gone: the nets
    # that the layout step routes again or takes out
    pins_after = net_pins(routed)
    nets_new = sorted(set(pins_after) - set(pins_before))
    nets_gone = sorted(set(pins_before) - set(pins_after))
    nets_changed = sorted(n for n in set(pins_before) & set(pins_after) if pins_before[n] != pins_after[n])

    os.makedirs(arguments.out, exist_ok=True)

    # The simulation above compares functions on random states only, and a
    # gate chosen from existing nets may match a function there and not in
    # every state, so every endpoint that a new cell reaches is proved equal
    # to the resynthesized netlist's by a SAT miter of the two cones.
    reached = endpoints_reached(routed, new_nets, new_points)
    prove_cones(routed, new, library, held, reached, new_points, arguments.out)

    with open(os.path.join(arguments.out, "patch.tcl"), "w") as handle:
        handle.write("# written by eco/patch.py\n")
        handle.write("set eco_new_nets {%s}\n" % " ".join(tcl_word(n) for n in new_nets))
        handle.write("set eco_new_cells {\n%s}\n" % "".join("  {%s %s}\n" % (tcl_word(i), m) for i, m, _ in new_cells))
        handle.write("set eco_connections {\n")
        for cell, pin, old, target in rewired:
            handle.write("  {%s %s %s}\n" % (tcl_word(cell), pin, tcl_word(target)))
        for instance, pin, net in connections:
            handle.write("  {%s %s %s}\n" % (tcl_word(instance), pin, tcl_word(net)))
        handle.write("}\n")
        handle.write("set eco_port_connections {}\n")
        handle.write("set eco_removed_cells {\n%s}\n" % "".join("  %s\n" % tcl_word(c) for c in sorted(removed)))
    with open(os.path.join(arguments.out, "patch.txt"), "w") as handle:
        handle.write("endpoints whose function changed: %d\n" % len(changed))
        for point in changed:
            handle.write("  %s\n" % point)
        handle.write("cells added: %d\n" % len(new_cells))
        masters = defaultdict(int)
        for _, master, _ in new_cells:
            masters[master] += 1
        for master in sorted(masters):
            handle.write("  %-28s %d\n" % (master, masters[master]))
        handle.write("cells added, with the resynthesized cell that each copies or the nets that each joins:\n")
        for instance, master, source in new_cells:
            handle.write("  %-16s %-28s %s\n" % (instance, master, source))
        handle.write("pins moved to a patch net: %d\n" % len(rewired))
        for cell, pin, old, target in rewired:
            handle.write("  %s/%s: %s -> %s\n" % (cell, pin, old, target))
        handle.write("cells removed, driving nothing: %d\n" % len(removed))
        for cell in sorted(removed):
            handle.write("  %s\n" % cell)
        handle.write("nets with changed pins: %d, new nets: %d, nets gone: %d, together %d\n"
                     % (len(nets_changed), len(nets_new), len(nets_gone), len(nets_changed) + len(nets_new) + len(nets_gone)))
        for label, names in (("changed", nets_changed), ("new", nets_new), ("gone", nets_gone)):
            for name in names:
                handle.write("  %s %s\n" % (label, name))
        handle.write("endpoints compared after the patch: %d, differing: 0\n" % len(new_points))
    print("patch: %d endpoints changed, %d cells added, %d pins moved, %d cells removed, %d nets changed, new or gone, %d endpoints equal after the patch"
          % (len(changed), len(new_cells), len(rewired), len(removed),
             len(nets_changed) + len(nets_new) + len(nets_gone), len(new_points)))


substitution_fixes = {}
substitution_old = {}
_fanout_cache = {}


def fanout_nets(netlist, net):
    """Nets that depend on net through combinational cells."""
    if net in _fanout_cache:
        return _fanout_cache[net]
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        for cell, pin in netlist.loads.get(current, ()):
            if cell == "<port>" or netlist.is_leaf_cell(cell):
                continue
            info = netlist.library[netlist.cells[cell]]
            for out_pin, out_net in netlist.pins[cell].items():
                if pin_direction(info, out_pin) == "output" and out_net not in seen:
                    seen.add(out_net)
                    stack.append(out_net)
    _fanout_cache[net] = seen
    return seen


def reached_endpoints(netlist, nets):
    points = set()
    for net in nets:
        for cell, pin in netlist.loads.get(net, ()):
            if cell == "<port>":
                points.add("port:" + pin)
            elif netlist.is_leaf_cell(cell) and pin not in ("CLK", "clk", "SE", "SI"):
                points.add("pin:%s:%s" % (cell, pin))
    return points


def fanin_nets(netlist, net):
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None or driver[0] == "<port>" or netlist.is_leaf_cell(driver[0]):
            continue
        info = netlist.library[netlist.cells[driver[0]]]
        for pin, input_net in netlist.pins[driver[0]].items():
            if pin_direction(info, pin) != "output":
                stack.append(input_net)
    return seen


def popcount(words):
    return int(np.unpackbits(words.view(np.uint8)).sum())


def find_substitutions(routed, new, routed_sim, new_sim, routed_points, new_points, changed, candidates_per_net=4):
    functions = routed_sim.functions
    for net in list(routed.driver):
        routed_sim.net(net)
    base = dict(routed_sim.values)
    for net in list(routed.driver):
        routed_sim.net(net)
    order = {net: index for index, net in enumerate(base)}
    target = {p: new_sim.net(new_points[p]) for p in new_points}
    remaining = set(changed)
    fixed_nets = set()
    substitutions = []

    known = set(v.tobytes() for v in base.values())
    new_cone = set()
    for point in changed:
        new_cone |= fanin_nets(new, new_points[point])
    fresh = sorted(n for n in new_cone if leaf_key(new, n) is None and new_sim.net(n).tobytes() not in known)
    if not fresh:
        return substitutions
    fresh_values = np.stack([new_sim.net(n) for n in fresh])

    def evaluate(point_net, value):
        override = {point_net: value}
        for net in sorted(fanout_nets(routed, point_net), key=order.get):
            if net in fixed_nets:
                continue
            cell, pin = routed.driver[net]
            master = routed.cells[cell]
            info = routed.library[master]
            inputs = {p: override.get(n, base[n]) for p, n in routed.pins[cell].items()
                      if pin_direction(info, p) != "output"}
            override[net] = functions[(master, pin)](inputs)
        gain = set()
        broken = 0
        for point in reached_endpoints(routed, list(override)):
            if point not in target:
                continue
            net = routed_points[point]
            equal = np.array_equal(override.get(net, base[net]), target[point])
            if point in remaining and equal:
                gain.add(point)
            elif point not in remaining and not equal:
                broken += 1
        return gain, broken, override

    outputs = set(routed.outputs)
    while remaining:
        cone = set()
        for point in remaining:
            cone |= fanin_nets(routed, routed_points[point])
        candidates = [n for n in sorted(cone) if leaf_key(routed, n) is None and n not in fixed_nets and n not in outputs]
        best = None
        for net in candidates:
            distance = np.unpackbits((fresh_values ^ base[net]).view(np.uint8), axis=1).sum(axis=1)
            for index in np.argsort(distance, kind="stable")[:candidates_per_net]:
                if distance[index] == 0:
                    continue
                gain, broken, override = evaluate(net, fresh_values[index])
                if broken or not gain:
                    continue
                score = (len(gain), -len(fanout_nets(routed, net)))
                if best is None or score > best[0]:
                    best = (score, net, fresh[index], gain, override)
        if best is None:
            break
        _, net, new_net, gain, override = best
        substitution_old[net] = base[net]
        base.update(override)
        fixed_nets.add(net)
        remaining -= gain
        substitution_fixes[net] = gain
        substitutions.append((net, new_net))
        print("patch: %s takes the function of %s, %d endpoints right" % (net, new_net, len(gain)))
    return substitutions


def cone_nets(netlist, nets, leaf_keys=None):
    """Nets of the combinational cones of nets, each after the nets that it reads."""
    order = []
    seen = set()
    for start in nets:
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            key = leaf_key(netlist, net)
            if key is not None:
                if leaf_keys is not None:
                    leaf_keys.add(key)
                continue
            stack.append((net, True))
            cell, pin = netlist.driver[net]
            info = netlist.library[netlist.cells[cell]]
            for input_pin, input_net in netlist.pins[cell].items():
                if pin_direction(info, input_pin) != "output" and input_net not in seen:
                    stack.append((input_net, False))
    return order


def write_cones(netlist, library, held, outputs, leaves, module, path, labels=False):
    """A Verilog module of the cones that drive outputs, over the leaves.

    With labels, each gate's line ends in a comment with its cell and the
    nets on its inputs, and a names file gives the netlist's net of each.
    """
    names = {}

    def name(net):
        key = leaf_key(netlist, net)
        if key is not None:
            if key == "const:0" or key in held:
                return "1'b0"
            if key == "const:1":
                return "1'b1"
            return "l_%d" % leaves[key]
        return names.setdefault(net, "n_%d" % len(names))

    lines = ["module %s (%s);" % (module, ", ".join(["l_%d" % i for i in range(len(leaves))] +
                                                    ["o_%d" % i for i in range(len(outputs))]))]
    lines += ["  input l_%d;" % i for i in range(len(leaves))]
    lines += ["  output o_%d;" % i for i in range(len(outputs))]
    for net in cone_nets(netlist, [net for _, net in outputs]):
        cell, pin = netlist.driver[net]
        master = netlist.cells[cell]
        function = library[master]["pins"][pin][1]
        connections = netlist.pins[cell]
        code = compile_function(function)
        code = re.sub(r"p\['(\w+)'\]", lambda m: name(connections[m.group(1)]), code)
        code = code.replace("ZERO", "1'b0").replace("ONE", "1'b1")
        label = ""
        if labels:
            label = " // %s %s" % (cell, " ".join("%s=%s" % (p, name(n)) for p, n in connections.items()
                                                 if pin_direction(library[master], p) != "output"))
        lines.append("  wire %s = %s;%s" % (name(net), code, label))
    for index, (_, net) in enumerate(outputs):
        lines.append("  assign o_%d = %s;" % (index, name(net)))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if labels:
        with open(path[:-2] + "_names.txt", "w") as handle:
            for key, index in sorted(leaves.items(), key=lambda item: item[1]):
                handle.write("l_%d %s\n" % (index, key))
            for net, wire in names.items():
                handle.write("%s %s\n" % (wire, net))


def prove_cones(routed, new, library, held, points, new_points, out, labels=False):
    leaves = set()
    cone_nets(routed, [endpoint_net(routed, p) for p in points], leaves)
    cone_nets(new, [new_points[p] for p in points], leaves)
    leaves = sorted(key for key in leaves if not key.startswith("const:") and key not in held)
    leaves = {key: index for index, key in enumerate(leaves)}
    folder = os.path.join(out, "proof")
    os.makedirs(folder, exist_ok=True)
    write_cones(new, library, held, [(p, new_points[p]) for p in points], leaves, "resynthesized",
                os.path.join(folder, "resynthesized.v"), labels)
    write_cones(routed, library, held, [(p, endpoint_net(routed, p)) for p in points], leaves, "patched",
                os.path.join(folder, "patched.v"), labels)
    with open(os.path.join(folder, "points.txt"), "w") as handle:
        for index, point in enumerate(points):
            handle.write("o_%d %s\n" % (index, point))
    with open(os.path.join(folder, "prove.ys"), "w") as handle:
        handle.write("read_verilog resynthesized.v patched.v\n"
                     "miter -equiv -flatten -make_outputs resynthesized patched miter\n"
                     "hierarchy -top miter\n"
                     "sat -verify -prove trigger 0 -show-ports miter\n")
    import subprocess
    result = subprocess.run(["yosys", "-q", "-l", "prove.log", "prove.ys"], cwd=folder,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=1800)
    with open(os.path.join(folder, "prove.log")) as handle:
        log = handle.read()
    if result.returncode != 0 or "SUCCESS!" not in log:
        sys.exit("patch: the patched cones of %d endpoints are not proved equal to the resynthesized ones (%s)"
                 % (len(points), os.path.join(folder, "prove.log")))
    print("patch: %d endpoints that the new cells reach proved equal to the resynthesized netlist's, over %d leaves"
          % (len(points), len(leaves)))


def read_places(path):
    """Cell name to its placed origin, from the COMPONENTS of a DEF."""
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not places:
        sys.exit("patch: no placed cells in %s" % path)
    return places


def routed_pin_net(routed, key):
    _, cell, pin = key.split(":", 2)
    if cell not in routed.pins or pin not in routed.pins[cell]:
        sys.exit("patch: the routed netlist has no %s/%s" % (cell, pin))
    return routed.pins[cell][pin]


def endpoint_net(netlist, point):
    kind, _, rest = point.partition(":")
    if kind == "port":
        return rest
    cell, pin = rest.rsplit(":", 1)
    return netlist.pins[cell][pin]


def chain_head(netlist, load):
    """The first buffer of a chain that serves only this load, or the load."""
    cell, pin = load
    while True:
        net = rest_net(netlist, cell, pin)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "<port>":
            return cell, pin
        master = netlist.cells[driver[0]]
        info = netlist.library.get(master)
        if info is None or info["sequential"] or not master.startswith(("BUF", "HB")):
            return cell, pin
        if len(netlist.loads[net]) != 1:
            return cell, pin
        cell, pin = driver[0], "A"


def rest_net(netlist, cell, pin):
    if cell == "<port>":
        return pin
    return netlist.pins[cell][pin]


def tcl_word(name):
    if re.fullmatch(r"[\w.$\[\]/:-]+", name) and "[" not in name and "$" not in name:
        return name
    return "{" + name + "}"


if __name__ == "__main__":
    main()
