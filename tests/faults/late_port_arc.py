# Deliberate test fault: adds 0.5 ns to every value of one output pin's cell_rise table in a timing model, edited in place.
import re
import sys

path, pin = sys.argv[1], sys.argv[2]
with open(path) as model:
    lines = model.read().split("\n")

inside_pin = False
inside_table = False
changed = None
for number, line in enumerate(lines):
    if re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*\{{', line):
        inside_pin = True
    elif inside_pin and re.match(r"\s*pin\(", line):
        break
    elif inside_pin and re.match(r"\s*cell_rise\(", line):
        inside_table = True
    elif inside_table and re.match(r"\s*values\(", line):
        lines[number] = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group(0)) + 0.5:.5f}", line)
        changed = number + 1
        break
if changed is None:
    sys.exit(f"{path}: no cell_rise table on pin {pin}")

with open(path, "w") as model:
    model.write("\n".join(lines))
print(f"{path}:{changed}: cell_rise of {pin} is 0.5 ns later")
