#!/usr/bin/env python3
# Bump feed points for the top's static drop
#
# The bumps stand in a staggered array with a pitch of 50 um: each bump's four
# nearest neighbours, on the diagonals 50 um away, are of the other net, so VDD
# and VSS alternate along every diagonal. Each bump row along the strip then
# holds one net, the rows alternate VDD and VSS 35.36 um apart, and the bumps of
# one net lie on a square grid of 70.71 um. The die, about 170 um tall, holds two or
# three rows of each net, depending on where the block sits on the chip's grid.
#
# A bump feeds its net through the net's M9 straps inside its 20 um square
# footprint, and is modeled as points every 4 um along each such strap. Only
# bumps whose centre lies on the die feed the block, and a bump at the die's
# end whose footprint reaches none of its net's straps feeds nothing.
#
# Chip integration sets the offset, so the drop is judged at the worst one. The
# offset is searched over one period of the array in both directions, and each
# is scored by the largest distance from any point of the die to the nearest
# bump of the same net, the worse net counting. At the worst offset each net
# keeps two rows on the die, and the cells along one die edge lie nearly a row
# pitch of their net (70.71 um) from its nearest row.

import argparse
import math
import re
import sys

import numpy as np

PITCH = 50.0
SAME_NET = PITCH * math.sqrt(2.0)
FOOTPRINT = 20.0
POINT_STEP = 4.0
LAYER = "M9"
NETS = ("VDD", "VSS")


