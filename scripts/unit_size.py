#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TAP_|PHY_EDGE)")

# Cells that the layout flow adds, by the names it gives them
LAYOUT_CELLS = (
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|cts)")),
    ("timing and slew repair", re.compile(r"^(rebuffer|load_slew|split|max_cap|max_length|wire)\d*")),
    ("logic remapped by repair", re.compile(r"^remap\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan enable tree and scan port buffers", re.compile(r"^scan_.*buffer$")),
    ("repeaters of the slice and crossing nets", re.compile(r"^(crossing|slice)_\S*_buffer$")),
)


def read_cells(path):
    text = Path(path).read_text()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        sys.exit(f"unit_size: {path} must hold exactly one module, a flat netlist")
    cells = []
    for cell_type, name in INSTANCE.findall(text):
        if cell_type in KEYWORDS:
            continue
        cells.append((cell_type, name.lstrip("\\")))
    if not cells:
        sys.exit(f"unit_size: no instance found in {path}")
    return cells


def unit_of(name, split):
    parts = name.split(".")
    if len(parts) == 1:
        for group, pattern in LAYOUT_CELLS:
            if pattern.match(name):
                return group
        return "(the level's own logic)"
    if parts[0] in split and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def count(path, split, macros):
    cells = Counter()
    flops = Counter()
    physical = 0
    for cell_type, name in read_cells(path):
        if PHYSICAL.match(name) or PHYSICAL.match(cell_type):
            physical += 1
            continue
        unit = unit_of(name, split)
        if any(re.fullmatch(pattern, cell_type) for pattern in macros):
            unit = "(macros and hardened blocks)"
        cells[unit] += 1
        if FLOP.match(cell_type):
            flops[unit] += 1
    return cells, flops, physical


def main():
    parser = argparse.ArgumentParser(description="Cells and flops of each unit, synthesized and routed.")
    parser.add_argument("--synth", required=True, type=Path)
    parser.add_argument("--routed", required=True, type=Path)
    parser.add_argument("--split", action="append", default=[],
                        help="instance whose own sub-instances are counted as units")
    parser.add_argument("--macro", action="append", default=[], help="cell type pattern (regular expression)")
    args = parser.parse_args()

    synth_cells, synth_flops, _ = count(args.synth, set(args.split), args.macro)
    routed_cells, routed_flops, physical = count(args.routed, set(args.split), args.macro)

    layout_groups = [group for group, _ in LAYOUT_CELLS]
    units = sorted(set(synth_cells) | set(routed_cells), key=lambda unit: (unit in layout_groups, unit.startswith("("), unit))
    rows = [("unit", "synthesized cells", "flops", "routed cells", "flops", "difference")]
    for unit in units:
        rows.append((unit, synth_cells[unit], synth_flops[unit], routed_cells[unit], routed_flops[unit],
                     f"{routed_cells[unit] - synth_cells[unit]:+d}"))
    rows.append(("total", sum(synth_cells.values()), sum(synth_flops.values()),
                 sum(routed_cells.values()), sum(routed_flops.values()),
                 f"{sum(routed_cells.values()) - sum(synth_cells.values()):+d}"))

    widths = [max(len(f"{row[column]:,}" if isinstance(row[column], int) else row[column]) for row in rows)
              for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        text = [f"{value:,}" if isinstance(value, int) else value for value in row]
        print("  ".join(value.ljust(width) for value, width in zip(text, widths)).rstrip())
        if index == 0 or index == len(rows) - 2:
            print(rule)
    print(rule)
    print(f"physical cells of the routed netlist (taps and row ends), not counted: {physical:,}")


if __name__ == "__main__":
    main()
