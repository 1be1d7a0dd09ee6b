#!/usr/bin/env python3
# Page-map capacity for queue pages

import argparse
import math
import random

PAGE_BYTES = 4096
SETS = 128
WAYS = 4
ENTRIES = SETS * WAYS
SQ_ENTRY_BYTES = 64
CQ_ENTRY_BYTES = 16
DEPTHS = (64, 128, 256, 512, 1024)
PAIR_COUNTS = (16, 32)


def map_set(page):
    return (page & 0x7F) ^ ((page >> 7) & 0x7F) ^ ((page >> 14) & 0x7F) ^ ((page >> 21) & 0x7F)


def queue_pages(depth):
    return math.ceil(depth * SQ_ENTRY_BYTES / PAGE_BYTES), math.ceil(depth * CQ_ENTRY_BYTES / PAGE_BYTES)


def install_trial(pairs, depth, generator, page_range):
    sq_pages, cq_pages = queue_pages(depth)
    used = [0] * SETS
    failures = 0
    flagged = 0

    # Enable queues in order, each physically contiguous at a random base
    for _ in range(pairs):
        queue_failed = False
        for length in (sq_pages, cq_pages):
            base = generator.randrange(page_range - length)
            for page in range(base, base + length):
                set_index = map_set(page)
                if used[set_index] < WAYS:
                    used[set_index] += 1
                else:
                    failures += 1
                    queue_failed = True
        flagged += queue_failed

    full_sets = sum(1 for count in used if count == WAYS)
    return failures, flagged, full_sets


def rst_table(rows, header):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Queue pages against the 512-entry page map")
    parser.add_argument("--trials", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--address-bits", type=int, default=36, help="host memory size as address bits")
    parser.add_argument("--output", help="write the table here as well")
    arguments = parser.parse_args()
    if arguments.trials < 1 or not 20 <= arguments.address_bits <= 56:
        parser.error("trials must be at least 1 and address bits 20 to 56")

    # Check the set hash against a hand-worked value
    if map_set(0x0ABCDEF) != (0x6F ^ 0x1B ^ 0x2F ^ 0x05):
        raise SystemExit("map_capacity: hash self-check failed")

    generator = random.Random(arguments.seed)
    page_range = 1 << (arguments.address_bits - 12)
    rows = []
    for depth in DEPTHS:
        sq_pages, cq_pages = queue_pages(depth)
        for pairs in PAIR_COUNTS:
            print(f"map_capacity: depth {depth}, {pairs} pairs, {arguments.trials} trials", flush=True)
            total_pages = pairs * (sq_pages + cq_pages)
            failures = flagged = full_sets = 0
            for _ in range(arguments.trials):
                trial = install_trial(pairs, depth, generator, page_range)
                failures += trial[0]
                flagged += trial[1]
                full_sets += trial[2]
            installed = total_pages - failures / arguments.trials
            rows.append((str(depth), f"{sq_pages} + {cq_pages}", str(pairs), str(total_pages),
                         f"{100.0 * total_pages / ENTRIES:.0f}", f"{ENTRIES - installed:.0f}",
                         f"{failures / arguments.trials:.1f}", f"{flagged / arguments.trials:.2f}",
                         f"{full_sets / arguments.trials:.1f}"))
            print(f"map_capacity:   {total_pages} queue pages, {failures / arguments.trials:.1f} failed installs, "
                  f"{flagged / arguments.trials:.2f} queues flagged", flush=True)

    header = ("Depth", "Pages per pair", "Pairs", "Queue pages", "Map used (%)", "Left for data",
              "Failed installs", "Queues flagged", "Full sets")
    table = rst_table(rows, header)
    print(table)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(table + "\n")
        print(f"map_capacity: wrote {arguments.output}")


if __name__ == "__main__":
    main()
