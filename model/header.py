"""Header windows, key extraction and the 40-bit result word."""

from collections import namedtuple

WINDOW_BYTES = 80
VLAN_TYPES = (0x8100, 0x88A8)
TYPE_IPV4 = 0x0800
TYPE_ARP = 0x0806
TYPE_IPV6 = 0x86DD

KIND_IPV4 = 0
KIND_IPV6 = 1
KIND_ARP = 2
KIND_SOLICITATION = 3
KIND_FAMILY = {KIND_IPV4: 4, KIND_IPV6: 6, KIND_ARP: 4, KIND_SOLICITATION: 6}

# first byte of an IPv6 multicast address
MULTICAST = 0xFF

Key = namedtuple("Key", "kind value")


def extract_key(window):
    """Returns the Key of an 80-byte header window, or None when it has no key."""
    offset = 12
    ether_type = int.from_bytes(window[offset:offset + 2], "big")
    for _ in range(2):
        if ether_type not in VLAN_TYPES:
            break
        offset += 4
        ether_type = int.from_bytes(window[offset:offset + 2], "big")
    if ether_type in VLAN_TYPES:
        return None
    start = offset + 2

    def field(first, count):
        return int.from_bytes(window[start + first:start + first + count], "big")

    if ether_type == TYPE_IPV4:
        return Key(KIND_IPV4, field(12, 4) << 32)
    if ether_type == TYPE_ARP:
        if field(0, 2) == 1 and field(2, 2) == TYPE_IPV4:
            return Key(KIND_ARP, field(14, 4) << 32)
        return None
    if ether_type == TYPE_IPV6:
        # a solicitation of a multicast target is invalid (RFC 4861, section 7.1.1)
        if (field(6, 1) == 58 and field(8, 16) == 0 and field(40, 1) == 135
                and field(48, 1) != MULTICAST):
            return Key(KIND_SOLICITATION, field(48, 8))
        return Key(KIND_IPV6, field(8, 8))
    return None


# result word

def encode_result(port, version, kind=0, nokey=False, hit=False, result=0,
                  parity=False, length=0, nodes=0, slice_number=0):
    return (result
            | int(hit) << 16
            | int(parity) << 17
            | kind << 18
            | int(nokey) << 20
            | version << 21
            | length << 22
            | port << 29
            | slice_number << 34
            | nodes << 36)


def decode_result(value):
    return {
        "result": value & 0xFFFF,
        "hit": (value >> 16) & 1,
        "parity": (value >> 17) & 1,
        "kind": (value >> 18) & 3,
        "nokey": (value >> 20) & 1,
        "version": (value >> 21) & 1,
        "length": (value >> 22) & 0x7F,
        "port": (value >> 29) & 0x1F,
        "slice": (value >> 34) & 3,
        "nodes": (value >> 36) & 0xF,
    }


# header windows

def _mac(rng, multicast=False):
    first = rng.randrange(256) & 0xFC | (1 if multicast else 0) | 2
    return bytes([first] + [rng.randrange(256) for _ in range(5)])


