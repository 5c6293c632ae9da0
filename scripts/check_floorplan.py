#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# TARGETS
# Outline sizes of the slice and the top for each variant
SIZES = {
    "": ((106.0, 221.0), (536.0, 251.0)),
    "x16": ((109.0, 221.0), (548.0, 251.0)),
}
SIZE_TOLERANCE = 0.05
SLICE_UTILIZATION = 52.0
SLICE_MACRO = "fakeram_256x64"
CHANNEL_MAX = 12.0
ASPECT = (1.8, 2.4)
CHAIN_MAX = 600
TOP_STRAP_PITCH = 5.0
EDGE_SPREAD = 0.8
FILL_PREFIXES = ("FILLER", "DECAP")
LAYERS = {"skb_slice": ("M5", "M5"), "skb_top": ("M7", "M9")}

SLICE_SIDES = [
    (r"(enc|dec|sum)_", "bottom"),
    (r"(sp|rx|wseg|wclose|rseg|rfree)_|clk$|rst_n$|scan_", "top"),
]
TOP_SIDES = [
    (r"(enc|dec|sum)_", "bottom"),
    (r"(dma|reg)_|clk$|rst_n$|reg_clk$|reg_rst_n$|scan_", "top"),
    (r"wb_in_", "left"),
    (r"wb_out_", "right"),
]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise ValueError(f"not a metal layer: {layer}")
    return int(match.group(1))


# SETTINGS

def read_settings(flow, design, platform, slice_dir, variant):
    script = (
        f"source {flow / design / 'settings.tcl'}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {$name in {env argv argv0 argc tcl_interactive tcl_version tcl_patchLevel"
        " tcl_library tcl_pkgPath auto_path errorInfo errorCode tcl_platform}} continue\n"
        "  if {[array exists ::$name]} continue\n"
        "  puts \"$name\\t[set ::$name]\"\n"
        "}\n"
    )
    environment = {"PLATFORM_DIR": str(platform), "SLICE_LAYOUT": str(slice_dir), "VARIANT": variant,
                   "PATH": "/usr/bin:/bin:/usr/local/bin"}
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read the {design} settings: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def numbers(text):
    return [float(word) for word in text.split()]


# VIEWS

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(self.one(r"UNITS DISTANCE MICRONS (\d+)", text))
        die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = [value / self.units for value in die]
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
            else:
                match = re.match(r"- (\S+) (\S+)", statement)
                self.components[match.group(1)] = (match.group(2), None, None, None)
        self.pins = {}
        self.supply_layers = set()
        for statement in self.section(text, "PINS"):
            name = re.match(r"- (\S+)", statement).group(1)
            layers = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", statement)
            if "USE POWER" in statement or "USE GROUND" in statement:
                self.supply_layers.update(layer for layer, *_ in layers)
                continue
            if not layers or not place:
                self.pins[name] = None
                continue
            x, y = (int(value) / self.units for value in place.groups())
            self.pins[name] = (layers[0][0], x, y)
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            match = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            if statement.startswith("- PLACEMENT") and match:
                box = [int(value) / self.units for value in match.groups()]
                self.blockages.append(("SOFT" in statement, box))
        self.straps = defaultdict(list)
        for statement in self.section(text, "SPECIALNETS"):
            net = re.match(r"- (\S+)", statement).group(1)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"(M\d+) \d+ \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
                self.supply_layers.add(layer)
                self.straps[(net, layer)].append((x1, y1, x2, y2))
            self.supply_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+) ", statement))

    @staticmethod
    def one(pattern, text):
        match = re.search(pattern, text)
        if not match:
            raise ValueError(f"no match for {pattern}")
        return match.group(1)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise ValueError(f"no {name} section")
        return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]

    def edge(self, x, y):
        distances = {"left": x - self.die[0], "right": self.die[2] - x,
                     "bottom": y - self.die[1], "top": self.die[3] - y}
        return min(distances, key=distances.get)


def bus_bits(pins, bus):
    bits = []
    for name, place in pins.items():
        match = re.fullmatch(rf"{bus}\[(\d+)\]", name)
        if match and place:
            bits.append((int(match.group(1)), place))
    return sorted(bits)


# COMMON CHECKS

