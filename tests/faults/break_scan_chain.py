# Deliberate test fault: ties the scan input of the first scan flop in a netlist low, which breaks its chain.
import re
import sys

path = sys.argv[1]
with open(path) as netlist:
    text = netlist.read()
broken, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text, count=1)
if count != 1:
    sys.exit(f"{path}: no scan input found")
with open(path, "w") as netlist:
    netlist.write(broken)
print(f"{path}: first scan input tied low")
