#!/usr/bin/env python3
"""Writes the except list of the ECO's [frozen] table from the cells that the
ECO removed (build/rev2/eco/removed.txt), each with its reason. Fill that
gave way to new cells is not listed: signoff's placement item does not count
fill, and lists each except name that matches no change."""

import re
import sys

config_path, removed_path = sys.argv[1:3]

entries = []
for line in open(removed_path):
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
