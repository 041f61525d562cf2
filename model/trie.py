"""Table builder for the stride-4 tree-bitmap tries of one slice."""

import ipaddress
from collections import namedtuple

BANKS = 4
ROWS = 512
BANK_READ_LIMIT = 5
DEEPEST_DEPTH = {4: 6, 6: 14}
LONGEST_PREFIX = {4: 32, 6: 64}
KEY_MASK = (1 << 64) - 1
SHORT_PREFIX = 8

Prefix = namedtuple("Prefix", "family value length result")


class TableError(Exception):
    pass


def parse_prefix(text, result):
    network = ipaddress.ip_network(text, strict=True)
    if network.version == 4:
        value = int(network.network_address) << 32
    else:
        value = int(network.network_address) >> 64
        if network.prefixlen > 64:
            raise TableError(f"{text} is longer than the 64-bit key")
    return Prefix(network.version, value, network.prefixlen, result)


def prefix_text(prefix):
    if prefix.family == 4:
        address = ipaddress.IPv4Address(prefix.value >> 32)
    else:
        address = ipaddress.IPv6Address(prefix.value << 64)
    return f"{address}/{prefix.length}"


def prefix_mask(length):
    return KEY_MASK ^ (KEY_MASK >> length)


def covers(prefix, key):
    return (key & prefix_mask(prefix.length)) == prefix.value


def word_pointer(bank, row):
    return (bank << 9) | row


def pointer_bank(pointer):
    return (pointer >> 9) & 3


def root_pointer(root_base, index):
    bank = (index >> 2) & 3
    return word_pointer(bank, (root_base << 4) | (index >> 4))


def key_nibble(key, depth):
    shift = 52 - 4 * depth
    if shift < 0:
        return 0
    return (key >> shift) & 15


def internal_bit(level, nibble):
    return (1 << level) - 1 + (nibble >> (4 - level))


# parity groups

PARITY_MASKS = [sum(1 << bit for bit in range(group, 55, 9)) for group in range(9)]


def node_parity(word):
    data = word >> 9
    parity = 0
    for group, mask in enumerate(PARITY_MASKS):
        if bin(data & mask).count("1") % 2 == 0:
            parity |= 1 << group
    return parity


def parity_ok(word):
    return node_parity(word) == (word & 0x1FF)


def encode_node(external, internal, child_base, result_base):
    word = (external << 48) | (internal << 33) | (child_base << 22) | (result_base << 9)
    return word | node_parity(word)


def decode_node(word):
    return {
        "external": (word >> 48) & 0xFFFF,
        "internal": (word >> 33) & 0x7FFF,
        "child_base": (word >> 22) & 0x7FF,
        "result_base": (word >> 9) & 0x1FFF,
        "parity": word & 0x1FF,
    }


def encode_root_entry(is_node, length_code, field):
    return (int(is_node) << 15) | (length_code << 11) | field


def root_entry(words, root_base, index):
    word = words.get(root_pointer(root_base, index), 0)
    return (word >> (16 * (index & 3))) & 0xFFFF


# memory of one slice


class Memory:
    def __init__(self):
        self.owner = [[None] * ROWS for _ in range(BANKS)]

    def reserve_root(self, root_base, owner):
        for bank in range(BANKS):
            for row in range(16 * root_base, 16 * root_base + 16):
                if self.owner[bank][row] not in (None, owner):
                    raise TableError(
                        f"root base {root_base} of {owner} overlaps {self.owner[bank][row]}")
                self.owner[bank][row] = owner

    def allocate(self, bank, count, owner):
        run = 0
        for row in range(ROWS):
            run = run + 1 if self.owner[bank][row] is None else 0
            if run == count:
                start = row - count + 1
                for used in range(start, row + 1):
                    self.owner[bank][used] = owner
                return start
        raise TableError(f"bank {bank} has no run of {count} free rows for {owner}")

    def free_rows(self, bank):
        return sum(1 for owner in self.owner[bank] if owner is None)


class Node:
    def __init__(self, depth, path):
        self.depth = depth
        self.path = path
        self.entries = {}
        self.children = {}
        self.bank = None
        self.row = None
        self.path_counts = None
        self.result_bank = None
        self.result_base = 0

    @property
    def pointer(self):
        return word_pointer(self.bank, self.row)

    def walk(self):
        yield self
        for nibble in sorted(self.children):
            yield from self.children[nibble].walk()


class Trie:
    """Word images of one trie of one version."""

    def __init__(self, family, root_base, words, nodes, prefixes):
        self.family = family
        self.root_base = root_base
        self.words = words
        self.nodes = nodes
        self.prefixes = prefixes


