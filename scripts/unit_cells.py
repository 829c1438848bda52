#!/usr/bin/env python3

import re
import sys

# unit, planned cells at 32 slots, instance paths that belong to it
UNITS = [
    ("lanes (compander, history, sorter)", 10400, [r"^g_lane"]),
    ("matched filter", 12000, [r"^u_filter"]),
    ("peak detector", 4000, [r"^u_peak"]),
    ("candidate queue, report formatter", 2000, [r"^u_cand_queue", r"^u_report"]),
    ("track linker", 11500, [r"^u_linker"]),
    ("registers, resets", 2000, [r"^u_regs", r"^u_px_reset", r"^u_cfg_reset"]),
]
PLANNED_SLOT_CELLS = 220

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
FLOP = re.compile(r"__(s?dfx|s?dfr|s?dfs|s?dfb|s?edf|sdf)")


def unit_of(name):
    path = name.lstrip("\\").split(".")
    if len(path) == 1:
        return "top level (input register, framing, records)"
    for label, _, patterns in UNITS:
        if any(re.search(pattern, path[0]) for pattern in patterns):
            return label
    return "other: " + re.sub(r"\[\d+\]", "[*]", path[0])


def count(netlist):
    cells = {}
    flops = {}
    macros = 0
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            if master.startswith("sky130_sram_"):
                macros += 1
                continue
            if not master.startswith("sky130_fd_sc_hd__"):
                continue
            unit = unit_of(name)
            cells[unit] = cells.get(unit, 0) + 1
            if FLOP.search(master):
                flops[unit] = flops.get(unit, 0) + 1
    return cells, flops, macros


def main():
    runs = []
    for word in sys.argv[1:]:
        tracks, folder = word.split("=", 1)
        runs.append((int(tracks), count(f"{folder}/tdp_top.v")))
    runs.sort()

    units = [label for label, _, _ in UNITS] + ["top level (input register, framing, records)"]
    for _, (cells, _, _) in runs:
        units += sorted(unit for unit in cells if unit not in units)
    planned = {label: plan for label, plan, _ in UNITS}

    header = ["unit", "plan (32)"] + [f"TRACKS {tracks}" for tracks, _ in runs] + ["flip-flops (32)"]
    rows = []
    reference = dict(runs).get(32, runs[len(runs) // 2][1])
    for unit in units:
        row = [unit, str(planned.get(unit, "")) or "-"]
        row += [str(result[0].get(unit, 0)) for _, result in runs]
        row.append(str(reference[1].get(unit, 0)))
        rows.append(row)
    total = ["total", str(sum(planned.values()))]
    total += [str(sum(result[0].values())) for _, result in runs]
    total.append(str(sum(reference[1].values())))
    rows.append(total)

    print("Cells by unit")
    print("=============")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print("   * - " + row[0])
        for item in row[1:]:
            print("     - " + item)
    print()

    if len(runs) >= 2:
        (low, low_result), (high, high_result) = runs[0], runs[-1]
        low_total = sum(low_result[0].values())
        high_total = sum(high_result[0].values())
        slope = (high_total - low_total) / (high - low)
        print(f"Each track slot costs {slope:.0f} cells (planned {PLANNED_SLOT_CELLS}), from TRACKS {low} to {high}.")
        target = 38000
        best = min(range(16, 65), key=lambda tracks: abs(low_total + slope * (tracks - low) - target))
        estimate = low_total + slope * (best - low)
        print(f"The total comes nearest to {target} cells at TRACKS {best} (about {estimate:.0f} cells).")
        print(f"Each run also holds {runs[0][1][2]} macros.")


if __name__ == "__main__":
    main()
