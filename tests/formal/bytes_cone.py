"""Forward cone of the packer's bytes-in-last-line field in the gate-level skb_top.

Every cell after techmap is one bit wide, so each output bit is taken to depend on every input
bit of its cell. A macro's read bit i depends on its write bit i and on its address and controls.
"""
import json
import sys
from collections import defaultdict

design = json.load(open("bytes_cone.json"))["modules"]["skb_top"]
ports = design["ports"]
names = design["netnames"]
cells = design["cells"]

macro_types = {"fakeram7_256x32", "fakeram_256x64", "fakeram_32x46"}
loads = defaultdict(list)            # bit -> [(cell, port, index)]
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "input":
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    loads[bit].append((name, port, index))


def outputs_of(name, port, index):
    cell = cells[name]
    outs = [p for p, d in cell["port_directions"].items() if d == "output"]
    if cell["type"] in macro_types:
        read = cell["connections"]["rd_out"]
        return [read[index]] if port == "wd_in" else list(read)
    return [b for p in outs for b in cell["connections"][p]]


suffix = sys.argv[1] if len(sys.argv) > 1 else "u_packer.push_bytes"
start = []
for net, info in names.items():
    if net.endswith(suffix):
        start += [b for b in info["bits"] if isinstance(b, int)]
print(f"{len(start)} start bits from {suffix}")

seen = set(start)
queue = list(start)
macro_writes = set()
while queue:
    bit = queue.pop()
    for name, port, index in loads[bit]:
        if cells[name]["type"] in macro_types:
            macro_writes.add((name, port, index))
        for out in outputs_of(name, port, index):
            if isinstance(out, int) and out not in seen:
                seen.add(out)
                queue.append(out)

reached_ports = sorted({p for p, info in ports.items() if info["direction"] == "output"
                        and any(b in seen for b in info["bits"])})
by_macro = defaultdict(set)
for name, port, index in macro_writes:
    by_macro[(name, port)].add(index)
for (name, port), indices in sorted(by_macro.items())[:8]:
    print(f"macro input reached: {name}.{port} bits {sorted(indices)}")
if len(by_macro) > 8:
    print(f"... {len(by_macro)} macro pins in all")
print("output ports reached:", reached_ports if reached_ports else "none")
for net, info in sorted(names.items()):
    if "wclose_bytes" in net and not net.startswith("$"):
        hit = sum(b in seen for b in info["bits"] if isinstance(b, int))
        print(f"  {net}: {hit} of {len(info['bits'])} bits in the cone")
sys.exit(1 if reached_ports else 0)
