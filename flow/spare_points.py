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


def nearest(candidates, point):
    gaps = np.abs(candidates[:, 0] - point[0]) + np.abs(candidates[:, 1] - point[1])
    return candidates[gaps.argmin()], gaps.min()


def choose(samples, free, offset_x, offset_y, pitch, reach, box):
    """Lattice points for one offset: moved off blocked area, pruned, then
    completed where samples are left uncovered."""
    sites = samples[free]
    step = np.min(np.diff(np.unique(samples[:, 0])))
    points = lattice(offset_x, offset_y, pitch, box)
    points = points[(distances(points, samples) <= pitch).any(axis=1)]

    # A point off the free area moves to the nearest free sample, unless it
    # then stands within half a pitch of a point that did not move.
    to_site = distances(points, sites)
    stays = to_site.min(axis=1) <= step
    kept = points[stays]
    moved = sites[to_site[~stays].argmin(axis=1)]
    if len(kept) and len(moved):
        moved = moved[distances(moved, kept).min(axis=1) >= pitch / 2]
    points = np.unique(np.concatenate([kept, moved]), axis=0)

    # A point goes where every free sample within its pitch is within the
    # pitch of another point, the points of least reach first.
    covered = distances(points, sites) <= pitch
    counts = covered.sum(axis=0)
    keep = np.ones(len(points), dtype=bool)
    for index in np.argsort(covered.sum(axis=1), kind="stable"):
        mine = covered[index]
        if np.all(counts[mine] >= 2):
            keep[index] = False
            counts[mine] -= 1
    points = points[keep]
    lattice_count = len(points)

    # The worst sample beyond the reach gets a point at the centre of the
    # uncovered samples within a pitch of it, on the nearest free sample.
    # Deep in a channel no free sample is near enough, and the point takes
    # the nearest row sample instead.
    gaps = distances(points, samples).min(axis=0)
    added = []
    while gaps.max() > reach:
        worst = samples[gaps.argmax()]
        around = (gaps > reach) & (np.abs(samples[:, 0] - worst[0]) + np.abs(samples[:, 1] - worst[1]) <= pitch)
        centre = samples[around].mean(axis=0)
        point, _ = nearest(sites, centre)
        if abs(point[0] - worst[0]) + abs(point[1] - worst[1]) > reach:
            point, _ = nearest(sites, worst)
        if abs(point[0] - worst[0]) + abs(point[1] - worst[1]) > reach:
            point, _ = nearest(samples, centre)
        if abs(point[0] - worst[0]) + abs(point[1] - worst[1]) >= gaps.max():
            sys.exit(f"spare points: no sample nearer than {gaps.max():.1f} um to ({worst[0]}, {worst[1]})")
        added.append(point)
        gaps = np.minimum(gaps, np.abs(samples[:, 0] - point[0]) + np.abs(samples[:, 1] - point[1]))
    if added:
        points = np.concatenate([points, np.array(added)])
    return points, lattice_count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--samples", required=True, help="lines 'x y free' in um")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--step", type=float, required=True, help="sample pitch; the lattice search steps twice as far")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    samples, free = read_samples(args.samples)
    if not free.any():
        sys.exit("spare points: no free sample")

    # The lattice repeats over two pitches in x and one in y, and every
    # offset in that cell is tried.
    best = None
    for offset_x in np.arange(0.0, 2 * args.pitch, 2 * args.step):
        for offset_y in np.arange(0.0, args.pitch, 2 * args.step):
            points, lattice_count = choose(samples, free, offset_x, offset_y, args.pitch, args.reach, args.box)
            if best is None or len(points) < len(best[0]):
                best = (points, lattice_count, offset_x, offset_y)
    points, lattice_count, offset_x, offset_y = best
    worst = distances(points, samples).min(axis=0).max()
    if worst > args.reach:
        sys.exit(f"spare points: a sample is {worst:.1f} um from every point")

    with open(args.out, "w") as out:
        for x, y in points:
            out.write(f"{x:.2f} {y:.2f}\n")
    print(f"spare points: offset {offset_x:.0f} {offset_y:.0f} um, {lattice_count} lattice points, "
          f"{len(points) - lattice_count} added, worst sample {worst:.1f} um from a point")
    return 0


if __name__ == "__main__":
    sys.exit(main())
