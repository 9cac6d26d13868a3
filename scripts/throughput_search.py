#!/usr/bin/env python3
"""Search repeating lookup patterns for long update batches.

Each candidate is one gap list whose gaps add up to a given period, repeated on every port, each port
from a random place in the list and with a random first free slot, against the update stream at a
random phase. Every gap is 1 to 8 cycles, so every candidate keeps a free cycle in every 8 consecutive
cycles on every port, and every lookup is on an installed label. A period equal to a bound's batch
length lets a stream that reaches the bound repeat it in every batch. The search is random and
repeatable from its seed. It prints the longest candidates as lines for the repeating patterns of
make throughput, which then runs each at every phase.

The simulator is the one that scripts/throughput.sh builds (build/throughput/design/obj/throughput_sim
after make throughput). A candidate that gives no longest batch stops the search with status 2.
"""

import argparse
import concurrent.futures
import random
import subprocess
import sys


def gap_list(rng, period):
    """Draw gaps of 1 to 8 cycles, most of them 8, that add up to the period."""
    while True:
        gaps = []
        while sum(gaps) < period:
            gaps.append(8 if rng.random() < 0.7 else rng.randint(1, 7))
        excess = sum(gaps) - period
        if excess == 0:
            return gaps
        if gaps[-1] - excess >= 1:
            gaps[-1] -= excess
            return gaps


def candidate(seed, index, period):
    rng = random.Random(seed * 1000003 + index)
    gaps = gap_list(rng, period)
    starts = [rng.randrange(len(gaps)) for _ in range(4)]
    shifts = [rng.randrange(8) for _ in range(4)]
    phase = rng.randrange(period)
    return gaps, starts, shifts, phase


def run(simulator, size, gaps, starts, shifts, phase, timeout):
    command = [simulator, "+preload=600", "+hits=1", "+batches=24", f"+batch={size}", "+pattern=gaps",
               "+gaps=" + ",".join(map(str, gaps)), "+gap_start=" + ",".join(map(str, starts)),
               "+gap_shift=" + ",".join(map(str, shifts)), f"+stream_delay={phase}", f"+seed={phase}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, "timed out: " + " ".join(command[5:])
    longest = None
    for line in result.stdout.splitlines():
        if line.startswith("throughput_tb: ERROR"):
            return None, line
        words = line.split()
        if line.startswith("throughput_tb: batches after the warm-up last ") and len(words) == 10:
            if longest is not None:
                return None, "two longest batches: " + " ".join(command[5:])
            longest = int(words[8])
    if result.returncode != 0 or longest is None or "throughput_tb: done" not in result.stdout:
        return None, f"status {result.returncode}, no longest batch: " + " ".join(command[5:])
    return longest, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--simulator", required=True, help="throughput_sim built by scripts/throughput.sh")
    parser.add_argument("--size", type=int, required=True, help="installs a batch, 1 to 128")
    parser.add_argument("--period", type=int, required=True, help="sum of the gaps of a candidate, in cycles")
    parser.add_argument("--runs", type=int, default=2000, help="candidates (default 2000)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the search (default 1)")
    parser.add_argument("--threads", type=int, default=4, help="runs side by side (default 4)")
    parser.add_argument("--top", type=int, default=3, help="candidates printed (default 3)")
    parser.add_argument("--timeout", type=int, default=120, help="seconds a run (default 120)")
    arguments = parser.parse_args()
    if not 1 <= arguments.size <= 128 or arguments.period < 8 or arguments.runs < 1 or arguments.threads < 1:
        sys.exit("throughput_search: ERROR size, period, runs or threads out of range")

    candidates = [candidate(arguments.seed, index, arguments.period) for index in range(arguments.runs)]
    with concurrent.futures.ThreadPoolExecutor(arguments.threads) as pool:
        results = list(pool.map(lambda c: run(arguments.simulator, arguments.size, *c, arguments.timeout), candidates))
    failed = [message for longest, message in results if longest is None]
    if failed:
        print(f"throughput_search: ERROR {len(failed)} of {arguments.runs} runs gave no longest batch, first: {failed[0]}")
        sys.exit(2)
    order = sorted(range(arguments.runs), key=lambda index: (-results[index][0], index))
    for index in order[:arguments.top]:
        gaps, starts, shifts, phase = candidates[index]
        print(f"# candidate {index}: longest batch {results[index][0]} cycles at batch size {arguments.size}, phase {phase}")
        print(f"search{arguments.size}_{arguments.period}_{index} {','.join(map(str, gaps))} "
              f"{','.join(map(str, starts))} {','.join(map(str, shifts))}")


if __name__ == "__main__":
    main()
