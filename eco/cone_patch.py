#!/usr/bin/env python3
"""Functional patch from two synthesized netlists onto a routed netlist.

Compares the released and the patched synthesized netlists endpoint by
endpoint (register and clock gate inputs, SRAM inputs, output ports). For
each endpoint whose function changed, it looks for a small patch on the
routed netlist: one gate on the endpoint's routed net and one routed net, or
that gate fed by one AND gate of two to four routed nets of the endpoint's
cone. Candidates come from simulation on random values and on the solver's
counterexamples; each is proven by Yosys's SAT solver, and a refuted one
gives its counterexample to the next round of the search. An endpoint left
without one takes a copy of its new fan-in cone, reusing each routed net
that computes the same structure. Writes the patch as Tcl data for
eco/functional_eco.tcl and a report of the changed cones.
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


WIDTH = 16384
MASK = (1 << WIDTH) - 1
VARIANTS = 48
ROUNDS = 6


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
    if len(PATTERNS) > WIDTH:
        raise SystemExit(f"cone_patch: {len(PATTERNS)} patterns for {WIDTH} simulated bits")
    digest = hashlib.sha256(repr(key).encode()).digest()
    value = random.Random(digest).getrandbits(WIDTH)
    for bit, pattern in enumerate(PATTERNS):
        if key in pattern:
            value = value & ~(1 << bit) | (pattern[key] << bit)
    return value


def counterexamples(released, patched, points, folder, liberty, stem="differ"):
    """One input pattern for each endpoint whose two cones differ, from
    Yosys's SAT solver, keyed as the simulation keys its leaves, and the
    endpoints that the solver proves equal. Inputs are defined and undefined
    values are modelled: with the released side's x ignored and no undefined
    values modelled, the solver called core_read_data[9] equal, which
    simulation and a proof with both settings show it is not."""
    released_inputs = write_cone_module(released, "released", points["released"],
                                        os.path.join(folder, f"released_{stem}.v"), "r")
    patched_inputs = write_cone_module(patched, "patched", points["patched"],
                                       os.path.join(folder, f"patched_{stem}.v"), "p", released_inputs)
    write_cone_module(released, "released", points["released"],
                      os.path.join(folder, f"released_{stem}.v"), "r", patched_inputs)
    lines = [f"read_liberty -ignore_miss_func {liberty}",
             f"read_verilog {folder}/released_{stem}.v {folder}/patched_{stem}.v",
             "hierarchy -check", "flatten",
             "miter -equiv -flatten -make_outcmp released patched miter",
             "hierarchy -top miter"]
    for index, (point, net) in enumerate(points["patched"]):
        lines.append(f"log PATTERN {index}")
        lines.append(f"sat -prove {port_name('cmp_d:' + point[0] + ':' + point[1])} 1 "
                     "-set-def-inputs -enable_undef -show-inputs miter")
    script = os.path.join(folder, f"{stem}.ys")
    open(script, "w").write("\n".join(lines) + "\n")
    log_path = os.path.join(folder, f"{stem}.log")
    result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"cone_patch: yosys failed: {result.stderr[-2000:]}")
    patterns = {}
    equal = set()
    sections = open(log_path).read().split("PATTERN ")[1:]
    if len(sections) != len(points["patched"]):
        raise SystemExit(f"cone_patch: {len(sections)} solver sections for {len(points['patched'])} endpoints")
    for section in sections:
        index = int(section.split()[0])
        if "no model found: SUCCESS!" in section:
            equal.add(points["patched"][index][0])
            continue
        if "model found: FAIL!" not in section:
            raise SystemExit(f"cone_patch: no solver verdict for endpoint {index}")
        pattern = {}
        for match in re.finditer(r"^\s+\\in_(q|pi):(\S+)\s+\S+\s+\S+\s+([01])\s*$", section, re.M):
            kind, name, bit = match.groups()
            if kind == "q":
                instance, pin = name.rsplit(":", 1)
                pattern[("Q", instance, pin)] = int(bit)
            else:
                pattern[("PI", name)] = int(bit)
        if not pattern:
            raise SystemExit(f"cone_patch: no counterexample read for endpoint {index}")
        patterns[points["patched"][index][0]] = pattern
    return patterns, equal


def with_variants(patterns):
    """Each counterexample, and each also with every leaf flipped at a rate of
    one in sixteen and one in six, so that the rare condition under which an
    endpoint changes is met on many bits and missed just beside them."""
    variants = []
    for index, pattern in enumerate(patterns):
        rng = random.Random(f"{len(PATTERNS)} {index}")
        for rate in (1 / 16, 1 / 6):
            for _ in range(VARIANTS):
                variants.append({key: bit ^ (rng.random() < rate) for key, bit in pattern.items()})
    return list(patterns) + variants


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
    patterns, equal = counterexamples(routed, patched, points, folder, arguments.liberty)
    PATTERNS.extend(with_variants(patterns.values()))
    report.append(f"counterexamples from the solver: {len(PATTERNS)}")
    # Endpoints that equiv_simple left open but the solver proves equal over
    # their whole cones need no patch.
    report.append(f"proven equal by the solver, not patched: {len(equal)}")
    for point in sorted(equal):
        report.append(f"  {point[0]} {point[1]}")
    changed = [p for p in changed if p not in equal]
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

    def rectifiers(point, source):
        """Second inputs that make one gate on the endpoint's routed net give
        its patched function: routed nets, or nets of its patched cone, which
        are copied."""
        new = patched_values[patched_points[point]]
        old = routed_values[routed_points[point]]
        module = point[0].split("/")[0] + "/"
        if source == "routed":
            ordered = [("routed", n, routed_values[n]) for n in candidates if n.startswith(module)]
        else:
            ordered = [("patched", n, patched_values[n]) for n in cone_nets(patched_points[point])]
        found = []
        for cell, old_pin, other_pin, gate in RECTIFIERS:
            # An AND gate can only clear bits and an OR gate only set them; an
            # XOR gate can do both ("or2" in its name once barred it).
            if base_name(cell).startswith("and") and new & ~old & MASK:
                continue
            if base_name(cell).startswith("or") and old & ~new & MASK:
                continue
            for source, net, value in ordered:
                if gate(old, value) == new:
                    found.append((cell, old_pin, other_pin, source, net))
                    if len(found) >= 6:
                        return found
        return found

    def routed_cone(net, limit=4000):
        """Nets of the routed netlist's cone of an endpoint, registers' outputs
        included, nearest first."""
        order, seen, frontier = [], {net}, [net]
        while frontier and len(order) < limit:
            following = []
            for current in frontier:
                driver = routed.driver.get(current)
                if not driver or routed.kind(driver[0]) == "macro" or "clk" in current:
                    continue
                order.append(current)
                if routed.kind(driver[0]) != "logic":
                    continue
                for pin, input_net in routed.cells[driver[0]][1].items():
                    if pin not in OUTPUT_PINS and input_net not in seen:
                        seen.add(input_net)
                        following.append(input_net)
            frontier = following
        return order[1:]

    # TWO-GATE PATCHES
    # Where no single gate serves, the second input of the endpoint's gate
    # may be one AND gate of two to four routed nets of the endpoint's own
    # cone, each true or inverted. The revision field's bits change only when
    # INFO is read, and that condition exists in the released cone of
    # core_read_data only split over several nets; copied whole, those cones
    # were 144 gates and missed setup by 2.5 ns (run r22).
    # Endpoint gates: cell, output, pin of the released net, pin of the
    # condition, whether the condition is true where the patch acts, and the
    # bits where the condition must be 1 and 0.
    ENDPOINT_GATES = [
        ("sky130_fd_sc_hd__and2b_1", "X", "B", "A_N", lambda old, new: (old & ~new & MASK, new)),
        ("sky130_fd_sc_hd__and2_1", "X", "A", "B", lambda old, new: (new, old & ~new & MASK)),
        ("sky130_fd_sc_hd__or2_1", "X", "A", "B", lambda old, new: (new & ~old & MASK, ~new & MASK)),
        ("sky130_fd_sc_hd__or2b_1", "X", "A", "B_N", lambda old, new: (~new & MASK, new & ~old & MASK)),
        ("sky130_fd_sc_hd__xor2_1", "X", "A", "B", lambda old, new: (old ^ new, ~(old ^ new) & MASK)),
        ("sky130_fd_sc_hd__xnor2_1", "Y", "A", "B", lambda old, new: (~(old ^ new) & MASK, old ^ new)),
    ]
    # AND gates by the number of true and of inverted inputs: cell, output,
    # pins for the true inputs, pins for the inverted ones.
    AND_GATES = {
        (2, 0): ("and2_1", "X", ("A", "B"), ()), (1, 1): ("and2b_1", "X", ("B",), ("A_N",)),
        (0, 2): ("nor2_1", "Y", (), ("A", "B")),
        (3, 0): ("and3_1", "X", ("A", "B", "C"), ()), (2, 1): ("and3b_1", "X", ("B", "C"), ("A_N",)),
        (1, 2): ("nor3b_1", "Y", ("C_N",), ("A", "B")), (0, 3): ("nor3_1", "Y", (), ("A", "B", "C")),
        (4, 0): ("and4_1", "X", ("A", "B", "C", "D"), ()),
        (3, 1): ("and4b_1", "X", ("B", "C", "D"), ("A_N",)),
        (2, 2): ("and4bb_1", "X", ("C", "D"), ("A_N", "B_N")),
        (1, 3): ("nor4b_1", "Y", ("D_N",), ("A", "B", "C")),
        (0, 4): ("nor4_1", "Y", (), ("A", "B", "C", "D")),
    }

    def covers(ones, zeros, literals, module, starts=6, most=4):
        """Sets of two to four literals whose AND is 1 on every bit of ones
        and 0 on every bit of zeros, chosen greedily, each from a different
        first literal."""
        usable = [l for l in literals if l[2] & ones == ones]
        first = sorted(usable, key=lambda l: (zeros & l[2]).bit_count())[:starts]
        found = []
        for literal in first:
            chosen, remaining = [literal], zeros & literal[2]
            while remaining and len(chosen) < most:
                # Most bits cleared; among equals, the endpoint's own module,
                # then the net nearest the endpoint.
                best = min(usable, key=lambda l: (-(remaining & ~l[2]).bit_count(),
                                                  not l[0].startswith(module), l[3]))
                if not (remaining & ~best[2]):
                    break
                chosen.append(best)
                remaining &= best[2]
            nets = {l[0] for l in chosen}
            if not remaining and len(chosen) >= 2 and len(nets) == len(chosen):
                found.append(chosen)
        return found

    def two_gate(point, limit=12):
        new = patched_values[patched_points[point]]
        old = routed_values[routed_points[point]]
        module = point[0].split("/")[0] + "/"
        literals = []
        for distance, net in enumerate(routed_cone(routed_points[point])):
            value = routed_values[net]
            literals.append((net, True, value, distance))
            literals.append((net, False, ~value & MASK, distance))
        found = []
        for cell, output, old_pin, other_pin, need in ENDPOINT_GATES:
            if base_name(cell).startswith("and") and new & ~old & MASK:
                continue
            if base_name(cell).startswith("or") and old & ~new & MASK:
                continue
            ones, zeros = need(old, new)
            if not ones:
                continue
            for chosen in covers(ones, zeros, literals, module):
                true = sorted(l[0] for l in chosen if l[1])
                inverted = sorted(l[0] for l in chosen if not l[1])
                gate, gate_output, true_pins, inverted_pins = AND_GATES[(len(true), len(inverted))]
                inputs = tuple(zip(true_pins, true)) + tuple(zip(inverted_pins, inverted))
                value = MASK
                for net in true:
                    value &= routed_values[net]
                for net in inverted:
                    value &= ~routed_values[net]
                result = {"and2b": old & ~value, "and2": old & value, "or2": old | value,
                          "or2b": old | ~value, "xor2": old ^ value, "xnor2": ~(old ^ value)}[base_name(cell)]
                if result & MASK != new:
                    raise SystemExit(f"cone_patch: two-gate search is inconsistent at {point}")
                found.append((cell, old_pin, other_pin, "gate", (PREFIX + gate, gate_output, inputs), output))
                if len(found) >= limit:
                    return found
        return found

    # In order of preference: one gate on routed nets, two gates on routed
    # nets; one gate on a copied net only once the rounds below have found
    # nothing on routed nets.
    options = {}
    for point in changed:
        options[point] = rectifiers(point, "routed") + two_gate(point)
    # A gate that serves several endpoints is made once: prefer it.
    shared = Counter(o[4] for found in options.values() for o in found if o[3] == "gate")
    for point, found in options.items():
        found.sort(key=lambda o: -shared[o[4]] if o[3] == "gate" else 0)
    single = {point: found[0] for point, found in options.items() if found}

    def fold(cell, condition):
        """The endpoint's gate and its condition's gate in a faster form, or
        None: a list of (cell, connections, output), where a connection names
        a routed net, ("cell", i) for the output of the i-th cell of the list,
        or "old" for the endpoint's old net; the last cell drives the
        endpoint.

        old & ~nor(a, b ...) is old & or(a, b ...): the OR beside the inputs
        and an AND beside the register. The core_read_data[8] patch missed
        setup by 0.23 ns as nor4 into and2b (ninth start); as one o41a beside
        the register, its four inputs ran 180 um beside a release net that had
        1 ps of slew margin and took it over the limit (eleventh start); as
        or4_4 into and2, the or4 took 1.15 ns to fall at the slow corner
        (twelfth start). Four inputs therefore take nand2(nor2(a, b),
        nor2(c, d)), two stages of two transistors in series.
        old | and(a, b ...) is one a21o, a31o or a41o."""
        gate, output, inputs = condition
        nets = [net for pin, net in inputs]
        k = len(nets)
        if base_name(cell) == "and2b" and base_name(gate) == f"nor{k}" and k <= 4:
            if k == 4:
                return [(PREFIX + "nor2_1", {"A": nets[0], "B": nets[1]}, "Y"),
                        (PREFIX + "nor2_1", {"A": nets[2], "B": nets[3]}, "Y"),
                        (PREFIX + "nand2_1", {"A": ("cell", 0), "B": ("cell", 1)}, "Y"),
                        (PREFIX + "and2_1", {"A": ("cell", 2), "B": "old"}, "X")]
            return [(PREFIX + f"or{k}_1", {"ABCD"[i]: net for i, net in enumerate(nets)}, "X"),
                    (PREFIX + "and2_1", {"A": ("cell", 0), "B": "old"}, "X")]
        if base_name(cell) == "or2" and base_name(gate) == f"and{k}" and k <= 4:
            pins = {f"A{i + 1}": net for i, net in enumerate(nets)}
            pins["B1"] = "old"
            return [(PREFIX + f"a{k}1o_1", pins, "X")]
        return None

    def build(single):
        added = []
        realized = {}
        count = Counter()
        made = {}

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
                cell, old_pin, other_pin, source, other = single[point][:5]
                folded = fold(cell, other) if source == "gate" else None
                if folded:
                    key = (repr(folded), routed_points[point])
                    if key not in made:
                        outputs = []
                        for index, (master, pins, output) in enumerate(folded):
                            count["cells"] += 1
                            name = f"{arguments.prefix}_cell_{count['cells']}"
                            net = f"{arguments.prefix}_net_{count['cells']}_{output}"
                            connections = {output: net}
                            for pin, source_net in pins.items():
                                if source_net == "old":
                                    connections[pin] = routed_points[point]
                                elif isinstance(source_net, tuple):
                                    connections[pin] = outputs[source_net[1]]
                                else:
                                    connections[pin] = source_net
                            inputs_text = ", ".join(n for p, n in connections.items() if p != output)
                            text = "patch on " if index == len(folded) - 1 else "patch condition from "
                            added.append((name, master, connections, place, text + inputs_text))
                            outputs.append(net)
                        made[key] = outputs[-1]
                    rewired.append((point, routed_points[point], made[key]))
                    continue
                if source == "patched":
                    other = realize(other, place)
                elif source == "gate":
                    if other not in made:
                        gate, output, inputs = other
                        count["cells"] += 1
                        name = f"{arguments.prefix}_cell_{count['cells']}"
                        made[other] = f"{arguments.prefix}_net_{count['cells']}_{output}"
                        connections = {output: made[other]}
                        connections.update(dict(inputs))
                        added.append((name, gate, connections, place,
                                      "patch condition from " + ", ".join(net for pin, net in inputs)))
                    other = made[other]
                # Endpoints on one routed net with one patch share its gate.
                output = single[point][5] if len(single[point]) > 5 else "X"
                key = (cell, routed_points[point], other)
                if key not in made:
                    count["cells"] += 1
                    name = f"{arguments.prefix}_cell_{count['cells']}"
                    made[key] = f"{arguments.prefix}_net_{count['cells']}_{output}"
                    connections = {output: made[key], old_pin: routed_points[point], other_pin: other}
                    added.append((name, cell, connections, place, f"patch on {other}"))
                new_net = made[key]
            else:
                new_net = realize(patched_points[point], place)
            rewired.append((point, routed_points[point], new_net))
        return added, rewired

    # PROOF OF THE PATCH
    # The routed netlist with the patch applied against the patched
    # synthesized netlist, at every changed endpoint, by Yosys's SAT solver
    # over the endpoint's whole cone. equiv_simple did not prove patches that
    # the solver proves. A patch that the solver refutes is dropped, and its
    # counterexample joins the simulation, so that the next round's search
    # sees where it failed; an endpoint left without a patch after the last
    # round takes a copy of its cone, which the solver must prove too.
    verdicts = {}

    def prove(single):
        """Builds the patch and proves each endpoint whose patch has not been
        judged before; returns the patch and the refuted endpoints with their
        counterexamples."""
        added, rewired = build(single)
        result = with_patch(routed, [(a[0], a[1], a[2]) for a in added],
                            [(point, new) for point, old, new in rewired])
        result_points = {point: new for point, old, new in rewired}
        keys = {p: (p, repr(single.get(p, "copy"))) for p in changed}
        pending = [p for p in changed if keys[p] not in verdicts]
        refuting = {}
        if pending:
            points = {"released": [(p, result_points[p]) for p in pending],
                      "patched": [(p, patched_points[p]) for p in pending]}
            refuting, proven_equal = counterexamples(result, patched, points, folder, arguments.liberty, "patch")
            for p in pending:
                verdicts[keys[p]] = p in proven_equal
        refuted = {p: refuting.get(p) for p in changed if not verdicts[keys[p]]}
        return added, rewired, refuted, [p for p in changed if verdicts[keys[p]]]

    last = False
    for round_number in range(1, ROUNDS + 2):
        refutations = {}
        while True:
            added, rewired, refuted, proven_points = prove(single)
            wrong = [p for p in refuted if p in single]
            if not wrong:
                break
            for point in wrong:
                if refuted[point] and len(refutations.setdefault(point, [])) < 4:
                    refutations[point].append(refuted[point])
                options[point].pop(0)
                if options[point]:
                    single[point] = options[point][0]
                else:
                    del single[point]
        if last:
            break
        left = [p for p in changed if p not in single and p in refutations]
        if round_number >= ROUNDS or not left:
            # Last round: one gate on a copied net where nothing else served.
            last = True
            for point in changed:
                if point not in single:
                    options[point] = rectifiers(point, "patched")
                    if options[point]:
                        single[point] = options[point][0]
            continue
        # As many refutations as the simulated width holds, the first of each
        # endpoint first.
        ordered = [refutations[p][i] for i in range(4) for p in left if i < len(refutations[p])]
        room = (WIDTH - len(PATTERNS)) // (1 + 2 * VARIANTS)
        if room < 1:
            raise SystemExit("cone_patch: no simulated bits left for the refutations")
        PATTERNS.extend(with_variants(ordered[:room]))
        patched_values = simulate(patched, functions)
        routed_values = simulate(routed, functions)
        for point in left:
            options[point] = rectifiers(point, "routed") + two_gate(point)
            if options[point]:
                single[point] = options[point][0]
    proven_equal = set(proven_points)
    unproven = [p for p in changed if p not in proven_equal]
    if unproven:
        raise SystemExit(f"cone_patch: the patch is not proven at {sorted(unproven)[:5]}")
    total = proven = len(proven_equal)
    report.append(f"search rounds on routed nets: {round_number - 1}; patterns simulated: {len(PATTERNS)}")
    kinds = Counter("folded" if o[3] == "gate" and fold(o[0], o[4]) else o[3] for o in single.values())
    report.append(f"patches on routed nets: {kinds['routed']} endpoints with one gate, "
                  f"{kinds['folded']} with two rewritten in faster gates, {kinds['gate']} with two; "
                  f"one gate on a copied net: {kinds['patched']}; cone copies: {len(changed) - len(single)}; "
                  f"proof of the patch by the solver: {proven} of {len(changed)} endpoints")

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
