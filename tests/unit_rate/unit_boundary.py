#!/usr/bin/env python3
"""Unit boundary figures of the unit_rate run's 128x32 units.

Usage: unit_boundary.py EVENTS [UNITS FIRST]

Reads the events that tests/unit_rate/unit_events.sv writes and prints, for
each 128x32 unit from FIRST (1-based, default 5) to UNITS (default 40), the
phases of its fill, counted from the cycle in which the half that it fills is
free in every slice: to the first AR, from the first AR to the first beat, the
beats, and from the last beat to the read. Its floor is the first AR to the
first beat plus one cycle a beat plus one: the fewest cycles from a free half
to the read of the unit that fills it.

It then gives the lane rate that the same units would reach if each unit's
first AR left in the cycle its half is free, each slice read its pass in the
cycle after the last beat, and fills overlapped freely: each unit's read
starts when the read before it ends, or a floor after the half that it fills
is free, whichever is later, with the units before FIRST read back to back.
That rate bounds every design that fills a half only once it is free.

Each of these units is one pass in every slice, so a slice's n-th pass is the
n-th unit. Exits 1 when an event is missing or a line is not understood.
"""
import bisect
import sys

SLICES = 8
SUBBLOCKS = 256          # 4x4 subblocks of a 128x32 unit
READ_CYCLES = 288        # 32 subblocks a lane, 9 rows each


def fail(text):
    print(f"unit_boundary: {text}")
    sys.exit(1)


def read_events(path):
    accept, ar, r = [], [], []
    per = {kind: [[] for _ in range(SLICES)] for kind in ("open", "filled", "read", "release")}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            cycle = int(words[0])
            kind = words[1]
            if kind == "accept" and len(words) == 2:
                accept.append(cycle)
            elif kind == "ar" and len(words) == 2:
                ar.append(cycle)
            elif kind == "r" and len(words) == 2:
                r.append(cycle)
            elif kind == "open" and len(words) == 4:
                per["open"][int(words[2])].append((cycle, int(words[3])))
            elif kind in ("filled", "read", "release") and len(words) == 3:
                per[kind][int(words[2])].append(cycle)
            elif kind in ("issue", "no_entry", "no_credit") and len(words) == 3 and 0 <= int(words[2]) < SLICES:
                pass
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path} line {number} not understood: {line}")
    return accept, ar, r, per


def main():
    if len(sys.argv) not in (2, 4):
        fail("usage: unit_boundary.py EVENTS [UNITS FIRST]")
    units = int(sys.argv[2]) if len(sys.argv) == 4 else 40
    first = int(sys.argv[3]) if len(sys.argv) == 4 else 5
    if not 3 <= first <= units:
        fail(f"the first unit {first} must lie within 3 and {units}")
    accept, ar, r, per = read_events(sys.argv[1])
    if len(accept) < units:
        fail(f"{len(accept)} units accepted, fewer than {units}")
    for s in range(SLICES):
        for kind in per:
            if len(per[kind][s]) < units:
                fail(f"slice {s} has {len(per[kind][s])} {kind} events, fewer than {units}")
        if any(flag != 1 for _, flag in per["open"][s][:units]):
            fail(f"slice {s}: a 128x32 unit took more than one pass")

    print("unit  beats  free->AR  AR->beat  beat->read  idle   floor")
    rows = []
    for n in range(first - 1, units):
        free = max(per["release"][s][n - 2] for s in range(SLICES))
        opened = min(per["open"][s][n][0] for s in range(SLICES))
        filled = max(per["filled"][s][n] for s in range(SLICES))
        read = max(per["read"][s][n] for s in range(SLICES))
        end_before = max(per["release"][s][n - 1] for s in range(SLICES))
        i = bisect.bisect_left(ar, opened)
        if i == len(ar):
            fail(f"unit {n + 1}: no AR after its pass opened")
        first_ar = ar[i]
        j = bisect.bisect_left(r, first_ar)
        k = bisect.bisect_right(r, filled) - 1
        if j == len(r) or k < j:
            fail(f"unit {n + 1}: no beat between its first AR and its fill")
        if j > 0 and n > 0 and r[j - 1] > max(per["filled"][s][n - 1] for s in range(SLICES)):
            fail(f"unit {n + 1}: a beat of the unit before came after its own fill")
        beats = k - j + 1
        latency = r[j] - first_ar
        floor = latency + beats + 1
        idle = read - end_before - 1
        rows.append((n + 1, beats, first_ar - free, latency, read - r[k], idle, floor))
        print("%4d  %5d  %8d  %8d  %10d  %4d  %6d" % rows[-1])

    count = len(rows)

    def span(index):
        values = [row[index] for row in rows]
        return "%d to %d, mean %.1f" % (min(values), max(values), sum(values) / count)

    over = [row for row in rows if row[6] > READ_CYCLES]
    starts = [-READ_CYCLES, 0]
    for row in rows:
        starts.append(max(starts[-1] + READ_CYCLES, starts[-2] + READ_CYCLES + row[6]))
    bound_cycles = starts[-1] + READ_CYCLES - starts[2]
    print(f"units {first} to {units} ({count}):")
    print(f"  beats per unit {span(1)}")
    print(f"  free half to first AR {span(2)} cycles")
    print(f"  first AR to first beat {span(3)} cycles")
    print(f"  last beat to the read of the last slice {span(4)} cycles")
    print(f"  lane idle before the unit's first row, worst slice, {span(5)} cycles")
    print(f"  floor (first AR to the first possible read) {span(6)} cycles; "
          f"{len(over)} of {count} units above the read of {READ_CYCLES}")
    print(f"  with each read at its floor, units {first} to {units} take {bound_cycles} cycles")
    print("FIGURE unit_boundary_128x32_floor_subblocks_per_kcycle %.1f"
          % (1000.0 * SUBBLOCKS * count / bound_cycles))


main()
