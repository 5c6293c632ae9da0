#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

# Findings of the reference under which an x of the RTL may take any value.
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


# Outputs of the netlist's top become plain wires
def drop_outputs(text, names):
    header = re.search(r"module\s+\S+\s*\(([^;]*)\)\s*;", text)
    if not header:
        sys.exit("eqcheck_job: cannot find the netlist's module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in names:
        if name not in ports:
            sys.exit(f"eqcheck_job: {name} is not in the netlist's port list")
        ports.remove(name)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    for name in names:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.MULTILINE)
        text, count = declaration.subn(rf"\1wire\2{name};", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: the netlist has no output {name}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write an eqcheck job of a netlist against the RTL's reference.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--hints", type=Path, help="stages folder of the synthesis run")
    parser.add_argument("--lib", action="append", default=[], type=Path)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="input held at 0, such as scan_en")
    parser.add_argument("--drop-output", action="append", default=[], help="output that the reference lacks")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=Path, required=True, help="job folder, emptied first")
    args = parser.parse_args()

    boxes = Path(f"{args.reference}.boxes")
    findings = Path(f"{args.reference.with_suffix('')}.found")
    for path in (args.reference, boxes, args.netlist, findings):
        if not path.is_file():
            sys.exit(f"eqcheck_job: missing {path}")

    # eqcheck refuses inputs in its own folder and paths through links
    if args.out.exists():
        shutil.rmtree(args.out)
    inputs = args.out / "in"
    inputs.mkdir(parents=True)
    shutil.copy(args.reference, inputs / "reference.v")
    shutil.copy(boxes, inputs / "reference.v.boxes")
    netlist = args.netlist.read_text()
    if args.drop_output:
        netlist = drop_outputs(netlist, args.drop_output)
    (inputs / "netlist.v").write_text(netlist)
    hints = []
    if args.hints:
        shutil.copytree(args.hints, inputs / "hints", symlinks=False)
        hints = ["in/hints"]

    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & LOOSE_FINDINGS else "free"

    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(path.resolve() for path in args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if len(args.clock) > 1:
        # The guard against pulses needs one clock; crossings are judged by sign-off
        lines.append("control_rule: off")
    if args.hold:
        lines.append("constants: {" + ", ".join(f"{name}: 0" for name in args.hold) + "}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (args.out / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"eqcheck_job: {args.out / 'job.yaml'} (golden_x {golden_x})")


if __name__ == "__main__":
    main()
