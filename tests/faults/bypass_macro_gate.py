# Deliberate test fault: moves one macro clock pin of a flat netlist from its clock gate to the gate's ungated clock.
import re
import sys

BUFFER = re.compile(r"sky130_fd_sc_hd__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

if len(sys.argv) not in (2, 3, 4):
    sys.exit("usage: bypass_macro_gate.py NETLIST [INSTANCE [clk0|clk1]]")
path = sys.argv[1]
wanted = sys.argv[2] if len(sys.argv) > 2 else "u_engine/coef_bank0/macro"
port = sys.argv[3] if len(sys.argv) > 3 else "clk1"
with open(path) as netlist:
    text = netlist.read()

# DRIVERS OF CLOCK NETS
drivers = {}
macro = None
for match in INSTANCE.finditer(text):
    cell, name = match.group(1), match.group(2).lstrip("\\")
    pins = dict(PIN.findall(match.group(3)))
    if BUFFER.match(cell) and "X" in pins:
        drivers[pins["X"]] = ("buffer", pins.get("A"))
    elif GATE.match(cell) and "GCLK" in pins:
        drivers[pins["GCLK"]] = ("gate", pins.get("CLK"))
    elif cell == "sky130_sram_1kbyte_1rw1r_32x256_8" and name == wanted:
        macro = match
if macro is None:
    sys.exit(f"{path}: no macro {wanted} in a flat netlist")

# GATE BEHIND THE PIN
pin = re.search(r"\." + port + r"\(\s*([^()]*?)\s*\)", macro.group(3))
if pin is None:
    sys.exit(f"{path}: {wanted} has no {port} connection")
net = pin.group(1)
while drivers.get(net, ("", ""))[0] == "buffer":
    net = drivers[net][1]
if drivers.get(net, ("", ""))[0] != "gate":
    sys.exit(f"{path}: no clock gate drives {wanted} {port}")
ungated = drivers[net][1]

start = macro.start(3) + pin.start()
end = macro.start(3) + pin.end()
text = text[:start] + f".{port}({ungated} )" + text[end:]
with open(path, "w") as netlist:
    netlist.write(text)
print(f"{path}: {wanted} {port} moved from {pin.group(1)} to the ungated clock {ungated}")
