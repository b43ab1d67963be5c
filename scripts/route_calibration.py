#!/usr/bin/env python3
"""Compare where a global route overflows with where the detailed router left violations."""

import collections
import re
import sys

BIN_X = 20.0
BIN_Y = 10.0


def read_boxes(path, weight_of):
    pattern = re.compile(r"violation type: (.*?)\n\tsrcs: .*?\n(?:\tcomment: (.*?)\n)?\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")
    bins = collections.Counter()
    count = 0
    for match in pattern.finditer(open(path).read()):
        kind, comment, x0, y0, x1, y1, layer = match.groups()
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        bins[(int(x // BIN_X), int(y // BIN_Y))] += weight_of(comment)
        count += 1
    return bins, count


def overflow(comment):
    if not comment:
        return 1
    values = dict(item.split(":") for item in comment.split())
    return max(1, int(values["usage"]) - int(values["capacity"]))


def main():
    congestion_path, markers_path = sys.argv[1], sys.argv[2]
    print(f"route_calibration: reading {congestion_path} and {markers_path}")
    congestion, edges = read_boxes(congestion_path, overflow)
    markers, count = read_boxes(markers_path, lambda comment: 1)
    if count == 0:
        sys.exit("route_calibration: no router violations read")
    keys = set(congestion) | set(markers)
    flagged = {key for key in keys if congestion[key] > 0}
    caught = sum(markers[key] for key in flagged)
    busy = {key for key in markers if markers[key] >= 1000}
    busy_caught = len(busy & flagged)
    xs = [congestion[key] for key in keys]
    ys = [markers[key] for key in keys]
    mean_x = sum(xs) / len(xs)
    mean_y = sum(ys) / len(ys)
    cov = sum((a - mean_x) * (b - mean_y) for a, b in zip(xs, ys))
    var_x = sum((a - mean_x) ** 2 for a in xs)
    var_y = sum((b - mean_y) ** 2 for b in ys)
    correlation = cov / (var_x * var_y) ** 0.5 if var_x > 0 and var_y > 0 else 0.0
    print(f"route_calibration: {edges} overflowing gcell edges in {len(flagged)} of {len(keys)} bins of {BIN_X:.0f} x {BIN_Y:.0f} um")
    print(f"route_calibration: {count} router violations, {100.0 * caught / count:.1f}% of them in overflowing bins")
    print(f"route_calibration: {busy_caught} of {len(busy)} bins with 1000 or more violations overflow")
    print(f"route_calibration: correlation of overflow and violations by bin {correlation:.2f}")


if __name__ == "__main__":
    main()
