"""Reference model of the neighbor table at transaction level."""

import collections

ENTRIES = 4096
PORTS = 8
TAGS = 64
DATA_BITS = 57
COUNTER_MAX = 0xFFFF_FFFF

MARKER = 0xA5
RESET_NOTICE = [0xA5F0_0000] * 5

# Commands
READ = 1
WRITE = 2
WRITE_RAW = 3
READ_COUNTERS = 4
CLEAR_COUNTERS = 5
SET_COUNTERS = 6
PACKET_WORDS = {READ: 1, WRITE: 3, WRITE_RAW: 3, READ_COUNTERS: 1, CLEAR_COUNTERS: 1, SET_COUNTERS: 3}

# Status codes
OK = 0
CORRECTED = 1
UNCORRECTABLE = 2
BAD_HEADER = 8
BAD_COMMAND = 9
BAD_LENGTH = 10

# Data bit i has column h(i), the i-th integer from 1 to 63 that is not a power of two
COLUMNS = [n for n in range(1, 64) if n & (n - 1)][:DATA_BITS]
INVERTED_CHECKS = 0b11 << DATA_BITS


class ModelError(AssertionError):
    pass


def parity(value):
    return bin(value).count("1") & 1


def check_bits(data):
    checks = 0
    for i, column in enumerate(COLUMNS):
        if data >> i & 1:
            checks ^= column
    return checks


def encode(data):
    data &= (1 << DATA_BITS) - 1
    checks = check_bits(data)
    overall = parity(data) ^ parity(checks)
    word = data | checks << DATA_BITS | overall << (DATA_BITS + 6)
    return word ^ INVERTED_CHECKS


def decode(word):
    """Return (data, outcome) with outcome "ok", "corrected" or "uncorrectable"."""
    word ^= INVERTED_CHECKS
    data = word & ((1 << DATA_BITS) - 1)
    syndrome = (word >> DATA_BITS & 0x3F) ^ check_bits(data)
    if not parity(word):
        return data, "ok" if syndrome == 0 else "uncorrectable"
    if syndrome in COLUMNS:
        data ^= 1 << COLUMNS.index(syndrome)
    return data, "corrected"


def entry(mac, egress, valid):
    return mac & (1 << 48) - 1 | (egress & 0xFF) << 48 | int(bool(valid)) << 56


Response = collections.namedtuple("Response", "hit uncorrectable mac egress")


def response_of(word):
    data, outcome = decode(word)
    bad = outcome == "uncorrectable"
    return Response(bool(data >> 56 & 1) and not bad, bad, data & (1 << 48) - 1, data >> 48 & 0xFF)


class Pending:
    """An accepted lookup and the codewords that its response may come from, oldest first."""

    def __init__(self, index, candidates):
        self.index = index
        self.candidates = candidates


class NeighborTable:

    def __init__(self):
        self.reset()

    def reset(self):
        """Reset the block and return the reset notice that the agent sends first."""
        self.table = [encode(0)] * ENTRIES
        self.counters = [0, 0]
        self.pending = [collections.deque() for _ in range(PORTS)]
        self.in_flight = {}
        return list(RESET_NOTICE)

    def count(self, outcome):
        if outcome == "corrected":
            self.counters[0] = min(self.counters[0] + 1, COUNTER_MAX)
        elif outcome == "uncorrectable":
            self.counters[1] = min(self.counters[1] + 1, COUNTER_MAX)

    # Lookups

    def accept(self, port, index):
        if len(self.pending[port]) >= TAGS:
            raise ModelError(f"port {port} accepts a lookup with {TAGS} unanswered")
        index &= ENTRIES - 1
        candidates = [self.table[index]]
        if index in self.in_flight:
            candidates.insert(0, self.in_flight[index])
        self.pending[port].append(Pending(index, candidates))

    def respond(self, port, response):
        """Check the port's next response against its oldest lookup and count its read."""
        if not self.pending[port]:
            raise ModelError(f"port {port} responds with no lookup unanswered")
        lookup = self.pending[port].popleft()
        for k, word in enumerate(lookup.candidates):
            if response_of(word) == response:
                break
        else:
            allowed = ", ".join(str(response_of(w)) for w in lookup.candidates)
            raise ModelError(f"port {port} index {lookup.index:#05x}: {response} is not one of {allowed}")

        # Once a port sees the newer entry, its later lookups of that entry see it too
        for later in self.pending[port]:
            if later.index == lookup.index:
                later.candidates = [w for w in later.candidates if w in lookup.candidates[k:]] or later.candidates
        self.count(decode(lookup.candidates[k])[1])
        return lookup.candidates[k]

    def lookup(self, index):
        """Response of a lookup with nothing else in flight."""
        word = self.table[index & ENTRIES - 1]
        self.count(decode(word)[1])
        return response_of(word)

    def counter_bounds(self):
        """Range of each counter that a counter read can return while lookups are unanswered."""
        extra = [0, 0]
        for queue in self.pending:
            for lookup in queue:
                outcomes = {decode(w)[1] for w in lookup.candidates}
                extra[0] += "corrected" in outcomes
                extra[1] += "uncorrectable" in outcomes
        return [(c, min(c + e, COUNTER_MAX)) for c, e in zip(self.counters, extra)]

    # Configuration

    def execute(self, words):
        """Run one configuration packet, its words in order with the last one at the end, and return the answer."""
        header = words[0]
        command = header >> 20 & 0xF
        index = header & ENTRIES - 1
        if header >> 24 != MARKER:
            return [header, BAD_HEADER]
        if command not in PACKET_WORDS:
            return [header, BAD_COMMAND]
        if len(words) != PACKET_WORDS[command]:
            return [header, BAD_LENGTH]

        if command == READ:
            word = self.table[index]
            data, outcome = decode(word)
            status = {"ok": OK, "corrected": CORRECTED, "uncorrectable": UNCORRECTABLE}[outcome]
            return [header, status, data & 0xFFFF_FFFF, data >> 32]

        if command in (WRITE, WRITE_RAW):
            low, high = words[1], words[2]
            if command == WRITE:
                word = encode(low | (high & 0x1FF_FFFF) << 32)
            else:
                word = low | high << 32
            self.write(index, word)
            return [header, OK]

        if command == SET_COUNTERS:
            self.counters = [words[1] & COUNTER_MAX, words[2] & COUNTER_MAX]
            return [header, OK]

        values = list(self.counters)
        if command == CLEAR_COUNTERS:
            self.counters = [0, 0]
        return [header, OK] + values

    def write(self, index, word):
        """Store a codeword. Lookups unanswered now may still return the old entry."""
        old = self.table[index]
        self.table[index] = word
        self.in_flight[index] = old
        for queue in self.pending:
            for lookup in queue:
                if lookup.index == index and word not in lookup.candidates:
                    lookup.candidates.append(word)

    def answer_started(self):
        """The answer header of the last write has appeared, so new lookups see only the new entry."""
        self.in_flight.clear()
