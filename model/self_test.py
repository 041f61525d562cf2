#!/usr/bin/env python3
"""Self-tests of the reference model."""

import os
import random
import sys

import make_cases
from header import (EDGE_STYLES, KIND_ARP, KIND_FAMILY, KIND_IPV4, KIND_IPV6, KIND_SOLICITATION,
                    MULTICAST, NO_KEY_STYLES, Key, decode_result, encode_result, extract_key,
                    make_edge_header, make_header, make_no_key_header, make_target_header)
from slice_timing import ARBITERS, maximum_matching, run_slice
from trie import (LONGEST_PREFIX, Memory, Prefix, TableError, Trie, build_trie,
                  check_bank_rule, encode_node, encode_root_entry, key_nibble, parity_ok,
                  parse_prefix, prefix_mask, root_pointer)
from walk import linear_lookup, walk

IPV6_LIMIT = 6.0
IPV4_LIMIT = 3.0
WRITE_INTERVAL = 30
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")


def random_prefixes(rng, family, count):
    width = LONGEST_PREFIX[family]
    unit_shift = 64 - width
    prefixes = []
    seen = set()
    while len(prefixes) < count:
        draw = rng.random()
        if prefixes and draw < 0.6:
            base = rng.choice(prefixes)
            length = rng.randint(base.length, width)
            value = base.value | (rng.randrange(1 << width) << unit_shift)
            value = (value & prefix_mask(length)) | base.value
        elif draw < 0.7:
            length = rng.randint(0, 8)
            value = rng.randrange(1 << width) << unit_shift
        else:
            length = rng.randint(0, width)
            value = rng.randrange(1 << width) << unit_shift
        value &= prefix_mask(length)
        if (value, length) in seen:
            continue
        seen.add((value, length))
        prefixes.append(Prefix(family, value, length, rng.randrange(1 << 16)))
    return prefixes


def test_keys(rng, prefixes, family, count):
    width = LONGEST_PREFIX[family]
    keys = []
    for prefix in prefixes:
        keys.append(make_cases.key_in_prefix(rng, prefix))
        keys.extend(make_cases.boundary_keys(prefix))
        if prefix.length:
            flip = 1 << (64 - rng.randint(1, prefix.length))
            keys.append(make_cases.key_in_prefix(rng, prefix) ^ flip)
    for _ in range(count):
        keys.append(rng.randrange(1 << width) << (64 - width))
    return keys


def test_tries():
    rng = random.Random(2024)
    tables = 0
    lookups = 0
    for round_number in range(120):
        for family in (4, 6):
            count = rng.choice((1, 5, 20, 60))
            prefixes = random_prefixes(rng, family, count)
            trie = build_trie(prefixes, family, rng.randrange(32), Memory(), rng, "test")
            tables += 1
            for key in test_keys(rng, prefixes, family, 50):
                lookup = walk(trie.words, family, trie.root_base, key)
                expected = linear_lookup(prefixes, key)
                lookups += 1
                if (lookup.hit, lookup.result, lookup.length) != expected:
                    check(False, f"IPv{family} key {key:016x}: walk {lookup[:3]}, list {expected}")
                    return
                check(not lookup.parity, "parity error in a built table")
    print(f"trie: {tables} random tables, {lookups} keys, walk equals linear search")


def test_short_prefix_length():
    prefixes = [parse_prefix("0.0.0.0/0", 7), parse_prefix("10.1.0.0/16", 9)]
    trie = build_trie(prefixes, 4, 0, Memory(), random.Random(1), "test")
    lookup = walk(trie.words, 4, 0, parse_prefix("10.2.3.4/32", 0).value)
    check((lookup.hit, lookup.result, lookup.length, lookup.nodes) == (True, 7, 0, 2),
          f"10.2.3.4 gives {lookup}")
    print(f"short prefix: 10.2.3.4 hits 0.0.0.0/0 with length {lookup.length} "
          f"after {lookup.nodes} nodes")


def test_parity():
    rng = random.Random(7)
    for _ in range(200):
        word = encode_node(rng.randrange(1 << 16), rng.randrange(1 << 15),
                           rng.randrange(1 << 11), rng.randrange(1 << 13))
        check(parity_ok(word), "encoded node fails parity")
        for bit in range(64):
            check(not parity_ok(word ^ (1 << bit)), f"flip of bit {bit} passes parity")
    check(not parity_ok(0), "all-zero word passes parity")
    check(not parity_ok((1 << 64) - 1), "all-one word passes parity")

    prefixes = [parse_prefix(text, number + 1) for number, text in
                enumerate(("10.1.0.0/16", "10.1.2.0/24", "10.9.0.0/16"))]
    trie = build_trie(prefixes, 4, 2, Memory(), rng, "test")
    bad = [node for node in trie.nodes if node.depth == 2 and node.path == prefixes[0].value][0]
    words = dict(trie.words)
    words[bad.pointer] ^= 1 << 13
    through = walk(words, 4, 2, parse_prefix("10.1.2.7/32", 0).value)
    beside = walk(words, 4, 2, parse_prefix("10.9.2.7/32", 0).value)
    check(through.parity and through.nodes == 3 and through.parity_pointer == bad.pointer
          and not through.hit, f"walk through the bad node gives {through}")
    check(beside.hit and beside.length == 16, f"walk beside the bad node gives {beside}")
    print("parity: single-bit flips fail, a bad node ends its walks after depth + 1 nodes")


