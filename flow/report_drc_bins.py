import argparse
import collections
import csv
import math
import random
import re
import sys

MARKER = re.compile(
    r"violation type: (?P<type>.+?)\s*\n\s*srcs:(?P<srcs>.*?)\n\s*bbox = \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) - "
    r"\((?P<x2>[-\d.]+), (?P<y2>[-\d.]+)\) on Layer (?P<layer>\S+)")


def read_markers(path):
    text = open(path).read()
    markers = []
    for match in MARKER.finditer(text):
        sources = match.group("srcs").split()
        markers.append({
            "type": match.group("type"),
            "layer": match.group("layer"),
            "x": (float(match.group("x1")) + float(match.group("x2"))) / 2,
            "y": (float(match.group("y1")) + float(match.group("y2"))) / 2,
            "power": any(source in ("net:VDD", "net:VSS") for source in sources),
            "instance": any(source.startswith("inst:") for source in sources),
        })
    if text.count("violation type:") != len(markers):
        sys.exit(f"{path}: read {len(markers)} of {text.count('violation type:')} markers")
    return markers


def read_points(path):
    points = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            points.append((float(row["x"]), float(row["y"])))
    return points


def nearest_distance(grid, cell, x, y):
    best = math.inf
    column = int(x // cell)
    row = int(y // cell)
    for i in range(column - 1, column + 2):
        for j in range(row - 1, row + 2):
            for px, py in grid.get((i, j), ()):
                best = min(best, math.hypot(px - x, py - y))
    return best


def print_table(title, rows, columns, counts):
    print(title)
    width = max([len(str(row)) for row in rows] + [8])
    print(" " * width + "".join(f"{column:>8}" for column in columns) + f"{'total':>8}")
    for row in rows:
        values = [counts.get((row, column), 0) for column in columns]
        print(f"{row:<{width}}" + "".join(f"{value:>8}" for value in values) + f"{sum(values):>8}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Bin detailed-route markers by type, layer and place")
    parser.add_argument("reports", nargs="+", help="marker reports written by detailed_route -output_drc")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--top", type=int, default=10, help="bins to list")
    parser.add_argument("--context", help="CSV of per-bin layout figures, keyed by the bin's x and y in um")
    parser.add_argument("--stacks", help="CSV of power via stack centres (x, y in um)")
    parser.add_argument("--macros", help="CSV of macros (name, x_min, y_min, x_max, y_max, pin_edge_x)")
    arguments = parser.parse_args()

    for path in arguments.reports:
        markers = read_markers(path)
        print(f"{path}: {len(markers)} markers, {sum(m['power'] for m in markers)} against VDD or VSS, "
              f"{sum(m['instance'] for m in markers)} against a cell")
        if not markers:
            continue

        # TYPE BY LAYER
        layers = sorted({m["layer"] for m in markers}, key=lambda name: (name[0] != "M", int(name[1:] or 0)))
        types = sorted({m["type"] for m in markers})
        counts = collections.Counter((m["type"], m["layer"]) for m in markers)
        print_table("type by layer", types, layers, counts)

        # DISTANCE TO POWER STACKS
        if arguments.stacks:
            cell = 2.0
            grid = collections.defaultdict(list)
            for x, y in read_points(arguments.stacks):
                grid[(int(x // cell), int(y // cell))].append((x, y))
            limits = (0.25, 0.5, 1.0, 2.0)
            near = collections.Counter()
            for marker in markers:
                distance = nearest_distance(grid, cell, marker["x"], marker["y"])
                marker["stack_distance"] = distance
                for limit in limits:
                    if distance <= limit:
                        near[limit] += 1
            # Random points over the bins that are all rows give the share
            # that markers would show if they fell anywhere in the cell area.
            chance = collections.Counter()
            samples = 0
            if arguments.context:
                with open(arguments.context) as stream:
                    full_bins = [(float(row["x"]), float(row["y"])) for row in csv.DictReader(stream)
                                 if float(row.get("row_area", 0)) >= 0.95 * arguments.bin ** 2]
                generator = random.Random(1)
                samples = 100000 if full_bins else 0
                for _ in range(samples):
                    x0, y0 = generator.choice(full_bins)
                    x = x0 + generator.random() * arguments.bin
                    y = y0 + generator.random() * arguments.bin
                    distance = nearest_distance(grid, cell, x, y)
                    for limit in limits:
                        if distance <= limit:
                            chance[limit] += 1
            print("markers within a distance of a power via stack centre" + (", and random points in the rows" if samples else ""))
            for limit in limits:
                line = f"  {limit:4.2f} um  {near[limit]:6} ({100.0 * near[limit] / len(markers):.1f}%)"
                if samples:
                    line += f"   random {100.0 * chance[limit] / samples:.1f}%"
                print(line)
            print()

        # DISTANCE TO MACRO PIN EDGES
        macros = []
        if arguments.macros:
            with open(arguments.macros) as stream:
                macros = list(csv.DictReader(stream))
            beside = 0
            for marker in markers:
                marker["macro"] = ""
                for macro in macros:
                    edge = float(macro["pin_edge_x"])
                    if float(macro["y_min"]) <= marker["y"] <= float(macro["y_max"]) and abs(marker["x"] - edge) <= 5.0:
                        marker["macro"] = macro["name"].split(".")[-2] if "." in macro["name"] else macro["name"]
                beside += marker["macro"] != ""
            print(f"markers within 5 um of a macro pin edge: {beside} ({100.0 * beside / len(markers):.1f}%)")
            print()

        # HOT SPOTS
        size = arguments.bin
        bins = collections.defaultdict(list)
        for marker in markers:
            bins[(math.floor(marker["x"] / size) * size, math.floor(marker["y"] / size) * size)].append(marker)
        context = {}
        if arguments.context:
            with open(arguments.context) as stream:
                for row in csv.DictReader(stream):
                    context[(float(row["x"]), float(row["y"]))] = row
        ranked = sorted(bins.items(), key=lambda item: -len(item[1]))
        print(f"hot spots, {size:g} um bins ({len(bins)} bins hold markers)")
        for (x, y), members in ranked[:arguments.top]:
            kinds = collections.Counter(f"{m['type']}/{m['layer']}" for m in members).most_common(3)
            line = f"  x {x:6.1f}-{x + size:6.1f} y {y:6.1f}-{y + size:6.1f}: {len(members):5}"
            line += f", power {sum(m['power'] for m in members)}, " + ", ".join(f"{k} {n}" for k, n in kinds)
            edges = sorted({m.get("macro", "") for m in members} - {""})
            if edges:
                line += f", pin edge of {' '.join(edges)}"
            row = context.get((x, y))
            if row:
                extra = {key: value for key, value in row.items() if key not in ("x", "y")}
                line += "\n      " + ", ".join(f"{key} {value}" for key, value in extra.items())
            print(line)
        print()


if __name__ == "__main__":
    main()
