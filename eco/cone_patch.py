#!/usr/bin/env python3
"""Functional patch from two synthesized netlists onto a routed netlist.

Compares the released and the patched synthesized netlists endpoint by
endpoint (register and clock gate inputs, SRAM inputs, output ports), then
copies the new fan-in cone of every changed endpoint onto the routed netlist,
reusing each routed net that computes the same structure. Writes the patch as
Tcl data for eco/functional_eco.tcl and a report of the changed cones.
"""

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict

PREFIX = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "COUT", "SUM", "GCLK", "HI", "LO", "dout0", "dout1"}
ENDPOINT_PINS = {"D", "DE", "RESET_B", "SET_B", "GATE", "SCE", "csb0", "csb1", "web0",
                 "wmask0", "addr0", "addr1", "din0"}
SEQUENTIAL = re.compile(r"^(s?df|s?edf|dl|sdl)")
BUFFER = re.compile(r"^(buf|clkbuf|dlygate|clkdlybuf|dlymetal|probe)")
INVERTER = re.compile(r"^(inv|clkinv)")
SYMMETRIC = re.compile(r"^(and|or|nand|nor|xor|xnor)\d$")
PHYSICAL = re.compile(r"^(diode|fill|decap|tapvpwrvgnd|tap)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)


def base_name(master):
    name = master[len(PREFIX):] if master.startswith(PREFIX) else master
    return re.sub(r"_\d+$", "", name)


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [bit.strip() for bit in text[1:-1].split(",")]
    return [text]


def clean(name):
    """Database form of a Verilog name: an escaped name keeps its brackets
    escaped, a bit of a declared bus does not."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output"):
                self.declare_port(keyword, statement)
                continue
            if keyword in ("wire", "assign"):
                if keyword == "assign":
                    raise SystemExit(f"cone_patch: assign not handled: {statement[:80]}")
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise SystemExit(f"cone_patch: unparsed statement: {statement[:80]}")
            master, instance, connections = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                bits = split_bits(net)
                if len(bits) == 1:
                    pins[pin] = clean(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = clean(bit)
            self.cells[instance] = (master, pins)
            for pin, net in pins.items():
                if not net or net.startswith(("1'b", "1'h")):
                    continue
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def declare_port(self, keyword, statement):
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
        width, name = match.group(2), clean(match.group(5))
        names = [name]
        if width:
            high, low = int(match.group(3)), int(match.group(4))
            names = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        (self.inputs if keyword == "input" else self.outputs).update(names)

    def kind(self, instance):
        master = self.cells[instance][0]
        if not master.startswith(PREFIX):
            return "macro"
        base = base_name(master)
        if SEQUENTIAL.match(base):
            return "sequential"
        if PHYSICAL.match(base):
            return "physical"
        return "logic"

    def endpoints(self):
        points = {}
        for instance, (master, pins) in self.cells.items():
            if self.kind(instance) in ("sequential", "macro"):
                for pin, net in pins.items():
                    if pin.split("[")[0] in ENDPOINT_PINS:
                        points[(instance, pin)] = net
        for port in self.outputs:
            points[("PORT", port)] = port
        return points


class Hasher:
    """Structural keys: buffers are transparent, sizes are ignored and
    inverter pairs cancel, so resizing and buffering leave keys unchanged."""

    def __init__(self, table):
        self.table = table

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def run(self, netlist):
        memo = {}
        inverse = {}

        def key_of(net):
            if net in memo:
                return memo[net]
            if net.startswith(("1'b", "1'h")):
                result = self.intern(("CONST", net[-1]))
            elif net not in netlist.driver:
                result = self.intern(("PI", net) if net in netlist.inputs else ("FLOAT", net))
            else:
                instance, pin = netlist.driver[net]
                master, pins = netlist.cells[instance]
                kind = netlist.kind(instance)
                base = base_name(master)
                if kind in ("sequential", "macro"):
                    result = self.intern(("Q", instance, pin))
                elif base == "conb":
                    result = self.intern(("CONST", "1" if pin == "HI" else "0"))
                elif BUFFER.match(base):
                    result = key_of(pins["A"])
                elif INVERTER.match(base):
                    inner = key_of(pins["A"])
                    result = inverse[inner] if inner in inverse else self.intern(("INV", inner))
                    inverse[result] = inner
                else:
                    inputs = [(p, key_of(n)) for p, n in sorted(pins.items())
                              if p.split("[")[0] not in OUTPUT_PINS]
                    if SYMMETRIC.match(base) and all(len(p) == 1 for p, _ in inputs):
                        inputs = [("*", k) for k in sorted(k for _, k in inputs)]
                    result = self.intern((base, pin, tuple(inputs)))
            memo[net] = result
            return result

        sys.setrecursionlimit(1000000)
        for net in list(netlist.driver) + list(netlist.inputs):
            key_of(net)
        return memo


def port_name(text):
    return "\\" + re.sub(r"\s", "_", text) + " "


def write_cone_module(netlist, module, points, path, tag, inputs=()):
    """The cones of the given endpoints as one combinational module: register,
    macro and port leaves become inputs and the endpoints become outputs.
    Returns the names of its inputs; inputs adds unused ones."""
    cells, leaves, seen = [], set(), set()
    names = {}

    def walk(net):
        if net in seen:
            return
        seen.add(net)
        if net.startswith(("1'b", "1'h")):
            return
        driver = netlist.driver.get(net)
        if driver is None or netlist.kind(driver[0]) in ("sequential", "macro"):
            leaves.add(net)
            return
        master, pins = netlist.cells[driver[0]]
        cells.append((master, pins))
        for pin, input_net in pins.items():
            if pin.split("[")[0] not in OUTPUT_PINS:
                walk(input_net)

    for point in points:
        walk(point[1])

    def leaf_port(net):
        driver = netlist.driver.get(net)
        return port_name(f"q:{driver[0]}:{driver[1]}" if driver else f"pi:{net}")

    def ref(net):
        if net.startswith(("1'b", "1'h")):
            return net
        if net in leaves:
            return leaf_port(net)
        if net not in names:
            names[net] = f"{tag}_{len(names)}"
        return names[net]

    body = []
    for index, (master, pins) in enumerate(cells):
        connections = ", ".join(f".{pin}({ref(net)})" for pin, net in pins.items())
        body.append(f"  {master} {tag}_cell_{index} ({connections});")
    for point in points:
        body.append(f"  assign {port_name(f'd:{point[0][0]}:{point[0][1]}')} = {ref(point[1])};")
    input_ports = sorted({leaf_port(net) for net in leaves} | set(inputs))
    ports = [f"  input {name}" for name in input_ports]
    ports += [f"  output {port_name(f'd:{point[0][0]}:{point[0][1]}')}" for point in points]
    lines = [f"module {module} (", ",\n".join(ports) + ");"]
    lines += [f"  wire {name};" for name in names.values()]
    lines += body
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return set(input_ports)


def unproven_endpoints(released, patched, points, folder, liberty, stem="cones"):
    """Proves each structurally changed endpoint equal or not with Yosys's
    equiv_simple; returns the endpoints that are not proven equal."""
    released_inputs = write_cone_module(released, "released", points["released"],
                                        os.path.join(folder, f"released_{stem}.v"), "r")
    patched_inputs = write_cone_module(patched, "patched", points["patched"],
                                       os.path.join(folder, f"patched_{stem}.v"), "p", released_inputs)
    write_cone_module(released, "released", points["released"],
                      os.path.join(folder, f"released_{stem}.v"), "r", patched_inputs)
    script = os.path.join(folder, f"{stem}.ys")
    open(script, "w").write(
        f"read_liberty -ignore_miss_func {liberty}\n"
        f"read_verilog {folder}/released_{stem}.v {folder}/patched_{stem}.v\n"
        "hierarchy -check\nflatten\nopt_clean\n"
        "equiv_make released patched equiv\nhierarchy -top equiv\n"
        "equiv_simple -undef\nequiv_status\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, f"{stem}.log"), "-s", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"cone_patch: yosys failed: {result.stderr[-2000:]}")
    log = open(os.path.join(folder, f"{stem}.log")).read()
    found = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven", log)
    if not found:
        raise SystemExit("cone_patch: no equiv_status summary in the Yosys log")
    unproven = set()
    for line in log.splitlines():
        match = re.search(r"Unproven \$equiv \S+: \\d:(\S+):(\w+)_gold ", line)
        if match:
            unproven.add((match.group(1), match.group(2)))
    total, proven = int(found.group(1)), int(found.group(2))
    if total < len(points["patched"]) or len(unproven) != total - proven:
        raise SystemExit(f"cone_patch: equiv_status lists {total} points, {len(unproven)} unproven read")
    return unproven, total, proven


WIDTH = 4096
MASK = (1 << WIDTH) - 1


def liberty_functions(path):
    """Output-pin functions of every cell in a Liberty file, as Python
    expressions over the input pin names."""
    functions = {}
    text = open(path).read()
    for cell in re.finditer(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text):
        start = cell.end()
        following = text.find("\n    cell (", start)
        body = text[start:following if following > 0 else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            nested = body[pin.end():pin.end() + 4000]
            end_pin = re.search(r'\n\s*pin\s*\(', nested)
            scope = nested[:end_pin.start()] if end_pin else nested
            function = re.search(r'function\s*:\s*"([^"]*)"', scope)
            if function:
                expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell.group(1), pin.group(1))] = expression
    return functions


# Counterexamples of the proof go in the lowest bits, so that conditions that
# random values almost never meet (an address decode) are seen too.
PATTERNS = []


def leaf_value(key):
    digest = hashlib.sha256(repr(key).encode()).digest()
    value = random.Random(digest).getrandbits(WIDTH)
    for bit, pattern in enumerate(PATTERNS):
        if key in pattern:
            value = value & ~(1 << bit) | (pattern[key] << bit)
    return value


def counterexamples(released, patched, points, folder, liberty):
    """One input pattern for each endpoint whose two cones differ, from
    Yosys's SAT solver, keyed as the simulation keys its leaves."""
    released_inputs = write_cone_module(released, "released", points["released"],
                                        os.path.join(folder, "released_differ.v"), "r")
    patched_inputs = write_cone_module(patched, "patched", points["patched"],
                                       os.path.join(folder, "patched_differ.v"), "p", released_inputs)
    write_cone_module(released, "released", points["released"],
                      os.path.join(folder, "released_differ.v"), "r", patched_inputs)
    lines = [f"read_liberty -ignore_miss_func {liberty}",
             f"read_verilog {folder}/released_differ.v {folder}/patched_differ.v",
             "hierarchy -check", "flatten",
             "miter -equiv -flatten -make_outcmp -ignore_gold_x released patched miter",
             "hierarchy -top miter"]
    for index, (point, net) in enumerate(points["patched"]):
        lines.append(f"log PATTERN {index}")
        lines.append(f"sat -prove {port_name('cmp_d:' + point[0] + ':' + point[1])} 1 -show-inputs miter")
    script = os.path.join(folder, "differ.ys")
    open(script, "w").write("\n".join(lines) + "\n")
    log_path = os.path.join(folder, "differ.log")
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"cone_patch: yosys failed: {result.stderr[-2000:]}")
    patterns = []
    for section in open(log_path).read().split("PATTERN ")[1:]:
        pattern = {}
        for match in re.finditer(r"^\s+\\in_(q|pi):(\S+)\s+\S+\s+\S+\s+([01])\s*$", section, re.M):
            kind, name, bit = match.groups()
            if kind == "q":
                instance, pin = name.rsplit(":", 1)
                pattern[("Q", instance, pin)] = int(bit)
            else:
                pattern[("PI", name)] = int(bit)
        if pattern:
            patterns.append(pattern)
    return patterns


