#!/usr/bin/env python3
# Cell count by unit (reStructuredText table of the specification), from the flow's hierarchical synth_stat.txt
import re
import sys
from collections import defaultdict

MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
FLOP = re.compile(r"sg13g2_s?df")
BUFFER = re.compile(r"sg13g2_buf_")

# Table rows in the order of the module table, with the small wrappers in one row
ROWS = [
    ["cbt"],
    ["cbt_echo_writer"],
    ["cbt_bank"],
    ["cbt_sram_512x64"],
    ["cbt_search_seq"],
    ["cbt_read_mux"],
    ["cbt_lane"],
    ["cbt_peak"],
    ["cbt_phase"],
    ["cbt_resolver"],
    ["cbt_regs"],
    ["cbt_reg_port"],
    ["cbt_sync", "cbt_reset_sync", "cbt_clock_gate"],
]


# Local cell counts of every module instance: the yosys stat blocks before the design hierarchy
def read_modules(path):
    modules = []
    current = None
    for line in open(path):
        if line.startswith("=== design hierarchy ==="):
            break
        header = re.match(r"=== (\S+) ===", line)
        if header:
            module = header.group(1).split("$")[0]
            current = {"module": module, "cells": 0, "flops": 0, "buffers": 0, "macros": 0}
            modules.append(current)
            continue
        entry = re.match(r"\s+(\d+)\s+\S+\s+(\S+)$", line)
        if current is None or not entry:
            continue
        count, cell = int(entry.group(1)), entry.group(2)
        if cell == MACRO:
            current["macros"] += count
        elif cell.startswith("sg13g2_"):
            current["cells"] += count
            if FLOP.match(cell):
                current["flops"] += count
            if BUFFER.match(cell):
                current["buffers"] += count
    return modules


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: synth_unit_table.py synth_stat.txt")
    modules = read_modules(sys.argv[1])
    totals = defaultdict(lambda: defaultdict(int))
    for module in modules:
        for key in ("cells", "flops", "buffers", "macros"):
            totals[module["module"]][key] += module[key]
        totals[module["module"]]["instances"] += 1

    listed = {name for names in ROWS for name in names}
    missing = set(totals) - listed
    if missing:
        sys.exit(f"synth_unit_table: modules without a row: {', '.join(sorted(missing))}")

    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 40 12 16 16 16")
    print()
    print("   * - Unit")
    print("     - Instances")
    print("     - Cells")
    print("     - Flip-flops")
    print("     - Buffers")
    grand = defaultdict(int)
    for names in ROWS:
        row = defaultdict(int)
        for name in names:
            for key, value in totals[name].items():
                row[key] += value
                grand[key] += value
        instances = str(row["instances"]) if len(names) == 1 else "as needed"
        print("   * - " + ", ".join(f"``{name}``" for name in names))
        print(f"     - {instances}")
        print(f"     - {row['cells']:,}")
        print(f"     - {row['flops']:,}")
        print(f"     - {row['buffers']:,}")
    print("   * - Total")
    print("     -")
    print(f"     - {grand['cells']:,}")
    print(f"     - {grand['flops']:,}")
    print(f"     - {grand['buffers']:,}")
    print(f"standard cells {grand['cells']}, macros {grand['macros']}", file=sys.stderr)


if __name__ == "__main__":
    main()
