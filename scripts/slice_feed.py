#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

NETS = ("VDD", "VSS")


def read_def(path, master):
    units = 1000.0
    places = []
    stripes = {net: [] for net in NETS}
    net = None
    in_special = in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_components:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if found and found.group(2) == master:
                    places.append((found.group(1), int(found.group(3)) / units, int(found.group(4)) / units,
                                   found.group(5)))
            elif in_special:
                head = re.match(r"\s*-\s+(\S+)", line)
                if head:
                    net = head.group(1)
                found = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if found and net in stripes:
                    layer, width = found.group(1), int(found.group(2)) / units
                    x1, y1 = int(found.group(3)) / units, int(found.group(4)) / units
                    x2 = x1 if found.group(5) == "*" else int(found.group(5)) / units
                    y2 = y1 if found.group(6) == "*" else int(found.group(6)) / units
                    if y1 == y2:
                        box = (min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2)
                    else:
                        box = (x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2))
                    stripes[net].append((layer, box))
    return places, stripes


def read_lef(path, master, layer):
    size = None
    straps = {net: [] for net in NETS}
    in_macro = False
    pin = current_layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == master
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS" or words[:2] == ["END", pin]:
                pin = None
            elif words[0] == "LAYER":
                current_layer = words[1]
            elif words[0] == "RECT" and pin in NETS and current_layer == layer:
                x1, y1, x2, y2 = map(float, words[1:5])
                if y2 - y1 > 1.0:
                    straps[pin].append((x1, y1, x2, y2))
    if size is None:
        sys.exit(f"error: macro {master} not found in {path}")
    return size, straps


def feed_points(places, stripes, size, straps, layer):
    seen = None
    for name, origin_x, origin_y, orient in places:
        if orient != "N":
            sys.exit(f"error: {name} is placed {orient}; the feed points assume every slice unmirrored")
        points = {}
        for net in NETS:
            found = set()
            for stripe_layer, (sx1, sy1, sx2, sy2) in stripes[net]:
                if stripe_layer != layer:
                    continue
                local_y1, local_y2 = sy1 - origin_y, sy2 - origin_y
                if local_y2 <= 0 or local_y1 >= size[1] or sx2 <= origin_x or sx1 >= origin_x + size[0]:
                    continue
                centre_y = (local_y1 + local_y2) / 2
                for x1, y1, x2, y2 in straps[net]:
                    if sx1 <= origin_x + x1 and origin_x + x2 <= sx2 and y1 <= centre_y <= y2:
                        found.add((round((x1 + x2) / 2, 3), round(centre_y, 3)))
            points[net] = sorted(found, key=lambda point: (point[1], point[0]))
        if seen is not None and points != seen:
            sys.exit(f"error: {name} sees other feed points than the first slice")
        seen = points
    if not seen or not all(seen[net] for net in NETS):
        sys.exit("error: no feed points found")
    return seen


def table(points):
    lines = ["[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        rows = {}
        for x, y in points[net]:
            rows.setdefault(y, []).append(f'["M5", {x:g}, {y:g}]')
        for y in sorted(rows):
            lines.append("  " + ", ".join(rows[y]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF with its grid")
    parser.add_argument("--lef", required=True, help="the slice's LEF abstract")
    parser.add_argument("--master", default="skb_slice")
    parser.add_argument("--layer", default="M8", help="the top's layer that feeds the slice")
    parser.add_argument("--pin-layer", default="M5")
    parser.add_argument("--check", metavar="TOML", help="compare with the [power] table of this file")
    args = parser.parse_args()

    places, stripes = read_def(args.def_file, args.master)
    if not places:
        sys.exit(f"error: no instance of {args.master} in {args.def_file}")
    size, straps = read_lef(args.lef, args.master, args.pin_layer)
    points = feed_points(places, stripes, size, straps, args.layer)

    if not args.check:
        sys.stdout.write(table(points))
        return
    with open(args.check, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    status = 0
    for net in NETS:
        given = sorted(((round(x, 3), round(y, 3)) for _, x, y in sources.get(net, [])),
                       key=lambda point: (point[1], point[0]))
        if given != points[net]:
            print(f"FAIL {net}: {len(given)} feed points in {args.check}, {len(points[net])} crossings in the layout")
            status = 1
        else:
            print(f"PASS {net}: {len(given)} feed points match the crossings of the top's {args.layer} straps")
    sys.exit(status)


if __name__ == "__main__":
    main()
