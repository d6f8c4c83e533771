#!/usr/bin/env python3
# ==============================================================================
# marker_map.py   Detailed-route markers by class, layer and window
# ==============================================================================

import argparse
import collections
import re
import sys

BBOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
KNOWN = re.compile(r"^\s*(srcs:|congestion information:|comment:|$)")


def read_markers(path):
    markers = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                continue
            match = BBOX.match(line)
            if match:
                if kind is None:
                    sys.exit(f"{path}:{number}: box before any violation type")
                x1, y1, x2, y2 = (float(v) for v in match.group(1, 2, 3, 4))
                markers.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
                continue
            if not KNOWN.match(line):
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if kind is not None:
        sys.exit(f"{path}: last violation has no box")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--window", type=float, default=10.0, help="window edge in um")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    markers = read_markers(args.report)
    print(f"markers: {len(markers)}")
    if not markers:
        return

    # class by layer
    layers = sorted({m[1] for m in markers})
    classes = collections.Counter((m[0], m[1]) for m in markers)
    names = sorted({m[0] for m in markers})
    width = max(len(n) for n in names)
    print(f"{'class':<{width}} " + " ".join(f"{l:>6}" for l in layers))
    for name in names:
        print(f"{name:<{width}} " + " ".join(f"{classes[(name, l)]:>6}" for l in layers))

    # busiest windows
    windows = collections.Counter()
    for _, _, x, y in markers:
        windows[(int(x // args.window), int(y // args.window))] += 1
    print(f"\nwindows of {args.window:g} um with most markers (lower left x, y in um):")
    for (i, j), count in windows.most_common(args.top):
        print(f"  {i * args.window:8.1f} {j * args.window:8.1f}  {count:6}")


if __name__ == "__main__":
    main()