def simulate(netlist, functions):
    """Signatures of every net on random values at the registers, macros and
    ports, shared between netlists by the leaf's name."""
    memo = {}
    compiled = {}

    def value(net):
        if net in memo:
            return memo[net]
        if net.startswith(("1'b", "1'h")):
            result = MASK if net[-1] == "1" else 0
        elif net not in netlist.driver:
            result = leaf_value(("PI", net))
        else:
            instance, pin = netlist.driver[net]
            master, pins = netlist.cells[instance]
            if netlist.kind(instance) in ("sequential", "macro"):
                result = leaf_value(("Q", instance, pin))
            elif (master, pin) in functions:
                if (master, pin) not in compiled:
                    compiled[(master, pin)] = compile(functions[(master, pin)], master, "eval")
                inputs = {p: value(n) for p, n in pins.items() if p.split("[")[0] not in OUTPUT_PINS}
                result = eval(compiled[(master, pin)], {}, inputs) & MASK
            elif base_name(master) == "conb":
                result = MASK if pin == "HI" else 0
            else:
                raise SystemExit(f"cone_patch: no function for {master} {pin}")
        memo[net] = result
        return result

    sys.setrecursionlimit(1000000)
    for net in list(netlist.driver):
        value(net)
    return memo


def with_patch(netlist, cells, rewired):
    """A copy of a netlist with cells added and endpoint pins moved to new nets."""
    copy = Netlist.__new__(Netlist)
    copy.cells = dict(netlist.cells)
    copy.driver = dict(netlist.driver)
    copy.loads = netlist.loads
    copy.inputs = netlist.inputs
    copy.outputs = netlist.outputs
    for name, master, connections in cells:
        copy.cells[name] = (master, dict(connections))
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                copy.driver[net] = (name, pin)
    for (instance, pin), new_net in rewired:
        if instance != "PORT":
            master, pins = copy.cells[instance]
            pins = dict(pins)
            pins[pin] = new_net
            copy.cells[instance] = (master, pins)
    return copy


