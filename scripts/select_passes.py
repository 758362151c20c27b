#!/usr/bin/env python3
"""Select passes of the slice's rebuild for uniform hash sets."""
import argparse

import numpy as np

SELECT_RANK = 513
CANDIDATES = 16
SET_SIZE = 960


def passes(hashes, theta, first_width, split):
    """Binning passes that the select takes for one sorted set below theta."""
    lead = theta.bit_length() - 1
    rank = SELECT_RANK
    chosen = hashes
    top = lead
    width = first_width
    left_out = None

    # Release 1.2 split the first pass below the leading one when the bit under it was clear
    if split and not (theta >> (lead - 1)) & 1:
        top = lead - 1
        left_out = hashes[hashes >= np.uint64(1 << lead)]
        chosen = hashes[hashes < np.uint64(1 << lead)]

    count = 1
    while True:
        low = top - width + 1
        digits = (chosen >> np.uint64(max(low, 0))) & np.uint64((1 << width) - 1)
        bins = np.bincount(digits.astype(np.int64), minlength=1 << width)
        total = np.cumsum(bins)
        if left_out is not None and total[-1] < rank:
            rank -= int(total[-1])
            chosen = left_out
            left_out = None
            count += 1
            continue
        left_out = None
        index = int(np.searchsorted(total, rank))
        if index >= len(bins):
            return count
        rank -= int(total[index - 1]) if index > 0 else 0
        if bins[index] <= CANDIDATES or low <= 0:
            return count
        chosen = chosen[digits == np.uint64(index)]
        top = low - 1
        width = 4
        count += 1


def draw(generator, theta):
    """SET_SIZE distinct hashes drawn uniformly below theta."""
    hashes = np.unique(generator.integers(0, theta, size=SET_SIZE, dtype=np.uint64))
    while len(hashes) < SET_SIZE:
        more = generator.integers(0, theta, size=SET_SIZE - len(hashes), dtype=np.uint64)
        hashes = np.unique(np.concatenate([hashes, more]))
    return hashes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("theta", help="theta in hex")
    parser.add_argument("--select", choices=["release-1.2", "five-bit"], required=True)
    parser.add_argument("--sets", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    theta = int(args.theta, 16)
    generator = np.random.default_rng(args.seed)
    first_width, split = (4, True) if args.select == "release-1.2" else (5, False)
    counts = {}
    for done in range(1, args.sets + 1):
        used = passes(draw(generator, theta), theta, first_width, split)
        counts[used] = counts.get(used, 0) + 1
        if done % 20000 == 0:
            print(f"select passes: {done} sets drawn", flush=True)
    for used in sorted(counts):
        print(f"select passes: theta {theta:#018x}, {args.select} select, {counts[used]} of {args.sets} sets took {used} passes")


if __name__ == "__main__":
    main()
