"""Routed length of the clock trunk on each layer, from a final DEF.

Usage: trunk_layers.py DEF TRUNK_TSV

TRUNK_TSV is report_trunk.tcl's table, whose first column names the trunk
nets. Prints each layer's length in um over those nets, how many of them
carry a non-default rule in the DEF, and exits 1 when a net is missing or
a wire cannot be read.
"""

import re
import sys


def trunk_names(path):
    names = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or line.startswith("net\t"):
                continue
            names.append(line.split("\t")[0])
    return names


def read_nets(path, wanted):
    """Statement text of each wanted net in the DEF's NETS section."""
    units = None
    statements = {}
    inside = False
    current = None
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if re.match(r"^NETS \d+", line):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                current = name if name in wanted else None
                if current is not None:
                    statements[current] = []
            if current is not None:
                statements[current].append(line)
    return units, {name: " ".join(lines) for name, lines in statements.items()}


def layer_lengths(text, units):
    """Length on each layer of the wires in one net's statement."""
    lengths = {}
    routing = text.split("+ ROUTED", 1)
    if len(routing) < 2:
        return lengths, False
    body = re.split(r"\+ (?!ROUTED)[A-Z]", routing[1])[0]
    for part in re.split(r"\bNEW\b", body):
        tokens = part.replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
        previous = None
        for x_text, y_text in points:
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous is not None:
                step = abs(x - previous[0]) + abs(y - previous[1])
                lengths[layer] = lengths.get(layer, 0.0) + step / units
            previous = (x, y)
    return lengths, True


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    names = trunk_names(sys.argv[2])
    units, statements = read_nets(sys.argv[1], set(names))
    if units is None:
        print("trunk_layers: FAIL, no UNITS in the DEF")
        return 1
    missing = [name for name in names if name not in statements]
    if missing:
        print(f"trunk_layers: FAIL, {len(missing)} trunk nets not in the DEF: {' '.join(missing[:5])}")
        return 1
    totals = {}
    ruled = 0
    unrouted = []
    for name in names:
        text = statements[name]
        if "NONDEFAULTRULE" in text:
            ruled += 1
        lengths, routed = layer_lengths(text, units)
        if not routed:
            unrouted.append(name)
        for layer, length in lengths.items():
            totals[layer] = totals.get(layer, 0.0) + length
    for layer in sorted(totals):
        print(f"trunk_layers: {layer} {totals[layer]:.1f} um")
    print(f"trunk_layers: {len(names)} trunk nets, {ruled} with a non-default rule, "
          f"{sum(totals.values()):.1f} um routed, {len(unrouted)} unrouted")
    return 1 if unrouted else 0


if __name__ == "__main__":
    sys.exit(main())
