#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CELL_PATTERN = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
NAME_PATTERN = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<flavor>R|L|SL|SRAM)$")
COMPLEX_GATE = re.compile(r"^(AOI|OAI)(?P<groups>\d+)x")

# Cells barred for the flow's own reasons, apart from the yield rule.
FLOW_BANS = (
    ("DFFHQx4", "its Q output has no scan twin, so the scan swap to SDFH could not replace it"),
    ("DFFLQx4", "falling-edge flop, while every register of the design takes the rising edge"),
    ("DFFLQN*", "falling-edge flop, while every register of the design takes the rising edge"),
    ("DFFASRHQNx1", "asynchronous set and reset, which no scan flop of the kit has"),
    ("SDFL*", "falling-edge scan flop, while every register of the design takes the rising edge"),
    ("DHL*", "the design has no latches, and chains stay in one clock domain and need no lockup latch"),
    ("DLL*", "the design has no latches, and chains stay in one clock domain and need no lockup latch"),
)


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def liberty_files(lib_dir, corner="SS"):
    files = []
    for flavor in FLAVORS.values():
        for group in GROUPS:
            matches = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_*.lib*"))
            if len(matches) != 1:
                sys.exit(f"cell_list: expected one {group} {flavor} {corner} Liberty in {lib_dir}, found {len(matches)}")
            files.append(matches[0])
    return files


def read_cells(path):
    names = []
    with open_text(path) as stream:
        for line in stream:
            match = CELL_PATTERN.match(line)
            if match:
                names.append(match.group(1))
    if not names:
        sys.exit(f"cell_list: no cell found in {path}")
    return names


def base_name(cell):
    match = NAME_PATTERN.match(cell)
    if not match:
        raise ValueError(f"not an ASAP7 standard cell name: {cell}")
    return match.group("base"), match.group("flavor")


def yield_reason(cell):
    base, _ = base_name(cell)
    if "xp33" in base:
        return "0.33 drive"
    match = COMPLEX_GATE.match(base)
    if match and "3" in match.group("groups"):
        return "three-input series group"
    return None


def flow_reason(cell):
    base, _ = base_name(cell)
    for pattern, reason in FLOW_BANS:
        if re.fullmatch(pattern.replace("*", ".*"), base):
            return reason
    return None


def default_lib_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("cell_list: FLOW_HOME is not set")
    return Path(flow_home) / "platforms/asap7/lib/NLDM"


def all_cells(lib_dir):
    cells = {}
    for path in liberty_files(lib_dir):
        for cell in read_cells(path):
            cells[cell] = path.name
    return cells


def main():
    parser = argparse.ArgumentParser(description="Build the don't-use list from the ASAP7 Liberty.")
    parser.add_argument("--lib-dir", type=Path, default=None)
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    args = parser.parse_args()

    lib_dir = args.lib_dir or default_lib_dir()
    cells = all_cells(lib_dir)

    yield_bans = {cell: yield_reason(cell) for cell in cells if yield_reason(cell)}
    flow_bans = {cell: flow_reason(cell) for cell in cells if flow_reason(cell) and cell not in yield_bans}

    # The rule must hold in all three flavors alike
    for flavor in FLAVORS:
        bases = {base_name(cell)[0] for cell in yield_bans if base_name(cell)[1] == flavor}
        if flavor == "R":
            reference = bases
        elif bases != reference:
            sys.exit(f"cell_list: banned cells of flavor {flavor} differ from RVT: {sorted(bases ^ reference)}")

    banned = sorted(set(yield_bans) | set(flow_bans))
    args.out.mkdir(parents=True, exist_ok=True)

    (args.out / "dont_use.txt").write_text("".join(f"{cell}\n" for cell in banned))

    with open(args.out / "dont_use.tcl", "w") as stream:
        stream.write("# written by scripts/cell_list.py\n")
        stream.write("set dont_use_cells {\n")
        for cell in banned:
            stream.write(f"  {cell}\n")
        stream.write("}\n")

    with open(args.out / "dont_use_reasons.tsv", "w") as stream:
        stream.write("cell\trule\treason\n")
        for cell in banned:
            if cell in yield_bans:
                stream.write(f"{cell}\tyield\t{yield_bans[cell]}\n")
            else:
                stream.write(f"{cell}\tflow\t{flow_bans[cell]}\n")

    print(f"cell_list: {len(cells)} cells read, {len(yield_bans)} barred by the yield rule, "
          f"{len(flow_bans)} by the flow, {len(banned)} in {args.out / 'dont_use.txt'}")


if __name__ == "__main__":
    main()
