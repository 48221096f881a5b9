# ==============================================================================
# synth_units.py : cells by unit from a hierarchical synthesis
# ==============================================================================

# Usage: $PYTHON_EXE scripts/synth_units.py synth_stat.txt
# Reads the stat report of a run with SYNTH_HIERARCHICAL=1 and
# SYNTH_MINIMUM_KEEP_SIZE=0. Each kept module is named after its instance,
# and its cells are counted into the outermost instance above it.

import re
import sys
from collections import defaultdict

text = open(sys.argv[1]).read().split("=== design hierarchy ===")[0]

# ------------------------------------------------------------------------------
# Cells of each module, by kind
# ------------------------------------------------------------------------------

kinds = [("flops", r"^(DFF|SDF|DHL|DLL)"), ("clock gates", r"^ICG"),
         ("buffers", r"^BUF"), ("inverters", r"^INV"), ("logic", r"_ASAP7_")]

modules = {}
for match in re.finditer(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.M | re.S):
    counts = defaultdict(int)
    area = float(re.search(r"Chip area for .*: ([\d.]+)", match[2])[1])
    for line in re.finditer(r"^ +(\d+) +([\d.E+-]+) +(\S+)$", match[2], re.M):
        count, cell = int(line[1]), line[3]
        if line[2] == "-" or cell == "cells":
            continue
        kind = next((name for name, pattern in kinds if re.search(pattern, cell)), "macros")
        counts[kind] += count
    modules[match[1]] = (counts, area)

# ------------------------------------------------------------------------------
# Sum into units
# ------------------------------------------------------------------------------

paths = {name.split("$", 1)[1].split(".", 1)[1]: name for name in modules if "$" in name}
units = defaultdict(lambda: [defaultdict(int), 0.0])
for path, name in paths.items():
    parts = path.split(".")
    unit = next(".".join(parts[:size]) for size in range(1, len(parts) + 1) if ".".join(parts[:size]) in paths)
    counts, area = modules[name]
    for kind, count in counts.items():
        units[unit][0][kind] += count
    units[unit][1] += area
top = [name for name in modules if "$" not in name][0]
units["(top level)"] = [modules[top][0], modules[top][1]]

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

columns = [name for name, _ in kinds] + ["macros"]
print(f"{'unit':24} {'cells':>7} " + " ".join(f"{name:>11}" for name in columns) + f" {'area um2':>10}")
total = defaultdict(int)
for unit, (counts, area) in sorted(units.items(), key=lambda item: -sum(item[1][0].values())):
    for kind in columns:
        total[kind] += counts[kind]
    print(f"{unit:24} {sum(counts.values()):7d} " + " ".join(f"{counts[kind]:11d}" for kind in columns) + f" {area:10.1f}")
print(f"{'total':24} {sum(total.values()):7d} " + " ".join(f"{total[kind]:11d}" for kind in columns))