def check_outline(report, layout, settings, size):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    set_die = numbers(settings["die_area"])
    report.check("outline matches settings", [round(v, 3) for v in layout.die] == [round(v, 3) for v in set_die],
                 f"die {layout.die}, settings {set_die}")
    close = all(abs(actual - wanted) <= SIZE_TOLERANCE * wanted for actual, wanted in zip((width, height), size))
    report.check("outline size", close, f"{width:.3f} x {height:.3f} um against about {size[0]} x {size[1]}")


def check_layers(report, layout, settings, design):
    signal, supply = LAYERS[design]
    report.check("signal layer setting", settings["top_signal_layer"] == signal
                 and settings["signal_layers"].split("-")[-1] == signal,
                 f"{settings['signal_layers']}, top {settings['top_signal_layer']}, limit {signal}")
    report.check("supply layer setting", settings["top_supply_layer"] == supply,
                 f"{settings['top_supply_layer']}, limit {supply}")
    high = sorted({place[0] for place in layout.pins.values() if place and layer_number(place[0]) > layer_number(signal)})
    report.check("pin layers", not high, f"pins above {signal}: {high or 'none'}")
    high = sorted(layer for layer in layout.supply_layers if layer_number(layer) > layer_number(supply))
    report.check("grid layers", not high and layout.supply_layers,
                 f"grid on {sorted(layout.supply_layers)}, limit {supply}")


def check_sides(report, layout, rules):
    wrong = []
    for name, place in sorted(layout.pins.items()):
        if place is None:
            wrong.append(f"{name} unplaced")
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = next((side for pattern, side in rules if re.match(pattern, base)), None)
        actual = layout.edge(place[1], place[2])
        if wanted != actual:
            wrong.append(f"{name} on {actual}, wanted {wanted}")
    report.check("pin sides", not wrong, f"{len(layout.pins)} pins, {len(wrong)} misplaced {wrong[:5]}")


def check_order(report, layout, buses, along):
    faults = []
    for bus in buses:
        bits = bus_bits(layout.pins, bus)
        places = [place[1] if along == "x" else place[2] for _, place in bits]
        if not bits:
            faults.append(f"{bus} missing")
        elif any(later <= earlier for earlier, later in zip(places, places[1:])):
            faults.append(f"{bus} out of order")
    report.check("bus order", not faults, f"{', '.join(buses)} ascending in {along}: {faults or 'yes'}")


def check_chains(report, directory, layout, settings, chains):
    table = directory / "chains.tsv"
    order = directory / "chains.order"
    if not table.exists() or not order.exists():
        report.check("scan chain list", False, f"missing {table} or {order}")
        return
    rows = [line.split("\t") for line in table.read_text().splitlines()[1:] if line.strip()]
    report.check("chain count", len(rows) == chains, f"{len(rows)} chains for {chains} scan inputs")
    domains = {clock: (int(first), int(last)) for clock, first, last
               in re.findall(r"(\S+) \{(\d+) (\d+)\}", settings["scan_domains"])}
    if not domains:
        raise ValueError(f"cannot read scan_domains: {settings['scan_domains']}")
    limit = int(settings["scan_max_chain"])
    report.check("chain limit setting", limit <= CHAIN_MAX, f"{limit}, limit {CHAIN_MAX}")
    members = defaultdict(list)
    for line in order.read_text().splitlines():
        chain, _, name = line.split("\t")
        members[chain].append(name)
    seen = set()
    sync = settings["sync_first_stage_pattern"].replace("*", ".*")
    for chain, clock, length, polarity, *_ in rows:
        flops = members.get(chain, [])
        seen.update(flops)
        first, last = domains.get(clock, (-1, -1))
        faults = []
        if int(length) != len(flops) or not flops:
            faults.append(f"lists {length} flops, holds {len(flops)}")
        if len(flops) > CHAIN_MAX:
            faults.append(f"longer than {CHAIN_MAX}")
        if polarity != ("inverting" if len(flops) % 2 else "same"):
            faults.append(f"{polarity} with {len(flops)} inverting flops")
        if not first <= int(chain) <= last:
            faults.append(f"outside the chains {first} to {last} of {clock}")
        if flops and re.fullmatch(sync, flops[-1]):
            faults.append(f"ends on the synchronizer stage {flops[-1]}")
        report.check(f"chain {chain}", not faults, "; ".join(faults) or f"{len(flops)} flops of {clock}, {polarity}")
    scan_flops = {name for name, (master, *_rest) in layout.components.items()
                  if master.startswith("SDFH")}
    plain = sorted(name for name, (master, *_rest) in layout.components.items()
                   if re.match(r"(DFF|DHL|DLL|SDFL)", master))
    report.check("scan flops", not plain, f"{len(scan_flops)} scan flops, {len(plain)} plain storage cells")
    report.check("every scan flop chained", seen == scan_flops,
                 f"{len(seen)} chained, {len(scan_flops - seen)} left out, {len(seen - scan_flops)} unknown")


