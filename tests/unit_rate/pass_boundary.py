#!/usr/bin/env python3
"""Pass boundary figures of the unit_rate run's 128x128 stream.

Usage: pass_boundary.py EVENTS [BEFORE UNITS FIRST]

Reads the events that tests/unit_rate/unit_events.sv writes. The stream's
units follow BEFORE one-pass units (default 40, the 128x32 units) and are
UNITS units (default 26) of two passes in every slice, measured from unit
FIRST (1-based within the stream, default 3) as the bench measures its rate.

For each measured unit it prints, per slice, the phases of its two passes:
how long the slice's previous read still ran after the unit's acceptance (the
read offset that the slice carries into the unit), each pass's fill counted
from the cycle its half was free in that slice, and the lane's idle cycles
before each pass's read. It then sums each lane's idle cycles at unit starts
and at pass boundaries, gives the spread of the read offsets across slices,
the fills against the 576 cycles in which a pass is read, and the R
handshakes between one acceptance and the next. For each slice and pass it
also gives the means of the fill from its open, the row requests issued, the
cycles in which a request waited for a descriptor entry or a request credit,
and the cycles from the last request to the fill.

Exits 1 when an event is missing, a unit does not take two passes in every
slice, or a line is not understood.
"""
import bisect
import sys

SLICES = 8
READ_CYCLES = 576        # 64 subblocks a lane, 9 rows each


def fail(text):
    print(f"pass_boundary: {text}")
    sys.exit(1)


def read_events(path):
    accept, r = [], []
    per = {kind: [[] for _ in range(SLICES)]
           for kind in ("open", "filled", "read", "release", "issue", "no_entry", "no_credit")}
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
                pass
            elif kind == "r" and len(words) == 2:
                r.append(cycle)
            elif kind == "open" and len(words) == 4:
                per["open"][int(words[2])].append((cycle, int(words[3])))
            elif kind in ("filled", "read", "release", "issue", "no_entry", "no_credit") and len(words) == 3:
                per[kind][int(words[2])].append(cycle)
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path} line {number} not understood: {line}")
    return accept, r, per


def span(values):
    return "%d to %d, mean %.1f" % (min(values), max(values), sum(values) / len(values))


def main():
    if len(sys.argv) not in (2, 5):
        fail("usage: pass_boundary.py EVENTS [BEFORE UNITS FIRST]")
    try:
        before, units, first = (int(word) for word in sys.argv[2:5]) if len(sys.argv) == 5 else (40, 26, 3)
    except ValueError:
        fail("BEFORE, UNITS and FIRST must be numbers")
    if before < 1 or not 2 <= first <= units:
        fail(f"need BEFORE >= 1 and 2 <= FIRST <= UNITS, not {before} {units} {first}")
    accept, r, per = read_events(sys.argv[1])
    passes = before + 2 * units
    if len(accept) < before + units:
        fail(f"{len(accept)} units accepted, fewer than {before + units}")
    for s in range(SLICES):
        for kind in ("open", "filled", "read", "release"):
            if len(per[kind][s]) < passes:
                fail(f"slice {s} has {len(per[kind][s])} {kind} events, fewer than {passes}")
        flags = [flag for _, flag in per["open"][s][before:passes]]
        if flags != [1, 0] * units:
            fail(f"slice {s}: a unit of the stream did not take two passes")

    header = "unit  " + "  ".join(f"s{s}:off/fill1/idle1/fill2/idle2" for s in range(SLICES))
    print("per slice: the previous read's end after the acceptance, each pass's fill from its free half, and the")
    print("lane's idle cycles before each pass's read")
    print(header)
    idle_start = [0] * SLICES
    idle_pass = [0] * SLICES
    offsets, fills1, fills2, beats = [], [], [], []
    for u in range(first - 1, units):
        a = accept[before + u]
        cells = []
        ends = []
        for s in range(SLICES):
            p = before + 2 * u

            def free(index):
                return per["release"][s][index - 2]

            end_before = per["release"][s][p - 1]
            fill1 = per["filled"][s][p] - free(p)
            fill2 = per["filled"][s][p + 1] - free(p + 1)
            idle1 = per["read"][s][p] - end_before - 1
            idle2 = per["read"][s][p + 1] - per["release"][s][p] - 1
            if min(idle1, idle2) < 0:
                fail(f"unit {u + 1}, slice {s}: a read began before the read before it ended")
            idle_start[s] += idle1
            idle_pass[s] += idle2
            fills1.append(fill1)
            fills2.append(fill2)
            ends.append(end_before - a)
            cells.append(f"{end_before - a:4d}/{fill1:3d}/{idle1:2d}/{fill2:3d}/{idle2:2d}")
        offsets.append(max(ends) - min(ends))
        following = accept[before + u + 1] if u + 1 < units else None
        if following is not None:
            beats.append(bisect.bisect_left(r, following) - bisect.bisect_left(r, a))
        print(f"{u + 1:4d}  " + "  ".join(f"{cell:>29}" for cell in cells))

    # requests of each pass while it fills, from its open to its fill
    def between(kind, s, begin, end):
        events = per[kind][s]
        return bisect.bisect_left(events, end) - bisect.bisect_left(events, begin)

    request_rows = []
    for s in range(SLICES):
        for second in (0, 1):
            figures = []
            for u in range(first - 1, units):
                p = before + 2 * u + second
                opened = per["open"][s][p][0]
                filled = per["filled"][s][p]
                issued = between("issue", s, opened, filled)
                if issued == 0:
                    fail(f"unit {u + 1}, slice {s}: no request issued while pass {second + 1} filled")
                last = per["issue"][s][bisect.bisect_left(per["issue"][s], filled) - 1]
                figures.append((filled - opened, issued, between("no_entry", s, opened, filled),
                                between("no_credit", s, opened, filled), filled - last))
            request_rows.append((s, second + 1, [sum(column) / len(column) for column in zip(*figures)]))

    count = units - first + 1
    print("requests while a pass fills, means over the measured units:")
    print("slice  pass  open->filled  requests  held for an entry  held for a credit  last request->filled")
    for s, number, means in request_rows:
        print("%5d  %4d  %12.1f  %8.1f  %17.1f  %17.1f  %20.1f" % (s, number, *means))
    print(f"units {first} to {units} ({count}):")
    print("  lane idle at unit starts " + "/".join(str(v) for v in idle_start)
          + ", at pass boundaries " + "/".join(str(v) for v in idle_pass))
    print(f"  read offset across slices at the acceptance {span(offsets)} cycles")
    print(f"  first pass's fill from its free half {span(fills1)} cycles;"
          f" {sum(1 for v in fills1 if v > READ_CYCLES)} of {len(fills1)} above {READ_CYCLES}")
    print(f"  second pass's fill from its free half {span(fills2)} cycles;"
          f" {sum(1 for v in fills2 if v > READ_CYCLES)} of {len(fills2)} above {READ_CYCLES}")
    if beats:
        print(f"  R handshakes from one acceptance to the next {span(beats)}")


main()
