# Splits a sign-off power run by macro port, clock-tree kind, unit and cell kind, and rebuilds the gated budget.
import argparse
import collections
import csv
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("signoff", help="signoff's folder of the level, e.g. build/signoff/cluny_ntx")
parser.add_argument("--netlist", required=True, help="the final Verilog netlist that was signed off")
parser.add_argument("--liberty", required=True, help="the standard cells' Liberty at tt")
parser.add_argument("--counts", required=True, help="counts.txt of scripts/macro_clock_check.sh on that netlist")
parser.add_argument("--macro-estimate-mw", type=float, default=6.0, help="sign-off's fixed power of one macro")
arguments = parser.parse_args()

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
CLOCK_CELL = re.compile(r"__(clkbuf|clkdlybuf4s\d+|sdlclkp)_\d+$")
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_\d+$")
UNGATED = {"u_carrier/u_delay/delay_bank/macro"}


def table(headers, rows):
    columns = list(zip(*([headers] + [[str(cell) for cell in row] for row in rows])))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def cell_kind(cell):
    return re.sub(r"_\d+$", "", cell.split("__")[-1])


# SIGN-OFF FIGURES
figures = json.load(open(f"{arguments.signoff}/report.json"))["figures"]
instances = []
with open(f"{arguments.signoff}/power/instances.tsv") as source:
    for row in csv.DictReader(source, delimiter="\t"):
        for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
            row[column] = float(row[column])
        instances.append(row)
if not instances:
    sys.exit("no instances in instances.tsv")
listed = sum(row["total_w"] for row in instances)
macros = [row for row in instances if row["cell"] == MACRO]
added = figures["power_mw"] * 1e-3 - listed
if len(macros) != 9 or abs(added - 9 * arguments.macro_estimate_mw * 1e-3) > 1e-5:
    sys.exit(f"{len(macros)} macros and {added * 1e3:.3f} mW beyond the instances, expected 9 and 9 x 6 mW")

# REGISTER CELLS AND CLOCK PIN ENERGY
# Energy of one rise plus one fall of the CLK pin, from the Liberty's
# internal power tables at sign-off's worst register clock slew, in pJ.
clock_slew = figures["clock_slew_ps"] * 1e-3
liberty = open(arguments.liberty).read()
cell_starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell \("(\w+)"\)', liberty)]
cell_starts.append((len(liberty), None))
used_cells = {row["cell"] for row in instances}
register_cells = {}
for (start, name), (end, _) in zip(cell_starts, cell_starts[1:]):
    body = liberty[start:end]
    if name not in used_cells or not re.search(r"\n\s*ff \(", body):
        continue
    pin = re.search(r'pin \("CLK"\) \{(.*?)(\n\s*pin \(|$)', body, re.DOTALL)
    if pin is None or "internal_power" not in pin.group(1):
        sys.exit(f"{name}: no CLK internal power in {arguments.liberty}")
    energy = 0.0
    for edge in ("fall_power", "rise_power"):
        group = re.search(edge + r' \("\w+"\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)', pin.group(1))
        if group is None:
            sys.exit(f"{name}: no CLK {edge} table in {arguments.liberty}")
        slews = [float(value) for value in group.group(1).split(",")]
        values = [float(value) for value in group.group(2).split(",")]
        slew = min(max(clock_slew, slews[0]), slews[-1])
        upper = next(index for index, value in enumerate(slews) if value >= slew)
        lower = max(upper - 1, 0)
        share = 0.0 if upper == lower else (slew - slews[lower]) / (slews[upper] - slews[lower])
        energy += values[lower] + share * (values[upper] - values[lower])
    register_cells[name] = energy

# Transitions per second of each register clock pin, from sign-off's
# activity annotation of the workload run.
clock_rates = {}
pattern = re.compile(r'^set "::so::activity\((.*)\.CLK\)" \{(\S+) \S+\}$')
with open(f"{arguments.signoff}/activity/activity.tcl") as source:
    for line in source:
        match = pattern.match(line)
        if match:
            clock_rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))

registers = [row for row in instances if row["cell"] in register_cells]
missing = [row["instance"] for row in registers if row["instance"].replace("/", ".") not in clock_rates]
if missing:
    sys.exit(f"{len(missing)} registers without clock activity, first {missing[0]}")
for row in registers:
    row["clock_rate"] = clock_rates[row["instance"].replace("/", ".")]
    row["clock_pin_w"] = row["clock_rate"] / 2 * register_cells[row["cell"]] * 1e-12