def read_def(path):
    """Return the die, the core's sample box and the M9 straps of each net."""
    die = None
    units = 1000.0
    straps = {net: [] for net in NETS}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                wire = re.search(r"\b" + LAYER + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if wire and net in straps:
                    width = float(wire.group(1)) / units
                    x0 = float(wire.group(2)) / units
                    y0 = float(wire.group(3)) / units
                    x1 = x0 if wire.group(4) == "*" else float(wire.group(4)) / units
                    y1 = y0 if wire.group(5) == "*" else float(wire.group(5)) / units
                    if x0 != x1:
                        sys.exit(f"bump_sources: {LAYER} strap of {net} at y {y0} is not upright")
                    straps[net].append((x0, min(y0, y1), max(y0, y1), width))
    if die is None:
        sys.exit(f"bump_sources: no DIEAREA in {path}")
    for name in NETS:
        if not straps[name]:
            sys.exit(f"bump_sources: no {LAYER} straps of {name} in {path}")
        straps[name].sort()
    return die, straps


def bumps(die, net, offset_x, offset_y):
    """Return the centres of the net's bumps on the die at an offset of the array."""
    shift = 0.0 if net == "VDD" else SAME_NET / 2.0
    x0, y0, x1, y1 = die
    first_x = x0 + ((offset_x + shift) % SAME_NET)
    first_y = y0 + ((offset_y + shift) % SAME_NET)
    xs = np.arange(first_x, x1, SAME_NET)
    ys = np.arange(first_y, y1, SAME_NET)
    return [(x, y) for y in ys for x in xs]


def strap_hits(straps, x):
    """Return the straps whose centre line lies inside a footprint at x."""
    return [strap for strap in straps if abs(strap[0] - x) <= FOOTPRINT / 2.0]


def farthest(points, centres):
    """Return the largest distance from the sample points to the nearest centre."""
    if not centres:
        return math.inf
    centre = np.array(centres)
    gaps = np.hypot(points[:, 0:1] - centre[None, :, 0], points[:, 1:2] - centre[None, :, 1])
    return float(gaps.min(axis=1).max())


def sample_points(die, step):
    """Return sample points over both ends of the die and a middle stretch one period wide."""
    x0, y0, x1, y1 = die
    middle = (x0 + x1) / 2.0
    spans = [(x0, x0 + 2 * SAME_NET), (middle - SAME_NET, middle + SAME_NET), (x1 - 2 * SAME_NET, x1)]
    xs = np.concatenate([np.arange(low, high + step / 2, step) for low, high in spans])
    ys = np.arange(y0, y1 + step / 2, step)
    grid_x, grid_y = np.meshgrid(xs, ys)
    return np.column_stack([grid_x.ravel(), grid_y.ravel()])


def score(die, straps, points, offset_x, offset_y):
    """Return the worse net's farthest distance, and each net's figures."""
    figures = {}
    for net in NETS:
        centres = []
        first, last = straps[net][0][0], straps[net][-1][0]
        for x, y in bumps(die, net, offset_x, offset_y):
            if strap_hits(straps[net], x):
                centres.append((x, y))
            elif first <= x - FOOTPRINT / 2.0 and x + FOOTPRINT / 2.0 <= last:
                sys.exit(f"bump_sources: a {net} bump at x {x:.2f} um covers no {LAYER} strap of its net; "
                         f"the straps must stand closer than the {FOOTPRINT:g} um footprint")
        rows = sorted({round(y, 3) for _, y in centres})
        gaps = [rows[0] - die[1], die[3] - rows[-1]] + [(high - low) / 2.0 for low, high in zip(rows, rows[1:])]
        figures[net] = (farthest(points, centres), len(rows), len(centres), max(gaps))
    return max(value[0] for value in figures.values()), figures


def source_points(die, straps, net, offset_x, offset_y):
    """Return the feed points of the net: along each strap under each bump's footprint."""
    points = []
    for x, y in bumps(die, net, offset_x, offset_y):
        for strap_x, strap_y0, strap_y1, _ in strap_hits(straps[net], x):
            for step in np.arange(-FOOTPRINT / 2.0, FOOTPRINT / 2.0 + 0.001, POINT_STEP):
                point_y = y + step
                if strap_y0 <= point_y <= strap_y1:
                    points.append((strap_x, point_y))
    return points


def write_toml(path, lines):
    """Replace the generated sources at the end of the [power] table of the configuration."""
    with open(path) as handle:
        text = handle.read().split("\n")
    try:
        power = text.index("[power]")
    except ValueError:
        sys.exit(f"bump_sources: no [power] table in {path}")
    end = power + 1
    while end < len(text) and not text[end].startswith("["):
        end += 1
    kept = text[power + 1:end]
    after = []
    for index, line in enumerate(kept):
        if line.startswith("# Bump sources"):
            closing = [position for position in range(index, len(kept)) if kept[position] == "]"]
            after = kept[closing[-1] + 1:] if closing else []
            kept = kept[:index]
            break
    while kept and not kept[-1]:
        kept.pop()
    while after and not after[0]:
        after.pop(0)
    text[power + 1:end] = kept + lines + [""] + after
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Bump feed points of the top at the worst offset of the bump array")
    parser.add_argument("--def", dest="def_path", default="build/afc/layout/afc.def")
    parser.add_argument("--toml", default="signoff/afc.toml")
    parser.add_argument("--write", action="store_true", help="write the sources into the configuration")
    args = parser.parse_args()

    die, straps = read_def(args.def_path)
    print(f"bump_sources: die {die[2] - die[0]:.2f} by {die[3] - die[1]:.2f} um, "
          + ", ".join(f"{len(straps[net])} {LAYER} straps of {net}" for net in NETS))

    # Search the offsets coarsely, then finely around the worst
    points = sample_points(die, 3.0)
    worst = None
    for offset_y in np.arange(0.0, SAME_NET, 1.0):
        for offset_x in np.arange(0.0, SAME_NET, 2.5):
            value, _ = score(die, straps, points, offset_x, offset_y)
            if worst is None or value > worst[0]:
                worst = (value, offset_x, offset_y)
    print(f"bump_sources: coarse search, worst {worst[0]:.1f} um at offset ({worst[1]:.2f}, {worst[2]:.2f})")
    fine = sample_points(die, 1.0)
    _, coarse_x, coarse_y = worst
    worst = None
    for offset_y in np.arange(coarse_y - 1.0, coarse_y + 1.0, 0.25):
        for offset_x in np.arange(coarse_x - 2.5, coarse_x + 2.5, 0.5):
            value, figures = score(die, straps, fine, offset_x % SAME_NET, offset_y % SAME_NET)
            if worst is None or value > worst[0]:
                worst = (value, offset_x % SAME_NET, offset_y % SAME_NET, figures)
    value, offset_x, offset_y, figures = worst
    for net in NETS:
        distance, rows, count, row_gap = figures[net]
        print(f"bump_sources: {net} has {count} bumps in {rows} rows on the die, farthest point {distance:.1f} um "
              f"from a bump and {row_gap:.1f} um from a row")
    print(f"bump_sources: worst offset ({offset_x:.2f}, {offset_y:.2f}) um")

    lines = [f"# Bump sources, written by scripts/bump_sources.py from {args.def_path}: staggered 50 um array at its",
             f"# worst offset ({offset_x:.2f}, {offset_y:.2f}) um, with "
             + " and ".join(f"{figures[net][1]} rows of {net}" for net in NETS) + " on the die"]
    for net in NETS:
        feeds = source_points(die, straps, net, offset_x, offset_y)
        print(f"bump_sources: {len(feeds)} feed points for {net}")
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in feeds)
        lines.append("]")
    if args.write:
        write_toml(args.toml, lines)
        print(f"bump_sources: wrote the sources into {args.toml}")
    else:
        print("\n".join(lines[:4]))


if __name__ == "__main__":
    main()
