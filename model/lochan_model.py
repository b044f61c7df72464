from dataclasses import dataclass, field

# CONSTANTS
REASON_HIT = 0
REASON_MISS = 1
REASON_SD = 2
REASON_ARP = 3
REASON_CONFIG = 4
REASON_NO_LOOKUP = 5
REASON_TRUNCATED = 6

OP_SET_POLICY = 0x01
OP_SET_CLAMP = 0x02
OP_SET_PRESCALER = 0x03
OP_ADD_STATIC = 0x04
OP_DELETE = 0x05
OP_READ_COUNTER = 0x06
OP_CLEAR_COUNTERS = 0x07

MSG_COUNTER = 0x01
MSG_ACK = 0x02
MSG_PH_FAIL = 0x03
MSG_OFFER_FAIL = 0x04
MSG_TIME_STEP = 0x05
MSG_TIME_LOST = 0x06

COUNTER_NAMES = [
    "PKT", "PERMIT", "DENY", "HIT", "SD_MSG", "SD_DROP", "SD_MALFORMED", "PH_INSERT",
    "PH_REFRESH", "PH_FAIL", "OFFER_FAIL", "PH_AGED", "TIME_STEP", "TIME_LOST", "CONFIG", "REPORT_DROP",
]
CNT = {name: index for index, name in enumerate(COUNTER_NAMES)}

ETH_IPV4 = 0x0800
ETH_ARP = 0x0806
ETH_VLAN = 0x8100
ETH_CONFIG = 0x88B5
PROTO_TCP = 6
PROTO_UDP = 17
SD_PORT = 30490
CPU_PORT = 10

CLAMP_MAX = 32766
DIVISOR_RESET = 125_000_000
DIVISOR_MIN = 2
PINHOLE_ROWS = 512
OFFER_ROWS = 256
SD_MAX_BYTES = 2048
REPORT_QUEUE_DEPTH = 4
MAX_MOVES = 16
OFFER_MAX_MOVES = 8
STASH_DEPTH = 4


# HASH FUNCTIONS
def rotl(value, amount, width):
    amount %= width
    mask = (1 << width) - 1
    return ((value << amount) | (value >> (width - amount))) & mask


def fold(value, total_width, chunk_width, rotate):
    result = 0
    chunks = (total_width + chunk_width - 1) // chunk_width
    for index in range(chunks):
        chunk = (value >> (chunk_width * index)) & ((1 << chunk_width) - 1)
        result ^= rotl(chunk, index % chunk_width if rotate else 0, chunk_width)
    return result


def pinhole_rows(key):
    return fold(key, 109, 9, False), fold(key, 109, 9, True)


def offer_rows(okey):
    return fold(okey, 45, 8, False), fold(okey, 45, 8, True)


# KEYS
def endpoint(address, port):
    return ((address & 0xFFFFFFFF) << 16) | (port & 0xFFFF)


def make_key(vlan, tcp, address_a, port_a, address_b, port_b):
    first = endpoint(address_a, port_a)
    second = endpoint(address_b, port_b)
    lower, higher = min(first, second), max(first, second)
    return ((vlan & 0xFFF) << 97) | ((1 if tcp else 0) << 96) | (lower << 48) | higher


def key_fields(key):
    lower = (key >> 48) & ((1 << 48) - 1)
    higher = key & ((1 << 48) - 1)
    return {
        "vlan": (key >> 97) & 0xFFF,
        "tcp": (key >> 96) & 1,
        "address_a": lower >> 16,
        "port_a": lower & 0xFFFF,
        "address_b": higher >> 16,
        "port_b": higher & 0xFFFF,
    }


def key_is_normal(key):
    return ((key >> 48) & ((1 << 48) - 1)) <= (key & ((1 << 48) - 1))


def make_okey(service, instance, vlan, tcp):
    return ((service & 0xFFFF) << 29) | ((instance & 0xFFFF) << 13) | ((vlan & 0xFFF) << 1) | (1 if tcp else 0)


# TIME ARITHMETIC
def remaining(expiry, now):
    return (expiry - now) & 0xFFFF


