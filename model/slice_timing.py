"""Cycle-level model of the walk engines and the bank arbiter of one slice."""

from collections import deque, namedtuple
from itertools import permutations

STEP_CYCLES = 4
Timing = namedtuple("Timing", "lookups cycles steady_cycles_per_lookup grants_per_cycle "
                              "mean_wait_per_read last_done")


def greedy_matching(requests, bank_start, engine_start, engines=4):
    """Banks in rotating order, each granted to the first free engine in rotating order."""
    taken = set()
    pairs = []
    for bank_step in range(4):
        bank = (bank_start + bank_step) % 4
        for engine_step in range(engines):
            engine = (engine_start + engine_step) % engines
            if engine not in taken and (engine, bank) in requests:
                taken.add(engine)
                pairs.append((engine, bank))
                break
    return pairs


def fewest_first_matching(requests, bank_start, engine_start, engines=4):
    """Engines requesting the fewest banks choose first, each its first free bank in turn."""
    wanted = {engine: sum(1 for bank in range(4) if (engine, bank) in requests)
              for engine in range(engines)}
    order = sorted(range(engines),
                   key=lambda engine: (wanted[engine], (engine - engine_start) % engines))
    taken = set()
    pairs = []
    for engine in order:
        for bank_step in range(4):
            bank = (bank_start + bank_step) % 4
            if bank not in taken and (engine, bank) in requests:
                taken.add(bank)
                pairs.append((engine, bank))
                break
    return pairs


def maximum_matching(requests, bank_start, engine_start, engines=4):
    """A largest matching.

    The one-to-one assignments of engines to banks are scanned in
    lexicographic order, with engines and banks numbered from their rotating
    starts, and the first one that grants the most requests wins.
    """
    if engines > 4:
        raise ValueError("the maximum matching is written for at most four engines")
    best = []
    for assignment in permutations(range(4), engines):
        pairs = []
        for engine_step in range(engines):
            engine = (engine_start + engine_step) % engines
            bank = (bank_start + assignment[engine_step]) % 4
            if (engine, bank) in requests:
                pairs.append((engine, bank))
        if len(pairs) > len(best):
            best = pairs
            if len(best) == engines:
                break
    return best


def bank_order_matching(requests, bank_start, engine_start, engines=4):
    """The matching of the slice RTL.

    Four greedy passes take the banks in turn from each bank, each bank going
    to the first engine from engine_start that wants it and holds no grant.
    The pass that serves the most banks wins, the first from bank_start
    among equals.
    """
    passes = []
    for first_bank in range(4):
        taken = set()
        pairs = []
        for bank_step in range(4):
            bank = (first_bank + bank_step) % 4
            candidates = [engine for engine in range(engines)
                          if (engine, bank) in requests and engine not in taken]
            if candidates:
                later = [engine for engine in candidates if engine >= engine_start]
                engine = min(later or candidates)
                taken.add(engine)
                pairs.append((engine, bank))
        passes.append(pairs)
    most = max(len(pairs) for pairs in passes)
    best = [first_bank for first_bank in range(4) if len(passes[first_bank]) == most]
    later = [first_bank for first_bank in best if first_bank >= bank_start]
    return passes[min(later or best)]


ARBITERS = {"greedy": greedy_matching, "fewest first": fewest_first_matching,
            "maximum": maximum_matching, "bank orders": bank_order_matching}


class Slot:
    def __init__(self, engine, number):
        self.engine = engine
        self.number = number
        self.banks = None
        self.position = 0
        self.ready = 0
        self.waiting_since = 0


