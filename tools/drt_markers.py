#!/usr/bin/env python3
"""Summary of a detailed-routing marker report (the router's -output_drc file, one per iteration with
-drc_report_iter_step): markers by rule and layer, and the tiles of the die with the most markers.

    python3 tools/drt_markers.py REPORT [--tile 20] [--top 12]

A report with no marker prints 0; a line that the parser does not know stops it, so that a changed format is not
read as fewer markers.
"""
import argparse
import collections
import re
import sys

VIOLATION = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"^\s*srcs:\s*(.*)$")
BOX = re.compile(r"^\s*bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s*(\S+)")
COMMENT = re.compile(r"^\s*(comment:.*)?$")


def read(path):
    markers = []
    rule = None
    sources = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = VIOLATION.match(line)
            if match:
                rule = match.group(1)
                sources = []
                continue
            match = SOURCES.match(line)
            if match:
                sources = match.group(1).split()
                continue
            match = BOX.match(line)
            if match:
                if rule is None:
                    sys.exit(f"{path}:{number}: a box before any violation type")
                x1, y1, x2, y2 = (float(v) for v in match.groups()[:4])
                markers.append((rule, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2, sources))
                continue
            if COMMENT.match(line):
                continue
            sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()
    markers = read(args.report)
    print(f"MARKERS {len(markers)} in {args.report}")
    by_rule = collections.Counter((rule, layer) for rule, layer, *_ in markers)
    for (rule, layer), count in by_rule.most_common(args.top):
        print(f"  {count:7d}  {rule} on {layer}")
    by_layer = collections.Counter(layer for _, layer, *_ in markers)
    print("LAYERS " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
    tiles = collections.Counter((int(x // args.tile), int(y // args.tile)) for _, _, x, y, _ in markers)
    print(f"TILES of {args.tile:g} um with the most markers")
    for (tx, ty), count in tiles.most_common(args.top):
        print(f"  {count:7d}  x {tx * args.tile:g} to {(tx + 1) * args.tile:g}, y {ty * args.tile:g} to "
              f"{(ty + 1) * args.tile:g}")
    nets = collections.Counter(source for *_, sources in markers for source in sources if source.startswith("net:"))
    print("NETS with the most markers: " + ", ".join(f"{name[4:]} {count}" for name, count in nets.most_common(args.top)))


if __name__ == "__main__":
    main()
