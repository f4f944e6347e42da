#!/usr/bin/env python3
# ============================================================================
# scan_order.py : chain segment order by clock cluster and distance
# ============================================================================
import argparse
import csv
import sys

import numpy as np


# A step between leaf nets of the clock tree sees skew and may need hold
# cells, so it is priced as this much more wire.
CLUSTER_STEP = 1.0


def link_costs(x, y, cluster, index, others):
    return (np.abs(x[others] - x[index]) + np.abs(y[others] - y[index])
            + CLUSTER_STEP * (cluster[others] != cluster[index]))


def nearest_path(x, y, cluster, start):
    # Greedy walk from the start point, the start counting as no cluster.
    count = len(x) - 2
    left = np.ones(count + 2, dtype=bool)
    left[[0, count + 1]] = False
    order = [0]
    here = 0
    for _ in range(count):
        candidates = np.flatnonzero(left)
        here = candidates[np.argmin(link_costs(x, y, cluster, here, candidates))]
        left[here] = False
        order.append(here)
    order.append(count + 1)
    return np.array(order)


def two_opt(x, y, cluster, order):
    # Open path with both ends fixed: reverse any stretch that shortens it,
    # until none does.
    order = order.copy()
    last = len(order) - 2
    improved = True
    while improved:
        improved = False
        for i in range(1, last):
            ox, oy, oc = x[order], y[order], cluster[order]
            j = np.arange(i + 1, last + 1)
            def cost(first, second):
                return np.abs(ox[first] - ox[second]) + np.abs(oy[first] - oy[second]) + CLUSTER_STEP * (oc[first] != oc[second])
            gain = cost(i - 1, i) + cost(j, j + 1) - cost(np.full_like(j, i - 1), j) - cost(np.full_like(j, i), j + 1)
            best = int(np.argmax(gain))
            if gain[best] > 1e-6:
                order[i:j[best] + 1] = order[i:j[best] + 1][::-1]
                improved = True
    return order


def order_segment(segment):
    flops = segment["flops"]
    tail = [flop for flop in flops if flop["tail"]]

    # A synchronizer's second stage rides with its first.
    by_name = {flop["name"]: flop for flop in flops}
    units = []
    for flop in flops:
        if flop["tail"] or "sync_stage2_reg" in flop["name"]:
            continue
        unit = [flop]
        second = flop["name"].replace("sync_stage1_reg", "sync_stage2_reg")
        if second != flop["name"] and second in by_name and not by_name[second]["tail"]:
            unit.append(by_name[second])
        units.append(unit)
    placed = sum(len(unit) for unit in units) + len(tail)
    if placed != len(flops):
        sys.exit(f"scan_order: {len(flops) - placed} flops of a segment are neither units nor tail")
    if not units:
        return tail

    clusters = {}
    x = np.array([segment["start"][0]] + [unit[0]["x"] for unit in units] + [tail[0]["x"]])
    y = np.array([segment["start"][1]] + [unit[0]["y"] for unit in units] + [tail[0]["y"]])
    cluster = np.array([-1] + [clusters.setdefault(unit[0]["cluster"], len(clusters)) for unit in units]
                       + [clusters.setdefault(tail[0]["cluster"], len(clusters))])
    order = two_opt(x, y, cluster, nearest_path(x, y, cluster, 0))
    return [flop for index in order[1:-1] for flop in units[index - 1]] + tail


def path_length(points):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def cluster_steps(flops):
    return sum(a["cluster"] != b["cluster"] for a, b in zip(flops, flops[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--segments", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    segments = {}
    with open(args.segments) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            key = int(row["segment"])
            if row["kind"] == "start":
                segments[key] = {"start": (float(row["x"]), float(row["y"])), "flops": []}
            elif row["kind"] == "flop":
                if key not in segments:
                    sys.exit(f"scan_order: flop {row['name']} before its segment's ends")
                segments[key]["flops"].append({"name": row["name"], "scan_in": row["scan_in"],
                                               "x": float(row["x"]), "y": float(row["y"]),
                                               "cluster": row["cluster"], "tail": row["tail"] == "1"})
            else:
                sys.exit(f"scan_order: unknown row kind {row['kind']}")

    before = 0.0
    after = 0.0
    steps_before = 0
    steps_after = 0
    with open(args.output, "w") as output:
        output.write("segment\tname\tscan_in\n")
        for key in sorted(segments):
            segment = segments[key]
            before += path_length([segment["start"]] + [(flop["x"], flop["y"]) for flop in segment["flops"]])
            steps_before += cluster_steps(segment["flops"])
            ordered = order_segment(segment)
            if sorted(flop["name"] for flop in ordered) != sorted(flop["name"] for flop in segment["flops"]):
                sys.exit(f"scan_order: segment {key} lost or doubled a flop")
            after += path_length([segment["start"]] + [(flop["x"], flop["y"]) for flop in ordered])
            steps_after += cluster_steps(ordered)
            for flop in ordered:
                output.write(f"{key}\t{flop['name']}\t{flop['scan_in']}\n")
    print(f"scan_order: {len(segments)} segments, links {before:.0f} um with {steps_before} steps between clock"
          f" clusters as stitched, {after:.0f} um with {steps_after} in the new order")


if __name__ == "__main__":
    main()
