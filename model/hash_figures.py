#!/usr/bin/env python3
# ============================================================================
# hash_figures.py : seed independence and d-left load figures
# ============================================================================

import collections
import random
import sys

from exm_model import BANKS, BUCKETS, KEY_W, RESET_SEEDS, Matcher, bucket_hash, linear_hash

KEYS = 32768


def repeat_rates(keys, hash_function):
    """Of the key pairs that share a bank-0 bucket, the share that also share one in bank b."""
    buckets = [[hash_function(seed, 0, key) for key in keys] for seed in RESET_SEEDS]
    groups = collections.defaultdict(list)
    for index, bucket in enumerate(buckets[0]):
        groups[bucket].append(index)
    pairs = sum(len(group) * (len(group) - 1) // 2 for group in groups.values())
    rates = []
    for bank in range(1, BANKS):
        repeats = 0
        for group in groups.values():
            counts = collections.Counter(buckets[bank][index] for index in group)
            repeats += sum(count * (count - 1) // 2 for count in counts.values())
        rates.append(repeats / pairs)
    return pairs, rates


def near_pairs(generator, count):
    """Pairs one bit apart, every bit of the key once per base key."""
    for _ in range(count):
        key = generator.getrandbits(KEY_W)
        for bit in range(KEY_W):
            yield key, key ^ (1 << bit)


def pair_rates(pairs, hash_function):
    first = 0
    repeats = [0] * (BANKS - 1)
    total = 0
    for key, other in pairs:
        total += 1
        if hash_function(RESET_SEEDS[0], 0, key) != hash_function(RESET_SEEDS[0], 0, other):
            continue
        first += 1
        for bank in range(1, BANKS):
            seed = RESET_SEEDS[bank]
            repeats[bank - 1] += hash_function(seed, 0, key) == hash_function(seed, 0, other)
    return total, first, [repeat / first for repeat in repeats] if first else None


def port_keys():
    """One source address, destination and protocol, every source port."""
    base = 0x0A000001 << 72 | 0xC0A80001 << 40 | 5060 << 8 | 17
    return [base | port << 24 for port in range(65536)]


def fill(keys, ways):
    matcher = Matcher(ways=ways)
    first_full = None
    for count, key in enumerate(keys):
        if matcher.insert(key, count, 0, 0, 0)["full"] and first_full is None:
            first_full = sum(1 for _ in matcher.entries())
    loads = [collections.Counter() for _ in range(BANKS)]
    for bank in range(BANKS):
        for bucket in range(BUCKETS):
            loads[bank][sum(1 for way in range(ways) if matcher.table[bank][bucket][way])] += 1
    return matcher, loads, first_full


def print_rates(title, pairs, rates):
    print("%-44s %9d pairs  bank1 %.5f  bank2 %.5f  bank3 %.5f  (x256: %s)" % (
        title, pairs, rates[0], rates[1], rates[2], " ".join("%.2f" % (256 * rate) for rate in rates)))


def main():
    generator = random.Random(1)
    keys = [generator.getrandbits(KEY_W) for _ in range(KEYS)]

    # seed independence
    print("=== Bank-0 collisions that repeat in banks 1 to 3 (random rate 1/256 = 0.00391)")
    print_rates("random keys, specified hash", *repeat_rates(keys, bucket_hash))
    print_rates("random keys, hash without S-boxes", *repeat_rates(keys, linear_hash))
    print_rates("source ports 0..65535, specified hash", *repeat_rates(port_keys(), bucket_hash))
    reached = [len({bucket_hash(seed, 0, key) for key in port_keys()[:4096]}) for seed in RESET_SEEDS]
    print("%-44s buckets reached in banks 0 to 3: %s of %d" % (
        "source ports 0..4095, specified hash", " ".join(str(count) for count in reached), BUCKETS))
    total, first, rates = pair_rates(near_pairs(random.Random(2), 200), bucket_hash)
    print("%-44s %9d pairs, %d collide in bank 0 (%.4f)" % ("keys one bit apart, specified hash", total, first, first / total))
    print_rates("keys one bit apart, specified hash", first, rates)

    # d-left load
    ways = 4
    capacity = BANKS * BUCKETS * ways
    print()
    print("=== Load after %d random inserts (WAYS = %d, capacity %d)" % (capacity, ways, capacity))
    print("%-12s %-6s %s" % ("generator", "bank", "buckets holding 0 1 2 3 4 entries"))
    for seed in range(1, 6):
        generator = random.Random(100 + seed)
        insert_keys = [generator.getrandbits(KEY_W) for _ in range(capacity)]
        matcher, loads, first_full = fill(insert_keys, ways)
        for bank in range(BANKS):
            print("%-12d %-6d %s" % (100 + seed, bank, " ".join("%4d" % loads[bank][load] for load in range(ways + 1))))
        stored = sum(1 for _ in matcher.entries())
        print("%-12d stored %d of %d (%.1f%%), first refusal at %s entries (%.1f%%)" % (
            100 + seed, stored, capacity, 100 * stored / capacity, first_full,
            100 * first_full / capacity if first_full else float("nan")))

    matcher, loads, first_full = fill(port_keys()[:capacity], ways)
    for bank in range(BANKS):
        print("%-12s %-6d %s" % ("ports", bank, " ".join("%4d" % loads[bank][load] for load in range(ways + 1))))
    stored = sum(1 for _ in matcher.entries())
    print("%-12s stored %d of %d (%.1f%%), first refusal at %s entries (%.1f%%)" % (
        "ports", stored, capacity, 100 * stored / capacity, first_full,
        100 * first_full / capacity if first_full else float("nan")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