# A register whose data never moves spends its internal power on the clock
# pin alone, so no estimate may exceed the internal power it came with.
worst = max(registers, key=lambda row: row["clock_pin_w"] / max(row["internal_w"], 1e-15))
if worst["clock_pin_w"] > 1.01 * worst["internal_w"]:
    sys.exit(f"{worst['instance']}: clock pin estimate above its internal power")

# CLOCK BRANCHES OF THE MACRO PINS
# A clock cell whose every sink is a macro clock pin stops with that pin's
# gate once the gate sits at the branch root.
netlist = open(arguments.netlist).read()
instance_pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
clock_cells = {row["instance"] for row in instances if CLOCK_CELL.search(row["cell"])}
outputs = {}
loads = collections.defaultdict(list)
for match in instance_pattern.finditer(netlist):
    name = match.group(2).lstrip("\\")
    pins = dict(pin_pattern.findall(match.group(3)))
    if name in clock_cells:
        outputs[name] = pins.get("X") or pins.get("GCLK")
        loads[pins.get("A") or pins.get("CLK")].append((name, "A"))
    else:
        for pin in ("CLK", "GATE", "clk0", "clk1"):
            if pin in pins:
                loads[pins[pin]].append((name, pin))
if len(outputs) != len(clock_cells):
    sys.exit(f"{len(clock_cells) - len(outputs)} clock cells of instances.tsv not in {arguments.netlist}")

sys.setrecursionlimit(100000)
sinks_of = {}


def sinks(name):
    if name not in sinks_of:
        found = set()
        for load, pin in loads.get(outputs[name], []):
            if load in clock_cells:
                found |= sinks(load)
            elif pin in ("clk0", "clk1"):
                found.add((load, pin))
            else:
                found.add(("register", pin))
        sinks_of[name] = found
    return sinks_of[name]


# MEASURED PORT DUTY
duty = {}
for line in open(arguments.counts):
    fields = line.split()
    if len(fields) != 8 or fields[:2] != ["MACRO", "CLOCK"]:
        sys.exit(f"{arguments.counts}: unparsed line {line.strip()}")
    duty[(fields[2], fields[3])] = int(fields[5]) / int(fields[4])
if len(duty) != 18:
    sys.exit(f"{arguments.counts}: {len(duty)} ports, expected 18")

# MACRO PORTS
print("Macro ports\n")
branch_power = collections.Counter()
gated_branch_power = 0.0
for row in instances:
    if row["instance"] not in clock_cells:
        continue
    found = sinks(row["instance"])
    if found and all(load != "register" for load, _ in found):
        for port in found:
            branch_power[port] += row["total_w"] / len(found)
        if not any(load in UNGATED for load, _ in found):
            gated_branch_power += row["total_w"] * (1 - max(duty[port] for port in found))
rows = []
port_power = {}
for row in sorted(macros, key=lambda row: row["instance"]):
    for port in ("clk0", "clk1"):
        key = (row["instance"], port)
        port_power[key] = row["internal_w"] / 2
        rows.append([row["instance"], port, milliwatts(port_power[key]), f"{100 * duty[key]:.2f}",
                     milliwatts(port_power[key] * duty[key]), milliwatts(branch_power[key])])
table(["instance", "port", "clock pin mW", "duty %", "at duty mW", "branch mW"], rows)
full_port = sum(port_power.values()) / len(port_power)

# CLOCK TREE
print("Clock tree\n")
kinds = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
for row in instances:
    if row["instance"] not in clock_cells:
        continue
    name = row["instance"]
    if "sdlclkp" in row["cell"]:
        kind = "clock gates"
    elif name.startswith("clock_pad_"):
        kind = "tree stage leaf pads (clock_pad)"
    elif name.startswith("clock_touch_"):
        kind = "route stage leaf pads (clock_touch)"
    elif name.startswith("branch_clkbuf_"):
        kind = "SRAM branch buffers (branch_clkbuf)"
    elif name.startswith("clock_leaf_"):
        kind = "trunk register leaf buffers (clock_leaf)"
    else:
        kind = "tree builder buffers"
    kinds[kind][0] += 1
    kinds[kind][1] += row["total_w"]
    kinds[kind][2][cell_kind(row["cell"])] += 1
clock_total = sum(value[1] for value in kinds.values())
rows = [[kind, count, milliwatts(power), ", ".join(f"{number} {cell}" for cell, number in cells.most_common())]
        for kind, (count, power, cells) in sorted(kinds.items(), key=lambda item: -item[1][1])]
