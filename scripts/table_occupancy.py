#!/usr/bin/env python3
# Command-table occupancy

import argparse
import random
import sys

SETS = 256
OVERFLOW_ENTRIES = 32
OUTSTANDING = (128, 256, 384, 512)
QUEUE_COUNTS = (1, 4, 32)
CID_MODES = ("random", "sequential")


def crc8(key, poly):
    crc = 0
    for bit_index in range(20, -1, -1):
        feedback = ((key >> bit_index) & 1) ^ (crc >> 7)
        crc = ((crc << 1) & 0xFF) ^ (poly if feedback else 0)
    return crc


def way0_set(queue, cid):
    return crc8((queue << 16) | cid, 0x07)


def way1_set(queue, cid):
    return crc8((queue << 16) | cid, 0x2F)


def crc8_by_division(key, poly):
    # Remainder of key * x^8 divided by x^8 + poly, as a second derivation
    remainder = key << 8
    divisor = (0x100 | poly) << 20
    for bit_index in range(28, 7, -1):
        if remainder & (1 << bit_index):
            remainder ^= divisor >> (28 - bit_index)
    return remainder & 0xFF


class Table:
    def __init__(self):
        self.ways = [[None] * SETS, [None] * SETS]
        self.overflow = set()
        self.failures = 0

    def insert(self, key):
        queue, cid = key
        for way, set_index in ((0, way0_set(queue, cid)), (1, way1_set(queue, cid))):
            if self.ways[way][set_index] is None:
                self.ways[way][set_index] = key
                return (way, set_index)
        if len(self.overflow) < OVERFLOW_ENTRIES:
            self.overflow.add(key)
            return ("overflow", key)
        self.failures += 1
        return None

    def remove(self, place):
        if place is None:
            return
        if place[0] == "overflow":
            self.overflow.remove(place[1])
        else:
            self.ways[place[0]][place[1]] = None


def queue_list(count):
    # Use the I/O queues from 1 up, and every queue when all 32 are asked for
    if count >= 32:
        return list(range(32))
    return list(range(1, count + 1))


class Host:
    def __init__(self, mode, queues, generator):
        self.mode = mode
        self.queues = queues
        self.generator = generator
        self.next_cid = {queue: 0 for queue in queues}
        self.live = {queue: set() for queue in queues}

    def new_command(self, queue):
        live = self.live[queue]
        if self.mode == "random":
            cid = self.generator.randrange(1 << 16)
            while cid in live:
                cid = self.generator.randrange(1 << 16)
        else:
            cid = self.next_cid[queue]
            while cid in live:
                cid = (cid + 1) & 0xFFFF
            self.next_cid[queue] = (cid + 1) & 0xFFFF
        live.add(cid)
        return (queue, cid)

    def complete(self, key):
        self.live[key[0]].discard(key[1])


def run_case(mode, queue_count, outstanding, trials, steps_per_command, generator):
    queues = queue_list(queue_count)
    fill_failures = 0
    steady_failures = 0
    steady_inserts = 0

    for _ in range(trials):
        host = Host(mode, queues, generator)
        table = Table()
        commands = []

        # Fill to the outstanding count, queues in turn
        for index in range(outstanding):
            key = host.new_command(queues[index % len(queues)])
            commands.append((key, table.insert(key)))
        fill_failures += table.failures

        # Complete in random order and issue on the same queue
        table.failures = 0
        for _ in range(steps_per_command * outstanding):
            position = generator.randrange(len(commands))
            key, place = commands[position]
            table.remove(place)
            host.complete(key)
            new_key = host.new_command(key[0])
            commands[position] = (new_key, table.insert(new_key))
        steady_failures += table.failures
        steady_inserts += steps_per_command * outstanding

    return fill_failures / trials, 100.0 * steady_failures / max(steady_inserts, 1)


def rst_table(results):
    header = ("CIDs", "Queues", "Outstanding", "Failures at fill", "Steady failures (%)")
    rows = [header]
    for (mode, queue_count, outstanding), (fill, steady) in results:
        rows.append((mode, str(queue_count), str(outstanding), f"{fill:.1f}", f"{steady:.2f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Monte Carlo of command-table insert failures")
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--steps", type=int, default=4, help="replacements per outstanding command")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", help="write the table here as well")
    arguments = parser.parse_args()
    if arguments.trials < 1 or arguments.steps < 0:
        parser.error("trials must be at least 1 and steps at least 0")

    # Check the hashes against hand-worked values
    check = random.Random(7)
    for _ in range(1000):
        queue, cid = check.randrange(32), check.randrange(1 << 16)
        key = (queue << 16) | cid
        if way0_set(queue, cid) != crc8_by_division(key, 0x07) or way1_set(queue, cid) != crc8_by_division(key, 0x2F):
            sys.exit("table_occupancy: hash self-check failed")

    generator = random.Random(arguments.seed)
    results = []
    for mode in CID_MODES:
        for queue_count in QUEUE_COUNTS:
            for outstanding in OUTSTANDING:
                print(f"table_occupancy: {mode} CIDs, {queue_count} queue{'s' if queue_count > 1 else ''}, {outstanding} outstanding, "
                      f"{arguments.trials} trials", flush=True)
                figures = run_case(mode, queue_count, outstanding, arguments.trials, arguments.steps,
                                   generator)
                print(f"table_occupancy:   {figures[0]:.1f} failures at fill, {figures[1]:.2f}% in steady state",
                      flush=True)
                results.append(((mode, queue_count, outstanding), figures))

    table = rst_table(results)
    print(table)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(table + "\n")
        print(f"table_occupancy: wrote {arguments.output}")


if __name__ == "__main__":
    main()