def test_headers():
    rng = random.Random(11)
    count = 0
    for tags in make_cases.TAG_SETS:
        for kind in (KIND_IPV4, KIND_IPV6, KIND_ARP, KIND_SOLICITATION):
            for _ in range(20):
                key = rng.randrange(1 << 64)
                if kind in (KIND_IPV4, KIND_ARP):
                    key &= prefix_mask(32)
                # a multicast target makes a solicitation kind 1
                if kind == KIND_SOLICITATION and key >> 56 == MULTICAST:
                    key ^= 1 << 56
                window = make_header(rng, kind, key, tags)
                check(len(window) == 80, "window is not 80 bytes")
                check(extract_key(window) == Key(kind, key), f"kind {kind} tags {tags} key lost")
                count += 1
        for style in NO_KEY_STYLES:
            check(extract_key(make_no_key_header(rng, style, tags)) is None, f"{style} has a key")
            count += 1
        for style in EDGE_STYLES:
            window, key = make_edge_header(rng, style, rng.randrange(1 << 64), tags)
            check(extract_key(window) == Key(KIND_IPV6, key), f"{style} is not kind 1")
            count += 1
    fields = dict(result=0xBEEF, hit=True, parity=False, kind=3, nokey=False, version=1,
                  length=64, port=25, slice_number=2, nodes=15)
    decoded = decode_result(encode_result(**fields))
    check(decoded == {"result": 0xBEEF, "hit": 1, "parity": 0, "kind": 3, "nokey": 0,
                      "version": 1, "length": 64, "port": 25, "slice": 2, "nodes": 15},
          f"result fields {decoded}")
    print(f"headers: {count} windows give the key of their kind, or none")


def test_target_headers():
    rng = random.Random(13)
    count = 0
    for tags in make_cases.TAG_SETS:
        for first in range(256):
            window, target = make_target_header(rng, first, tags)
            if first == MULTICAST:
                expected = Key(KIND_IPV6, 0)
            else:
                expected = Key(KIND_SOLICITATION, target >> 64)
            check(extract_key(window) == expected, f"target byte 0x{first:02x} tags {tags} gives "
                  f"{extract_key(window)}")
            count += 1
    try:
        make_header(rng, KIND_SOLICITATION, MULTICAST << 56)
        check(False, "a solicitation of a multicast target was built as kind 3")
    except ValueError:
        pass
    print(f"targets: {count} solicitations, kind 1 with key 0 only for the first target "
          "byte 0xFF, and no kind 3 header of a multicast target built")


def test_placement_failure():
    memory = Memory()
    for bank in range(4):
        memory.allocate(bank, 512 - 16, "filler")
    prefixes = [parse_prefix("10.1.2.0/24", 1)]
    try:
        build_trie(prefixes, 4, 31, memory, random.Random(3), "test")
    except TableError as error:
        print(f"placement: a full memory is refused ({error})")
        return
    check(False, "a full memory was not refused")


def test_bank_rule_check():
    key = parse_prefix("2001:db8:5:7::/64", 0).value
    words = {root_pointer(0, index): 0 for index in range(256)}
    index = key >> 56
    words[root_pointer(0, index)] |= encode_root_entry(True, 0, 100) << (16 * (index & 3))
    for depth in range(15):
        external = 0 if depth == 14 else 1 << key_nibble(key, depth)
        internal = 1 if depth == 14 else 0
        words[100 + depth] = encode_node(external, internal, 101 + depth, 4 * 200)
    words[200] = 0x1234
    try:
        check_bank_rule(Trie(6, 0, words, [], []))
    except TableError as error:
        print(f"bank rule: a walk with all its reads in bank 0 is refused ({error})")
        return
    check(False, "a walk with all its reads in one bank passed the check")


