#!/usr/bin/env python3
"""Writes the except list of the ECO's [frozen] table from the cells that the
ECO removed (build/rev2/eco/removed.txt) and the fill that gave way to new
cells (build/rev2/eco/fill_removed.txt), each with its reason."""

import re
import sys

config_path, removed_path, fill_path = sys.argv[1:4]

entries = []
for path in (removed_path, fill_path):
    for line in open(path):
        name, reason = line.rstrip("\n").split("\t")
        entries.append((name, reason))
if not entries:
    raise SystemExit("frozen_except: no removed cells listed")

lines = ["except = ["]
for name, reason in entries:
    quoted = name.replace("\\", "\\\\")
    lines.append(f'  "{quoted}",  # {reason}')
lines.append("]")

config = open(config_path).read()
pattern = re.compile(r"^except = \[.*?^\]|^except = \[\]", re.S | re.M)
if not pattern.search(config):
    raise SystemExit(f"frozen_except: no except list in {config_path}")
config = pattern.sub(lambda match: "\n".join(lines), config, count=1)
open(config_path, "w").write(config)
print(f"frozen_except: {len(entries)} cells listed in {config_path}")