def utilization(layout, sizes, core):
    area = 0.0
    missing = set()
    for master, *_rest in layout.components.values():
        if master.startswith(FILL_PREFIXES):
            continue
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
        else:
            missing.add(master)
    if missing:
        raise ValueError(f"no size for {sorted(missing)[:5]}")
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


# SLICE

def check_slice(report, directory, settings, platform, stage, size):
    layout = Layout(directory / f"{stage}.def")
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
    sizes = lef_sizes(lefs + [platform / "lef" / f"{SLICE_MACRO}.lef"])
    core = numbers(settings["core_area"])
    check_outline(report, layout, settings, size)
    check_layers(report, layout, settings, "skb_slice")

    share = utilization(layout, sizes, core)
    report.check("utilization", share <= SLICE_UTILIZATION, f"{share:.1f}% of the core, limit {SLICE_UTILIZATION}%")

    macros = {name: place for name, place in layout.components.items() if place[0] == SLICE_MACRO}
    width = sizes[SLICE_MACRO][0]
    faults = []
    for name, (_, x, y, orient) in sorted(macros.items()):
        west = x is not None and abs(x - core[0]) < 0.001
        east = x is not None and abs(x + width - core[2]) < 0.001
        if not (west and orient == "FN" or east and orient == "N"):
            faults.append(f"{name} at {x} {orient}")
    report.check("macro count", len(macros) == 8, f"{len(macros)} of {SLICE_MACRO}")
    report.check("macro columns", not faults,
                 f"west column mirrored (FN), east column R0 (N): {faults or 'yes'}")

    soft = [box for is_soft, box in layout.blockages if is_soft]
    edges = {round(core[0] + width, 3), round(core[2] - width, 3)}
    touching = {round(box[0], 3) for box in soft} | {round(box[2], 3) for box in soft}
    report.check("hold buffer rows", len(soft) == 2 and edges <= touching,
                 f"{len(soft)} soft blockages along the pin edges {sorted(edges)}")

    check_sides(report, layout, SLICE_SIDES)
    check_order(report, layout, ["enc_data", "dec_data", "sum_data", "sp_rd_data", "rx_data"], "x")
    north = [place[1] for place in layout.pins.values() if place and layout.edge(place[1], place[2]) == "top"]
    middle = (layout.die[0] + layout.die[2]) / 2
    centre = (min(north) + max(north)) / 2 if north else float("nan")
    report.check("north pins centred", abs(centre - middle) < 2.0, f"centre {centre:.2f}, edge middle {middle:.2f}")
    check_chains(report, directory, layout, settings, len(bus_bits(layout.pins, "scan_in")))


# TOP