rows.append(["total", sum(value[0] for value in kinds.values()), milliwatts(clock_total), ""])
table(["kind", "cells", "mW", "cells by kind"], rows)
register_clock = sum(row["clock_pin_w"] for row in registers)
register_total = sum(row["total_w"] for row in registers)
print(f"Register clock pins (estimate): {milliwatts(register_clock)} mW of the registers' "
      f"{milliwatts(register_total)} mW, {len(registers)} registers\n")
rates = collections.defaultdict(lambda: [0, 0.0, 0.0])
full_rate = 2e3 / figures["period_clk_core_ns"] * 1e6
for row in registers:
    if row["clock_rate"] > 0.99 * full_rate:
        band = "clk_core, every cycle"
    elif row["clock_rate"] > 0.99 * full_rate * figures["period_clk_core_ns"] / figures["period_clk_ring_ns"]:
        band = "clk_ring, every cycle"
    else:
        band = "gated clocks"
    rates[band][0] += 1
    rates[band][1] += row["clock_pin_w"]
    rates[band][2] += row["total_w"]
table(["register clock", "registers", "clock pins mW", "total mW"],
      [[band, count, milliwatts(pins), milliwatts(total)] for band, (count, pins, total) in sorted(rates.items())])

# REGISTERS AND LOGIC
print("Registers and logic by unit\n")
units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0])
for row in instances:
    if row["cell"] == MACRO or row["instance"] in clock_cells or PHYSICAL.search(row["cell"]):
        continue
    unit = row["instance"].split("/")[0] if "/" in row["instance"] else "top level"
    if row["cell"] in register_cells:
        units[unit][0] += 1
        units[unit][1] += row["total_w"]
        units[unit][2] += row["clock_pin_w"]
    else:
        units[unit][3] += 1
        units[unit][4] += row["total_w"]
rows = [[unit, value[0], milliwatts(value[1]), milliwatts(value[2]), value[3], milliwatts(value[4])]
        for unit, value in sorted(units.items(), key=lambda item: -(item[1][1] + item[1][4]))]
table(["unit", "registers", "mW", "clock pins mW", "logic cells", "mW"], rows)

print("Registers and logic by cell kind\n")
cells = collections.defaultdict(lambda: [0, 0.0])
for row in instances:
    if row["cell"] == MACRO or row["instance"] in clock_cells or PHYSICAL.search(row["cell"]):
        continue
    cells[cell_kind(row["cell"])][0] += 1
    cells[cell_kind(row["cell"])][1] += row["total_w"]
rows = [[kind, count, milliwatts(power)] for kind, (count, power) in sorted(cells.items(), key=lambda item: -item[1][1])]
table(["cell", "cells", "mW"], rows[:12])

# BUDGET
# Gating leaves each gated port its duty, stops the branch cells behind the
# gate in the same share, and adds one gate a port clocked like those of 1.0.
macro_rest = sum(row["switching_w"] + row["leakage_w"] for row in macros)
macro_pins = sum(row["internal_w"] for row in macros)
gated_pins = sum(power * (1 if key[0] in UNGATED else duty[key]) for key, power in port_power.items())
gates = [row["total_w"] for row in instances if "sdlclkp" in row["cell"]]
gated_ports = sum(1 for key in port_power if key[0] not in UNGATED)
new_gates = gated_ports * sum(gates) / len(gates)
logic = figures["sequential_power_mw"] * 1e-3 + figures["combinational_power_mw"] * 1e-3
gated_clock = clock_total - gated_branch_power + new_gates
released = [added, macro_pins + macro_rest, clock_total, logic]
gated = [added, gated_pins + macro_rest, gated_clock, logic]
delay_share = sum(power * (1 - duty[key]) for key, power in port_power.items() if key[0] in UNGATED)
print("Budget at tt on the workload\n")
names = ["macro estimate, 9 x 6 mW", "macro clock pins, pin switching and leakage", "clock tree and gates",
         "registers and logic"]
rows = [[name, milliwatts(before), milliwatts(after)] for name, before, after in zip(names, released, gated)]
rows.append(["total", milliwatts(sum(released)), milliwatts(sum(gated))])
table(["part", "release 1.0 mW", "macro gates alone mW"], rows)
print(f"full-activity port: {milliwatts(full_port)} mW; gated branch cells stopped: {milliwatts(gated_branch_power)} mW; "
      f"{gated_ports} new gates: {milliwatts(new_gates)} mW; delay_bank ports idle share: {milliwatts(delay_share)} mW")
if abs(sum(released) - figures["power_mw"] * 1e-3) > 1e-5:
    sys.exit("the parts do not add up to the sign-off total")