def test_rates():
    cases = {name: make_cases.CASE_BUILDERS[name]() for name in ("v6cap", "v4cap", "subnet")}
    limits = {"v6cap": IPV6_LIMIT, "v4cap": IPV4_LIMIT, "subnet": IPV6_LIMIT}
    print("rates: cycles per lookup per slice, steady state")
    print(f"  {'traffic':<20}{'reads':>6}{'greedy':>8}{'fewest':>8}{'maximum':>9}"
          f"{'writes':>8}{'limit':>7}")

    runs = [(name, cases[name].walks(0), limits[name]) for name in ("v6cap", "v4cap", "subnet")]
    rng = random.Random(5)
    for family, count in ((6, 100), (4, 200)):
        prefixes = make_cases.random_long_prefixes(rng, family, count, set())
        trie = build_trie(prefixes, family, 3, Memory(), rng, "rate")
        walks = [[pointer >> 9 for pointer in
                  walk(trie.words, family, 3, rng.choice(prefixes).value).reads]
                 for _ in range(3000)]
        runs.append((f"{count} /{LONGEST_PREFIX[family]} random", walks,
                     IPV6_LIMIT if family == 6 else IPV4_LIMIT))

    for name, walks, limit in runs:
        rates = {arbiter: run_slice(walks, ARBITERS[arbiter]).steady_cycles_per_lookup
                 for arbiter in ("greedy", "fewest first", "maximum")}
        maximum = rates["maximum"]
        written = run_slice(walks, maximum_matching,
                            write_interval=WRITE_INTERVAL).steady_cycles_per_lookup
        print(f"  {name:<20}{len(walks[0]):>6}{rates['greedy']:>8.2f}{rates['fewest first']:>8.2f}"
              f"{maximum:>9.2f}{written:>8.2f}{limit:>7.1f}")
        check(maximum <= limit, f"{name}: {maximum:.2f} cycles per lookup over {limit}")
        check(written <= limit, f"{name} with writes: {written:.2f} cycles per lookup over {limit}")


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def test_case_files(folder):
    """Recomputes every expected result from the files alone."""
    names = ("mix", "v6cap", "v4cap", "subnet", "parity", "target")
    for name in names:
        path = os.path.join(folder, name)
        try:
            meta = [int(value, 16) for value in read_hex(os.path.join(path, "meta.hex"))]
            writes = read_hex(os.path.join(path, "writes.hex"))
            headers = read_hex(os.path.join(path, "headers.hex"))
            expects = read_hex(os.path.join(path, "expect.hex"))
        except OSError as error:
            check(False, f"{name}: {error}")
            continue
        check(len(meta) == 8, f"{name}: meta.hex has {len(meta)} lines")
        check(writes[-1] == "F" * 19 and len(writes) == meta[5] + meta[6] + 1,
              f"{name}: writes.hex does not match its counts")
        check(len(headers) == meta[4] == len(expects), f"{name}: header counts differ")
        check(all(len(line) == 19 for line in writes), f"{name}: bad writes.hex line")
        check(all(len(line) == 166 for line in headers), f"{name}: bad headers.hex line")
        check(all(len(line) == 20 for line in expects), f"{name}: bad expect.hex line")
        words = {0: {}, 1: {}}
        for number, line in enumerate(writes[:-1]):
            version = 0 if number < meta[5] else 1
            words[version][int(line[:3], 16)] = int(line[3:], 16)
        check(not set(words[0]) & set(words[1]), f"{name}: versions share words")
        if meta[7] != 0x7FF:
            check(meta[7] in words[0], f"{name}: parity node is not a version 0 word")
            words[0][meta[7]] ^= 1
        bases = {0: meta[0], 1: meta[1]}
        valid = {0: meta[2], 1: meta[3]}
        mismatches = 0
        for line, expect in zip(headers, expects):
            window = bytes.fromhex(line[:160])
            port = int(line[162:], 16) & 0x1F
            key = extract_key(window)
            for version, half in ((1, expect[:10]), (0, expect[10:])):
                if key is None:
                    result = encode_result(port, version, nokey=True)
                else:
                    family = KIND_FAMILY[key.kind]
                    trie_bit = 0 if family == 4 else 1
                    base = (bases[version] >> (8 * trie_bit)) & 0x1F
                    if not (valid[version] >> trie_bit) & 1:
                        result = encode_result(port, version, kind=key.kind)
                    else:
                        lookup = walk(words[version], family, base, key.value)
                        result = encode_result(port, version, kind=key.kind, hit=lookup.hit,
                                               result=lookup.result, parity=lookup.parity,
                                               length=lookup.length, nodes=lookup.nodes)
                mismatches += result != int(half, 16)
        check(mismatches == 0, f"{name}: {mismatches} expected results differ")
        print(f"case files: {name} has {len(headers)} headers and {meta[5] + meta[6]} writes, "
              f"every expected result recomputed from the files")


def main():
    test_tries()
    test_short_prefix_length()
    test_parity()
    test_headers()
    test_target_headers()
    test_placement_failure()
    test_bank_rule_check()
    test_rates()
    test_case_files(sys.argv[1] if len(sys.argv) > 1 else
                    os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    if failures:
        print(f"MODEL CHECK FAIL ({len(failures)} failures)")
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