def check_top(report, directory, settings, platform, slice_dir, stage, size):
    layout = Layout(directory / f"{stage}.def")
    check_outline(report, layout, settings, size)
    check_layers(report, layout, settings, "skb_top")
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    report.check("aspect", ASPECT[0] <= width / height <= ASPECT[1], f"{width / height:.2f}, about 2")

    sizes = lef_sizes([slice_dir / "skb_slice.lef"])
    slice_width = sizes["skb_slice"][0]
    slices = sorted((place[1], name, place[3]) for name, place in layout.components.items()
                    if place[0] == "skb_slice")
    report.check("slice count", len(slices) == 4, f"{len(slices)}")
    report.check("slice orientation", all(orient == "N" for *_, orient in slices),
                 f"{[orient for *_, orient in slices]}")
    if len(slices) != 4:
        return
    lefts = [x for x, *_ in slices]
    gaps = [lefts[k + 1] - lefts[k] - slice_width for k in range(3)]
    report.check("channels", gaps[0] <= CHANNEL_MAX and gaps[2] <= CHANNEL_MAX,
                 f"{gaps[0]:.3f} and {gaps[2]:.3f} um, at most {CHANNEL_MAX}")
    report.check("control column", gaps[1] > CHANNEL_MAX, f"{gaps[1]:.3f} um")
    columns = [lefts[0] - layout.die[0], layout.die[2] - lefts[3] - slice_width]
    report.check("pass-through columns", all(column <= CHANNEL_MAX for column in columns),
                 f"{columns[0]:.3f} and {columns[1]:.3f} um")

    hard = [box for is_soft, box in layout.blockages if not is_soft]
    covered = []
    for x, name, _ in slices:
        y = layout.components[name][2]
        covered.append(any(box[0] <= x + 0.001 and box[2] >= x + slice_width - 0.001 and box[1] <= y + 0.001
                           for box in hard))
    report.check("slice blockages", all(covered), f"{covered}")

    check_sides(report, layout, TOP_SIDES)
    check_order(report, layout, ["enc_data", "dec_data", "sum_data", "dma_tx_data", "dma_rx_data"], "x")
    check_order(report, layout, ["wb_in_data", "wb_out_data"], "y")
    faults = []
    for bus in ("enc_data", "dec_data", "sum_data"):
        for bit, place in bus_bits(layout.pins, bus):
            left = lefts[bit // 128]
            if not left <= place[1] <= left + slice_width:
                faults.append(f"{bus}[{bit}]")
    report.check("data groups under slices", not faults, f"{len(faults)} bits outside their slice {faults[:4]}")
    handshake = [place[1] for name, place in layout.pins.items()
                 if place and re.fullmatch(r"(enc|dec|sum)_(valid|ready|last|tag\[\d+\])", name)]
    inside = all(lefts[1] + slice_width <= x <= lefts[2] for x in handshake)
    report.check("handshakes under control column", bool(handshake) and inside, f"{len(handshake)} pins")
    for bus, edge in (("wb_in_data", "west"), ("wb_out_data", "east")):
        places = [place[2] for _, place in bus_bits(layout.pins, bus)]
        spread = (max(places) - min(places)) / height if places else 0.0
        report.check(f"{bus} spread", spread >= EDGE_SPREAD, f"{spread:.0%} of the {edge} edge")

    for net in ("VDD", "VSS"):
        rows = sorted({float(y1) / layout.units for x1, y1, x2, y2 in layout.straps[(net, "M8")]})
        pitches = {round(b - a, 3) for a, b in zip(rows, rows[1:])}
        report.check(f"{net} M8 straps", pitches == {TOP_STRAP_PITCH},
                     f"{len(rows)} straps, pitch {sorted(pitches)} um")
    slice_chains = len(bus_bits(Layout(slice_dir / "6_place.def").pins, "scan_in"))
    check_chains(report, directory, layout, settings, len(bus_bits(layout.pins, "scan_in")) - 4 * slice_chains)


def main():
    parser = argparse.ArgumentParser(description="Hold the placed layouts to the floorplan and scan targets.")
    parser.add_argument("--flow", type=Path, required=True)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--slice", type=Path, help="the slice's layout folder")
    parser.add_argument("--top", type=Path, help="the top's layout folder")
    parser.add_argument("--stage", default="6_place", help="the layout stage to read (6_place or final)")
    parser.add_argument("--variant", default="", choices=sorted(SIZES), help="empty for the 8-lane block")
    args = parser.parse_args()
    if not args.slice:
        parser.error("the slice's layout folder is needed")
    slice_size, top_size = SIZES[args.variant]

    report = Report()
    try:
        check_slice(report, args.slice, read_settings(args.flow, "skb_slice", args.platform, args.slice, args.variant),
                    args.platform, args.stage, slice_size)
        if args.top:
            check_top(report, args.top, read_settings(args.flow, "skb_top", args.platform, args.slice, args.variant),
                      args.platform, args.slice, args.stage, top_size)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.check("readable inputs", False, str(error))
    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
