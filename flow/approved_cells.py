#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

# Library groups and flavours that make up the approved list
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["RVT", "LVT", "SLVT"]
CORNERS = ["SS", "TT", "FF"]
STAMPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}

# Fractional drives (xp33, x1p5, x2p67DC) and the five-input AND and OR
FRACTIONAL = re.compile(r"x\d*p\d+[A-Za-z]*_ASAP7_")
FIVE_INPUT = re.compile(r"^(AND5|OR5)x")

# Kept in Liberty but never chosen by a tool: it has no scan twin
DONT_USE = ["DFFHQx4_ASAP7_75t_*"]

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')


def banned(name):
    return bool(FRACTIONAL.search(name) or FIVE_INPUT.match(name))


def braces(line):
    # Comments can hold braces in the vendor's headers
    text = re.sub(r"/\*.*?\*/", "", line)
    text = re.sub(r'"[^"]*"', "", text)
    return text.count("{") - text.count("}")


def filter_library(source, target):
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as stream:
        lines = stream.readlines()

    kept = []
    removed = []
    cells = []
    depth = 0
    skipping = False
    in_comment = False
    for line in lines:
        if in_comment:
            if "*/" in line:
                in_comment = False
            if not skipping:
                kept.append(line)
            continue
        if "/*" in line and "*/" not in line.split("/*", 1)[1]:
            in_comment = True
        match = CELL_START.match(line) if depth == 1 else None
        if match:
            cells.append(match.group(1))
            if banned(match.group(1)):
                removed.append(match.group(1))
                skipping = True
        if not skipping:
            kept.append(line)
        depth += braces(line)
        if skipping and depth == 1:
            skipping = False

    if depth != 0:
        sys.exit(f"error: unbalanced braces in {source}")
    if not cells:
        sys.exit(f"error: no cells read from {source}")
    with open(target, "w") as stream:
        stream.writelines(kept)
    return cells, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    approved = set()
    removed = set()
    written = 0
    for group in GROUPS:
        for flavour in FLAVOURS:
            for corner in CORNERS:
                stem = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{STAMPS[group]}.lib"
                source = os.path.join(args.source, stem)
                if not os.path.exists(source):
                    source += ".gz"
                if not os.path.exists(source):
                    sys.exit(f"error: missing {stem}")
                cells, gone = filter_library(source, os.path.join(args.out, stem))
                approved.update(set(cells) - set(gone))
                removed.update(gone)
                written += 1

    # Self-test of the filter on the written copies
    for name in approved:
        if banned(name):
            sys.exit(f"error: {name} left in the approved list")
    for name in ["INVxp33_ASAP7_75t_R", "NAND2x1p5_ASAP7_75t_L", "ICGx2p67DC_ASAP7_75t_SL", "AND5x2_ASAP7_75t_R", "OR5x1_ASAP7_75t_SL"]:
        if name not in removed:
            sys.exit(f"error: {name} was expected among the removed cells")

    with open(os.path.join(args.out, "banned_cells.txt"), "w") as stream:
        stream.write("\n".join(sorted(removed)) + "\n")
    with open(os.path.join(args.out, "approved_cells.txt"), "w") as stream:
        stream.write("\n".join(sorted(approved)) + "\n")
    with open(os.path.join(args.out, "dont_use.txt"), "w") as stream:
        stream.write("\n".join(DONT_USE) + "\n")
    print(f"approved list: {written} libraries, {len(approved)} cells kept, {len(removed)} removed")


if __name__ == "__main__":
    main()
