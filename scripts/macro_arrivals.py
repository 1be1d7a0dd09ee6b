#!/usr/bin/env python3
"""Macro clock pin arrivals of two layouts"""

import argparse
import re
import sys


def read_arrivals(path):
    arrivals = {}
    pattern = re.compile(r"^Macro: (\w+) (SS|FF) (\w+) (\S+) (-?[\d.]+)$")
    with open(path) as report:
        for line in report:
            if not line.startswith("Macro:"):
                continue
            match = pattern.match(line.strip())
            if not match:
                print(f"macro arrivals: FAIL, unparsed line in {path}: {line.strip()}")
                sys.exit(1)
            mode, corner, _, pin, time = match.groups()
            arrivals[(mode, corner, pin)] = float(time)
    if not arrivals:
        print(f"macro arrivals: FAIL, no macro pin in {path}")
        sys.exit(1)
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="clock report of the earlier layout")
    parser.add_argument("--after", required=True, help="clock report of the later layout")
    parser.add_argument("--mode", default="func")
    options = parser.parse_args()

    before = read_arrivals(options.before)
    after = read_arrivals(options.after)
    if set(before) != set(after):
        print(f"macro arrivals: FAIL, the reports name different pins: {sorted(set(before) ^ set(after))[:4]}")
        sys.exit(1)

    # Print one row a pin in reStructuredText
    pins = sorted({pin for mode, _, pin in before if mode == options.mode})
    widths = (52, 9, 9, 7, 9, 9, 7)
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(
        ("Pin", "SS before", "SS after", "Change", "FF before", "FF after", "Change"), widths)).rstrip())
    print(rule)
    changes = {"SS": [], "FF": []}
    for pin in pins:
        cells = [f"``{pin}``"]
        for corner in ("SS", "FF"):
            old = before[(options.mode, corner, pin)]
            new = after[(options.mode, corner, pin)]
            changes[corner].append(new - old)
            cells += [f"{old:.1f}", f"{new:.1f}", f"{new - old:+.1f}"]
        print(" ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    print(rule)
    for corner in ("SS", "FF"):
        values = changes[corner]
        print(f"macro arrivals: {options.mode} {corner}, {len(values)} pins, change from {min(values):+.1f} to "
              f"{max(values):+.1f} ps, mean {sum(values) / len(values):+.1f} ps", file=sys.stderr)


if __name__ == "__main__":
    main()
