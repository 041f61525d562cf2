"""Walk of the slice over word images, and a linear longest-prefix search."""

from collections import namedtuple

from trie import (DEEPEST_DEPTH, covers, decode_node, internal_bit, key_nibble,
                  parity_ok, root_entry, root_pointer)

Lookup = namedtuple("Lookup", "hit result length parity nodes reads parity_pointer")


def walk(words, family, root_base, key):
    """Walks one key in the order of the slice's bank reads.

    reads lists the word pointers in read order, so its banks are the
    requests that a walk slot offers to the arbiter.
    """
    pointer = root_pointer(root_base, key >> 56)
    reads = [pointer]
    entry = root_entry(words, root_base, key >> 56)
    length_code = (entry >> 11) & 15
    field = entry & 0x7FF
    if not entry >> 15:
        if length_code == 0:
            return Lookup(False, 0, 0, False, 0, reads, None)
        return _read_result(words, field, length_code - 1, 0, reads)

    best = None
    nodes = 0
    pointer = field
    depth = 0
    while True:
        reads.append(pointer)
        nodes += 1
        word = words.get(pointer)
        if word is None:
            raise KeyError(f"walk reads unwritten word {pointer:#05x}")
        if not parity_ok(word):
            return Lookup(False, 0, 0, True, nodes, reads, pointer)
        node = decode_node(word)
        nibble = key_nibble(key, depth)

        # longest internal match
        for level in (3, 2, 1, 0):
            bit = internal_bit(level, nibble)
            if (node["internal"] >> bit) & 1:
                below = bin(node["internal"] & ((1 << bit) - 1)).count("1")
                index = (node["result_base"] + below) & 0x1FFF
                if depth == 0 and level == 0:
                    if length_code == 0:
                        raise ValueError(f"node {pointer:#05x} has bit 0 but no root length")
                    length = length_code - 1
                else:
                    length = 8 + 4 * depth + level
                best = (index, length)
                break

        # next child
        if depth == DEEPEST_DEPTH[family] or not (node["external"] >> nibble) & 1:
            break
        offset = bin(node["external"] & ((1 << nibble) - 1)).count("1")
        base = node["child_base"]
        pointer = (base & 0x600) | (((base & 0x1FF) + offset) & 0x1FF)
        depth += 1

    if best is None:
        return Lookup(False, 0, 0, False, nodes, reads, None)
    return _read_result(words, best[0], best[1], nodes, reads)


def _read_result(words, index, length, nodes, reads):
    pointer = (index >> 2) & 0x7FF
    reads.append(pointer)
    if pointer not in words:
        raise KeyError(f"walk reads unwritten result word {pointer:#05x}")
    result = (words[pointer] >> (16 * (index & 3))) & 0xFFFF
    return Lookup(True, result, length, False, nodes, reads, None)


def linear_lookup(prefixes, key):
    """Longest matching prefix by a search over the whole list."""
    best = None
    for prefix in prefixes:
        if covers(prefix, key) and (best is None or prefix.length > best.length):
            best = prefix
    if best is None:
        return False, 0, 0
    return True, best.result, best.length