def _least_used(counts, candidates, rng):
    low = min(counts[bank] for bank in candidates)
    choices = [bank for bank in candidates if counts[bank] == low]
    return choices[rng.randrange(len(choices))] if len(choices) > 1 else choices[0]


def build_trie(prefixes, family, root_base, memory, rng, owner):
    """Builds the root array, nodes and result words of one trie."""
    seen = set()
    for prefix in prefixes:
        if prefix.family != family:
            raise TableError(f"{prefix_text(prefix)} is not IPv{family}")
        if not 0 <= prefix.length <= LONGEST_PREFIX[family]:
            raise TableError(f"{prefix_text(prefix)} has a bad length")
        if prefix.value & ~prefix_mask(prefix.length) & KEY_MASK:
            raise TableError(f"{prefix_text(prefix)} has bits below its length")
        if family == 4 and prefix.value & 0xFFFFFFFF:
            raise TableError(f"{prefix_text(prefix)} has IPv4 key bits 31:0 set")
        if not 0 <= prefix.result <= 0xFFFF:
            raise TableError(f"{prefix_text(prefix)} has a result over 16 bits")
        if (prefix.value, prefix.length) in seen:
            raise TableError(f"{prefix_text(prefix)} appears twice")
        seen.add((prefix.value, prefix.length))

    memory.reserve_root(root_base, owner)

    # longest short prefix covering each root entry
    covering = [None] * 256
    for prefix in sorted(prefixes, key=lambda item: item.length):
        if prefix.length <= SHORT_PREFIX:
            first = prefix.value >> 56
            for index in range(first, first + (1 << (SHORT_PREFIX - prefix.length))):
                covering[index] = prefix

    # node tree of the longer prefixes
    roots = {}
    for prefix in prefixes:
        if prefix.length <= SHORT_PREFIX:
            continue
        index = prefix.value >> 56
        node = roots.setdefault(index, Node(0, prefix.value & prefix_mask(8)))
        depth, level = divmod(prefix.length - SHORT_PREFIX, 4)
        for step in range(depth):
            nibble = key_nibble(prefix.value, step)
            if nibble not in node.children:
                node.children[nibble] = Node(step + 1, prefix.value & prefix_mask(12 + 4 * step))
            node = node.children[nibble]
        bit = internal_bit(level, key_nibble(prefix.value, depth))
        node.entries[bit] = prefix
    for index, node in roots.items():
        if covering[index] is not None:
            node.entries[0] = covering[index]

    # banks of nodes and child arrays
    for index in sorted(roots):
        node = roots[index]
        counts = [0] * BANKS
        counts[(index >> 2) & 3] += 1
        node.bank = _least_used(counts, range(BANKS), rng)
        _assign_banks(node, counts, rng)

    # result banks
    result_lanes = [0] * BANKS
    for index in sorted(roots):
        _assign_result_banks(roots[index], result_lanes, rng)

    # rows of nodes and child arrays
    nodes = []
    for index in sorted(roots):
        node = roots[index]
        node.row = memory.allocate(node.bank, 1, owner)
    for index in sorted(roots):
        for node in roots[index].walk():
            nodes.append(node)
            if node.children:
                bank = node.children[min(node.children)].bank
                start = memory.allocate(bank, len(node.children), owner)
                for offset, nibble in enumerate(sorted(node.children)):
                    child = node.children[nibble]
                    child.row = start + offset

    # result blocks, root results in bank 0
    blocks = [[] for _ in range(BANKS)]
    root_results = {}
    for index in range(256):
        if index not in roots and covering[index] is not None:
            root_results.setdefault(covering[index], None)
    if root_results:
        blocks[0].append(("root", list(root_results)))
    for node in nodes:
        if node.entries:
            results = [node.entries[bit] for bit in sorted(node.entries)]
            blocks[node.result_bank].append((node, results))
    result_words = {}
    for bank in range(BANKS):
        lanes = sum(len(results) for _, results in blocks[bank])
        if not lanes:
            continue
        start_row = memory.allocate(bank, (lanes + 3) // 4, owner)
        index = (bank << 11) | (start_row << 2)
        for holder, results in blocks[bank]:
            if holder == "root":
                for prefix in results:
                    root_results[prefix] = index & 0x7FF
                    _put_result(result_words, index, prefix.result)
                    index += 1
            else:
                holder.result_base = index
                for prefix in results:
                    _put_result(result_words, index, prefix.result)
                    index += 1

    # word images
    words = dict(result_words)
    for node in nodes:
        external = 0
        child_base = 0
        if node.children:
            for nibble in node.children:
                external |= 1 << nibble
            first = node.children[min(node.children)]
            child_base = first.pointer
        internal = 0
        for bit in node.entries:
            internal |= 1 << bit
        words[node.pointer] = encode_node(external, internal, child_base, node.result_base)
    root_words = {root_pointer(root_base, index): 0 for index in range(256)}
    for index in range(256):
        short = covering[index]
        code = short.length + 1 if short is not None else 0
        if index in roots:
            entry = encode_root_entry(True, code, roots[index].pointer)
        elif short is not None:
            entry = encode_root_entry(False, code, root_results[short])
        else:
            entry = 0
        root_words[root_pointer(root_base, index)] |= entry << (16 * (index & 3))
    words.update(root_words)

    trie = Trie(family, root_base, words, nodes, list(prefixes))
    check_bank_rule(trie)
    return trie


def _assign_banks(node, counts, rng):
    counts = list(counts)
    counts[node.bank] += 1
    node.path_counts = counts
    if node.children:
        bank = _least_used(counts, range(BANKS), rng)
        for nibble in sorted(node.children):
            child = node.children[nibble]
            child.bank = bank
            _assign_banks(child, counts, rng)


def _assign_result_banks(node, result_lanes, rng):
    """Returns the largest per-bank read count of any walk that ends at or below node."""
    worst = list(node.path_counts)
    for nibble in sorted(node.children):
        below = _assign_result_banks(node.children[nibble], result_lanes, rng)
        worst = [max(a, b) for a, b in zip(worst, below)]
    if node.entries:
        allowed = [bank for bank in range(BANKS) if worst[bank] + 1 <= BANK_READ_LIMIT]
        if not allowed:
            raise TableError(f"no bank for the results of the node at depth {node.depth}")
        low = min(worst[bank] for bank in allowed)
        allowed = [bank for bank in allowed if worst[bank] == low]
        bank = _least_used(result_lanes, allowed, rng)
        node.result_bank = bank
        result_lanes[bank] += len(node.entries)
    return worst


def _put_result(words, index, result):
    pointer = (index >> 2) & 0x7FF
    lane = index & 3
    words[pointer] = words.get(pointer, 0) | (result << (16 * lane))


def check_bank_rule(trie):
    """Walks every path of the word image and checks the per-bank read limit.

    A walk that ends at a node may read the result block of any node on its
    path, so every such pairing is counted.  Child arrays are checked to stay
    in their bank below row 512.
    """
    words = trie.words
    deepest = DEEPEST_DEPTH[trie.family]
    worst = 0
    for index in range(256):
        entry = root_entry(words, trie.root_base, index)
        root_bank = (index >> 2) & 3
        if not entry >> 15:
            if (entry >> 11) & 15:
                if (entry & 0x7FF) >> 2 not in words:
                    raise TableError(f"root entry {index} points to an unwritten result")
                worst = max(worst, 2 if root_bank == 0 else 1)
            continue
        stack = [(entry & 0x7FF, 0, [0, 0, 0, 0], [])]
        stack[0][2][root_bank] += 1
        while stack:
            pointer, depth, counts, result_banks = stack.pop()
            if pointer not in words:
                raise TableError(f"walk reaches unwritten word {pointer:#05x}")
            word = words[pointer]
            if not parity_ok(word):
                raise TableError(f"node {pointer:#05x} has bad parity")
            counts = list(counts)
            counts[pointer_bank(pointer)] += 1
            fields = decode_node(word)
            if fields["internal"]:
                first = fields["result_base"]
                last = first + bin(fields["internal"]).count("1") - 1
                if first >> 11 != last >> 11:
                    raise TableError(f"result block of {pointer:#05x} crosses a bank")
                for result_index in range(first, last + 1):
                    if ((result_index >> 2) & 0x7FF) not in words:
                        raise TableError(f"result {result_index:#06x} is not written")
                result_banks = result_banks + [first >> 11]
            for result_bank in result_banks + [None]:
                total = list(counts)
                if result_bank is not None:
                    total[result_bank] += 1
                if max(total) > BANK_READ_LIMIT:
                    raise TableError(
                        f"walk through {pointer:#05x} reads {max(total)} words from one bank")
                worst = max(worst, max(total))
            if depth == deepest or not fields["external"]:
                continue
            base = fields["child_base"]
            if (base & 0x1FF) + bin(fields["external"]).count("1") > ROWS:
                raise TableError(f"child array of {pointer:#05x} crosses row 511")
            for offset in range(bin(fields["external"]).count("1")):
                child = (base & 0x600) | ((base & 0x1FF) + offset)
                stack.append((child, depth + 1, counts, result_banks))
    return worst
