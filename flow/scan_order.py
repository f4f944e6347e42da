#!/usr/bin/env python3
# ============================================================================
# scan_order.py : chain segment order by wire and clock tree
# ============================================================================
import argparse
import csv
import sys

import numpy as np


# Hold cells that repair puts on a link, by the clock latency at the fast
# corner that launch and capture do not share (the 5% derates act on it).
# Fitted to the routed links of r32-hold-no-padding and r38-delay-line-straps
# together, since the routed tree's skew varies from run to run.
UNSHARED_PS = [35, 50, 60, 95, 115, 145, 210, 290]
HOLD_CELLS  = [0.06, 0.15, 0.28, 0.66, 0.81, 1.06, 1.54, 2.00]

# Routed scan wire for each um of link and for each hold cell, from the
# routes of r22-window-read: a hold cell is priced as this much link.
HOLD_CELL_PRICE = 0.81 / 0.70


def read_tree(path):
    tree = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            tree[row["net"]] = (row["parent"], float(row["arrival"]))
    return tree


def ancestors(tree, net):
    path = []
    while net in tree:
        parent, arrival = tree[net]
        path.append((net, arrival))
        net = parent
    if not path:
        sys.exit(f"scan_order: clock net {net} is not in the tree table")
    return path


def unshared_latency(tree, leaves):
    # Latency below the deepest tree node that two leaf nets share, for every
    # pair: each node in turn, from the root down, writes its arrival into
    # the block of the leaves under it.
    paths = [ancestors(tree, leaf) for leaf in leaves]
    below = {}
    depth = {}
    for index, path in enumerate(paths):
        for level, (net, arrival) in enumerate(reversed(path)):
            below.setdefault(net, []).append(index)
            depth[net] = (level, arrival)
    shared = np.zeros((len(leaves), len(leaves)))
    for net in sorted(below, key=lambda name: depth[name][0]):
        members = np.array(below[net])
        shared[np.ix_(members, members)] = depth[net][1]
    own = np.array([path[0][1] for path in paths])
    return own[:, None] + own[None, :] - 2.0 * shared


class Costs:
    # Points 0 and last are the segment's source and its fixed tail.
    def __init__(self, x, y, leaf, step_price):
        self.x = x
        self.y = y
        self.leaf = leaf
        self.step_price = step_price

    def __call__(self, first, second):
        first = np.asarray(first)
        second = np.asarray(second)
        wire = np.abs(self.x[first] - self.x[second]) + np.abs(self.y[first] - self.y[second])
        price = self.step_price[self.leaf[first], self.leaf[second]]
        return wire + np.where((first == 0) | (second == 0), 0.0, price)


def nearest_path(cost, count):
    left = np.ones(count + 2, dtype=bool)
    left[[0, count + 1]] = False
    order = [0]
    here = 0
    for _ in range(count):
        candidates = np.flatnonzero(left)
        here = candidates[np.argmin(cost(np.full(len(candidates), here), candidates))]
        left[here] = False
        order.append(here)
    order.append(count + 1)
    return np.array(order)


def two_opt(cost, order):
    # Open path with both ends fixed: reverse any stretch that shortens it,
    # until none does.
    order = order.copy()
    last = len(order) - 2
    improved = True
    while improved:
        improved = False
        for i in range(1, last):
            j = np.arange(i + 1, last + 1)
            gain = (cost(order[i - 1], order[i]) + cost(order[j], order[j + 1])
                    - cost(np.full_like(j, order[i - 1]), order[j]) - cost(np.full_like(j, order[i]), order[j + 1]))
            best = int(np.argmax(gain))
            if gain[best] > 1e-6:
                order[i:j[best] + 1] = order[i:j[best] + 1][::-1]
                improved = True
    return order


def point_moves(cost, order, passes=3):
    # Take single points out and put each where it costs least.
    for _ in range(passes):
        moved = False
        for point in range(1, len(order) - 1):
            place = int(np.flatnonzero(order == point)[0])
            saving = (cost(order[place - 1], point) + cost(point, order[place + 1])
                      - cost(order[place - 1], order[place + 1]))
            rest = np.delete(order, place)
            before = rest[:-1]
            after = rest[1:]
            extra = cost(before, np.full_like(before, point)) + cost(np.full_like(after, point), after) - cost(before, after)
            best = int(np.argmin(extra))
            if saving - extra[best] > 1e-6:
                order = np.insert(rest, best + 1, point)
                moved = True
        if not moved:
            break
    return order


def order_segment(segment, tree):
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

    ends = [unit[0] for unit in units] + [tail[0]]
    leaves = sorted({flop["cluster"] for flop in ends})
    leaf_index = {leaf: index for index, leaf in enumerate(leaves)}
    step_price = HOLD_CELL_PRICE * np.interp(unshared_latency(tree, leaves), UNSHARED_PS, HOLD_CELLS)
    np.fill_diagonal(step_price, 0.0)

    x = np.array([segment["start"][0]] + [flop["x"] for flop in ends])
    y = np.array([segment["start"][1]] + [flop["y"] for flop in ends])
    leaf = np.array([0] + [leaf_index[flop["cluster"]] for flop in ends])
    cost = Costs(x, y, leaf, step_price)

    order = two_opt(cost, nearest_path(cost, len(units)))
    order = two_opt(cost, point_moves(cost, order))
    return [flop for index in order[1:-1] for flop in units[index - 1]] + tail


def path_length(points):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def cluster_steps(flops):
    return sum(a["cluster"] != b["cluster"] for a, b in zip(flops, flops[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--segments", required=True)
    parser.add_argument("--tree", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    tree = read_tree(args.tree)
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
            ordered = order_segment(segment, tree)
            if sorted(flop["name"] for flop in ordered) != sorted(flop["name"] for flop in segment["flops"]):
                sys.exit(f"scan_order: segment {key} lost or doubled a flop")
            after += path_length([segment["start"]] + [(flop["x"], flop["y"]) for flop in ordered])
            steps_after += cluster_steps(ordered)
            for flop in ordered:
                output.write(f"{key}\t{flop['name']}\t{flop['scan_in']}\n")
    print(f"scan_order: {len(segments)} segments, links {before:.0f} um with {steps_before} steps between clock"
          f" leaf nets as stitched, {after:.0f} um with {steps_after} in the new order")


if __name__ == "__main__":
    main()
