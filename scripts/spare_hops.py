#!/usr/bin/env python3
"""Reach of the used spares of a metal change, from the timing of its routed layout."""

import argparse
import csv
import sys
from collections import defaultdict


def slope(points):
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    if spread == 0:
        return None
    return sum((x - mean_x) * (y - mean_y) for x, y in points) / spread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="change record with instance, cell and distance_um")
    parser.add_argument("--paths", required=True, help="slacks and stage delays of the used spares (eco_paths.csv)")
    args = parser.parse_args()

    try:
        with open(args.record) as handle:
            record = list(csv.DictReader(handle))
        with open(args.paths) as handle:
            paths = [row for row in csv.DictReader(handle) if row["kind"] == "spare" and row["check"] == "setup"]
        spares = {row["instance"]: (row["cell"], float(row["distance_um"])) for row in record}
        timing = {row["object"]: (float(row["slack_ns"]), float(row["hop_ns"])) for row in paths}
    except (OSError, KeyError, ValueError) as error:
        print(f"spare_hops: cannot read the inputs: {error}")
        return 2
    if not spares:
        print(f"spare_hops: {args.record} lists no spare")
        return 2
    missing = sorted(set(spares) - set(timing))
    if missing:
        print(f"spare_hops: no setup timing of {' '.join(missing)} in {args.paths}")
        return 2

    # A spare's stage delay grows with its distance. The steepest slope fitted over the cell types with three
    # used spares or more stands for every type, and a spare's reach is its distance plus what its worst
    # setup slack would buy at that slope.
    by_type = defaultdict(list)
    for name, (cell, distance) in spares.items():
        by_type[cell].append((distance, timing[name][1]))
    slopes = {cell: slope(points) for cell, points in by_type.items() if len(points) >= 3}
    slopes = {cell: value for cell, value in slopes.items() if value is not None}
    for cell, value in sorted(slopes.items()):
        print(f"spare_hops: {cell}: {1000 * value:.2f} ps per um over {len(by_type[cell])} spares")
    if not slopes or max(slopes.values()) <= 0:
        print("spare_hops: no cell type gives a stage delay that grows with distance")
        return 2
    steepest = max(slopes.values())

    reach = {name: distance + timing[name][0] / steepest for name, (_, distance) in spares.items()}
    tightest = min(reach, key=reach.get)
    limit = reach[tightest]
    farthest = max(spares, key=lambda name: spares[name][1])
    print(f"spare_hops: limit {limit:.0f} um, set by {tightest} at {spares[tightest][1]:.0f} um with "
          f"{timing[tightest][0]:+.3f} ns at {1000 * steepest:.2f} ps per um")
    print(f"spare_hops: farthest used spare {farthest} at {spares[farthest][1]:.0f} um")
    beyond = [name for name, (_, distance) in spares.items() if distance > limit]
    if beyond:
        print(f"spare_hops: FAIL, beyond the limit: {' '.join(sorted(beyond))}")
        return 1
    print(f"spare_hops: PASS, all {len(spares)} used spares within {limit:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
