"""Metal-only patch of the spare-cell base towards a resynthesized netlist.

The rectification logic of eco/patch.py is mapped by ABC onto the kinds of
the spare islands alone, every kind at the same cost, so that the fewest
spares are used, and each gate is bound to a free spare near its pins. No
base cell is added, removed or moved: spare inputs move from their
island's tie net to functional nets, spare outputs get new nets, and the
loads of each rectification point move to its new net.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import patch

SPARE = re.compile(r"spare_(\d+)_(\w+)$")

# spare masters that the mapping may use, by kind
KINDS = {
    "INVx2_ASAP7_75t_R": "inv",
    "NAND2xp5_ASAP7_75t_R": "nand",
    "NOR2xp33_ASAP7_75t_R": "nor",
    "XOR2xp5_ASAP7_75t_R": "xor",
    "AOI22xp5_ASAP7_75t_R": "aoi",
    "OAI22xp5_ASAP7_75t_R": "oai",
    "BUFx2_ASAP7_75t_R": "buf",
    "HB1xp67_ASAP7_75t_R": "hold",
    "TIEHIx1_ASAP7_75t_R": "tiehi",
    "TIELOx1_ASAP7_75t_R": "tielo",
}
MAPPED_KINDS = ("inv", "nand", "nor", "xor", "aoi", "oai")

# AOI22 and OAI22 as three-input gates: the second B input takes the net
# of B1 on an AOI22 (AOI21), and stays on the island's tie-low on an OAI22
# (OAI21), which needs no new connection
REDUCED = {"aoi": ("AOI21", "!((A1&A2)|B1)", "B1"), "oai": ("OAI21", "!((A1|A2)&B1)", "low")}

ABC_SCRIPTS = (
    None,
    "+strash;&get,-n;&dch,-f;&nf,-R,1000;&put;",
    "+strash;dc2;dch,-f;amap;",
)


def read_def_pins(path):
    """Units per micron, and port name to its placed point."""
    units = 1000
    ports = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if placed and name and name not in ports:
                    ports[name] = (int(placed.group(1)), int(placed.group(2)))
    return units, ports


def find_spares(base, library):
    """Islands by index: the free spare cells by kind, and the tie-low net."""
    islands = defaultdict(lambda: {"free": defaultdict(list), "low": None})
    for cell, master in base.cells.items():
        match = SPARE.match(cell)
        if not match or master not in KINDS:
            continue
        island = islands[match.group(1)]
        kind = KINDS[master]
        if kind == "tielo":
            island["low"] = base.pins[cell].get("L")
            continue
        low = "spare_%s_low" % match.group(1)
        info = library[master]
        free = True
        for pin, (direction, _) in info["pins"].items():
            net = base.pins[cell].get(pin)
            if direction == "output" and net is not None and base.loads.get(net):
                free = False
            if direction != "output" and net != low:
                free = False
        if free:
            island["free"][kind].append(cell)
    return dict(islands)


def write_spare_liberty(library, path):
    """The mapped kinds at unit area, with the reduced AOI22 and OAI22.

    The buffer is there because the mapper fails without one, and every
    buffer that it places is taken out again.
    """
    lines = ["library (spares) {"]

    def cell(name, inputs, function):
        lines.append("  cell (%s) {" % name)
        lines.append("    area : 1;")
        for pin in inputs:
            lines.append("    pin (%s) {" % pin)
            lines.append("      direction : input;")
            lines.append("    }")
        lines.append("    pin (Y) {")
        lines.append("      direction : output;")
        lines.append("      function : \"%s\";" % function)
        lines.append("    }")
        lines.append("  }")

    for master, kind in sorted(KINDS.items()):
        if kind not in MAPPED_KINDS + ("buf",):
            continue
        pins = library[master]["pins"]
        inputs = sorted(p for p, (direction, _) in pins.items() if direction != "output")
        cell(master, inputs, pins["Y"][1])
        if kind in REDUCED:
            name, function, _ = REDUCED[kind]
            cell("%s_%s" % (master, name), ["A1", "A2", "B1"], function)
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_logic(builder, library, targets, path):
    """The generic patch logic as a Verilog module over the base nets that it reads."""
    outputs = {}
    inputs = {}
    names = {}
    produced = set(builder.new_nets)

    def name(net):
        if net in produced:
            return names.setdefault(net, "w_%d" % len(names))
        return inputs.setdefault(net, "i_%d" % len(inputs))

    body = []
    cells = defaultdict(dict)
    for instance, pin, net in builder.connections:
        cells[instance][pin] = net
    for instance, master, _ in builder.new_cells:
        info = library[master]
        pins = cells[instance]
        output_pin = next(p for p in pins if patch.pin_direction(info, p) == "output")
        code = patch.compile_function(info["pins"][output_pin][1])
        code = re.sub(r"p\['(\w+)'\]", lambda m: name(pins[m.group(1)]), code)
        code = code.replace("ZERO", "1'b0").replace("ONE", "1'b1")
        body.append("  assign %s = %s;" % (name(pins[output_pin]), code))
    for target in targets:
        outputs[target] = "o_%d" % len(outputs)
        body.append("  assign %s = %s;" % (outputs[target], name(target)))
    ports = sorted(inputs.values(), key=lambda n: int(n[2:])) + [outputs[t] for t in targets]
    lines = ["module logic (%s);" % ", ".join(ports)]
    lines += ["  input %s;" % n for n in sorted(inputs.values(), key=lambda n: int(n[2:]))]
    lines += ["  output %s;" % outputs[t] for t in targets]
    lines += ["  wire %s;" % n for n in names.values()]
    lines += body
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return {v: k for k, v in inputs.items()}, outputs


def map_logic(folder, library, builder, targets):
    """Maps the patch logic onto the spare kinds; the script with fewest cells wins."""
    os.makedirs(folder, exist_ok=True)
    write_spare_liberty(library, os.path.join(folder, "spares.lib"))
    input_nets, outputs = write_logic(builder, library, targets, os.path.join(folder, "logic.v"))
    best = None
    for index, script in enumerate(ABC_SCRIPTS):
        result = os.path.join(folder, "mapped_%d.json" % index)
        with open(os.path.join(folder, "map_%d.ys" % index), "w") as handle:
            handle.write("read_verilog logic.v\n"
                         "hierarchy -top logic\n"
                         "proc\n"
                         "opt -fast\n"
                         "techmap\n"
                         "opt -fast\n"
                         "abc -liberty spares.lib%s\n"
                         "opt_clean\n"
                         "write_json mapped_%d.json\n" % (" -script " + script if script else "", index))
        run = subprocess.run(["yosys", "-q", "-l", "map_%d.log" % index, "map_%d.ys" % index], cwd=folder,
                             stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=600)
        if run.returncode != 0 or not os.path.exists(result):
            sys.exit("spares_patch: the mapping onto spares failed (%s)" % os.path.join(folder, "map_%d.log" % index))
        gates, drivers = read_mapped(result, input_nets, outputs)
        print("spares_patch: mapping %d gives %d gates" % (index, len(gates)))
        if best is None or len(gates) < len(best[0]):
            best = (gates, drivers, index)
    return best


def read_mapped(path, input_nets, outputs):
    """Gates of the mapped module, in an order where each follows its inputs,
    and the driver of each output: ("base", net), ("gate", index) or ("const", value)."""
    with open(path) as handle:
        module = json.load(handle)["modules"]["logic"]
    source = {}
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            source[info["bits"][0]] = ("base", input_nets[port])
    buffers = {}
    cells = []
    for _, cell in sorted(module["cells"].items()):
        if KINDS.get(cell["type"]) == "buf":
            buffers[cell["connections"]["Y"][0]] = cell["connections"]["A"][0]
        else:
            source[cell["connections"]["Y"][0]] = ("gate", len(cells))
            cells.append(cell)

    def operand(bit):
        while bit in buffers:
            bit = buffers[bit]
        if bit in ("0", "1"):
            return ("const", int(bit))
        if bit not in source:
            sys.exit("spares_patch: an undriven net in the mapped logic (%s)" % path)
        return source[bit]

    gates = []
    for cell in cells:
        master = cell["type"]
        reduced = None
        for name, _, idle in REDUCED.values():
            if master.endswith("_" + name):
                master, reduced = master[:-len(name) - 1], idle
        if master not in KINDS or KINDS[master] not in MAPPED_KINDS:
            sys.exit("spares_patch: the mapping used %s, which is no spare kind" % cell["type"])
        inputs = {pin: operand(bits[0]) for pin, bits in cell["connections"].items() if pin != "Y"}
        if reduced == "B1":
            inputs["B2"] = inputs["B1"]
        elif reduced == "low":
            inputs["B2"] = ("const", 0)
        gates.append({"master": master, "kind": KINDS[master], "inputs": inputs})
    order = []
    placed = set()
    while len(order) < len(gates):
        for index, gate in enumerate(gates):
            if index in placed:
                continue
            if all(o[0] != "gate" or o[1] in placed for o in gate["inputs"].values()):
                order.append(index)
                placed.add(index)
    renumber = {old: new for new, old in enumerate(order)}

    def moved(value):
        return ("gate", renumber[value[1]]) if value[0] == "gate" else value

    gates = [dict(gates[old], inputs={p: moved(o) for p, o in gates[old]["inputs"].items()}) for old in order]
    drivers = {}
    for target, port in outputs.items():
        bit = module["ports"][port]["bits"][0]
        drivers[target] = moved(operand(bit))
    return gates, drivers


def bind_gates(gates, drivers, moved_loads, islands, base, places, ports):
    """Each gate to the nearest free spare of its kind.

    A gate's distance is the sum over its pins of the Manhattan distance
    from the spare to the nearest pin of the net on that pin. Gates with
    the most pins on base nets or bound gates go first, so a gate fed only
    by other new gates is placed after its neighbours. The gates are then
    moved to nearer free spares while that shortens their wire.
    """
    def net_points(net):
        points = []
        driver = base.driver.get(net)
        for cell, pin in ([driver] if driver else []) + list(base.loads.get(net, ())):
            if cell == "<port>":
                if pin in ports:
                    points.append(ports[pin])
            elif cell in places:
                points.append(places[cell])
        return points

    anchors = [[] for _ in gates]
    for index, gate in enumerate(gates):
        for operand in gate["inputs"].values():
            if operand[0] == "base":
                anchors[index].append(("points", net_points(operand[1])))
            elif operand[0] == "gate":
                anchors[index].append(("gate", operand[1]))
                anchors[operand[1]].append(("gate", index))
    for target, loads in moved_loads.items():
        driver = drivers[target]
        if driver[0] == "gate":
            anchors[driver[1]].append(("points", [places[cell] for cell in loads if cell in places]))

    free = defaultdict(list)
    for island in sorted(islands):
        for kind, cells in islands[island]["free"].items():
            free[kind].extend(sorted(cells))
    binding = {}

    def distance(point, anchor):
        if anchor[0] == "gate":
            other = places[binding[anchor[1]]]
            return abs(point[0] - other[0]) + abs(point[1] - other[1])
        if not anchor[1]:
            return 0
        return min(abs(point[0] - p[0]) + abs(point[1] - p[1]) for p in anchor[1])

    def known(index):
        return [a for a in anchors[index] if a[0] == "points" or a[1] in binding]

    while len(binding) < len(gates):
        waiting = [i for i in range(len(gates)) if i not in binding]
        index = max(waiting, key=lambda i: (len(known(i)), -i))
        kind = gates[index]["kind"]
        if not free[kind]:
            return None, "no free spare of kind %s is left for gate %d" % (kind, index)
        terms = known(index)
        spare = min(free[kind], key=lambda c: (sum(distance(places[c], a) for a in terms), c))
        free[kind].remove(spare)
        binding[index] = spare

    # with every neighbour bound, a gate moves to a free spare that is
    # nearer to all of its pins, until none moves
    def length(index, spare):
        return sum(distance(places[spare], a) for a in anchors[index])

    for _ in range(len(gates) + 1):
        moved = False
        for index in range(len(gates)):
            kind = gates[index]["kind"]
            current = binding[index]
            spare = min(free[kind] + [current], key=lambda c: (length(index, c), c))
            if length(index, spare) < length(index, current):
                free[kind].remove(spare)
                free[kind].append(current)
                binding[index] = spare
                moved = True
        if not moved:
            break
    lengths = [sum(distance(places[binding[i]], a) for a in anchors[i]) for i in range(len(gates))]
    return binding, lengths


def before_buffers(base, substitutions):
    """Moves each point in front of the buffers that drive it alone.

    The patch then drives the first buffer, so that the base's repowering
    and hold buffers stay in the path, and the spares drive a short net.
    """
    moved = []
    for point_net, new_net in substitutions:
        loads = base.loads.get(point_net, [])
        head = point_net
        if len(loads) == 1 and loads[0][0] != "<port>":
            cell, pin = patch.chain_head(base, loads[0])
            head = base.pins[cell][pin]
        if head != point_net:
            print("spares_patch: %s moves in front of its buffers to %s" % (point_net, head))
            patch.substitution_old[head] = patch.substitution_old[point_net]
            patch.substitution_fixes[head] = patch.substitution_fixes[point_net]
        moved.append((head, new_net))
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the spare-cell base")
    parser.add_argument("--def", dest="def_file", required=True, help="layout of the spare-cell base")
    parser.add_argument("--resynthesized", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en"])
    parser.add_argument("--inserted", nargs="*", default=["scan_out"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # pinned, and inherited by the synthesis and proof runs
    cpus = sorted(os.sched_getaffinity(0))[:arguments.threads]
    os.sched_setaffinity(0, cpus)
    os.makedirs(arguments.out, exist_ok=True)

    library, functions, base, new = patch.read_designs(arguments.liberty, arguments.base, arguments.resynthesized)
    held = set("port:" + port for port in arguments.hold)
    base_sim, new_sim, base_points, new_points, changed = patch.compare_endpoints(
        base, new, functions, held, arguments.inserted)
    print("spares_patch: %d endpoints changed" % len(changed))
    if not changed:
        sys.exit("spares_patch: no endpoint differs from the resynthesized netlist")

    places = patch.read_places(arguments.def_file)
    units, ports = read_def_pins(arguments.def_file)
    islands = find_spares(base, library)

    # rectification in generic cells, as in release 1.1, reading no spare net
    substitutions = patch.find_substitutions(base, new, base_sim, new_sim, base_points, new_points, changed)
    substitutions = before_buffers(base, substitutions)
    spare_nets = set(net for net, (cell, _) in base.driver.items() if SPARE.match(cell))
    builder = patch.PatchBuilder(base, new, library, base_sim, new_sim, substitutions, arguments.hold, places,
                                 prefix="logic", excluded=spare_nets)
    rewired, port_rewired, rectified = patch.rectify_points(builder, base, substitutions, changed, new_points)
    if port_rewired:
        sys.exit("spares_patch: an output port without a buffer, %s, is not handled" % port_rewired[0][0])

    # the logic on the spare kinds
    targets = []
    for _, _, _, target in rewired:
        if target in builder.new_nets and target not in targets:
            targets.append(target)
    gates, drivers, script = [], {}, None
    if targets:
        gates, drivers, script = map_logic(os.path.join(arguments.out, "map"), library, builder, targets)
    for target in set(t for _, _, _, t in rewired) - set(targets):
        drivers[target] = ("base", target)
    kinds_needed = defaultdict(int)
    for gate in gates:
        kinds_needed[gate["kind"]] += 1
    needed = ", ".join("%d %s" % (kinds_needed[k], k) for k in MAPPED_KINDS if kinds_needed[k])

    free_count = sum(len(c) for island in islands.values() for c in island["free"].values())
    if not free_count:
        sys.exit("spares_patch: no spare cell is free in %s, and the patch needs %d gates (%s)"
                 % (arguments.base, len(gates), needed))
    moved_loads = defaultdict(list)
    for cell, _, _, target in rewired:
        moved_loads[target].append(cell)
    binding, lengths = bind_gates(gates, drivers, moved_loads, islands, base, places, ports)
    if binding is None:
        sys.exit("spares_patch: %s (the patch needs %s)" % (lengths, needed))

    # connections of the bound spares, and the ties that they need
    gate_nets = {}
    used = []
    new_nets = []
    for index in range(len(gates)):
        new_nets.append("eco2_net_%d" % (len(new_nets) + 1))
        gate_nets[index] = new_nets[-1]
        used.append(binding[index])
    tie_high = {}

    def island_of(cell):
        return SPARE.match(cell).group(1)

    def net_of(operand, spare):
        kind, value = operand
        if kind == "base":
            return value
        if kind == "gate":
            return gate_nets[value]
        island = island_of(spare)
        if value == 0:
            return islands[island]["low"]
        if island not in tie_high:
            cell = "spare_%s_tiehi" % island
            if base.pins.get(cell, {}).get("H"):
                sys.exit("spares_patch: the tie-high of island %s is in use" % island)
            new_nets.append("eco2_net_%d" % (len(new_nets) + 1))
            tie_high[island] = (cell, new_nets[-1])
            used.append(cell)
        return tie_high[island][1]

    connections = []
    for index, gate in enumerate(gates):
        spare = binding[index]
        for pin in sorted(gate["inputs"]):
            target = net_of(gate["inputs"][pin], spare)
            old = base.pins[spare][pin]
            if target != old:
                connections.append((spare, pin, old, target))
        connections.append((spare, "Y", None, gate_nets[index]))
    for island, (cell, net) in sorted(tie_high.items()):
        connections.append((cell, "H", None, net))

    def final_net(target):
        if drivers[target][0] == "const":
            sys.exit("spares_patch: a rectification point becomes a constant, which is not handled")
        return net_of(drivers[target], None)

    moves = [(cell, pin, old, final_net(target)) for cell, pin, old, target in rewired]
    final = {point: final_net(target) for point, target in rectified.items()}

    # the change applied to the base, simulated on the same leaves
    pins_before = patch.net_pins(base)
    patch.apply_patch(base, library, moves, [], [], [(c, p, n) for c, p, _, n in connections])
    patch.check_patched(base, functions, held, base_sim, new_sim, new_points, substitutions, final)
    pins_after = patch.net_pins(base)
    nets_new = sorted(set(pins_after) - set(pins_before))
    nets_changed = sorted(n for n in set(pins_before) & set(pins_after) if pins_before[n] != pins_after[n])
    tie_nets = [n for n in nets_changed if re.fullmatch(r"spare_\d+_low", n)]
    nets_cut = sorted(n for n in nets_changed if pins_before[n] - pins_after[n] and n not in tie_nets)
    nets_joined = sorted(n for n in nets_changed if pins_after[n] - pins_before[n] and n not in tie_nets)
    patch_nets = sorted(set(nets_changed) - set(tie_nets)) + nets_new

    # every endpoint that the patch reaches, proved by a SAT miter
    reached = patch.endpoints_reached(base, new_nets + sorted(set(m[3] for m in moves)), new_points)
    patch.prove_cones(base, new, library, held, reached, new_points, arguments.out, labels=True)

    with open(os.path.join(arguments.out, "patch.tcl"), "w") as handle:
        handle.write("# written by eco/spares_patch.py\n")
        handle.write("set eco_spares_used {%s}\n" % " ".join(used))
        handle.write("set eco_new_nets {%s}\n" % " ".join(new_nets))
        handle.write("set eco_connections {\n")
        for cell, pin, old, target in connections + moves:
            handle.write("  {%s %s %s %s}\n" % (patch.tcl_word(cell), pin, "{}" if old is None else patch.tcl_word(old),
                                                patch.tcl_word(target)))
        handle.write("}\n")

    def um(value):
        return value / units

    with open(os.path.join(arguments.out, "patch.txt"), "w") as handle:
        handle.write("endpoints whose function changed: %d\n" % len(changed))
        for point in changed:
            handle.write("  %s\n" % point)
        handle.write("rectification points: %d\n" % len(substitutions))
        for point_net, new_net in substitutions:
            handle.write("  %s takes the function of %s, now on %s\n" % (point_net, new_net, final[point_net]))
        handle.write("generic rectification cells: %d\n" % len(builder.new_cells))
        for instance, master, source in builder.new_cells:
            handle.write("  %-14s %-24s %s\n" % (instance, master, source))
        handle.write("spares used: %d gates, mapped by the ABC script %s%s\n" % (
            len(gates), ABC_SCRIPTS[script] or "of abc -liberty", ", with %d tie-high" % len(tie_high) if tie_high else ""))
        for kind in MAPPED_KINDS + ("tiehi",):
            count = kinds_needed[kind] if kind != "tiehi" else len(tie_high)
            if count:
                handle.write("  %-6s %d\n" % (kind, count))
        handle.write("bindings, with the spare's place and its wire to the pins that it connects (um):\n")
        for index, gate in enumerate(gates):
            spare = binding[index]
            pins = " ".join("%s=%s" % (p, net_of(gate["inputs"][p], spare)) for p in sorted(gate["inputs"]))
            handle.write("  %-18s (%8.3f %8.3f) %7.2f  Y=%s %s\n" % (
                spare, um(places[spare][0]), um(places[spare][1]), um(lengths[index]), gate_nets[index], pins))
        handle.write("  total %.2f\n" % um(sum(lengths)))
        handle.write("islands used: %d\n" % len(tie_nets))
        handle.write("pins connected: %d\n" % (len(connections) + len(moves)))
        for cell, pin, old, target in connections + moves:
            handle.write("  %s/%s: %s -> %s\n" % (cell, pin, old or "(open)", target))
        handle.write("nets cut (a base load taken off): %d\n" % len(nets_cut))
        for net in nets_cut:
            handle.write("  %s\n" % net)
        handle.write("nets connected (a spare pin or a moved load added): %d\n" % (len(nets_joined) + len(nets_new)))
        for net in nets_joined + nets_new:
            handle.write("  %s\n" % net)
        handle.write("nets that the layout touches: %d, %d patch nets and %d island tie nets\n"
                     % (len(patch_nets) + len(tie_nets), len(patch_nets), len(tie_nets)))
        for net in patch_nets + tie_nets:
            handle.write("  %s\n" % net)
        handle.write("endpoints proved equal to the resynthesized netlist: %d\n" % len(reached))
        handle.write("endpoints compared after the patch: %d, differing: 0\n" % len(new_points))
    print("spares_patch: %d endpoints changed, %d spares used (%s%s), %d pins connected, %d nets touched "
          "(%d patch nets, %d tie nets), %d endpoints proved, %d equal after the patch"
          % (len(changed), len(used), needed, ", %d tiehi" % len(tie_high) if tie_high else "",
             len(connections) + len(moves), len(patch_nets) + len(tie_nets), len(patch_nets), len(tie_nets),
             len(reached), len(new_points)))


if __name__ == "__main__":
    main()