def _checksum(data):
    total = 0
    for index in range(0, len(data), 2):
        total += (data[index] << 8) | data[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def _ipv4(rng, source):
    header = bytearray(20)
    header[0] = 0x45
    header[2:4] = (rng.randrange(46, 1500)).to_bytes(2, "big")
    header[4:6] = rng.randrange(1 << 16).to_bytes(2, "big")
    header[6] = 0x40
    header[8] = rng.choice((64, 128, 255))
    header[9] = rng.choice((6, 17, 1))
    header[12:16] = source.to_bytes(4, "big")
    header[16:20] = rng.randrange(1 << 32).to_bytes(4, "big")
    header[10:12] = _checksum(header).to_bytes(2, "big")
    return bytes(header)


def _ipv6(rng, source, destination, next_header):
    header = bytearray(40)
    header[0] = 0x60
    header[1] = rng.randrange(16)
    header[4:6] = rng.randrange(8, 1460).to_bytes(2, "big")
    header[6] = next_header
    header[7] = 255 if next_header == 58 else rng.choice((64, 128))
    header[8:24] = source.to_bytes(16, "big")
    header[24:40] = destination.to_bytes(16, "big")
    return bytes(header)


def _solicitation(rng, target, source=0, message_type=135):
    low = target & 0xFFFFFF
    destination = (0xFF02 << 112) | (1 << 40) | (0xFF << 24) | low
    icmp = bytearray(24)
    icmp[0] = message_type
    icmp[2:4] = rng.randrange(1 << 16).to_bytes(2, "big")
    icmp[8:24] = target.to_bytes(16, "big")
    return _ipv6(rng, source, destination, 58) + bytes(icmp), low


def _arp(rng, sender, hardware_type=1, protocol_type=TYPE_IPV4):
    body = bytearray(28)
    body[0:2] = hardware_type.to_bytes(2, "big")
    body[2:4] = protocol_type.to_bytes(2, "big")
    body[4] = 6
    body[5] = 4
    body[6:8] = rng.choice((1, 2)).to_bytes(2, "big")
    body[8:14] = _mac(rng)
    body[14:18] = sender.to_bytes(4, "big")
    body[24:28] = rng.randrange(1 << 32).to_bytes(4, "big")
    return bytes(body)


def _frame(rng, destination, tags, ether_type, payload):
    frame = bytearray(destination + _mac(rng))
    for tpid in tags:
        frame += tpid.to_bytes(2, "big")
        frame += rng.randrange(1 << 16).to_bytes(2, "big")
    frame += ether_type.to_bytes(2, "big")
    frame += payload
    while len(frame) < WINDOW_BYTES:
        frame.append(rng.randrange(256))
    return bytes(frame[:WINDOW_BYTES])


def make_header(rng, kind, key, tags=()):
    """Builds a window whose extracted key is Key(kind, key)."""
    if kind in (KIND_IPV4, KIND_ARP) and key & 0xFFFFFFFF:
        raise ValueError("IPv4 keys have bits 31:0 clear")
    if kind == KIND_SOLICITATION and key >> 56 == MULTICAST:
        raise ValueError("a solicitation of a multicast target is kind 1")
    if kind == KIND_IPV4:
        return _frame(rng, _mac(rng), tags, TYPE_IPV4, _ipv4(rng, key >> 32))
    if kind == KIND_ARP:
        broadcast = bytes([0xFF] * 6)
        return _frame(rng, broadcast, tags, TYPE_ARP, _arp(rng, key >> 32))
    if kind == KIND_IPV6:
        source = (key << 64) | rng.randrange(1, 1 << 64)
        payload = _ipv6(rng, source, rng.randrange(1 << 128), rng.choice((6, 17, 58)))
        return _frame(rng, _mac(rng), tags, TYPE_IPV6, payload)
    if kind == KIND_SOLICITATION:
        target = (key << 64) | rng.randrange(1 << 64)
        payload, low = _solicitation(rng, target)
        destination = bytes([0x33, 0x33, 0xFF]) + low.to_bytes(3, "big")
        return _frame(rng, destination, tags, TYPE_IPV6, payload)
    raise ValueError(f"unknown kind {kind}")


def make_target_header(rng, first, tags=()):
    """Duplicate-address solicitation whose target starts with the byte first.

    Returns the window and the 128-bit target.
    """
    target = (first << 120) | rng.randrange(1 << 120)
    payload, low = _solicitation(rng, target)
    destination = bytes([0x33, 0x33, 0xFF]) + low.to_bytes(3, "big")
    return _frame(rng, destination, tags, TYPE_IPV6, payload), target


# headers that look close to a keyed kind

NO_KEY_STYLES = ("other_type", "arp_hardware", "arp_protocol", "three_tags", "unknown_tpid")
EDGE_STYLES = ("solicitation_source", "solicitation_advert", "unspecified_udp",
               "source_low_only")


def make_no_key_header(rng, style, tags=()):
    if style == "other_type":
        ether_type = rng.choice((0x88CC, 0x8847, 0x88F7, 0x0842, 0x8035, 0x0000, 0xFFFF))
        payload = bytes(rng.randrange(256) for _ in range(WINDOW_BYTES))
        return _frame(rng, _mac(rng), tags, ether_type, payload)
    if style == "arp_hardware":
        body = _arp(rng, rng.randrange(1 << 32), hardware_type=rng.choice((0, 6, 0x100)))
        return _frame(rng, bytes([0xFF] * 6), tags, TYPE_ARP, body)
    if style == "arp_protocol":
        body = _arp(rng, rng.randrange(1 << 32), protocol_type=rng.choice((TYPE_IPV6, 0x0801, 0)))
        return _frame(rng, bytes([0xFF] * 6), tags, TYPE_ARP, body)
    if style == "three_tags":
        three = [rng.choice(VLAN_TYPES) for _ in range(3)]
        return _frame(rng, _mac(rng), three, TYPE_IPV4, _ipv4(rng, rng.randrange(1 << 32)))
    if style == "unknown_tpid":
        outer = list(tags[:1]) + [0x9100]
        return _frame(rng, _mac(rng), outer, TYPE_IPV4, _ipv4(rng, rng.randrange(1 << 32)))
    raise ValueError(f"unknown style {style}")


def make_edge_header(rng, style, key, tags=()):
    """IPv6 headers that are kind 1 although they resemble kind 3.

    Returns the window and the key that the extraction must give.
    """
    if style == "solicitation_source":
        source = (key << 64) | rng.randrange(1 << 64)
        payload, _ = _solicitation(rng, rng.randrange(1 << 128), source=source)
        return _frame(rng, _mac(rng), tags, TYPE_IPV6, payload), key
    if style == "solicitation_advert":
        payload, _ = _solicitation(rng, rng.randrange(1 << 128), message_type=136)
        return _frame(rng, _mac(rng), tags, TYPE_IPV6, payload), 0
    if style == "unspecified_udp":
        payload = _ipv6(rng, 0, rng.randrange(1 << 128), 17)
        payload += bytes([135] * 8)
        return _frame(rng, _mac(rng), tags, TYPE_IPV6, payload), 0
    if style == "source_low_only":
        payload, _ = _solicitation(rng, rng.randrange(1 << 128), source=rng.randrange(1, 1 << 64))
        return _frame(rng, _mac(rng), tags, TYPE_IPV6, payload), 0
    raise ValueError(f"unknown style {style}")