def expiry_live(expiry, now):
    return 1 <= remaining(expiry, now) <= 32767


def later(first, second, now):
    return first if remaining(first, now) >= remaining(second, now) else second


def gray(value):
    return (value ^ (value >> 1)) & 0xFFFF


def gray_decode(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value & 0xFFFF


# COUNTERS
class Counters:
    """Each counter is a closed range, because some values depend on timing that the specification leaves free."""

    def __init__(self):
        self.low = [0] * 16
        self.high = [0] * 16

    def add(self, name, low=1, high=None):
        index = CNT[name]
        self.low[index] += low
        self.high[index] += low if high is None else high

    def clear(self):
        self.low = [0] * 16
        self.high = [0] * 16

    def copy(self):
        other = Counters()
        other.low = list(self.low)
        other.high = list(self.high)
        return other


# REPORT MESSAGES
@dataclass
class Word:
    value: int
    high: int = None

    def __post_init__(self):
        if self.high is None:
            self.high = self.value & 0xFFFFFFFF


@dataclass
class Message:
    words: list
    optional: bool = False

    def signature(self):
        return tuple((w.value, w.high) for w in self.words), self.optional


def counter_message(sequence, index, low, high):
    value = (MSG_COUNTER << 56) | ((sequence & 0xFF) << 48) | ((index & 0xFF) << 32) | (low & 0xFFFFFFFF)
    return Message([Word(value, high & 0xFFFFFFFF)])


def ack_message(sequence, opcode, status):
    return Message([Word((MSG_ACK << 56) | ((sequence & 0xFF) << 48) | ((opcode & 0xFF) << 40) | ((status & 0xFF) << 32))])


def ph_fail_message(entry):
    first = (MSG_PH_FAIL << 56) | ((1 if entry.static else 0) << 48) | (entry.expiry & 0xFFFF)
    second = entry.key >> 64
    third = entry.key & ((1 << 64) - 1)
    return Message([Word(first), Word(second), Word(third)])


def offer_fail_message(okey, address, port):
    return Message([Word((MSG_OFFER_FAIL << 56) | okey), Word(((address & 0xFFFFFFFF) << 16) | (port & 0xFFFF))])


def time_step_message(reference, count, now):
    return Message([Word((MSG_TIME_STEP << 56) | (reference << 32) | (count << 16) | now)])


def time_lost_message(reference, now):
    return Message([Word((MSG_TIME_LOST << 56) | (reference << 16) | now)])


# PINHOLE TABLE
@dataclass
class Entry:
    key: int
    expiry: int
    static: bool

    def live(self, now):
        return self.static or expiry_live(self.expiry, now)


@dataclass
class InsertResult:
    kind: str
    moves: int = 0
    failed: Entry = None
    stashed: bool = False
    aged: list = field(default_factory=list)


class PinholeTable:
    def __init__(self, stash_depth=STASH_DEPTH, max_moves=MAX_MOVES, drain_reversed=False):
        self.stash_depth = stash_depth
        self.max_moves = max_moves
        self.drain_reversed = drain_reversed
        self.ways = [[None] * PINHOLE_ROWS, [None] * PINHOLE_ROWS]
        self.stash = []

    def homes(self, key):
        return pinhole_rows(key)

    def find_live(self, key, now):
        for way, row in enumerate(self.homes(key)):
            entry = self.ways[way][row]
            if entry is not None and entry.key == key and entry.live(now):
                return entry
        for entry in self.stash:
            if entry.key == key and entry.live(now):
                return entry
        return None

    def lookup(self, key, now):
        return self.find_live(key, now) is not None

    def row_free(self, way, row, now):
        entry = self.ways[way][row]
        return entry is None or not entry.live(now)

    def insert(self, key, static, expiry, now, on_overwrite=None, stash_now=None):
        """stash_now is the time at which the stash step judges liveness, later than now when the seconds count
        advances while the chain runs."""
        if stash_now is None:
            stash_now = now
        current = self.find_live(key, now)
        if current is not None:
            if static:
                changed = not current.static
                current.static = True
                current.expiry = 0
                return InsertResult("refresh_static" if changed else "noop_static")
            if current.static:
                return InsertResult("noop_on_static")
            current.expiry = later(current.expiry, expiry, now)
            return InsertResult("refresh")

        hand = Entry(key, 0 if static else expiry, static)
        rows = self.homes(key)
        for way in (0, 1):
            if self.row_free(way, rows[way], now):
                self.write(way, rows[way], hand, on_overwrite)
                return InsertResult("insert")

        result = InsertResult("insert")
        first = [self.ways[way][rows[way]] for way in (0, 1)]
        if first[0].static and first[1].static:
            return self.to_stash(hand, result, stash_now)
        way = 0 if not first[0].static else 1
        victim = first[way]
        self.ways[way][rows[way]] = hand
        hand = victim
        result.moves = 1

        # Way the entry in hand came from
        while True:
            if result.moves >= self.max_moves:
                return self.to_stash(hand, result, stash_now)
            other = 1 - way
            row = self.homes(hand.key)[other]
            occupant = self.ways[other][row]
            if occupant is None or not occupant.live(now):
                self.write(other, row, hand, on_overwrite)
                return result
            if not occupant.static:
                self.ways[other][row] = hand
                hand = occupant
                way = other
                result.moves += 1
                continue

            # Other home static: back over the home it came from, whose entry is taken whatever its liveness.
            came = self.homes(hand.key)[way]
            previous = self.ways[way][came]
            if previous is None or previous.static:
                return self.to_stash(hand, result, stash_now)
            self.ways[way][came] = hand
            hand = previous
            result.moves += 1

    def meets_static_in_chain(self, key, now):
        """True when inserting key would move an entry whose other home holds a static entry."""
        if self.find_live(key, now) is not None:
            return False
        rows = self.homes(key)
        first = [self.ways[way][rows[way]] for way in (0, 1)]
        if any(entry is None or not entry.live(now) for entry in first) or (first[0].static and first[1].static):
            return False
        moved = {}
        way = 0 if not first[0].static else 1
        hand = first[way]
        moved[(way, rows[way])] = Entry(key, 0, False)
        for _ in range(self.max_moves + 1):
            way = 1 - way
            row = self.homes(hand.key)[way]
            occupant = moved.get((way, row), self.ways[way][row])
            if occupant is None or not occupant.live(now):
                return False
            if occupant.static:
                return True
            moved[(way, row)] = hand
            hand = occupant
        return False

    def write(self, way, row, entry, on_overwrite):
        old = self.ways[way][row]
        if on_overwrite is not None and old is not None:
            on_overwrite(old)
        self.ways[way][row] = entry

    def to_stash(self, hand, result, now):
        if len(self.stash) < self.stash_depth:
            self.stash.append(hand)
            result.stashed = True
            return result
        expired = [index for index, entry in enumerate(self.stash) if not entry.live(now)]
        if expired:
            result.aged.append(self.stash[expired[0]])
            del self.stash[expired[0]]
            self.stash.append(hand)
            result.stashed = True
        elif hand.live(now):
            result.failed = hand
        else:
            result.aged.append(hand)
        return result

    def delete(self, key):
        found = False
        for way, row in enumerate(self.homes(key)):
            entry = self.ways[way][row]
            if entry is not None and entry.key == key:
                self.ways[way][row] = None
                found = True
        kept = [entry for entry in self.stash if entry.key != key]
        found = found or len(kept) != len(self.stash)
        self.stash = kept
        return found

    def age(self, now):
        cleared = 0
        for way in (0, 1):
            for row in range(PINHOLE_ROWS):
                entry = self.ways[way][row]
                if entry is not None and not entry.live(now):
                    self.ways[way][row] = None
                    cleared += 1
        kept = [entry for entry in self.stash if entry.live(now)]
        cleared += len(self.stash) - len(kept)
        self.stash = kept
        return cleared

    def drain(self, now):
        kept = []
        for entry in (reversed(self.stash) if self.drain_reversed else self.stash):
            rows = self.homes(entry.key)
            for way in (0, 1):
                if self.row_free(way, rows[way], now) and self.ways[way][rows[way]] is None:
                    self.ways[way][rows[way]] = entry
                    break
            else:
                kept.append(entry)
        self.stash = kept[::-1] if self.drain_reversed else kept

    def live_entries(self, now):
        found = []
        for way in (0, 1):
            found += [entry for entry in self.ways[way] if entry is not None and entry.live(now)]
        return found + [entry for entry in self.stash if entry.live(now)]


# OFFER TABLE
@dataclass
class Offer:
    okey: int
    address: int
    port: int
    major: int
    expiry: int

    def live(self, now):
        return expiry_live(self.expiry, now)


class OfferTable:
    """Cuckoo table with a bounded kick-out chain and no stash."""

    def __init__(self, max_moves=OFFER_MAX_MOVES):
        self.max_moves = max_moves
        self.ways = [[None] * OFFER_ROWS, [None] * OFFER_ROWS]

    def find_live(self, okey, now):
        for way, row in enumerate(offer_rows(okey)):
            offer = self.ways[way][row]
            if offer is not None and offer.okey == okey and offer.live(now):
                return offer
        return None

    def row_free(self, way, row, now):
        offer = self.ways[way][row]
        return offer is None or not offer.live(now)

    def add(self, offer, now):
        """Returns the offer that the chain dropped, or None when every offer is stored."""
        current = self.find_live(offer.okey, now)
        if current is not None:
            current.address, current.port, current.major, current.expiry = offer.address, offer.port, offer.major, offer.expiry
            return None
        rows = offer_rows(offer.okey)
        for way in (0, 1):
            if self.row_free(way, rows[way], now):
                self.ways[way][rows[way]] = offer
                return None

        hand = offer
        way = 0
        for _ in range(self.max_moves + 1):
            row = offer_rows(hand.okey)[way]
            hand, self.ways[way][row] = self.ways[way][row], hand
            if hand is None or not hand.live(now):
                return None
            way = 1 - way
        return hand

    def delete(self, okey):
        for way, row in enumerate(offer_rows(okey)):
            offer = self.ways[way][row]
            if offer is not None and offer.okey == okey:
                self.ways[way][row] = None

    def age(self, now):
        for way in (0, 1):
            for row in range(OFFER_ROWS):
                offer = self.ways[way][row]
                if offer is not None and not offer.live(now):
                    self.ways[way][row] = None


# FRAME PARSING
def be(data, offset, size):
    return int.from_bytes(bytes(data[offset:offset + size]), "big")


@dataclass
class FrameInfo:
    reason: int
    length: int
    tagged: bool = False
    l3: int = 14
    ethertype: int = 0
    tcp: bool = False
    key: int = None


def classify(data, vlan):
    length = len(data)
    if length < 14:
        return FrameInfo(REASON_TRUNCATED, length)
    ethertype = be(data, 12, 2)
    tagged = ethertype == ETH_VLAN
    l3 = 18 if tagged else 14
    if tagged:
        if length < 18:
            return FrameInfo(REASON_TRUNCATED, length, True, 18, ethertype)
        ethertype = be(data, 16, 2)
    info = FrameInfo(REASON_NO_LOOKUP, length, tagged, l3, ethertype)
    if ethertype == ETH_CONFIG:
        info.reason = REASON_CONFIG
        return info
    if ethertype == ETH_ARP:
        info.reason = REASON_ARP
        return info
    if ethertype != ETH_IPV4:
        return info
    if length < l3 + 24:
        info.reason = REASON_TRUNCATED
        return info
    version = data[l3] >> 4
    ihl = data[l3] & 0xF
    fragment = be(data, l3 + 6, 2)
    protocol = data[l3 + 9]
    if version != 4 or ihl != 5 or fragment & 0x2000 or fragment & 0x1FFF or protocol not in (PROTO_TCP, PROTO_UDP):
        return info
    source = be(data, l3 + 12, 4)
    destination = be(data, l3 + 16, 4)
    source_port = be(data, l3 + 20, 2)
    destination_port = be(data, l3 + 22, 2)
    info.tcp = protocol == PROTO_TCP
    if protocol == PROTO_UDP and destination_port == SD_PORT:
        info.reason = REASON_SD
        return info
    info.reason = REASON_MISS
    info.key = make_key(vlan, info.tcp, source, source_port, destination, destination_port)
    return info


# SD MESSAGE PARSING
@dataclass
class EndpointOption:
    address: int
    tcp: bool
    port: int


@dataclass
class SdEntry:
    kind: int
    service: int
    instance: int
    major: int
    ttl: int
    endpoints: list
    references: int = 0
    bad_reference: bool = False


def parse_sd(data, l3):
    """Returns None for a malformed message, else the list of entries in order."""
    length = len(data)
    base = l3 + 28
    if length < base + 28:
        return None
    if be(data, base, 4) != 0xFFFF8100:
        return None
    if data[base + 12] != 1 or data[base + 13] != 1 or data[base + 14] != 0x02:
        return None
    entries_length = be(data, base + 20, 4)
    if entries_length % 16 or base + 28 + entries_length > length:
        return None
    options_length = be(data, base + 24 + entries_length, 4)
    options_start = base + 28 + entries_length
    options_end = options_start + options_length
    if options_end > length:
        return None

    options = []
    offset = options_start
    while offset < options_end:
        if offset + 3 > options_end:
            return None
        option_length = be(data, offset, 2)
        option_type = data[offset + 2]
        if offset + 3 + option_length > options_end:
            return None
        option = None
        if option_type == 0x04 and option_length == 9:
            protocol = data[offset + 9]
            if protocol in (PROTO_TCP, PROTO_UDP):
                option = EndpointOption(be(data, offset + 4, 4), protocol == PROTO_TCP, be(data, offset + 10, 2))
        options.append(option)
        offset += 3 + option_length
    indexed = min(len(options), 16)

    entries = []
    for start in range(base + 24, base + 24 + entries_length, 16):
        entry = data[start:start + 16]
        first, second = entry[1], entry[2]
        counts = entry[3]
        references = list(range(first, first + (counts >> 4))) + list(range(second, second + (counts & 0xF)))
        parsed = SdEntry(entry[0], be(entry, 4, 2), be(entry, 6, 2), entry[8], be(entry, 9, 3), [], len(references))
        if any(reference >= indexed for reference in references):
            parsed.bad_reference = True
        else:
            parsed.endpoints = [options[reference] for reference in references if options[reference] is not None]
        entries.append(parsed)
    return entries


# FIREWALL
class Firewall:
    def __init__(self, stash_depth=STASH_DEPTH, max_moves=MAX_MOVES, drain_reversed=False):
        self.stash_depth = stash_depth
        self.max_moves = max_moves
        self.drain_reversed = drain_reversed
        self.reports = []
        self.verdicts = []
        self.stash_delay = 0
        self.core_reset()
        self.tb_running = True
        self.tb_count = 0

    # RESETS
    def core_reset(self):
        self.pinholes = PinholeTable(self.stash_depth, self.max_moves, self.drain_reversed)
        self.offers = OfferTable()
        self.counters = Counters()
        self.policy = 0
        self.clamp = CLAMP_MAX
        self.divisor = DIVISOR_RESET
        self.now = 0
        self.reference = None
        self.last_reference = 0
        self.lost = False
        self.idle = 0
        self.aging_pending = False
        self.report_blocked = False
        self.report_releasing = False
        self.report_held = 0

    def tb_reset(self, asserted):
        self.tb_running = not asserted
        if asserted:
            self.reference = None

    # TIME BASE
    def tb_change(self, count):
        """The synchronized, filtered count takes a new value while the tb-running flag is high."""
        self.tb_count = count & 0xFFFF
        if not self.tb_running:
            return
        self.filtered(self.tb_count)

    def take_reference(self):
        if self.tb_running and self.reference is None:
            self.filtered(self.tb_count)

    def filtered(self, count):
        if self.reference is None:
            self.reference = count
            self.last_reference = count
            self.restart()
            return
        if count == self.reference:
            return
        if count == (self.reference + 1) & 0xFFFF:
            self.advance()
            self.reference = count
            self.last_reference = count
            self.restart()
            return
        self.counters.add("TIME_STEP")
        self.report(time_step_message(self.reference, count, self.now))
        self.reference = count
        self.restart()

    def restart(self):
        self.idle = 0
        self.lost = False

    def tick(self):
        self.idle += 1
        if self.lost:
            self.advance()
        elif self.idle >= 2:
            self.lost = True
            self.counters.add("TIME_LOST")
            self.report(time_lost_message(self.last_reference, self.now))
            self.advance()

    def advance(self):
        self.now = (self.now + 1) & 0xFFFF
        self.aging_pending = True

    def expiry_for(self, ttl):
        return (self.now + min(ttl, self.clamp) + 1) & 0xFFFF

    # BACKGROUND WORK
    def settle(self):
        cleared = self.pinholes.age(self.now)
        self.counters.add("PH_AGED", cleared)
        self.offers.age(self.now)
        self.pinholes.drain(self.now)
        self.aging_pending = False

    def overwritten(self, entry):
        if not entry.live(self.now):
            self.counters.add("PH_AGED", 0, 1)

    # REPORTS
    def block_reports(self, blocked):
        """While the report stream is held, the queue takes four messages and the output stage up to three more
        words. Only one-word messages are raised while it is held. Configuration answers beyond that are never
        dropped, because they wait in order while the tap is held."""
        self.report_blocked = blocked
        self.report_releasing = False
        self.report_held = 0

    def release_reports(self):
        """The held report stream is released at a cycle that the program does not fix, so from now on an event
        message beyond the queue may be dropped or kept."""
        self.report_releasing = True

    def report(self, message):
        answer = message.words[0].value >> 56 in (MSG_COUNTER, MSG_ACK)
        if self.report_blocked:
            self.report_held += 1
        if self.report_blocked and not answer:
            if self.report_held > REPORT_QUEUE_DEPTH + 3 and not self.report_releasing:
                self.counters.add("REPORT_DROP")
                return
            if self.report_held > REPORT_QUEUE_DEPTH:
                message.optional = True
                self.counters.add("REPORT_DROP", 0, 1)
        self.reports.append(message)

    # PINHOLE REQUESTS
    def pinhole_insert(self, key, static, ttl=0):
        expiry = 0 if static else self.expiry_for(ttl)
        stash_now = (self.now + self.stash_delay) & 0xFFFF
        result = self.pinholes.insert(key, static, expiry, self.now, self.overwritten, stash_now)
        own_aged = any(entry.key == key for entry in result.aged)
        if result.kind != "insert":
            self.counters.add("PH_REFRESH")
        elif not own_aged and (result.failed is None or result.failed.key != key):
            self.counters.add("PH_INSERT")
        if result.failed is not None:
            self.counters.add("PH_FAIL")
            self.report(ph_fail_message(result.failed))
        self.counters.add("PH_AGED", len(result.aged))
        return result

    # VERDICTS
    def frame(self, data, port, vlan, sd_dropped=False):
        info = classify(data, vlan)
        if info.reason == REASON_CONFIG:
            permit = 0
        elif info.reason == REASON_ARP or info.reason == REASON_SD:
            permit = 1
        elif info.reason == REASON_TRUNCATED:
            permit = 0
        elif info.reason == REASON_NO_LOOKUP:
            permit = self.policy
        elif self.pinholes.lookup(info.key, self.now):
            info.reason = REASON_HIT
            permit = 1
        else:
            permit = self.policy

        if info.reason == REASON_CONFIG and port == CPU_PORT:
            self.configure(data, info, permit)
        else:
            self.count_verdict(permit, info.reason)
        if info.reason == REASON_SD:
            if sd_dropped or info.length > SD_MAX_BYTES:
                self.counters.add("SD_DROP")
            else:
                self.counters.add("SD_MSG")
                self.sd_message(data, info, vlan)
        self.verdicts.append((permit, info.reason))
        return permit, info

    def count_verdict(self, permit, reason):
        self.counters.add("PKT")
        self.counters.add("PERMIT" if permit else "DENY")
        if reason == REASON_HIT:
            self.counters.add("HIT")

    # SD ENGINE
    def sd_message(self, data, info, vlan):
        entries = parse_sd(data, info.l3)
        if entries is None:
            self.counters.add("SD_MALFORMED")
            return
        for entry in entries:
            if entry.bad_reference:
                self.counters.add("SD_MALFORMED")
                continue
            if entry.kind == 0x01 and entry.ttl > 0:
                for option in entry.endpoints:
                    okey = make_okey(entry.service, entry.instance, vlan, option.tcp)
                    offer = Offer(okey, option.address, option.port, entry.major, self.expiry_for(entry.ttl))
                    dropped = self.offers.add(offer, self.now)
                    if dropped is not None:
                        self.counters.add("OFFER_FAIL")
                        self.report(offer_fail_message(dropped.okey, dropped.address, dropped.port))
            elif entry.kind == 0x01:
                self.offers.delete(make_okey(entry.service, entry.instance, vlan, False))
                self.offers.delete(make_okey(entry.service, entry.instance, vlan, True))
            elif entry.kind == 0x06 and entry.ttl > 0:
                for option in entry.endpoints:
                    offer = self.offers.find_live(make_okey(entry.service, entry.instance, vlan, option.tcp), self.now)
                    if offer is None:
                        continue
                    if entry.major != 0xFF and entry.major != offer.major:
                        continue
                    key = make_key(vlan, option.tcp, option.address, option.port, offer.address, offer.port)
                    self.pinhole_insert(key, False, entry.ttl)

    # CONFIGURATION
    def configure(self, data, info, permit):
        l3 = info.l3
        opcode = data[l3] if info.length > l3 else 0
        sequence = data[l3 + 1] if info.length > l3 + 1 else 0
        before = self.counters.copy()
        self.count_verdict(permit, info.reason)

        if info.length < l3 + 20:
            status = 3
        elif opcode not in range(OP_SET_POLICY, OP_CLEAR_COUNTERS + 1):
            status = 1
        elif opcode in (OP_ADD_STATIC, OP_DELETE) and data[l3 + 4] not in (PROTO_TCP, PROTO_UDP):
            status = 2
        elif opcode == OP_READ_COUNTER and data[l3 + 2] >= 16:
            status = 2
        else:
            status = 0
        if status:
            self.report(ack_message(sequence, opcode, status))
            return

        self.counters.add("CONFIG")
        if opcode == OP_READ_COUNTER:
            index = data[l3 + 2]
            low = before.low[index]
            high = self.counters.high[index]
            self.report(counter_message(sequence, index, low, high))
            return

        self.report(ack_message(sequence, opcode, 0))
        if opcode == OP_SET_POLICY:
            self.policy = data[l3 + 2] & 1
        elif opcode == OP_SET_CLAMP:
            self.clamp = min(be(data, l3 + 2, 2), CLAMP_MAX)
        elif opcode == OP_SET_PRESCALER:
            self.divisor = max(be(data, l3 + 2, 4), DIVISOR_MIN)
        elif opcode in (OP_ADD_STATIC, OP_DELETE):
            vlan = be(data, l3 + 2, 2) & 0xFFF
            tcp = data[l3 + 4] == PROTO_TCP
            key = make_key(vlan, tcp, be(data, l3 + 6, 4), be(data, l3 + 10, 2), be(data, l3 + 12, 4), be(data, l3 + 16, 2))
            if opcode == OP_ADD_STATIC:
                self.pinhole_insert(key, True)
            else:
                self.pinholes.delete(key)
        elif opcode == OP_CLEAR_COUNTERS:
            self.counters.clear()
            for name in ("PKT", "DENY", "CONFIG"):
                self.counters.add(name, 0, 1)


# FRAME BUILDERS
def ethernet(ethertype, payload, tag=None, destination=b"\x02\x00\x00\x00\x00\x01", source=b"\x02\x00\x00\x00\x00\x02"):
    header = bytearray(destination + source)
    if tag is not None:
        header += (ETH_VLAN).to_bytes(2, "big") + (tag & 0xFFFF).to_bytes(2, "big")
    header += ethertype.to_bytes(2, "big")
    return header + bytearray(payload)


def ipv4(protocol, source, destination, l4, first_byte=0x45, fragment=0x4000):
    body = bytearray(l4)
    length = 20 + len(body)
    header = bytearray([first_byte, 0]) + length.to_bytes(2, "big") + b"\x12\x34" + fragment.to_bytes(2, "big")
    header += bytearray([64, protocol, 0, 0]) + source.to_bytes(4, "big") + destination.to_bytes(4, "big")
    return header + body


def l4_header(tcp, source_port, destination_port, payload_length=0):
    size = 20 if tcp else 8
    header = bytearray(source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big"))
    if tcp:
        header += bytes(8) + bytes([0x50, 0x02]) + bytes(6)
    else:
        header += (8 + payload_length).to_bytes(2, "big") + bytes(2)
    return header[:size]


def ip_frame(tcp, source, source_port, destination, destination_port, length=64, tag=None):
    l4 = l4_header(tcp, source_port, destination_port)
    frame = ethernet(ETH_IPV4, ipv4(PROTO_TCP if tcp else PROTO_UDP, source, destination, l4), tag)
    frame += bytes(max(0, length - len(frame)))
    return frame[:length] if length < len(frame) else frame


def endpoint_option(address, tcp, port, option_type=0x04, length=9, protocol=None):
    if protocol is None:
        protocol = PROTO_TCP if tcp else PROTO_UDP
    body = bytearray([0]) + address.to_bytes(4, "big") + bytearray([0, protocol]) + port.to_bytes(2, "big")
    body = (body + bytes(max(0, length - len(body))))[:length]
    return length.to_bytes(2, "big") + bytearray([option_type]) + body


def sd_entry(kind, service, instance, major, ttl, first=0, count_first=0, second=0, count_second=0, eventgroup=1, minor=0):
    entry = bytearray([kind, first, second, ((count_first & 0xF) << 4) | (count_second & 0xF)])
    entry += service.to_bytes(2, "big") + instance.to_bytes(2, "big") + bytearray([major]) + ttl.to_bytes(3, "big")
    if kind == 0x06:
        entry += bytearray([0, 0]) + eventgroup.to_bytes(2, "big")
    else:
        entry += minor.to_bytes(4, "big")
    return entry


def sd_payload(entries, options, message_id=0xFFFF8100, versions=(1, 1), message_type=0x02, entries_length=None,
               options_length=None):
    entry_bytes = b"".join(entries)
    option_bytes = b"".join(options)
    sd = bytearray([0xC0, 0, 0, 0])
    sd += (len(entry_bytes) if entries_length is None else entries_length).to_bytes(4, "big") + entry_bytes
    sd += (len(option_bytes) if options_length is None else options_length).to_bytes(4, "big") + option_bytes
    someip = message_id.to_bytes(4, "big") + (8 + len(sd)).to_bytes(4, "big") + b"\x00\x01\x00\x01"
    someip += bytearray([versions[0], versions[1], message_type, 0])
    return someip + sd


def sd_frame(source, destination, payload, tag=None, source_port=SD_PORT, pad_to=0):
    udp = l4_header(False, source_port, SD_PORT, len(payload)) + payload
    frame = ethernet(ETH_IPV4, ipv4(PROTO_UDP, source, destination, udp), tag)
    return frame + bytes(max(0, pad_to - len(frame)))


def config_frame(opcode, sequence, operands=b"", tag=None, length=None):
    payload = bytearray([opcode, sequence]) + bytearray(operands)
    frame = ethernet(ETH_CONFIG, payload, tag)
    minimum = (18 if tag is not None else 14) + 20
    if length is None:
        length = max(minimum, len(frame))
    frame += bytes(max(0, length - len(frame)))
    return frame[:length]


def pinhole_operands(vlan, protocol, address_a, port_a, address_b, port_b):
    return (vlan.to_bytes(2, "big") + bytearray([protocol, 0]) + address_a.to_bytes(4, "big") + port_a.to_bytes(2, "big")
            + address_b.to_bytes(4, "big") + port_b.to_bytes(2, "big"))
