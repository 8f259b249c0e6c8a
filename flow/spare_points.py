#!/usr/bin/env python3

import argparse
import sys

import numpy as np


def read_samples(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or fields[2] not in ("0", "1"):
                sys.exit(f"spare points: {path}:{number}: expected 'x y free', got {line.strip()!r}")
            rows.append((float(fields[0]), float(fields[1]), fields[2] == "1"))
    if not rows:
        sys.exit(f"spare points: no samples in {path}")
    samples = np.array([(x, y) for x, y, _ in rows])
    free = np.array([flag for _, _, flag in rows])
    return samples, free


def distances(points, samples):
    return (np.abs(points[:, None, 0] - samples[None, :, 0]) +
            np.abs(points[:, None, 1] - samples[None, :, 1]))


def lattice(offset_x, offset_y, pitch, box):
    x1, y1, x2, y2 = box
    span = int(np.ceil((x2 - x1 + y2 - y1) / pitch)) + 2
    steps = np.arange(-span, span + 1)
    a, b = np.meshgrid(steps, steps)
    x = x1 + offset_x + pitch * (a + b).ravel()
    y = y1 + offset_y + pitch * (a - b).ravel()
    keep = (x >= x1 - pitch) & (x <= x2 + pitch) & (y >= y1 - pitch) & (y <= y2 + pitch)
    return np.stack([x[keep], y[keep]], axis=1)


def read_leaves(path):
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if len(fields) != 2:
                    raise ValueError(f"{len(fields)} fields")
                points.append((float(fields[0]), float(fields[1])))
            except ValueError:
                sys.exit(f"spare points: {path}:{number}: expected 'x y', got {line.strip()!r}")
    return np.array(points).reshape(-1, 2)


def nearest_gaps(points, others):
    """Distance from each point to the nearest of others, in blocks to bound memory."""
    gaps = np.full(len(points), np.inf)
    if not len(others):
        return gaps
    for first in range(0, len(points), 2000):
        gaps[first:first + 2000] = distances(points[first:first + 2000], others).min(axis=1)
    return gaps


def choose(targets, pools, offset_x, offset_y, pitch, reach, step, box):
    """Lattice points for one offset that bring every target within reach.
    A point stands on a sample of the first pool, and of a later pool only
    where the first has none near enough."""
    pools = [pool for pool in pools if len(pool)]
    sites = pools[0]
    points = lattice(offset_x, offset_y, pitch, box)
    points = points[(distances(points, targets) <= pitch).any(axis=1)]

    # A point off the first pool moves to its nearest sample, unless it then
    # stands within half a pitch of a point that did not move.
    if len(points):
        to_site = distances(points, sites)
        stays = to_site.min(axis=1) <= step
        kept = points[stays]
        moved = sites[to_site[~stays].argmin(axis=1)]
        if len(kept) and len(moved):
            moved = moved[distances(moved, kept).min(axis=1) >= pitch / 2]
        points = np.unique(np.concatenate([kept, moved]), axis=0)

    # A point goes where every target within its reach is within the reach
    # of another point, the points of least reach first.
    if len(points):
        covered = distances(points, targets) <= reach
        counts = covered.sum(axis=0)
        keep = np.ones(len(points), dtype=bool)
        for index in np.argsort(covered.sum(axis=1), kind="stable"):
            mine = covered[index]
            if np.all(counts[mine] >= 2):
                keep[index] = False
                counts[mine] -= 1
        points = points[keep]

    # The worst target beyond the reach gets a point within reach of it,
    # the one nearest to the centre of the uncovered targets within a pitch.
    # Deep in a channel no free sample is near enough, and a later pool
    # serves.
    gaps = nearest_gaps(targets, points) if len(points) else np.full(len(targets), np.inf)
    added = []
    while len(targets) and gaps.max() > reach:
        worst = targets[gaps.argmax()]
        around = (gaps > reach) & (np.abs(targets[:, 0] - worst[0]) + np.abs(targets[:, 1] - worst[1]) <= pitch)
        centre = targets[around].mean(axis=0)
        point = None
        for pool in pools:
            near = pool[np.abs(pool[:, 0] - worst[0]) + np.abs(pool[:, 1] - worst[1]) <= reach]
            if len(near):
                point = near[(np.abs(near[:, 0] - centre[0]) + np.abs(near[:, 1] - centre[1])).argmin()]
                break
        if point is None:
            sys.exit(f"spare points: no sample within {reach:g} um of ({worst[0]}, {worst[1]})")
        added.append(point)
        gaps = np.minimum(gaps, np.abs(targets[:, 0] - point[0]) + np.abs(targets[:, 1] - point[1]))
    if added:
        points = np.concatenate([points.reshape(-1, 2), np.array(added)])
    return points


def search(targets, pools, args):
    """The lattice repeats over two pitches in x and one in y, and every
    offset in that cell is tried. The offset with the fewest points wins."""
    best = None
    for offset_x in np.arange(0.0, 2 * args.pitch, 2 * args.step):
        for offset_y in np.arange(0.0, args.pitch, 2 * args.step):
            points = choose(targets, pools, offset_x, offset_y, args.pitch, args.reach, args.step, args.box)
            if best is None or len(points) < len(best[0]):
                best = (points, offset_x, offset_y)
    return best


def prune(points, samples, reach, first):
    """Drop the points whose samples all have another point within reach,
    those flagged first, then those of least reach."""
    covered = distances(points, samples) <= reach
    counts = covered.sum(axis=0)
    keep = np.ones(len(points), dtype=bool)
    order = sorted(range(len(points)), key=lambda index: (not first[index], covered[index].sum()))
    for index in order:
        if np.all(counts[covered[index]] >= 2):
            keep[index] = False
            counts[covered[index]] -= 1
    return points[keep]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--samples", required=True, help="lines 'x y free' in um")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--step", type=float, required=True, help="sample pitch; the lattice search steps twice as far")
    parser.add_argument("--leaves", required=True,
                        help="pins of the free-running leaves of the flop clock, lines 'x y' in um")
    parser.add_argument("--leaf-reach", type=float, required=True,
                        help="distance from a point to a leaf pin within which its flops need no clock of their own")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    samples, free = read_samples(args.samples)
    if not free.any():
        sys.exit("spare points: no free sample")
    sites = samples[free]

    # FAR AND NEAR
    # A sample farther than the leaf reach plus the reach from every leaf pin
    # can only be covered by a point beyond the leaf reach. Those samples are
    # covered first, by as few points as the lattice allows, and the rest by
    # points within the leaf reach wherever the rows leave room for one.
    leaves = read_leaves(args.leaves)
    to_leaf = nearest_gaps(samples, leaves)
    far = to_leaf > args.leaf_reach + args.reach
    near_sites = samples[free & (to_leaf <= args.leaf_reach)]
    far_points, far_x, far_y = np.zeros((0, 2)), 0.0, 0.0
    if far.any():
        far_points, far_x, far_y = search(samples[far], [sites, samples], args)
    left = nearest_gaps(samples, far_points) > args.reach
    near_points, near_x, near_y = np.zeros((0, 2)), 0.0, 0.0
    if left.any():
        near_points, near_x, near_y = search(samples[left], [near_sites, sites, samples], args)
    points = np.concatenate([far_points, near_points])
    points = prune(points, samples, args.reach, nearest_gaps(points, leaves) > args.leaf_reach)
    beyond = nearest_gaps(points, leaves) > args.leaf_reach
    print(f"spare points: {len(leaves)} leaf pins, {far.sum()} samples farther than "
          f"{args.leaf_reach + args.reach:g} um from them take {len(far_points)} points (offset {far_x:.0f} "
          f"{far_y:.0f} um), the other {left.sum()} uncovered take {len(near_points)} (offset {near_x:.0f} "
          f"{near_y:.0f} um), {len(far_points) + len(near_points) - len(points)} pruned")
    print(f"spare points: {len(points)} points, {beyond.sum()} of them beyond {args.leaf_reach:g} um from a leaf pin")

    worst = nearest_gaps(samples, points).max()
    if worst > args.reach:
        sys.exit(f"spare points: a sample is {worst:.1f} um from every point")
    with open(args.out, "w") as out:
        for (x, y), flag in zip(points, beyond):
            out.write(f"{x:.2f} {y:.2f} {'far' if flag else 'near'}\n")
    print(f"spare points: worst sample {worst:.1f} um from a point")
    return 0


if __name__ == "__main__":
    sys.exit(main())