def writes_in_turn(interval):
    """A table write every interval cycles, the banks in turn."""
    return lambda cycle: (cycle // interval) % 4 if cycle % interval == 0 else None


def write_bursts(banks, first, spacing, period):
    """The same burst of writes in every period, one every spacing cycles from first."""
    def bank_written(cycle):
        step, offset = divmod(cycle % period - first, spacing)
        if offset == 0 and 0 <= step < len(banks):
            return banks[step]
        return None
    return bank_written


def run_slice(walks, arbiter=maximum_matching, engines=4, slots_per_engine=4, queue_depth=8,
              link_delay=3, credit_delay=3, write_interval=None, writes=None, rtl_rules=False,
              warmup=None, limit=None):
    """Runs back-to-back keys, given as lists of read banks, through one slice.

    A slot whose last read is granted in cycle t frees in cycle t+4, takes
    the next key in that cycle and offers its root read from t+5.  The queue
    gives at most one key per cycle.  Keys reach the queue link_delay cycles
    after they are sent against a credit, and a freed entry returns its credit
    credit_delay cycles later.

    writes gives the bank that a table write takes in a cycle, or None, and
    no read is granted in that bank in that cycle.  write_interval is short
    for writes_in_turn(write_interval).

    By default the slot of an engine that has waited longest takes its grant
    and every arbiter starts from the cycle number modulo 4.  With rtl_rules
    the slice RTL is followed instead.  Each engine takes its slots in
    rotating order from the one after its last grant, the bank start advances
    in every cycle with a request, and the engine start advances when the
    bank start wraps.
    """
    if write_interval:
        writes = writes_in_turn(write_interval)
    slots = [Slot(engine, number) for engine in range(engines)
             for number in range(slots_per_engine)]
    next_slot = [0] * engines
    queue = deque()
    in_transit = deque()
    credit_returns = deque()
    credits = queue_depth
    next_key = 0
    done = []
    grants = 0
    waits = 0
    rotation = 0
    cycle = 0
    limit = limit or 200 * len(walks) + 1000

    while len(done) < len(walks):
        if cycle > limit:
            raise RuntimeError("slice model made no progress")

        # key link and credits
        while credit_returns and credit_returns[0] <= cycle:
            credit_returns.popleft()
            credits += 1
        while in_transit and in_transit[0][0] <= cycle:
            queue.append(in_transit.popleft()[1])
        if credits and next_key < len(walks):
            credits -= 1
            in_transit.append((cycle + link_delay, next_key))
            next_key += 1

        # one free slot takes the queue head
        if queue:
            for slot in slots:
                if slot.banks is None and slot.ready <= cycle:
                    key = queue.popleft()
                    credit_returns.append(cycle + credit_delay)
                    slot.banks = walks[key]
                    slot.position = 0
                    slot.ready = cycle + 1
                    slot.waiting_since = cycle + 1
                    break

        # requests
        requests = {}
        for slot in slots:
            if slot.banks is not None and slot.ready <= cycle:
                bank = slot.banks[slot.position]
                requests.setdefault((slot.engine, bank), []).append(slot)
        if rtl_rules:
            bank_start = rotation % 4
            engine_start = (rotation // 4) % engines
            rotation += bool(requests)
        else:
            bank_start = engine_start = cycle % 4
        written = writes(cycle) if writes else None
        if written is not None:
            requests = {pair: waiting for pair, waiting in requests.items() if pair[1] != written}

        # matching and slot choice
        for engine, bank in arbiter(set(requests), bank_start, engine_start, engines):
            waiting = requests[(engine, bank)]
            if rtl_rules:
                later = [slot for slot in waiting if slot.number >= next_slot[engine]]
                slot = min(later or waiting, key=lambda item: item.number)
                next_slot[engine] = (slot.number + 1) % slots_per_engine
            else:
                slot = min(waiting, key=lambda item: (item.waiting_since, item.number))
            grants += 1
            waits += cycle - slot.waiting_since
            slot.position += 1
            slot.ready = cycle + STEP_CYCLES
            slot.waiting_since = cycle + STEP_CYCLES
            if slot.position == len(slot.banks):
                done.append(cycle + STEP_CYCLES - 1)
                slot.banks = None
        cycle += 1

    # the first and last keys see a part-filled slice, so they are left out
    done.sort()
    warmup = warmup if warmup is not None else min(len(done) // 5, 200)
    last = len(done) - 1 - len(slots)
    steady = (done[last] - done[warmup]) / (last - warmup)
    return Timing(len(walks), cycle, steady, grants / cycle, waits / grants, done[-1])
