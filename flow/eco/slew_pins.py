#!/usr/bin/env python3
"""Slew misses of a sign-off run"""

import json
import pathlib
import re
import sys


def main():
    run = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])

    # Require the slew check to have run in every mode and corner
    if not (run / "report.json").exists():
        sys.exit(f"slew_pins: {run} holds no report.json")
    report = json.loads((run / "report.json").read_text())
    check = report["checks"].get("electrical")
    if not check or check["status"] not in ("pass", "fail"):
        sys.exit(f"slew_pins: {run} has no finished electrical check")
    slews = [item for item in check["items"] if item["name"].startswith("slew/")]
    if not slews:
        sys.exit(f"slew_pins: {run} has no slew items")

    # Collect the pins over their limit from each mode's and corner's report
    pins = set()
    for item in slews:
        _, mode, corner = item["name"].split("/")
        path = run / "timing" / mode / corner / "max_slew.rpt"
        if not path.exists():
            sys.exit(f"slew_pins: {path} is missing")
        found = 0
        for line in path.read_text().splitlines():
            match = re.match(r"^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)", line)
            if match:
                pins.add(match.group(1))
                found += 1
        if item["status"] == "fail" and not found:
            sys.exit(f"slew_pins: {item['name']} failed but {path} lists no pin")

    out.write_text("".join(f"{pin}\n" for pin in sorted(pins)))
    print(f"slew_pins: {len(pins)} pins over their slew limit in {len(slews)} mode and corner runs")


if __name__ == "__main__":
    main()
