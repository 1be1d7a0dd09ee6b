#!/usr/bin/env python3
"""Power by group of the grade's trial against release 1.2's sign-off."""

import argparse
import json
import sys

GROUPS = ["clock", "sequential", "combinational", "macro", "leakage", "internal", "switching"]


def figures(path):
    try:
        with open(path) as report:
            found = json.load(report)["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"grade_power: FAIL, cannot read the figures of {path}: {error}")
    missing = [name for name in ["power_mw", "workload_ns"] + [f"{group}_power_mw" for group in GROUPS]
               if name not in found]
    if missing:
        sys.exit(f"grade_power: FAIL, {path} has no {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="report.json of release 1.2's sign-off")
    parser.add_argument("--grade", required=True, help="report.json of the grade's power run")
    parser.add_argument("--scale", type=float, required=True, help="ratio of the core clock frequencies")
    args = parser.parse_args()

    release = figures(args.release)
    grade = figures(args.grade)

    # Print each group, and what it would be if it all followed the core clock
    print(f"{'Group':<16}{'Release (mW)':>14}{'Grade (mW)':>12}{'Change':>10}{'All scaled':>12}")
    for group in ["clock", "sequential", "combinational", "macro"]:
        before = release[f"{group}_power_mw"]
        after = grade[f"{group}_power_mw"]
        print(f"{group:<16}{before:>14.2f}{after:>12.2f}{after - before:>+10.2f}{before * args.scale:>12.2f}")
    before = release["power_mw"]
    after = grade["power_mw"]
    print(f"{'total':<16}{before:>14.2f}{after:>12.2f}{after - before:>+10.2f}{before * args.scale:>12.2f}")
    for group in ["internal", "switching", "leakage"]:
        before = release[f"{group}_power_mw"]
        after = grade[f"{group}_power_mw"]
        print(f"{group + ' (of total)':<24}{before:>6.2f}{after:>12.2f}{after - before:>+10.2f}")
    print(f"workload: {release['workload_ns']:.1f} ns in the release's run, {grade['workload_ns']:.1f} ns in the grade's")


if __name__ == "__main__":
    main()