# One gate that turns an endpoint's released function into its patched one,
# with a routed net as the second input: cell, pin of the released net, pin of
# the second net.
RECTIFIERS = [
    ("sky130_fd_sc_hd__and2b_1", "B", "A_N", lambda old, other: old & ~other & MASK),
    ("sky130_fd_sc_hd__and2_1", "A", "B", lambda old, other: old & other),
    ("sky130_fd_sc_hd__or2_1", "A", "B", lambda old, other: old | other),
    ("sky130_fd_sc_hd__or2b_1", "A", "B_N", lambda old, other: (old | ~other) & MASK),
    ("sky130_fd_sc_hd__xor2_1", "A", "B", lambda old, other: old ^ other),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("--prefix", default="eco_rev2")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", required=True)
    arguments = parser.parse_args()

    released = Netlist(arguments.released)
    patched = Netlist(arguments.patched)
    routed = Netlist(arguments.routed)
    table = {}
    hasher = Hasher(table)
    released_keys = hasher.run(released)
    patched_keys = hasher.run(patched)
    routed_keys = hasher.run(routed)

    report = []

    # REGISTERS AND MACROS
    released_state = {i: c[0] for i, c in released.cells.items() if released.kind(i) in ("sequential", "macro")}
    patched_state = {i: c[0] for i, c in patched.cells.items() if patched.kind(i) in ("sequential", "macro")}
    missing = sorted(set(released_state) ^ set(patched_state))
    retyped = sorted(i for i in set(released_state) & set(patched_state)
                     if base_name(released_state[i]) != base_name(patched_state[i]))
    if missing or retyped:
        raise SystemExit(f"cone_patch: registers differ: {missing[:10]} {retyped[:10]}")
    report.append(f"registers and macros in both netlists: {len(patched_state)}")

    # CHANGED ENDPOINTS
    released_points = released.endpoints()
    patched_points = patched.endpoints()
    changed = []
    for point, net in sorted(patched_points.items()):
        old = released_points.get(point)
        old_key = released_keys.get(old) if old else None
        if old_key != patched_keys.get(net):
            changed.append(point)
    report.append(f"endpoints compared: {len(patched_points)}, structure changed: {len(changed)}")

    # FUNCTION OF THE CHANGED STRUCTURES
    folder = os.path.dirname(os.path.abspath(arguments.report))
    points = {"released": [(p, released_points[p]) for p in changed],
              "patched": [(p, patched_points[p]) for p in changed]}
    unproven, total, proven = unproven_endpoints(released, patched, points, folder, arguments.liberty)
    report.append(f"equivalence of those cones: {proven} of {total} proven equal, {len(unproven)} changed")
    changed = [p for p in changed if p in unproven]

    # ROUTED COUNTERPARTS
    routed_points = routed.endpoints()
    for point in changed:
        if point not in routed_points:
            raise SystemExit(f"cone_patch: endpoint {point} not in the routed netlist")
        routed_key = routed_keys.get(routed_points[point])
        released_key = released_keys.get(released_points[point])
        if routed_key != released_key:
            raise SystemExit(f"cone_patch: routed endpoint {point} does not match the released netlist")

    # NEW CONES
    # Every routed net is a candidate for reuse, a port's own net never. The
    # release buffered its high-fanout nets, so a copy of such a net behind a
    # buffer with few loads is preferred to its root: in r22 new loads on the
    # roots left 4.1 ns of slew behind a nor2_1.
    available = {}
    for net, key in routed_keys.items():
        if net in routed.inputs:
            continue
        driver = routed.driver.get(net)
        buffered = driver is not None and BUFFER.match(base_name(routed.cells[driver[0]][0])) is not None
        rank = (0 if buffered else 1, len(routed.loads.get(net, ())), net)
        if key not in available or rank < available[key][0]:
            available[key] = (rank, net)

    # SINGLE-GATE PATCHES
    # Where one gate on the endpoint's routed net and one other routed net
    # gives the patched function on random values, that gate is the patch.
    # The proof below accepts it or sends the endpoint back to a cone copy.
    points = {"released": [(p, routed_points[p]) for p in changed],
              "patched": [(p, patched_points[p]) for p in changed]}
    PATTERNS.extend(counterexamples(routed, patched, points, folder, arguments.liberty))
    report.append(f"counterexamples from the solver: {len(PATTERNS)}")
    functions = liberty_functions(arguments.liberty)
    patched_values = simulate(patched, functions)
    routed_values = simulate(routed, functions)
    candidates = [net for net in sorted(routed_values)
                  if net in routed.driver and not net.startswith("clk") and "clk" not in net
                  and routed.kind(routed.driver[net][0]) != "macro"]

    def cone_nets(net):
        """Nets of the patched netlist's cone of an endpoint, nearest first."""
        order, seen, frontier = [], {net}, [net]
        while frontier:
            following = []
            for current in frontier:
                driver = patched.driver.get(current)
                if not driver or patched.kind(driver[0]) != "logic":
                    continue
                order.append(current)
                for pin, input_net in patched.cells[driver[0]][1].items():
                    if pin not in OUTPUT_PINS and input_net not in seen:
                        seen.add(input_net)
                        following.append(input_net)
            frontier = following
        return order[1:]

    def rectifiers(point):
        """Second inputs that make one gate on the endpoint's routed net give
        its patched function: routed nets first, then nets of its patched cone,
        which are copied."""
        new = patched_values[patched_points[point]]
        old = routed_values[routed_points[point]]
        module = point[0].split("/")[0] + "/"
        ordered = [("routed", n, routed_values[n]) for n in candidates if n.startswith(module)]
        ordered += [("patched", n, patched_values[n]) for n in cone_nets(patched_points[point])]
        found = []
        for cell, old_pin, other_pin, gate in RECTIFIERS:
            if "and" in cell and new & ~old & MASK:
                continue
            if "or2" in cell and old & ~new & MASK:
                continue
            for source, net, value in ordered:
                if gate(old, value) == new:
                    found.append((cell, old_pin, other_pin, source, net))
                    if len(found) >= 6:
                        return found
        return found

    options = {point: rectifiers(point) for point in changed}
    single = {point: found[0] for point, found in options.items() if found}

    def build(single):
        added = []
        realized = {}
        count = Counter()

        def realize(net, place):
            key = patched_keys[net]
            if key in available:
                return available[key][1]
            if key in realized:
                return realized[key]
            instance, pin = patched.driver[net]
            master, pins = patched.cells[instance]
            if patched.kind(instance) != "logic":
                raise SystemExit(f"cone_patch: no routed net for {net} driven by {instance}")
            # Buffers are left out; the repair after placement buffers what needs it.
            if BUFFER.match(base_name(master)):
                return realize(pins["A"], place)
            count["cells"] += 1
            name = f"{arguments.prefix}_cell_{count['cells']}"
            outputs = {}
            for output_pin, output_net in pins.items():
                if output_pin in OUTPUT_PINS:
                    outputs[output_pin] = f"{arguments.prefix}_net_{count['cells']}_{output_pin}"
                    realized[patched_keys[output_net]] = outputs[output_pin]
            connections = dict(outputs)
            for input_pin, input_net in sorted(pins.items()):
                if input_pin not in OUTPUT_PINS:
                    connections[input_pin] = realize(input_net, place)
            added.append((name, master, connections, place, instance))
            return realized[key]

        rewired = []
        for point in changed:
            place = point[0] if point[0] != "PORT" else None
            if point in single:
                cell, old_pin, other_pin, source, other = single[point]
                if source == "patched":
                    other = realize(other, place)
                count["cells"] += 1
                name = f"{arguments.prefix}_cell_{count['cells']}"
                new_net = f"{arguments.prefix}_net_{count['cells']}_X"
                connections = {"X": new_net, old_pin: routed_points[point], other_pin: other}
                added.append((name, cell, connections, place, f"patch on {other}"))
            else:
                new_net = realize(patched_points[point], place)
            rewired.append((point, routed_points[point], new_net))
        return added, rewired

    # PROOF OF THE PATCH
    # The routed netlist with the patch applied against the patched
    # synthesized netlist, at every changed endpoint.
    while True:
        added, rewired = build(single)
        result = with_patch(routed, [(a[0], a[1], a[2]) for a in added],
                            [(point, new) for point, old, new in rewired])
        result_points = {point: new for point, old, new in rewired}
        points = {"released": [(p, result_points[p]) for p in changed],
                  "patched": [(p, patched_points[p]) for p in changed]}
        unproven, total, proven = unproven_endpoints(result, patched, points, folder, arguments.liberty, "patch")
        wrong = [p for p in unproven if p in single]
        if not wrong:
            break
        for point in wrong:
            options[point].pop(0)
            if options[point]:
                single[point] = options[point][0]
            else:
                del single[point]
    if unproven:
        raise SystemExit(f"cone_patch: the patch is not proven at {sorted(unproven)[:5]}")
    report.append(f"single-gate patches: {len(single)} endpoints; proof of the patch: {proven} of {total} endpoints")

    # PATCH AND REPORT
    with open(arguments.patch, "w") as out:
        out.write("# Generated by eco/cone_patch.py from the released and patched synthesized\n")
        out.write("# netlists and the routed netlist; read by eco/functional_eco.tcl.\n")
        out.write("set patch_cells {\n")
        for name, master, connections, place, source in added:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in connections.items())
            out.write(f"  {{{name} {master} {{{place}}} {{{pins}}}}}\n")
        out.write("}\nset patch_rewire {\n")
        for (instance, pin), old, new in rewired:
            out.write(f"  {{{{{instance}}} {pin} {{{old}}} {{{new}}}}}\n")
        out.write("}\n")

    report.append(f"cells to add: {len(added)}")
    for master, number in sorted(Counter(base_name(a[1]) for a in added).items()):
        report.append(f"  {master}: {number}")
    report.append(f"new nets: {sum(1 for a in added for p in a[2] if p in OUTPUT_PINS)}")
    report.append("changed endpoints (instance pin: routed net -> new net, patched driver):")
    for (instance, pin), old, new in rewired:
        report.append(f"  {instance} {pin}: {old} -> {new}")
    report.append("added cells (name master: patched-netlist cell):")
    for name, master, connections, place, source in added:
        report.append(f"  {name} {base_name(master)}: {source}")
    open(arguments.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:3 + len(Counter(base_name(a[1]) for a in added)) + 2]))


if __name__ == "__main__":
    main()
