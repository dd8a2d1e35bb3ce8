#!/usr/bin/env python3
"""Cell count per unit from the flow's synthesis statistics."""

import re
import sys
from collections import defaultdict

EXCLUDED = re.compile(r"^(sg13g2_buf_|sg13g2_tie|sg13g2_IOPad|RM_IHPSG13)")


def unit_of(path):
    """Return the unit that owns a module instance path."""
    parts = path.split(".")
    if len(parts) < 3 or parts[1] != "u_core":
        return "chip top"
    unit = parts[2]
    match = re.match(r"gen_lane\[(\d+)\]", unit)
    if match:
        return "window_lane " + match.group(1)
    return unit.removeprefix("u_")


def main():
    if len(sys.argv) != 3:
        print("usage: count_cells.py SYNTH_STAT OUTPUT_CSV")
        return 2
    counts = defaultdict(int)
    excluded = 0
    module = None
    with open(sys.argv[1]) as stat:
        for line in stat:
            header = re.match(r"^=== (\S+)\$(\S+) ===", line)
            if header:
                module = header.group(2)
                continue
            if line.startswith("=== design hierarchy"):
                break
            if line.startswith("=== "):
                module = line.split()[1]
                continue
            cell = re.match(r"^\s+(\d+)\s+\S+\s+(sg13g2_\S+|RM_\S+)\s*$", line)
            if module and cell:
                if EXCLUDED.match(cell.group(2)):
                    excluded += int(cell.group(1))
                else:
                    counts[unit_of(module)] += int(cell.group(1))
    if not counts:
        print("count_cells: no cells found in " + sys.argv[1])
        return 1
    total = sum(counts.values())
    with open(sys.argv[2], "w") as output:
        output.write("unit,logic_cells\n")
        for unit in sorted(counts):
            output.write(f"{unit},{counts[unit]}\n")
        output.write(f"total,{total}\n")
    for unit in sorted(counts):
        print(f"count_cells: {unit:24s} {counts[unit]:7d}")
    print(f"count_cells: total {total} logic cells, {excluded} buffers, ties, pads and macros left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
