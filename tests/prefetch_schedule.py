#!/usr/bin/env python3
"""Exhaustive check that every log prefetch finds a free SRAM edge.

We enumerate every sequence of bursts on one bank (the worst case, because
bursts of the other bank only free edges) with lengths 1 to 3 words and idle
gaps of 0 to 2 cycles beyond the minimum spacing, up to seven bursts, and
schedule each edge as the log does: the write of the burst that ended six
cycles earlier first, then the oldest pending prefetch. A prefetch may start
at edge s + FIRST_READ and must be done by edge E + 2.
"""

import argparse
import sys


def schedule_ok(bursts, first_read):
    writes = {end + 6 for _, end in bursts}
    done = {}
    for edge in range(bursts[0][0] - 3, bursts[-1][1] + 10):
        if edge in writes:
            continue
        pending = [i for i, (start, _) in enumerate(bursts)
                   if i not in done and edge >= start + first_read]
        if pending:
            done[min(pending)] = edge
    return all(i in done and done[i] <= end + 2 for i, (_, end) in enumerate(bursts))


def search(first_read, most_bursts, most_gap, most_length):
    stack = [[]]
    checked = 0
    while stack:
        bursts = stack.pop()
        if bursts:
            checked += 1
            if not schedule_ok(bursts, first_read):
                return bursts, checked
        if len(bursts) == most_bursts:
            continue
        for gap in range(most_gap + 1):
            if bursts:
                start = max(bursts[-1][0] + 2, bursts[-1][1] + 1) + gap
            else:
                start = 0
            for length in range(1, most_length + 1):
                stack.append(bursts + [(start, start + length - 1)])
    return None, checked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first-read", type=int, default=0,
                        help="earliest prefetch edge relative to the burst's first word")
    parser.add_argument("--bursts", type=int, default=7)
    args = parser.parse_args()
    failure, checked = search(args.first_read, args.bursts, 2, 3)
    if failure:
        print(f"prefetch schedule: FAIL after {checked} sequences, bursts (start, end) = {failure}")
        return 1
    print(f"prefetch schedule: every prefetch found its edge in {checked} sequences")
    return 0


if __name__ == "__main__":
    sys.exit(main())
