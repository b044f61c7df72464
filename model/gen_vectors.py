import argparse
import copy
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lochan_model as m

COMMAND = "python3 model/gen_vectors.py"

# PROGRAM OPCODES
OP_HEADER = 0x00
OP_FRAME = 0x01
OP_BEAT = 0x02
OP_PACKET = 0x03
OP_CONFIG = 0x04
OP_WAIT = 0x10
OP_MARK = 0x11
OP_UNTIL = 0x12
OP_ALIGN = 0x13
OP_TB_SET = 0x20
OP_TB_RUN = 0x21
OP_TB_CLOCK = 0x22
OP_CORE_RESET = 0x30
OP_RESUME = 0x31
OP_SCAN_RESET = 0x32
OP_TB_RESET = 0x38
OP_READY = 0x40
OP_PROBE = 0x48
OP_SELECT = 0x49
OP_SECTION = 0x4A
OP_SECTIONS_END = 0x4B
OP_EXPECT = 0x50
OP_DRAIN = 0x60
OP_FIGURES = 0x70
OP_END = 0xFF

# SETTLING TIMES IN CYCLES
AGING_SETTLE = 3000
CONTROLLER_REQUEST = 64
SD_MESSAGE = 300
SD_ENTRY = 24
SD_REFERENCE = 32
SETTLE_MARGIN = 150
TIME_SETTLE = 120
TB_GAP = 30
TB_CYCLE = 5
CLEAR_CYCLES = 520

# STASH EXPIRY TIMING
# Each stash round sends its request at one of these bench cycles modulo 40. The count change then reaches the
# controller 3 or 7 cycles before the stash step, as the phase of its drain retries falls, and only at 3 cycles is
# the expired entry still in its place. The residues were found on the RTL. The chain runs for about 70 cycles and
# gets its count change 20 cycles after the request, while its two entries swap.
STASH_RESIDUES = [8, 28, 8, 28, 8, 28, 8, 28]
ALIGN_PERIOD = 40
CHAIN_DELAY = 20

SERVER_NET = 0x0A000000
CLIENT_NET = 0x0A010000
OTHER_NET = 0xC0A80000


def word(op, value=0):
    return (op << 168) | value


# KEYS WITH CHOSEN HOME ROWS
class RowSolver:
    """Finds keys with chosen home rows by solving the linear hash over GF(2) on a set of free key bits."""

    def __init__(self, free_bits, rows=m.pinhole_rows, width=9):
        self.rows = rows
        self.width = width
        self.pivots = []
        for bit in free_bits:
            image = self.image(1 << bit)
            vector = 1 << bit
            for pivot_image, pivot_vector in self.pivots:
                if image ^ pivot_image < image:
                    image ^= pivot_image
                    vector ^= pivot_vector
            if image:
                self.pivots.append((image, vector))
                self.pivots.sort(reverse=True)

    def image(self, key):
        row0, row1 = self.rows(key)
        return row0 | (row1 << self.width)

    def solve(self, base, row0=None, row1=None):
        current = self.image(base)
        target = current
        mask = 0
        low = (1 << self.width) - 1
        if row0 is not None:
            target = (target & ~low) | row0
            mask |= low
        if row1 is not None:
            target = (target & ~(low << self.width)) | (row1 << self.width)
            mask |= low << self.width
        difference = (current ^ target) & mask
        key = base
        for image, vector in self.pivots:
            if (difference ^ (image & mask)) < difference:
                difference ^= image & mask
                key ^= vector
        return None if difference else key


def same_parity(row0, row1):
    return bin(row0).count("1") % 2 == bin(row1).count("1") % 2


# FLOWS
class Flow:
    def __init__(self, vlan, tcp, address_a, port_a, address_b, port_b):
        self.vlan = vlan
        self.tcp = bool(tcp)
        self.a = (address_a, port_a)
        self.b = (address_b, port_b)
        self.key = m.make_key(vlan, tcp, address_a, port_a, address_b, port_b)

    @classmethod
    def from_key(cls, key):
        fields = m.key_fields(key)
        return cls(fields["vlan"], fields["tcp"], fields["address_a"], fields["port_a"], fields["address_b"], fields["port_b"])

    def client(self):
        return self.b if self.b[0] & 0xFFFF0000 == CLIENT_NET else self.a


def apply_action(model, action):
    kind = action[0]
    if kind == "frame":
        return model.frame(*action[1:])
    if kind == "tb":
        return model.tb_change(action[1])
    if kind == "reference":
        return model.take_reference()
    if kind == "tick":
        return model.tick()
    if kind == "settle":
        return model.settle()
    if kind == "core_reset":
        return model.core_reset()
    if kind == "tb_reset":
        return model.tb_reset(action[1])
    if kind == "block_reports":
        return model.block_reports(action[1])
    if kind == "release_reports":
        return model.release_reports()
    if kind == "stash_delay":
        model.stash_delay = action[1]
        return None
    raise ValueError(kind)


# PROGRAM BUILDER
class Builder:
    """Writes one run's program and keeps the model in step with it. The cycle count is a lower bound of bench time,
    used only to decide when background work has certainly finished."""

    def __init__(self, name, tb_start=1000, seed=1):
        self.name = name
        self.random = random.Random(seed)
        self.model = m.Firewall()
        self.words = [0]
        self.actions = []
        self.cycle = 0
        self.unsettled = {}
        self.controller_busy = 0
        self.sd_busy = 0
        self.sd_buffer = []
        self.tb_start = tb_start
        self.tb_count = tb_start
        self.tb_running = True
        self.last_time_change = 0
        self.mark_cycle = 0
        self.report_percent = 100
        self.report_pending = []
        self.report_load_cycle = 0
        self.report_peak = 0
        self.reports_emitted = 0
        self.deferring = False
        self.depth_paths = []
        self.frames = 0
        self.act("tb", tb_start)
        self.act("reference")
        self.cycle = CLEAR_CYCLES

    # MODEL ACTIONS
    def act(self, kind, *arguments):
        self.actions.append((kind,) + arguments)
        return apply_action(self.model, (kind,) + arguments)

    def live_keys(self):
        return {entry.key for entry in self.model.pinholes.live_entries(self.model.now)}

    def mark_changes(self, before, until):
        for key in before ^ self.live_keys():
            self.unsettled[key] = max(self.unsettled.get(key, 0), until)

    def settled(self, key):
        return self.cycle >= self.unsettled.get(key, 0)

    def emit_reports(self, deferred=False):
        if self.deferring:
            return
        for message in self.model.reports[self.reports_emitted:]:
            if not deferred:
                self.account_report(len(message.words))
            for index, report in enumerate(message.words):
                flags = 1 if index == len(message.words) - 1 else 0
                flags |= 2 if message.optional else 0
                flags |= 4 if report.high != (report.value & 0xFFFFFFFF) else 0
                self.words.append(word(OP_EXPECT, (flags << 160) | (report.value << 64) | report.high))
        self.reports_emitted = len(self.model.reports)

    def account_report(self, words):
        """Drains the words of earlier messages at the mean rate of report_tready and fails when more than two
        messages could still wait, which leaves the queue of four a margin for the random ready."""
        if self.report_percent == 0:
            return
        drained = (self.cycle - self.report_load_cycle) * self.report_percent / 100.0
        self.report_load_cycle = self.cycle
        while self.report_pending and drained >= self.report_pending[0]:
            drained -= self.report_pending.pop(0)
        if self.report_pending:
            self.report_pending[0] -= drained
        if words:
            self.report_pending.append(words)
        self.report_peak = max(self.report_peak, len(self.report_pending))
        if len(self.report_pending) > 2:
            raise RuntimeError(f"{self.name}: report queue may fill at cycle {self.cycle}")

    def auto_settle(self):
        if self.model.aging_pending and self.cycle >= self.last_time_change + AGING_SETTLE:
            if self.cycle >= max(self.sd_busy, self.controller_busy):
                self.act("settle")

    # FRAMES
    def frame(self, data, port=0, vlan=0, sd_dropped=False, window=False, check_key=True, cycles=None, probe=False):
        data = bytes(data)
        self.auto_settle()
        info = m.classify(data, vlan)
        if check_key and info.key is not None and not self.settled(info.key):
            raise RuntimeError(f"{self.name}: lookup of an unsettled key at cycle {self.cycle}")
        background = info.reason in (m.REASON_SD, m.REASON_CONFIG)
        before = self.live_keys() if background else None
        requests_before = self.requests()
        permit, info = self.act("frame", data, port, vlan, sd_dropped)
        beats = (len(data) + 15) // 16

        if info.reason == m.REASON_SD:
            self.sd_arrival(data, info, sd_dropped)
        requests = self.requests() - requests_before
        if info.reason == m.REASON_CONFIG and port == m.CPU_PORT and len(data) > info.l3 and data[info.l3] == m.OP_DELETE:
            requests += 1
        if requests:
            start = max(self.controller_busy, self.cycle + beats)
            if info.reason == m.REASON_SD:
                start = max(start, self.sd_busy)
            self.controller_busy = start + requests * CONTROLLER_REQUEST
        if background:
            self.mark_changes(before, max(self.controller_busy, self.sd_busy, self.cycle + beats) + SETTLE_MARGIN)

        tuser = (port << 12) | vlan
        expect = (permit << 132) | (info.reason << 128)
        if probe:
            expect = (8 << 136) | (m.REASON_MISS << 128)
        packed = self.compact(data, info)
        if self.compact_config(data, info, window):
            payload = int.from_bytes(bytes(data[14:32]).ljust(18, b"\x00"), "little")
            self.words.append(word(OP_CONFIG, (tuser << 152) | (len(data) << 144) | payload))
        elif packed is not None:
            flags, fields = packed
            flags |= 1 if window else 0
            self.words.append(word(OP_PACKET, (tuser << 152) | (flags << 136) | expect | fields))
        else:
            flags = 1 if window else 0
            self.words.append(word(OP_FRAME, (tuser << 152) | (beats << 140) | (flags << 136) | expect))
            for beat in range(beats):
                chunk = data[16 * beat:16 * beat + 16]
                keep = (1 << len(chunk)) - 1
                self.words.append(word(OP_BEAT, (keep << 128) | int.from_bytes(chunk[::-1], "big")))
        self.emit_reports()
        self.cycle += beats if cycles is None else cycles
        self.frames += 1
        return permit, info.reason

    def requests(self):
        counters = self.model.counters
        return sum(counters.high[m.CNT[name]] for name in ("PH_INSERT", "PH_REFRESH", "PH_FAIL"))

    @staticmethod
    def compact_config(data, info, window):
        if info.reason != m.REASON_CONFIG or info.tagged or window or len(data) > 255:
            return False
        return data[:14] == m.ethernet(m.ETH_CONFIG, b"")[:14] and not any(data[32:])

    @staticmethod
    def compact(data, info):
        if info.key is None or info.length > 0xFFFF:
            return None
        l3 = info.l3
        source = m.be(data, l3 + 12, 4)
        source_port = m.be(data, l3 + 20, 2)
        destination = m.be(data, l3 + 16, 4)
        destination_port = m.be(data, l3 + 22, 2)
        tag = m.be(data, 14, 2) if info.tagged else None
        if m.ip_frame(info.tcp, source, source_port, destination, destination_port, len(data), tag) != data:
            return None
        flags = (2 if info.tagged else 0) | (4 if info.tcp else 0)
        fields = ((source << 96) | (source_port << 80) | (destination << 48) | (destination_port << 32) | (len(data) << 16)
                  | (tag or 0))
        return flags, fields

    def sd_arrival(self, data, info, dropped):
        self.sd_buffer = [(rows, until) for rows, until in self.sd_buffer if until > self.cycle]
        if dropped or len(data) > m.SD_MAX_BYTES:
            return
        rows = (len(data) + 15) // 16
        if sum(r for r, _ in self.sd_buffer) + rows > 200 or len(self.sd_buffer) >= 12:
            raise RuntimeError(f"{self.name}: SD buffer may be full at cycle {self.cycle}")
        entries = m.parse_sd(data, info.l3) or []
        work = sum(SD_ENTRY + SD_REFERENCE * entry.references for entry in entries)
        self.sd_busy = max(self.sd_busy, self.cycle + rows) + SD_MESSAGE + work
        self.sd_buffer.append((rows, self.sd_busy))

    def packet(self, flow, reverse=False, port=0, length=64, tag=None, window=False, check_key=True, probe=False):
        first, second = (flow.b, flow.a) if reverse else (flow.a, flow.b)
        data = m.ip_frame(flow.tcp, first[0], first[1], second[0], second[1], length, tag)
        return self.frame(data, port, flow.vlan, window=window, check_key=check_key, probe=probe)

    # STASH DEPTH
    def probe(self, flows, offset):
        """Lookups whose HIT count, plus offset, gives the stash depth. Every probe frame is HIT or MISS, and the
        HITs come first."""
        self.words.append(word(OP_PROBE, (offset << 8) | len(flows)))
        for flow in flows:
            self.packet(flow, probe=True)

    def depth_sections(self, common, section, depths=range(4, 13)):
        """Runs common and then section for every stash depth that the specification accepts. common must give the
        same program for all depths and end with a probe, and section must leave the same state behind. The bench
        runs the section of the depth that the probe shows."""
        paths = []
        for depth in depths:
            clone = copy.deepcopy(self)
            clone.model.stash_depth = depth
            clone.model.pinholes.stash_depth = depth
            clone.deferring = True
            start = len(clone.words)
            common(clone)
            shared = clone.words[start:]
            clone.deferring = False
            clone.words = []
            clone.emit_reports(deferred=True)
            section(clone)
            paths.append((depth, shared, clone))
        if any(shared != paths[0][1] for _, shared, _ in paths):
            raise RuntimeError(f"{self.name}: the common part depends on the stash depth")
        if len({path.fingerprint() for _, _, path in paths}) != 1:
            raise RuntimeError(f"{self.name}: the depth sections leave different states")
        words = self.words + paths[0][1] + [word(OP_SELECT)]
        for depth, _, path in paths:
            words += [word(OP_SECTION, depth)] + path.words
        words.append(word(OP_SECTIONS_END))
        chosen = next(path for depth, _, path in paths if depth == m.STASH_DEPTH)
        others = [path for depth, _, path in paths if depth != m.STASH_DEPTH]
        cycle = max(path.cycle for _, _, path in paths)
        self.__dict__.update(chosen.__dict__)
        self.words = words
        self.cycle = cycle
        self.depth_paths = self.depth_paths + others

    def fingerprint(self):
        tables = self.model.pinholes
        rows = tuple((way, row, entry.key, entry.expiry, entry.static) for way in (0, 1) for row, entry in
                     enumerate(tables.ways[way]) if entry is not None)
        stash = tuple((entry.key, entry.expiry, entry.static) for entry in tables.stash)
        counters = (tuple(self.model.counters.low), tuple(self.model.counters.high))
        return rows, stash, counters, len(self.model.reports) - self.reports_emitted

    def config(self, opcode, sequence, operands=b"", tag=None, length=None, port=m.CPU_PORT, vlan=0):
        return self.frame(m.config_frame(opcode, sequence, operands, tag, length), port, vlan)

    def static(self, flow, add=True, sequence=0, protocol=None, vlan_bits=0, length=None):
        if protocol is None:
            protocol = m.PROTO_TCP if flow.tcp else m.PROTO_UDP
        operands = m.pinhole_operands(flow.vlan | vlan_bits, protocol, flow.b[0], flow.b[1], flow.a[0], flow.a[1])
        return self.config(m.OP_ADD_STATIC if add else m.OP_DELETE, sequence, operands, length=length)

    def sd(self, entries, options, vlan=0, port=0, tag=None, sd_dropped=False, pad_to=0, **header):
        payload = m.sd_payload(entries, options, **header)
        data = m.sd_frame(SERVER_NET | 0xFE, 0xEFFFFFFA, payload, tag, pad_to=pad_to)
        return self.frame(data, port, vlan, sd_dropped=sd_dropped)

    # TIMING
    def wait(self, cycles):
        if cycles <= 0:
            return
        self.words.append(word(OP_WAIT, cycles))
        self.cycle += cycles
        self.auto_settle()

    def quiet(self, minimum=64):
        ready = max(self.controller_busy, self.sd_busy) + SETTLE_MARGIN
        self.wait(max(minimum, ready - self.cycle))

    def settle(self):
        self.quiet()
        self.wait(AGING_SETTLE)
        self.act("settle")

    def drain(self, cycles=64):
        self.words.append(word(OP_DRAIN, cycles))
        self.cycle += cycles

    def mark(self):
        self.words.append(word(OP_MARK))
        self.mark_cycle = self.cycle

    def until(self, cycles):
        if self.mark_cycle + cycles < self.cycle:
            raise RuntimeError(f"{self.name}: schedule overrun at {cycles} after the mark")
        self.words.append(word(OP_UNTIL, cycles))
        self.cycle = self.mark_cycle + cycles
        self.auto_settle()

    def align(self, period, residue):
        """Waits for a bench cycle of the given residue, which fixes the phase of the slot frame and the time-base
        clock for what follows."""
        self.words.append(word(OP_ALIGN, (period << 16) | residue))
        self.cycle += period

    def ready(self, verdict=100, report=100, duration=0):
        """With a duration, both ready inputs return to always high that many cycles later."""
        self.words.append(word(OP_READY, (duration << 16) | (report << 8) | verdict))
        if (report == 0) != (self.report_percent == 0):
            self.act("block_reports", report == 0)
        self.account_report(0)
        self.report_percent = report
        if duration:
            self.restore_cycle = self.cycle + duration

    def release_reports(self, delay):
        """While the report stream is held, both ready inputs return to always high delay cycles later."""
        self.words.append(word(OP_READY, (delay << 16) | 100))
        self.act("release_reports")

    def restored(self):
        if self.report_percent == 0:
            self.act("block_reports", False)
        self.report_percent = 100

    # TIME BASE
    def check_time_change(self):
        if self.cycle < max(self.sd_busy, self.controller_busy):
            raise RuntimeError(f"{self.name}: time change while background work is pending at cycle {self.cycle}")

    def tb_set(self, count, wait_driven=None, changes=True, during_request=False):
        if not during_request:
            self.check_time_change()
        if wait_driven is None:
            wait_driven = self.tb_running
        self.tb_count = count & 0xFFFF
        self.words.append(word(OP_TB_SET, ((1 if wait_driven else 0) << 16) | self.tb_count))
        before = self.live_keys()
        if changes:
            self.act("tb", self.tb_count)
        self.last_time_change = self.cycle
        self.mark_changes(before, self.cycle + TIME_SETTLE)
        self.emit_reports()

    def tb_step(self, steps=1, settle_after=True):
        for _ in range(steps):
            self.tb_set(self.tb_count + 1)
            self.wait(TB_GAP)
        if settle_after:
            self.wait(TIME_SETTLE)

    def tb_run(self, increments, period=2):
        self.check_time_change()
        self.words.append(word(OP_TB_RUN, (period << 32) | increments))
        before = self.live_keys()
        for count in range(increments):
            self.tb_count = (self.tb_count + 1) & 0xFFFF
            self.act("tb", self.tb_count)
            if count % 128 == 127:
                self.act("settle")
        self.cycle += increments * period * TB_CYCLE
        self.last_time_change = self.cycle
        self.mark_changes(before, self.cycle + TIME_SETTLE)
        self.emit_reports()
        self.wait(TIME_SETTLE)

    def tb_clock(self, running):
        self.words.append(word(OP_TB_CLOCK, 1 if running else 0))
        self.tb_running = running

    def ticks(self, count, elapsed=0):
        """Applies prescaler ticks that the bench saw at least elapsed cycles ago."""
        before = self.live_keys()
        for _ in range(count):
            self.act("tick")
        self.last_time_change = self.cycle - elapsed
        self.mark_changes(before, self.cycle - elapsed + TIME_SETTLE)
        self.emit_reports()

    # RESETS
    def core_reset(self, delay, hold, fodder=()):
        """Frames in fodder are offered while the reset is pending; the bench abandons them when it strikes."""
        self.words.append(word(OP_CORE_RESET, (hold << 32) | delay))
        for item in fodder:
            item()
        self.act("core_reset")
        self.controller_busy = 0
        self.sd_busy = 0
        self.sd_buffer = []
        self.unsettled = {}
        self.words.append(word(OP_RESUME))
        self.cycle += hold + CLEAR_CYCLES
        self.act("reference")
        self.last_time_change = self.cycle

    def scan_reset(self, hold):
        self.words.append(word(OP_SCAN_RESET, hold))
        self.act("core_reset")
        self.act("tb_reset", True)
        self.act("tb_reset", False)
        self.controller_busy = 0
        self.sd_busy = 0
        self.sd_buffer = []
        self.unsettled = {}
        self.cycle += hold + 32 + CLEAR_CYCLES
        self.act("reference")
        self.last_time_change = self.cycle

    def tb_reset(self, delay, hold, count_after=None):
        value = (hold << 32) | delay
        if count_after is not None:
            value |= (1 << 80) | ((count_after & 0xFFFF) << 64)
        self.words.append(word(OP_TB_RESET, value))

    # COUNTERS
    def read_counter(self, index, sequence=None):
        self.quiet()
        self.config(m.OP_READ_COUNTER, index if sequence is None else sequence, bytes([index]))

    def read_counters(self, names):
        for name in names:
            self.read_counter(m.CNT[name])

    # OUTPUT
    def figures(self):
        self.words.append(word(OP_FIGURES))

    def finish(self):
        self.drain(256)
        self.words.append(word(OP_END))
        watchdog = 2 * self.cycle + 100000
        self.words[0] = word(OP_HEADER, (self.tb_start << 32) | watchdog)

    def write(self, directory):
        path = Path(directory) / f"{self.name}.hex"
        lines = [f"// Generated by {COMMAND} {self.name}; do not edit."]
        lines += [f"{value:044x}" for value in self.words]
        path.write_text("\n".join(lines) + "\n")
        return path


# VARIANT CHECK
def check_variants(builder):
    """Replays the run on models that differ where the specification leaves the controller free (chain bound counted
    one more or one less, stash drained in the other order) and requires the same verdicts and reports from all."""
    reference = builder.model
    depth = reference.stash_depth
    variants = [
        m.Firewall(stash_depth=depth, max_moves=m.MAX_MOVES - 1),
        m.Firewall(stash_depth=depth, max_moves=m.MAX_MOVES + 1),
        m.Firewall(stash_depth=depth, drain_reversed=True),
    ]
    for variant in variants:
        for action in builder.actions:
            apply_action(variant, action)
        for index, (seen, expected) in enumerate(zip(variant.verdicts, reference.verdicts)):
            if seen != expected:
                raise RuntimeError(f"{builder.name}: verdict of frame {index} depends on controller freedom")
        if [r.signature() for r in variant.reports] != [r.signature() for r in reference.reports]:
            raise RuntimeError(f"{builder.name}: reports depend on controller freedom")


# SHARED SET-UP
class Services:
    """Offers on one VLAN, each service with a UDP and a TCP endpoint on a server of its own. Instance IDs are drawn
    until every offer finds a home row that is not live, so that the set-up starts no kick-out chain."""

    def __init__(self, builder, vlan, count, first_service=0x1000, ttl=0xFFFFFF, major=1):
        self.vlan = vlan
        while True:
            instances = [builder.random.randrange(1, 0xFFFF) for _ in range(count)]
            if self.fits(builder, vlan, first_service, instances):
                break
        self.servers = []
        for index in range(count):
            address = SERVER_NET | (vlan & 0xFF) << 8 | (index + 1)
            self.servers.append((first_service + index, address, 30500 + index, 31500 + index, instances[index]))
        for start in range(0, count, 8):
            entries = []
            options = []
            for service, address, udp_port, tcp_port, instance in self.servers[start:start + 8]:
                entries.append(m.sd_entry(0x01, service, instance, major, ttl, len(options), 2))
                options.append(m.endpoint_option(address, False, udp_port))
                options.append(m.endpoint_option(address, True, tcp_port))
            builder.sd(entries, options, vlan=vlan)

    @staticmethod
    def fits(builder, vlan, first_service, instances):
        table = m.OfferTable()
        table.ways = [list(way) for way in builder.model.offers.ways]
        now = builder.model.now
        for index, instance in enumerate(instances):
            for tcp in (False, True):
                okey = m.make_okey(first_service + index, instance, vlan, tcp)
                if table.find_live(okey, now) is not None:
                    continue
                if not any(table.row_free(way, row, now) for way, row in enumerate(m.offer_rows(okey))):
                    return False
                table.add(m.Offer(okey, 0, 0, 1, (now + 100) & 0xFFFF), now)
        return True

    def flow(self, index, tcp, client, client_port):
        service, address, udp_port, tcp_port, instance = self.servers[index]
        return Flow(self.vlan, tcp, client, client_port, address, tcp_port if tcp else udp_port)

    def index_of(self, flow):
        server = flow.a if flow.b == flow.client() else flow.b
        return next(i for i, entry in enumerate(self.servers) if entry[1] == server[0])


def subscribe(builder, services, subscriptions, port=0, tag=None, major=1):
    """subscriptions: (service index, tcp, client address, client port, ttl) for each entry. A message carries at
    most 16 entries, because only the first 16 options can be referenced."""
    for start in range(0, len(subscriptions), 16):
        entries = []
        options = []
        for index, tcp, client, client_port, ttl in subscriptions[start:start + 16]:
            service, _, _, _, instance = services.servers[index]
            entries.append(m.sd_entry(0x06, service, instance, major, ttl, len(options), 1))
            options.append(m.endpoint_option(client, tcp, client_port))
        builder.sd(entries, options, vlan=services.vlan, port=port, tag=tag)


def subscribe_flows(builder, services, flows, ttl, **kind):
    subscriptions = []
    for flow in flows:
        client = flow.client()
        subscriptions.append((services.index_of(flow), flow.tcp, client[0], client[1], ttl))
    return subscribe(builder, services, subscriptions, **kind)


def random_client(rng):
    return CLIENT_NET | rng.randrange(1, 0xFFFF), rng.randrange(1024, 65000)


def miss_flow(rng, vlan=None):
    return Flow(rng.randrange(1, 4095) if vlan is None else vlan, rng.random() < 0.5, OTHER_NET | rng.randrange(1, 0xFFFF),
                rng.randrange(1, 65535), OTHER_NET | rng.randrange(1, 0xFFFF), rng.randrange(1, 30000))


def solved_flow(builder, solver, services, index, tcp, row0, row1):
    """A client flow of one service whose key has the chosen home rows."""
    service = services.servers[index]
    rng = builder.random
    base = m.make_key(services.vlan, tcp, service[1], service[3] if tcp else service[2], CLIENT_NET | 0x8000, 1000)
    while True:
        key = solver.solve(base ^ rng.randrange(1 << 32), row0, row1)
        if key is not None and m.key_is_normal(key):
            return Flow.from_key(key)


def free_rows(builder):
    rng = builder.random
    tables = builder.model.pinholes.ways
    while True:
        row0, row1 = rng.randrange(512), rng.randrange(512)
        if same_parity(row0, row1) and tables[0][row0] is None and tables[1][row1] is None:
            return row0, row1


# RUN: WORKLOAD
def run_workload():
    b = Builder("workload", tb_start=2000, seed=11)
    rng = b.random
    services = Services(b, vlan=0x064, count=16)
    b.settle()

    flows = []
    for _ in range(10):
        batch = []
        for _ in range(20):
            client, client_port = random_client(rng)
            batch.append(services.flow(rng.randrange(16), rng.random() < 0.4, client, client_port))
        subscribe_flows(b, services, batch, rng.choice([1, 2, 3, 4, 60, 600]))
        flows += batch
        if len(flows) % 80 == 0:
            b.quiet()
    b.settle()
    misses = [miss_flow(rng) for _ in range(300)]

    for epoch in range(4):
        for _ in range(2):
            batch = []
            for _ in range(6):
                if rng.random() < 0.5:
                    batch.append(rng.choice(flows))
                else:
                    client, client_port = random_client(rng)
                    batch.append(services.flow(rng.randrange(16), rng.random() < 0.4, client, client_port))
                    flows.append(batch[-1])
            subscribe_flows(b, services, batch, rng.choice([2, 3, 60]))

        for count in range(700):
            if count == 540:
                b.tb_set(b.tb_count + 1, wait_driven=False)
            choice = rng.random()
            if choice < 0.7:
                candidates = [flow for flow in rng.sample(flows, 8) if b.settled(flow.key)]
                if candidates:
                    b.packet(candidates[0], reverse=rng.random() < 0.5, window=True)
                    continue
            if choice < 0.96:
                b.packet(rng.choice(misses), reverse=rng.random() < 0.5, window=True)
            elif choice < 0.98:
                b.frame(m.ethernet(m.ETH_ARP, bytes(50)), port=rng.randrange(10), vlan=0x064, window=True)
            else:
                b.frame(m.ethernet(0x86DD, bytes(50)), port=rng.randrange(10), vlan=0x064, window=True)
    b.settle()
    b.read_counters(["PKT", "PERMIT", "DENY", "HIT", "SD_MSG", "SD_DROP", "PH_INSERT", "PH_REFRESH", "PH_FAIL", "PH_AGED"])
    b.drain()
    b.figures()
    return b


# RUN: SD LEARNING
def run_sd_learning():
    b = Builder("sd_learning", tb_start=500, seed=21)
    vlan = 0x0A5
    server = SERVER_NET | 0x0501
    client = CLIENT_NET | 0x0101

    # READ WINDOW FLUSHED AT A NEW MESSAGE
    # The first message is five rows long and malformed, because its entries length of 48 runs past the frame. The
    # engine reads the options length at byte 114, in rows 7 and 8 of the buffer, which no frame has written yet.
    # The offer behind it starts at row 5, so its message ID lies in those same rows, which must then be read again.
    b.sd([], [], vlan=vlan, entries_length=48)
    b.quiet()

    # DUAL-TRANSPORT OFFER AND TCP SET-UP BEFORE THE SUBSCRIBE
    b.sd([m.sd_entry(0x01, 0x2000, 1, 1, 100, 0, 2)],
         [m.endpoint_option(server, False, 30501), m.endpoint_option(server, True, 30502)], vlan=vlan)
    b.quiet()
    udp_flow = Flow(vlan, False, client, 40000, server, 30501)
    tcp_flow = Flow(vlan, True, client + 1, 40001, server, 30502)
    for flow in (tcp_flow, udp_flow):
        b.packet(flow)
        b.packet(flow, reverse=True)
    b.sd([m.sd_entry(0x06, 0x2000, 1, 1, 10, 0, 1), m.sd_entry(0x06, 0x2000, 1, 1, 10, 1, 1)],
         [m.endpoint_option(client, False, 40000), m.endpoint_option(client + 1, True, 40001)], vlan=vlan)
    b.quiet()
    for flow in (udp_flow, tcp_flow):
        b.packet(flow)
        b.packet(flow, reverse=True)
        b.packet(flow, length=1500)
    b.packet(Flow(vlan, False, client, 40000, server, 30502))
    b.packet(Flow(vlan, True, client, 40000, server, 30501))
    b.packet(Flow(vlan + 1, False, client, 40000, server, 30501))

    # TWO EVENTGROUPS ON ONE ENDPOINT, ONE STOPPED
    shared = Flow(vlan, False, client + 2, 40002, server, 30501)
    option = [m.endpoint_option(client + 2, False, 40002)]
    b.sd([m.sd_entry(0x06, 0x2000, 1, 1, 10, 0, 1, eventgroup=1), m.sd_entry(0x06, 0x2000, 1, 1, 3, 0, 1, eventgroup=2)],
         option, vlan=vlan)
    b.sd([m.sd_entry(0x06, 0x2000, 1, 1, 0, 0, 1, eventgroup=2)], option, vlan=vlan)
    short_first = Flow(vlan, False, client + 3, 40003, server, 30501)
    b.sd([m.sd_entry(0x06, 0x2000, 1, 1, 3, 0, 1, eventgroup=2), m.sd_entry(0x06, 0x2000, 1, 1, 10, 0, 1, eventgroup=1)],
         [m.endpoint_option(client + 3, False, 40003)], vlan=vlan)
    b.quiet()
    for _ in range(12):
        b.packet(shared)
        b.packet(short_first, reverse=True)
        b.packet(udp_flow)
        b.tb_step()
    b.settle()

    # OFFER LIFETIME, MAJOR VERSION AND STOP-OFFER
    servers = [SERVER_NET | 0x0600 | index for index in range(3)]
    b.sd([m.sd_entry(0x01, 0x3000, 1, 2, 5, 0, 1), m.sd_entry(0x01, 0x3001, 1, 3, 100, 1, 1),
          m.sd_entry(0x01, 0x3002, 1, 4, 100, 2, 2)],
         [m.endpoint_option(servers[0], False, 30600), m.endpoint_option(servers[1], True, 30601),
          m.endpoint_option(servers[2], False, 30602), m.endpoint_option(servers[2], True, 30603)], vlan=vlan)
    b.quiet()
    subscribers = [
        (0x3000, 2, False, servers[0], 30600),
        (0x3001, 3, True, servers[1], 30601),
        (0x3001, 7, True, servers[1], 30601),
        (0x3001, 0xFF, True, servers[1], 30601),
        (0x3001, 3, False, servers[1], 30601),
        (0x3002, 4, False, servers[2], 30602),
        (0x3002, 4, True, servers[2], 30603),
    ]
    entries = []
    options = []
    learned = []
    for index, (service, major, tcp, address, port) in enumerate(subscribers):
        entries.append(m.sd_entry(0x06, service, 1, major, 20, len(options), 1))
        options.append(m.endpoint_option(CLIENT_NET | 0x0200 | index, tcp, 41000 + index))
        learned.append(Flow(vlan, tcp, CLIENT_NET | 0x0200 | index, 41000 + index, address, port))
    b.sd(entries, options, vlan=vlan)
    b.quiet()
    for flow in learned:
        b.packet(flow)
    b.tb_step(6)
    late = Flow(vlan, False, CLIENT_NET | 0x0208, 41008, servers[0], 30600)
    b.sd([m.sd_entry(0x06, 0x3000, 1, 2, 20, 0, 1)], [m.endpoint_option(late.a[0], False, late.a[1])], vlan=vlan)
    b.sd([m.sd_entry(0x01, 0x3002, 1, 4, 0)], [], vlan=vlan)
    after_stop = [Flow(vlan, tcp, CLIENT_NET | 0x0209, 41009, servers[2], 30603 if tcp else 30602) for tcp in (False, True)]
    b.sd([m.sd_entry(0x06, 0x3002, 1, 4, 20, 0, 2)], [m.endpoint_option(CLIENT_NET | 0x0209, tcp, 41009) for tcp in (False, True)],
         vlan=vlan)
    b.quiet()
    for flow in learned + [late] + after_stop:
        b.packet(flow)

    # OFFER OVERWRITE, THE LATER WINS
    moved = SERVER_NET | 0x0701
    b.sd([m.sd_entry(0x01, 0x3003, 1, 1, 100, 0, 1)], [m.endpoint_option(SERVER_NET | 0x0700, False, 30610)], vlan=vlan)
    b.sd([m.sd_entry(0x01, 0x3003, 1, 1, 100, 0, 1)], [m.endpoint_option(moved, False, 30611)], vlan=vlan)
    b.sd([m.sd_entry(0x06, 0x3003, 1, 1, 20, 0, 1)], [m.endpoint_option(CLIENT_NET | 0x0210, False, 41010)], vlan=vlan)
    b.quiet()
    b.packet(Flow(vlan, False, CLIENT_NET | 0x0210, 41010, moved, 30611))
    b.packet(Flow(vlan, False, CLIENT_NET | 0x0210, 41010, SERVER_NET | 0x0700, 30610))

    # REFRESH KEEPS THE LATER EXPIRY
    refreshed = Flow(vlan, False, CLIENT_NET | 0x0211, 41011, moved, 30611)
    option = [m.endpoint_option(refreshed.a[0], False, refreshed.a[1])]
    b.sd([m.sd_entry(0x06, 0x3003, 1, 1, 6, 0, 1)], option, vlan=vlan)
    b.sd([m.sd_entry(0x06, 0x3003, 1, 1, 2, 0, 1)], option, vlan=vlan)
    b.quiet()
    for _ in range(8):
        b.packet(refreshed)
        b.tb_step()

    # TAGGED SD FRAMES, OTHER OPTIONS AND TWO RUNS
    tagged_server = SERVER_NET | 0x0710
    b.sd([m.sd_entry(0x01, 0x3004, 1, 1, 100, 0, 1, 2, 1)],
         [m.endpoint_option(tagged_server, False, 30620), m.endpoint_option(0, False, 0, option_type=0x14, length=5),
          m.endpoint_option(tagged_server, True, 30621)], vlan=vlan, tag=0x2FFF)
    b.quiet()
    run_options = [
        m.endpoint_option(CLIENT_NET | 0x0221, True, 41021, length=13),
        m.endpoint_option(CLIENT_NET | 0x0222, False, 41022),
        m.endpoint_option(CLIENT_NET | 0x0223, False, 41023, protocol=0x01),
        m.endpoint_option(CLIENT_NET | 0x0224, True, 41024),
        m.endpoint_option(CLIENT_NET | 0x0225, False, 41025, option_type=0x06),
    ]
    b.sd([m.sd_entry(0x06, 0x3004, 1, 1, 30, 0, 3, 3, 2)], run_options, vlan=vlan, tag=0x0123)
    b.quiet()
    for index, tcp in ((1, True), (2, False), (3, False), (4, True), (5, False)):
        b.packet(Flow(vlan, tcp, CLIENT_NET | 0x0220 | index, 41020 + index, tagged_server, 30621 if tcp else 30620))

    # MALFORMED MESSAGES
    bad_client = Flow(vlan, False, CLIENT_NET | 0x0230, 41030, tagged_server, 30620)
    good_entry = [m.sd_entry(0x06, 0x3004, 1, 1, 30, 0, 1)]
    good_option = [m.endpoint_option(bad_client.a[0], False, bad_client.a[1])]
    overrun = bytearray(good_option[0])
    overrun[1] = 10
    for header in ({"message_id": 0xFFFF8101}, {"versions": (2, 1)}, {"versions": (1, 0)}, {"message_type": 0x00},
                   {"entries_length": 12}, {"entries_length": 64}, {"options_length": 13}):
        b.sd(good_entry, good_option, vlan=vlan, **header)
    b.sd(good_entry, [overrun], vlan=vlan)
    b.frame(m.sd_frame(SERVER_NET | 0xFE, 0xEFFFFFFA, m.sd_payload(good_entry, good_option)[:30]), vlan=vlan)
    b.quiet()
    b.packet(bad_client)

    # ENTRIES WITH BAD OPTION REFERENCES
    mixed = [Flow(vlan, False, CLIENT_NET | 0x0240 | i, 41040 + i, tagged_server, 30620) for i in range(3)]
    b.sd([m.sd_entry(0x06, 0x3004, 1, 1, 30, 0, 1), m.sd_entry(0x06, 0x3004, 1, 1, 30, 3, 1),
          m.sd_entry(0x06, 0x3004, 1, 1, 30, 1, 2), m.sd_entry(0x06, 0x3004, 1, 1, 30, 0, 1, 2, 2)],
         [m.endpoint_option(f.a[0], False, f.a[1]) for f in mixed], vlan=vlan)
    many = [Flow(vlan, False, CLIENT_NET | 0x0300 | i, 42000 + i, tagged_server, 30620) for i in range(18)]
    b.sd([m.sd_entry(0x06, 0x3004, 1, 1, 30, 15, 1), m.sd_entry(0x06, 0x3004, 1, 1, 30, 16, 1),
          m.sd_entry(0x06, 0x3004, 1, 1, 30, 12, 2, 14, 1)],
         [m.endpoint_option(f.a[0], False, f.a[1]) for f in many], vlan=vlan)
    b.quiet()
    for flow in mixed + many[11:]:
        b.packet(flow)

    # THREE OFFERS ON ONE PAIR OF ROWS
    # The third offer's chain runs round the two rows until the bound, and the offer in hand after the eighth move is
    # dropped. Which of the three that is depends on the exact count.
    colliding = colliding_okeys(b, vlan, 3)
    for okey in colliding:
        offer_service(b, okey, SERVER_NET | 0x0800, 30700)
    b.quiet()
    subscribe_okeys(b, colliding, vlan, CLIENT_NET | 0x0290, 41100)
    for index in range(3):
        b.packet(Flow(vlan, False, CLIENT_NET | 0x0290 | index, 41100 + index, SERVER_NET | 0x0800, 30700))

    # KICK-OUT PLACES AN OFFER
    # The new offer's way 0 home holds one offer and its way 1 home another. The offer that it displaces moves to its
    # own way 1 home, which is free.
    blocker, first, second, third = crossing_okeys(b, vlan)
    for index, okey in enumerate((blocker, first, second, third)):
        offer_service(b, okey, SERVER_NET | 0x0810 | index, 30710 + index)
    b.quiet()
    crossing = []
    for index, okey in enumerate((first, second, third)):
        flow = Flow(vlan, False, CLIENT_NET | 0x0260 | index, 41060 + index, SERVER_NET | (0x0811 + index), 30711 + index)
        b.sd([m.sd_entry(0x06, okey >> 29, (okey >> 13) & 0xFFFF, 1, 30, 0, 1)], [m.endpoint_option(flow.a[0], False, flow.a[1])],
             vlan=vlan)
        crossing.append(flow)
    b.quiet()
    for flow in crossing:
        b.packet(flow)

    # CHAINS OF EIGHT AND NINE MOVES
    # Nine offers lie on one chain, the way 1 residents placed last so that their way 0 homes are taken. In the first
    # chain the last offer is stopped before the new offer arrives, so the eighth move ends in a free row. In the
    # second the eighth move displaces the ninth offer, which is dropped although its other home is free.
    solver = RowSolver(range(13, 45), m.offer_rows, 8)
    for number, stop_last in enumerate((True, False)):
        new, blocker, chain = offer_chain(b, solver, vlan)
        servers = [(SERVER_NET | 0x0900 | number << 5 | index, 30800 + index) for index in range(len(chain) + 2)]
        placed = chain[0::2] + chain[1::2] + [blocker]
        offered = dict(zip(chain + [blocker, new], servers))
        offer_okeys(b, placed, offered, vlan)
        if stop_last:
            b.sd([m.sd_entry(0x01, chain[-1] >> 29, (chain[-1] >> 13) & 0xFFFF, 1, 0)], [], vlan=vlan)
        b.quiet()
        offer_okeys(b, [new], offered, vlan)
        b.quiet()
        client = CLIENT_NET | 0x02A0 | number << 4
        subscribe_okeys(b, chain + [blocker, new], vlan, client, 41200)
        for index, okey in enumerate(chain + [blocker, new]):
            b.packet(Flow(vlan, False, client | index, 41200 + index, *offered[okey]))

    # CLIENT BELOW THE SERVER, OPTIONS AT ODD OFFSETS, TRUNCATED OPTION HEADER
    low_client = Flow(vlan, False, 0x09000001, 41070, tagged_server, 30620)
    b.sd(good_entry, [m.endpoint_option(low_client.a[0], False, low_client.a[1])], vlan=vlan)
    shifted = []
    for index, filler in enumerate((2, 4, 3)):
        flow = Flow(vlan, False, CLIENT_NET | 0x0270 | index, 41080 + index, tagged_server, 30620)
        b.sd([m.sd_entry(0x06, 0x3004, 1, 1, 30, 1, 1)],
             [m.endpoint_option(0, False, 0, option_type=0x20, length=filler), m.endpoint_option(flow.a[0], False, flow.a[1])],
             vlan=vlan)
        shifted.append(flow)
    cut = Flow(vlan, False, CLIENT_NET | 0x0280, 41090, tagged_server, 30620)
    b.sd(good_entry, [m.endpoint_option(cut.a[0], False, cut.a[1]), b"\x00\x01"], vlan=vlan)
    b.quiet()
    for flow in [low_client] + shifted + [cut]:
        b.packet(flow)
        b.packet(flow, reverse=True)

    # SD FROM THE CPU PORT, AND A SOURCE PORT OF 30490
    b.sd(good_entry, [m.endpoint_option(CLIENT_NET | 0x0250, False, 41050)], vlan=vlan, port=m.CPU_PORT)
    b.quiet()
    b.packet(Flow(vlan, False, CLIENT_NET | 0x0250, 41050, tagged_server, 30620))
    b.packet(Flow(vlan, False, CLIENT_NET | 0x0251, m.SD_PORT, tagged_server, 30620))

    b.settle()
    b.read_counters(["SD_MSG", "SD_DROP", "SD_MALFORMED", "PH_INSERT", "PH_REFRESH", "OFFER_FAIL", "PH_AGED", "HIT"])
    return b


def offer_service(builder, okey, address, port):
    builder.sd([m.sd_entry(0x01, okey >> 29, (okey >> 13) & 0xFFFF, 1, 100, 0, 1)], [m.endpoint_option(address, False, port)],
               vlan=(okey >> 1) & 0xFFF)


def offer_okeys(builder, okeys, servers, vlan):
    entries = [m.sd_entry(0x01, okey >> 29, (okey >> 13) & 0xFFFF, 1, 100, index, 1) for index, okey in enumerate(okeys)]
    builder.sd(entries, [m.endpoint_option(servers[okey][0], False, servers[okey][1]) for okey in okeys], vlan=vlan)


def subscribe_okeys(builder, okeys, vlan, client, client_port):
    """One client endpoint for each offer key, client + index and client_port + index."""
    entries = [m.sd_entry(0x06, okey >> 29, (okey >> 13) & 0xFFFF, 1, 30, index, 1) for index, okey in enumerate(okeys)]
    options = [m.endpoint_option(client | index, False, client_port + index) for index in range(len(okeys))]
    builder.sd(entries, options, vlan=vlan)
    builder.quiet()


def offer_chain(builder, solver, vlan, length=9):
    """Offer keys N, W and a chain A0 to A8 on rows that are free in both ways. N and W have the way 0 home of A0 and
    a way 1 home of their own. A(2i) has the way 0 home of A(2i-1) and the way 1 home of A(2i+1)."""
    rng = builder.random
    tables = builder.model.offers.ways
    while True:
        parity = rng.randrange(2)
        pool = [row for row in range(256) if bin(row).count("1") % 2 == parity]
        way0 = [row for row in rng.sample(pool, 6) if tables[0][row] is None]
        way1 = [row for row in rng.sample(pool, 6) if tables[1][row] is None]
        if len(set(way0)) == 6 and len(set(way1)) == 6:
            break

    def solved(row0, row1):
        while True:
            base = m.make_okey(rng.randrange(0x8000, 0xFFFF), rng.randrange(1, 0xFFFF), vlan, False)
            okey = solver.solve(base, row0, row1)
            if okey is not None:
                return okey

    chain = [solved(way0[(index + 1) // 2], way1[index // 2]) for index in range(length)]
    return solved(way0[0], way1[5]), solved(way0[0], way1[5]), chain


def crossing_okeys(builder, vlan):
    """Offer keys D, A, B, C: D takes B's way 0 home, A takes C's way 0 home, B goes to C's way 1 home, and the other
    homes of A and B are free."""
    rng = builder.random
    tables = builder.model.offers.ways
    by_row0 = {}
    by_row1 = {}
    while True:
        okey = m.make_okey(rng.randrange(0x4000, 0x8000), rng.randrange(1, 0xFFFF), vlan, False)
        row0, row1 = m.offer_rows(okey)
        if tables[0][row0] is not None or tables[1][row1] is not None:
            continue
        by_row0.setdefault(row0, []).append(okey)
        by_row1.setdefault(row1, []).append(okey)
        third = okey
        for first in by_row0[row0][:-1]:
            for second in by_row1[row1][:-1]:
                rows_first = m.offer_rows(first)
                rows_second = m.offer_rows(second)
                if len({first, second}) < 2 or rows_first[1] == row1 or rows_second[0] == row0:
                    continue
                blockers = [key for key in by_row0.get(rows_second[0], []) if key not in (first, second, third)
                            and m.offer_rows(key)[1] not in (row1, rows_first[1], rows_second[1])]
                if blockers and tables[1][rows_first[1]] is None and tables[0][rows_second[0]] is None:
                    return blockers[0], first, second, third


def colliding_okeys(builder, vlan, count):
    found = {}
    rng = builder.random
    while True:
        okey = m.make_okey(rng.randrange(0x4000, 0x8000), rng.randrange(1, 0xFFFF), vlan, False)
        rows = m.offer_rows(okey)
        if any(builder.model.offers.ways[way][rows[way]] is not None for way in (0, 1)):
            continue
        found.setdefault(rows, []).append(okey)
        if len(found[rows]) >= count:
            return found[rows]


# RUN: SD BURST
def run_sd_burst():
    b = Builder("sd_burst", tb_start=3000, seed=31)
    vlan = 0x033
    services = Services(b, vlan=vlan, count=4)
    b.quiet()

    # TEN ZONE PORTS BACK TO BACK
    burst = []
    for port in range(10):
        flow = services.flow(port % 4, port % 3 == 0, CLIENT_NET | (port + 1) << 8 | 1, 43000 + port)
        subscribe_flows(b, services, [flow], 40, port=port, tag=0x0033 if port % 2 else None)
        burst.append(flow)
    b.quiet()
    for flow in burst:
        b.packet(flow, reverse=True)
        b.packet(flow)

    # OVERSIZE MESSAGE
    oversize = services.flow(0, False, CLIENT_NET | 0x0F01, 44000)
    exact = services.flow(0, False, CLIENT_NET | 0x0F02, 44001)
    for flow, size in ((oversize, 2100), (exact, 2048)):
        entries = [m.sd_entry(0x06, services.servers[0][0], services.servers[0][4], 1, 40, 0, 1)]
        b.sd(entries, [m.endpoint_option(flow.a[0], False, flow.a[1])], vlan=vlan, pad_to=size)
    b.quiet()
    b.packet(oversize)
    b.packet(exact)

    # BUFFER FULL
    # Three messages of 120 rows arrive back to back. Every entry references four options, so the engine is far
    # slower than one row a cycle and the third message finds the buffer full. The builder's own buffer check is
    # cleared here, because that overflow is the case.
    big = []
    for message in range(3):
        entries = [m.sd_entry(0x06, 0x7700 + index, 1, 1, 40, 0, 2, 0, 2) for index in range(110)]
        options = [m.endpoint_option(CLIENT_NET | 0x1000 | message << 4 | index, index == 1, 45000 + index) for index in range(2)]
        real = services.flow(1, False, CLIENT_NET | 0x1100 | message, 46000 + message)
        entries.append(m.sd_entry(0x06, services.servers[1][0], services.servers[1][4], 1, 40, 2, 1))
        options.append(m.endpoint_option(real.a[0], False, real.a[1]))
        big.append(real)
        data = m.sd_frame(SERVER_NET | 0xFE, 0xEFFFFFFA, m.sd_payload(entries, options), pad_to=1920)
        b.sd_buffer = []
        b.frame(data, 0, vlan, sd_dropped=message == 2)
    b.quiet()
    for flow in big:
        b.packet(flow)

    # MESSAGE QUEUE FULL
    # A message of 40 entries, each referencing four options, holds the engine for well over a thousand cycles.
    # Twenty-four short subscribes follow it back to back from all ten ports, so the first fifteen fill the queue of
    # sixteen and the other nine find it full at their first beat. The buffer holds about 150 of these rows, and the
    # builder's own queue check is cleared before each frame, because the full queue is the case.
    entries = [m.sd_entry(0x06, 0x7900 + index, 1, 1, 40, 0, 2, 0, 2) for index in range(40)]
    options = [m.endpoint_option(CLIENT_NET | 0x2000 | index, index == 1, 47000 + index) for index in range(2)]
    b.sd_buffer = []
    b.sd(entries, options, vlan=vlan)
    queued = []
    for index in range(24):
        flow = services.flow(index % 4, index % 2 == 1, CLIENT_NET | 0x2100 | index, 48000 + index)
        client = flow.client()
        service, _, _, _, instance = services.servers[index % 4]
        b.sd_buffer = []
        b.sd([m.sd_entry(0x06, service, instance, 1, 40, 0, 1)], [m.endpoint_option(client[0], flow.tcp, client[1])],
             vlan=vlan, port=index % 10, sd_dropped=index >= 15)
        queued.append(flow)
    b.quiet()
    for flow in queued:
        b.packet(flow)
    b.settle()
    b.read_counters(["SD_MSG", "SD_DROP", "PH_INSERT", "SD_MALFORMED"])
    return b


def chain_meets_static(builder, flows):
    """Tries the inserts on a copy of the table. The fill phase keeps its chains away from static entries and well
    short of the bound, so that nothing reaches the stash before the stash tests."""
    table = m.PinholeTable()
    table.ways = [list(way) for way in builder.model.pinholes.ways]
    table.stash = list(builder.model.pinholes.stash)
    now = builder.model.now
    for flow in flows:
        if table.meets_static_in_chain(flow.key, now):
            return True
        result = table.insert(flow.key, False, (now + 601) & 0xFFFF, now)
        if result.stashed or result.moves > 12:
            return True
    return False


# RUN: KICKOUT
def run_kickout():
    b = Builder("kickout", tb_start=4000, seed=41)
    rng = b.random
    vlan = 0x0C3
    services = Services(b, vlan=vlan, count=8)
    b.quiet()

    # STATIC ENTRIES
    statics = []
    for index in range(64):
        flow = Flow(vlan, index % 2 == 0, OTHER_NET | rng.randrange(1, 0xFFFF), rng.randrange(1024, 65000),
                    SERVER_NET | 0x0900 | index, rng.choice([80, 443, 8080]))
        statics.append(flow)
        b.static(flow, sequence=index)
    b.quiet()

    # HIGH FILL WITH LOOKUPS DURING MOVES
    learned = []
    for batch in range(18):
        flows = []
        while len(flows) < 20:
            client, client_port = random_client(rng)
            flow = services.flow(rng.randrange(8), rng.random() < 0.5, client, client_port)
            if not chain_meets_static(b, flows + [flow]):
                flows.append(flow)
        subscribe_flows(b, services, flows, 600)
        learned += flows
        if batch % 3 == 2:
            b.quiet()
        live = b.live_keys()
        for _ in range(60):
            stable = [flow for flow in rng.sample(learned + statics, 8) if flow.key in live and b.settled(flow.key)]
            flow = stable[0] if stable and rng.random() < 0.85 else miss_flow(rng, vlan)
            b.packet(flow, reverse=rng.random() < 0.5)
    b.quiet()
    if b.model.pinholes.stash:
        raise RuntimeError("kickout: the fill phase left entries in the stash")
    for flow in learned + statics:
        b.packet(flow, reverse=rng.random() < 0.5)

    # CHAIN AT ITS BOUND
    # Three keys share both home rows, so the third insert moves entries round the two rows until the chain bound
    # sends the entry in hand to the stash.
    solver = RowSolver(range(0, 32))
    row0, row1 = free_rows(b)
    circle = [solved_flow(b, solver, services, 2, index == 1, row0, row1) for index in range(3)]
    subscribe_flows(b, services, circle, 600)
    b.quiet()
    if len(b.model.pinholes.stash) != 1:
        raise RuntimeError("kickout: the bound test did not reach the stash")
    for flow in circle + learned[:40]:
        b.packet(flow, reverse=rng.random() < 0.5)

    # BOTH HOMES STATIC, STASH AND FAILURE
    # The stash depth is a parameter of the block (4 to 12), so the run fills the stash through keys whose homes are
    # both static, probes them, and goes on with the section for the depth that the probe shows.
    row0, row1 = free_rows(b)
    walls = [solved_flow(b, solver, services, 1, False, row0, row1) for _ in range(2)]
    for flow in walls:
        b.static(flow, sequence=0x80)
        b.quiet()
    stashed = [solved_flow(b, solver, services, 1, index % 2 == 1, row0, row1) for index in range(13)]
    static_hand = solved_flow(b, solver, services, 1, False, row0, row1)
    probe_rows = free_rows(b)
    neighbours = Services(b, vlan=0x0C1, count=1)
    b.quiet()
    queued = [[solved_flow(b, solver, services, 1, index % 2 == 1, row0, row1) for index in range(3)] +
              [solved_flow(b, solver, neighbours, 0, False, row0, row1)] for _ in range(3)]

    def fill(path):
        for flow in stashed:
            subscribe_flows(path, services, [flow], 600)
            path.quiet()
        path.probe(stashed, 1)

    def section(path):
        path.static(static_hand, sequence=0x81)
        path.quiet()

        # FAILURES QUEUED BEHIND A HELD REPORT STREAM
        # Four failures wait in each round, the first in the output stage, the second in the head register and
        # two in queue places. Key bit 98 (VLAN bit 1) is set in the third failure and clear in the fourth, and the
        # places move on by two in each round, so one round pops the fourth from a place while another place still
        # holds the third.
        for flows in queued:
            path.ready(100, 0)
            subscribe_flows(path, services, flows[:3], 600)
            subscribe_flows(path, neighbours, flows[3:], 600)
            path.quiet()
            path.ready(100, 100)
            path.drain(32)
        for flow in rng.sample(statics, 16) + walls + stashed + [static_hand]:
            path.packet(flow, reverse=rng.random() < 0.5)

        # DELETE FROM THE STASH FREES A PLACE
        path.static(stashed[0], add=False, sequence=0x82)
        path.quiet()
        path.static(static_hand, sequence=0x83)
        path.quiet()
        for flow in walls + stashed + [static_hand]:
            path.packet(flow)

        # REFRESH IN THE STASH
        subscribe_flows(path, services, [stashed[1]], 900)
        subscribe_flows(path, services, [stashed[2]], 5)
        path.quiet()
        path.static(stashed[3], sequence=0x87)
        path.quiet()
        path.read_counters(["PH_INSERT", "PH_REFRESH", "PH_FAIL", "HIT"])

        # STASH REFRESH BY ONE OR TWO SECONDS
        # The candidate expiry lies next to the stored one, and now is then run on to one second before the later of
        # the two, where only the later expiry keeps the entry live.
        held = next(entry for entry in path.model.pinholes.stash if entry.key == stashed[2].key)
        stored = (held.expiry - path.model.now) & 0xFFFF
        candidate = stored - 1 if stored & 2 else stored + 2
        subscribe_flows(path, services, [stashed[2]], candidate - 1)
        path.quiet()
        path.tb_run(max(stored, candidate) - 1)
        path.packet(stashed[2])
        path.read_counters(["PH_REFRESH", "HIT"])

        # STASH DRAINS INTO FREED ROWS
        path.static(walls[1], add=False, sequence=0x84)
        path.settle()
        for flow in circle + walls + stashed + [static_hand]:
            path.packet(flow)
        new_walls = [solved_flow(path, solver, services, 3, False, *probe_rows) for _ in range(2)]
        for flow in new_walls:
            path.static(flow, sequence=0x85)
            path.quiet()
        extra = solved_flow(path, solver, services, 3, True, *probe_rows)
        subscribe_flows(path, services, [extra], 600)
        path.quiet()
        path.static(walls[0], add=False, sequence=0x86)
        path.settle()
        for flow in circle + walls + stashed + new_walls + [static_hand, extra]:
            path.packet(flow)
        path.read_counters(["PH_INSERT", "PH_FAIL", "HIT"])

        # BACK TO A STATE THAT DOES NOT DEPEND ON THE DEPTH
        # Every delete is followed by lookups of all the others, so that a delete that also clears another stash
        # place, whichever place that is, shows as a MISS.
        remaining = stashed + new_walls + [static_hand, extra]
        for flow in list(remaining):
            path.static(flow, add=False, sequence=0x88)
            path.quiet()
            remaining.remove(flow)
            for other in remaining:
                path.packet(other)
        path.settle()
        path.config(m.OP_CLEAR_COUNTERS, 0x89)
        path.quiet()

    b.depth_sections(fill, section)
    for flow in circle + walls + stashed + [static_hand] + rng.sample(learned, 40):
        b.packet(flow)
    b.read_counters(["PH_INSERT", "PH_FAIL", "HIT"])

    # BACK OVER AT THE SECOND MOVE
    # The request displaces a learned entry from its way 0 home, and that entry's way 1 home is static, so the
    # second move puts it straight back into the row it came from. The request then takes its way 1 home, and the
    # entry found there moves into a way 0 row that a static placeholder kept busy until just before the request.
    request_0, request_1, blocked, freed, wall_row, spare_0, spare_1 = parity_rows(b, 7)
    wall = solved_flow(b, solver, services, 4, False, wall_row, spare_0)
    blocker = solved_flow(b, solver, services, 4, True, wall_row, blocked)
    placeholder = solved_flow(b, solver, services, 5, False, freed, spare_1)
    displaced = solved_flow(b, solver, services, 6, False, request_0, blocked)
    neighbour = solved_flow(b, solver, services, 6, True, freed, request_1)
    request = solved_flow(b, solver, services, 7, False, request_0, request_1)
    for flow in (wall, blocker, placeholder):
        b.static(flow, sequence=0x8A)
        b.quiet()
    subscribe_flows(b, services, [displaced, neighbour], 600)
    b.quiet()
    b.static(placeholder, add=False, sequence=0x8B)
    b.quiet()
    subscribe_flows(b, services, [request], 600)
    b.quiet()
    placed = [b.model.pinholes.ways[way][row] for way, row in ((0, request_0), (1, request_1), (0, freed))]
    if b.model.pinholes.stash or [entry and entry.key for entry in placed] != [displaced.key, request.key, neighbour.key]:
        raise RuntimeError("kickout: the back-over test did not place its entries as planned")
    for flow in (displaced, request, neighbour, blocker, wall, placeholder):
        b.packet(flow)
        b.packet(flow, reverse=True)
    b.read_counters(["PH_INSERT", "HIT"])
    return b


# RUN: STASH EXPIRY
def parity_rows(builder, count):
    """Rows of one parity that are free in both ways, so that keys can pair any two of them."""
    rng = builder.random
    tables = builder.model.pinholes.ways
    parity = rng.randrange(2)
    rows = []
    while len(rows) < count:
        row = rng.randrange(512)
        if bin(row).count("1") % 2 == parity and row not in rows and tables[0][row] is None and tables[1][row] is None:
            rows.append(row)
    return rows


def static_request(builder, flow, sequence, residue=None, delay=None):
    """A static add with the seconds count advanced while the controller executes it. With residue, the change is
    issued just before the frame, which is sent at a bench cycle of that residue, and the whole request sees it. With
    delay, the change is issued delay cycles after the frame, and only the stash step sees it."""
    if residue is not None:
        builder.align(ALIGN_PERIOD, residue)
        builder.tb_set(builder.tb_count + 1, wait_driven=False, during_request=True)
        builder.static(flow, sequence=sequence)
    else:
        builder.tb_set(builder.tb_count, changes=False)
        builder.act("stash_delay", 1)
        builder.static(flow, sequence=sequence)
        builder.act("stash_delay", 0)
        builder.wait(delay)
        builder.tb_set(builder.tb_count + 1, during_request=True)
    builder.quiet()
    builder.wait(TIME_SETTLE)


def run_stash_expiry():
    b = Builder("stash_expiry", tb_start=5000, seed=61)
    rng = b.random
    vlan = 0x0E5
    services = Services(b, vlan=vlan, count=2)
    b.quiet()
    solver = RowSolver(range(0, 32))

    # WALLS
    # Two static entries fill both homes of every stash key. For the chain, static entries sit in the way 1 home
    # of the request and in the way 0 home of the second learned entry.
    row0, row1 = free_rows(b)
    walls = [solved_flow(b, solver, services, 1, False, row0, row1) for _ in range(2)]
    chain_a, chain_b, chain_c, chain_d, spare_0, spare_1 = parity_rows(b, 6)
    chain_walls = [solved_flow(b, solver, services, 1, False, spare_0, chain_c) for _ in range(2)]
    chain_walls.append(solved_flow(b, solver, services, 1, True, chain_d, spare_1))
    for flow in walls + chain_walls:
        b.static(flow, sequence=0x90)
        b.quiet()
    fillers = [solved_flow(b, solver, services, 1, index % 2 == 1, row0, row1) for index in range(13)]
    expiring = [solved_flow(b, solver, services, 0, index % 2 == 0, row0, row1) for index in range(len(STASH_RESIDUES))]
    requests = [solved_flow(b, solver, services, 1, index % 2 == 0, row0, row1) for index in range(len(STASH_RESIDUES))]
    first_learned = solved_flow(b, solver, services, 0, False, chain_a, chain_b)
    second_learned = solved_flow(b, solver, services, 0, True, chain_d, chain_b)
    chain_request = solved_flow(b, solver, services, 1, True, chain_a, chain_c)

    def fill(path):
        for index, flow in enumerate(fillers):
            path.static(flow, sequence=0xA0 + index)
            path.quiet()
        path.probe(fillers, 0)

    def section(path):
        # EXPIRED STASH PLACE TAKEN
        # The stash holds static entries and one learned entry with one second left. The count advances while a
        # static add whose homes are both static is on its way to the stash. The rounds alternate between two
        # phases, so that some of them reach the stash before the controller has dropped the expired entry.
        depth = path.model.stash_depth
        held = fillers[depth - 1]
        for index, residue in enumerate(STASH_RESIDUES):
            path.static(held, add=False, sequence=0xB0)
            path.quiet()
            subscribe_flows(path, services, [expiring[index]], 1)
            path.quiet()
            path.tb_step()
            path.packet(expiring[index])
            static_request(path, requests[index], 0xC0 + index, residue=residue)
            path.packet(requests[index])
            path.packet(expiring[index])
            held = requests[index]
        path.read_counters(["PH_INSERT", "PH_FAIL", "PH_AGED"])

        # EXPIRED ENTRY IN HAND AT A FULL STASH
        # Both learned entries have one second left. The static add displaces the first from its way 0 home, the
        # first displaces the second, and the second, whose way 0 home is static, goes back and takes the first into
        # hand again. The two swap in one row until the chain bound sends one of them to the full stash, and the
        # count advances while they swap.
        subscribe_flows(path, services, [first_learned, second_learned], 1)
        path.quiet()
        path.tb_step()
        path.packet(first_learned)
        path.packet(second_learned)
        static_request(path, chain_request, 0xD0, delay=CHAIN_DELAY)
        for flow in (chain_request, first_learned, second_learned, held):
            path.packet(flow)
        path.read_counters(["PH_INSERT", "PH_FAIL", "PH_AGED"])
        path.settle()
        path.read_counters(["PH_AGED"])

        # EVERY STASH PLACE DELETED IN TURN
        # The stash is full of static entries, so each delete clears one place, and the lookups that follow show
        # that it cleared no other.
        remaining = fillers[:depth - 1] + [held]
        for flow in list(remaining):
            path.static(flow, add=False, sequence=0xE0)
            path.quiet()
            remaining.remove(flow)
            for other in remaining + [flow]:
                path.packet(other)

        # BACK TO A STATE THAT DOES NOT DEPEND ON THE DEPTH
        for flow in requests + [chain_request]:
            path.static(flow, add=False, sequence=0xE0)
            path.quiet()
        path.settle()
        path.config(m.OP_CLEAR_COUNTERS, 0xE1)
        path.quiet()

    b.depth_sections(fill, section)
    for flow in walls + chain_walls + fillers + requests + [chain_request, first_learned, second_learned]:
        b.packet(flow)
    b.read_counters(["PH_INSERT", "PH_FAIL", "PH_AGED", "HIT"])
    return b


def matching_wall(rng, walls, row):
    return rng.choice([wall for wall in walls if same_parity(wall, row)])


# RUN: AGING
def run_aging():
    b = Builder("aging", tb_start=7000, seed=51)
    rng = b.random
    vlan = 0x0E0
    services = Services(b, vlan=vlan, count=8)
    b.quiet()

    # EXPIRY AT TTL 1 AND AT THE CLAMP
    one = services.flow(0, False, CLIENT_NET | 0x0001, 47000)
    two = services.flow(1, True, CLIENT_NET | 0x0002, 47001)
    subscribe_flows(b, services, [one], 1)
    subscribe_flows(b, services, [two], 2)
    b.config(m.OP_SET_CLAMP, 1, (3).to_bytes(2, "big"))
    clamped = services.flow(2, False, CLIENT_NET | 0x0003, 47002)
    subscribe_flows(b, services, [clamped], 100)
    b.quiet()
    for _ in range(6):
        for flow in (one, two, clamped):
            b.packet(flow)
        b.tb_step()
    b.config(m.OP_SET_CLAMP, 2, (40000).to_bytes(2, "big"))
    longest = services.flow(3, False, CLIENT_NET | 0x0004, 47003)
    exact_clamp = services.flow(3, True, CLIENT_NET | 0x0005, 47004)
    subscribe_flows(b, services, [longest], 0xFFFFFF)
    subscribe_flows(b, services, [exact_clamp], 32767)
    b.config(m.OP_SET_CLAMP, 3, (32766).to_bytes(2, "big"))
    b.quiet()
    b.packet(longest)
    b.packet(exact_clamp)
    b.settle()

    # INSERTS INTO ROWS WHILE THEIR EXPIRED ENTRIES ARE SCANNED
    # Every free row of way 0 gets a learned entry that expires. Static adds then refill the rows in descending order,
    # one every four cycles, against the ascending scan, so the two meet and a static entry is written into a row
    # between the scan's read and its clear. The pause halfway changes the parity of the second meeting, so that one
    # of the two meets on the same row.
    solver = RowSolver(range(0, 32))
    refills = []
    walls = []
    for way in (0,):
        rows = [row for row in range(512) if b.model.pinholes.ways[way][row] is None]
        doomed = []
        for row in rows:
            if way == 0:
                doomed.append(solved_flow(b, solver, services, row % 8, False, row, None))
            else:
                doomed.append(solved_flow(b, solver, services, row % 8, False, matching_wall(rng, walls, row), row))
        for start in range(0, len(doomed), 32):
            subscribe_flows(b, services, doomed[start:start + 32], 1)
            if start % 96 == 64:
                b.quiet()
        b.quiet()
        for row, flow in zip(rows, doomed):
            entry = b.model.pinholes.ways[way][row]
            if entry is None or entry.key != flow.key:
                raise RuntimeError("aging: a row of the refill test holds another entry")
        b.tb_step(2, settle_after=False)
        refill = []
        for row in reversed(rows):
            if way == 0:
                refill.append(solved_flow(b, solver, services, row % 8, True, row, None))
            else:
                refill.append(solved_flow(b, solver, services, row % 8, True, matching_wall(rng, walls, row), row))
        for count, flow in enumerate(refill):
            b.static(flow, sequence=count & 0xFF, length=64)
            if count == len(refill) // 2:
                b.wait(4)
        walls = [row for row in rows if b.model.pinholes.ways[0][row] is not None and b.model.pinholes.ways[0][row].static]
        b.settle()
        for flow in rng.sample(doomed, 16) + refill:
            b.packet(flow)
        refills += refill
    for flow in refills:
        b.static(flow, add=False, length=64)
    b.settle()
    b.read_counters(["PH_AGED", "PH_INSERT"])

    # OFFER ROWS REFILLED WHILE SCANNED
    # The same meeting for the offer table. Offers with a TTL of 1 fill the free way 0 rows, expire, and new offers
    # are written into those rows in descending order. One client then subscribes to every new offer.
    offer_solver = RowSolver(range(13, 45), m.offer_rows, 8)
    rows = [row for row in range(256) if b.model.offers.ways[0][row] is None]
    def offer_key(row):
        while True:
            okey = offer_solver.solve(m.make_okey(rng.randrange(0x8000, 0xFFFF), rng.randrange(1, 0xFFFF), vlan, False), row, None)
            if okey is not None and (okey >> 1) & 0xFFF == vlan and not okey & 1:
                return okey
    doomed = [offer_key(row) for row in rows]
    for start in range(0, len(doomed), 100):
        b.sd([m.sd_entry(0x01, okey >> 29, (okey >> 13) & 0xFFFF, 1, 1, 0, 1) for okey in doomed[start:start + 100]],
             [m.endpoint_option(SERVER_NET | 0x0B00, False, 30800)], vlan=vlan)
        b.quiet()
    for row, okey in zip(rows, doomed):
        if b.model.offers.ways[0][row] is None or b.model.offers.ways[0][row].okey != okey:
            raise RuntimeError("aging: an offer row of the refill test holds another offer")
    b.tb_step(2, settle_after=False)
    refill = [offer_key(row) for row in reversed(rows)]
    for start in range(0, len(refill), 16):
        part = refill[start:start + 16]
        b.sd([m.sd_entry(0x01, okey >> 29, (okey >> 13) & 0xFFFF, 1, 600, index, 1) for index, okey in enumerate(part)],
             [m.endpoint_option(SERVER_NET | 0x0C00 | start + index, False, 30900) for index in range(len(part))], vlan=vlan)
        if start % 96 == 80:
            b.quiet()
    b.settle()
    client = (CLIENT_NET | 0x0E00, 47100)
    for start in range(0, len(refill), 100):
        b.sd([m.sd_entry(0x06, okey >> 29, (okey >> 13) & 0xFFFF, 1, 600, 0, 1) for okey in refill[start:start + 100]],
             [m.endpoint_option(client[0], False, client[1])], vlan=vlan)
        b.quiet()
    for index in range(len(refill)):
        b.packet(Flow(vlan, False, client[0], client[1], SERVER_NET | 0x0C00 | index, 30900))
    b.settle()

    # STASHED PINHOLE EXPIRES
    row0, row1 = free_rows(b)
    walls = [solved_flow(b, solver, services, 4, False, row0, row1) for _ in range(2)]
    for flow in walls:
        b.static(flow)
        b.quiet()
    stashed = solved_flow(b, solver, services, 4, False, row0, row1)
    subscribe_flows(b, services, [stashed], 3)
    b.quiet()
    if not b.model.pinholes.stash:
        raise RuntimeError("aging: the stash test entry is not in the stash")
    for _ in range(5):
        b.packet(stashed)
        b.tb_step()
    b.settle()
    b.read_counter(m.CNT["PH_AGED"])

    # BACKWARD AND FORWARD TIME STEPS
    near = services.flow(5, False, CLIENT_NET | 0x0010, 47010)
    far = services.flow(5, True, CLIENT_NET | 0x0011, 47011)
    subscribe_flows(b, services, [near], 1)
    subscribe_flows(b, services, [far], 5)
    b.quiet()
    for count in (30000, 10000):
        b.packet(near)
        b.tb_set(count)
        b.wait(TIME_SETTLE)
    b.packet(near)
    b.packet(far)
    for _ in range(2):
        b.tb_step()
        b.packet(near)
    b.tb_set(65533)
    b.wait(TIME_SETTLE)
    for _ in range(4):
        b.packet(far)
        b.tb_step()
    b.packet(far)
    b.tb_set(b.tb_count + 3)
    b.wait(TIME_SETTLE)
    b.tb_step()
    b.read_counter(m.CNT["TIME_STEP"])

    # NOW ACROSS A WRAP
    marker = Flow(vlan, True, OTHER_NET | 0x5000, 50000, SERVER_NET | 0x0A00, 80)
    b.static(marker)
    old = services.flow(6, False, CLIENT_NET | 0x0020, 47020)
    subscribe_flows(b, services, [old], 1000)
    b.quiet()
    b.packet(old)
    b.packet(marker)
    b.tb_run(((65536 - b.model.now) & 0xFFFF) - 30)
    b.settle()
    across = services.flow(6, True, CLIENT_NET | 0x0021, 47021)
    subscribe_flows(b, services, [across], 40)
    b.quiet()
    for _ in range(5):
        for flow in (across, old, marker, stashed):
            b.packet(flow)
        b.tb_run(8)
    b.packet(across)
    b.tb_step()
    b.packet(across)
    b.settle()
    b.read_counters(["PH_AGED", "TIME_STEP"])
    return b


# RUN: CONFIG
def run_config():
    b = Builder("config", tb_start=100, seed=61)
    rng = b.random
    vlan = 0x123
    flows = [Flow(vlan, i % 2 == 1, OTHER_NET | 0x6000 | i, 51000 + i, SERVER_NET | 0x0B00 | i, 8000 + i) for i in range(8)]
    unknown = [miss_flow(rng, vlan) for _ in range(6)]

    # DEFAULT POLICY DURING TRAFFIC
    for flow in unknown[:3]:
        b.packet(flow)
    b.config(m.OP_SET_POLICY, 1, b"\x01")
    for flow in unknown:
        b.packet(flow)
    b.frame(m.ethernet(0x86DD, bytes(60)), 3, vlan)
    b.config(m.OP_SET_POLICY, 2, b"\x00")
    b.packet(unknown[0])
    b.frame(m.ethernet(0x86DD, bytes(60)), 3, vlan)
    b.config(m.OP_SET_POLICY, 3, b"\xFF")
    b.packet(unknown[1])
    b.config(m.OP_SET_POLICY, 4, b"\xFE")
    b.packet(unknown[2], length=38)
    b.config(m.OP_SET_POLICY, 5, b"\x01", tag=0x0FFF)
    b.packet(unknown[3], length=38)
    b.config(m.OP_SET_POLICY, 6, b"\x00", length=64)
    b.packet(unknown[4])
    b.config(m.OP_SET_POLICY, 7, b"\x01")
    b.config(m.OP_SET_POLICY, 8, b"\x00")
    b.packet(unknown[5])

    # STATIC ADD AND DELETE
    for index, flow in enumerate(flows):
        b.static(flow, sequence=0x10 + index, vlan_bits=0xF000 if index == 3 else 0)
    b.quiet()
    for flow in flows:
        b.packet(flow)
        b.packet(flow, reverse=True)
    b.static(flows[0], add=False, sequence=0x20)
    b.static(flows[1], add=False, sequence=0x21)
    b.static(flows[1], add=False, sequence=0x22)
    b.static(miss_flow(rng, vlan), add=False, sequence=0x23)
    b.static(flows[2], sequence=0x24)
    b.quiet()
    for flow in flows:
        b.packet(flow)

    # BAD OPERANDS, OPCODES AND LENGTHS
    b.static(flows[4], add=False, sequence=0x30, protocol=1)
    b.static(flows[5], sequence=0x31, protocol=0)
    b.config(m.OP_READ_COUNTER, 0x32, b"\x10")
    b.config(m.OP_READ_COUNTER, 0x33, b"\xFF")
    b.config(0x00, 0x34)
    b.config(0x08, 0x35)
    b.config(0xFF, 0x36)
    b.config(m.OP_SET_POLICY, 0x37, b"\x01", length=33)
    b.config(m.OP_DELETE, 0x38, m.pinhole_operands(vlan, 6, flows[6].b[0], flows[6].b[1], flows[6].a[0], flows[6].a[1]),
             length=32)
    b.config(m.OP_SET_POLICY, 0x39, b"\x01", length=16)
    b.config(m.OP_SET_POLICY, 0x3A, b"\x01", tag=0x0010, length=37)
    b.config(m.OP_SET_POLICY, 0x3E, b"\x01", length=14)
    b.config(m.OP_SET_POLICY, 0x3F, b"\x01", length=15)
    b.config(m.OP_SET_POLICY, 0x3E, b"\x01", tag=0x0010, length=18)
    b.config(m.OP_SET_POLICY, 0x3B, b"\x01", port=0)
    b.config(m.OP_SET_POLICY, 0x3C, b"\x01", port=9)
    ignored = Flow(vlan, False, 0x01020304, 5, 0x01020305, 6)
    b.config(m.OP_ADD_STATIC, 0x3D, m.pinhole_operands(vlan, 17, 0x01020304, 5, 0x01020305, 6), port=4)
    b.quiet()
    for flow in (unknown[0], ignored, flows[4], flows[5], flows[6]):
        b.packet(flow)

    # CLAMP AND PRESCALER WRITES
    for sequence, value in ((0x40, 0), (0x41, 1), (0x42, 32766), (0x43, 32767), (0x44, 0xFFFF)):
        b.config(m.OP_SET_CLAMP, sequence, value.to_bytes(2, "big"))
    for sequence, value in ((0x48, 200000), (0x49, 0xFFFFFFFF), (0x4A, m.DIVISOR_RESET)):
        b.config(m.OP_SET_PRESCALER, sequence, value.to_bytes(4, "big"))
    b.tb_step()

    # EVERY COUNTER, THEN CLEAR
    b.settle()
    for index in range(16):
        b.read_counter(index, sequence=0x50 + index)
    b.config(m.OP_CLEAR_COUNTERS, 0x60)
    b.quiet()
    for index in range(16):
        b.read_counter(index, sequence=0x70 + index)
    b.packet(flows[3])
    b.packet(unknown[0])
    b.read_counters(["PKT", "PERMIT", "DENY", "HIT", "CONFIG"])
    return b


# RUN: BACKPRESSURE
def run_backpressure():
    b = Builder("backpressure", tb_start=200, seed=71)
    rng = b.random
    vlan = 0x0B0
    flows = [Flow(vlan, i % 3 == 0, OTHER_NET | 0x7000 | i, 52000 + i, SERVER_NET | 0x0C00 | i, 9000 + i) for i in range(24)]
    for index, flow in enumerate(flows[:12]):
        b.static(flow, sequence=index)
    b.quiet()
    readable = [m.CNT[name] for name in ("PH_INSERT", "SD_MSG", "TIME_STEP", "PH_FAIL")]

    # RANDOM READY ON BOTH OUTPUTS
    for verdict, report in ((50, 50), (20, 80), (90, 30), (35, 35)):
        b.ready(verdict, report)
        for count in range(220):
            choice = rng.random()
            if choice < 0.7:
                b.packet(rng.choice(flows), reverse=rng.random() < 0.5, length=rng.choice([64, 64, 80, 38, 200]))
            elif choice < 0.8:
                b.config(m.OP_SET_CLAMP, count & 0xFF, (1000 + count).to_bytes(2, "big"))
            elif choice < 0.88:
                b.config(m.OP_READ_COUNTER, count & 0xFF, bytes([rng.choice(readable)]))
            elif choice < 0.94:
                b.frame(m.ethernet(m.ETH_ARP, bytes(28)), rng.randrange(11), vlan)
            else:
                b.frame(bytes(rng.randrange(1, 14)), rng.randrange(10), vlan)
            if count % 50 == 49:
                b.wait(rng.randrange(1, 40))
        b.drain(32)

    # REPORTS RAISED WHILE THE HEAD LEAVES
    b.ready(100, 45)
    for count in range(160):
        b.config(m.OP_READ_COUNTER, count, bytes([m.CNT["PH_INSERT"] if count % 3 else m.CNT["TIME_STEP"]]))
    b.drain(32)

    # VERDICT QUEUE FULL
    b.ready(0, 100, duration=600)
    for _ in range(64):
        b.packet(rng.choice(flows))
    b.restored()
    b.drain(32)

    # REPORT QUEUE FULL
    b.quiet()
    b.ready(100, 0, duration=400)
    for count in range(20):
        b.config(m.OP_SET_POLICY, 0x80 + count, b"\x00")
    b.restored()
    b.drain(32)
    b.read_counter(m.CNT["REPORT_DROP"])

    # REPORTS ARRIVE WHILE A FULL QUEUE DRAINS
    # Seven answers fill the queue and the output stage while report_tready is low. report_tready then rises a few
    # cycles into five more configuration frames, one cycle later in each round, so that their answers meet the queue
    # full or draining. Those answers wait in the configuration unit, and every one of them leaves in order.
    for delay in range(8, 16):
        b.quiet()
        b.ready(100, 0)
        for count in range(7):
            b.config(m.OP_SET_POLICY, delay << 4 | count, b"\x00")
        b.wait(60)
        b.release_reports(delay)
        for count in range(5):
            b.config(m.OP_SET_POLICY, delay << 4 | 8 + count, b"\x00")
            if count == delay // 4:
                b.restored()
        b.drain(16)

    b.ready(60, 40)
    for count in range(100):
        b.packet(rng.choice(flows))
        if count % 10 == 0:
            b.config(m.OP_READ_COUNTER, count, bytes([m.CNT["REPORT_DROP"]]))
    b.drain(32)
    b.ready(100, 100)
    b.read_counters(["PKT", "PERMIT", "DENY", "HIT", "CONFIG", "REPORT_DROP"])
    return b


# RUN: FRAMES
def run_frames():
    b = Builder("frames", tb_start=300, seed=81)
    rng = b.random
    vlan = 0x2AB
    open_flow = Flow(vlan, False, OTHER_NET | 0x8001, 53000, SERVER_NET | 0x0D01, 9100)
    open_tcp = Flow(vlan, True, OTHER_NET | 0x8002, 53001, SERVER_NET | 0x0D02, 9101)
    closed = Flow(vlan, False, OTHER_NET | 0x8003, 53002, SERVER_NET | 0x0D03, 9102)
    b.static(open_flow)
    b.static(open_tcp)
    b.quiet()

    def ip(protocol=m.PROTO_UDP, first=0x45, fragment=0x4000, ports=(53000, 9100), length=64, tag=None):
        l4 = ports[0].to_bytes(2, "big") + ports[1].to_bytes(2, "big") + bytes(16)
        data = m.ethernet(m.ETH_IPV4, m.ipv4(protocol, open_flow.a[0], open_flow.b[0], l4, first, fragment), tag)
        data += bytes(max(0, length - len(data)))
        return data[:length]

    # EVERY CLASS, UNTAGGED AND TAGGED, UNDER BOTH POLICIES
    for policy in (0, 1):
        b.config(m.OP_SET_POLICY, policy, bytes([policy]))
        for tag in (None, 0x0ABC):
            l3 = 18 if tag else 14
            b.packet(open_flow, tag=tag)
            b.packet(open_flow, reverse=True, tag=tag)
            b.packet(open_tcp, tag=tag, length=1514)
            b.packet(closed, tag=tag)
            b.packet(Flow(vlan + 1, False, open_flow.a[0], 53000, open_flow.b[0], 9100), tag=tag)
            b.frame(m.ethernet(m.ETH_ARP, bytes(28), tag), 2, vlan)
            b.frame(m.ethernet(m.ETH_ARP, b"", tag), 2, vlan)
            b.frame(m.ethernet(0x86DD, bytes(60), tag), 2, vlan)
            b.frame(m.ethernet(0x88F7, bytes(60), tag), 2, vlan)
            b.frame(m.ethernet(m.ETH_CONFIG, bytes([1, 0, 1]) + bytes(40), tag), 0, vlan)
            b.frame(m.ethernet(m.ETH_CONFIG, bytes([1, 0, 1]) + bytes(40), tag), 9, vlan)
            for first in (0x46, 0x4F, 0x65, 0x44):
                b.frame(ip(tag=tag, first=first), 1, vlan)
            for fragment in (0x2000, 0x0001, 0x1000, 0x6000, 0x0000):
                b.frame(ip(tag=tag, fragment=fragment), 1, vlan)
            for protocol in (1, 0x84, 0x11):
                b.frame(ip(tag=tag, protocol=protocol), 1, vlan)
            b.frame(ip(tag=tag, ports=(53000, m.SD_PORT)), 1, vlan)
            b.frame(ip(tag=tag, ports=(53000, m.SD_PORT), first=0x46), 1, vlan)
            b.frame(ip(tag=tag, protocol=m.PROTO_TCP, ports=(53000, m.SD_PORT)), 1, vlan)
            for length in (l3 + 24, l3 + 23, l3 + 20, l3 + 1, l3, l3 - 1, 13, 12, 1, 6):
                b.frame(ip(tag=tag, length=length), 1, vlan)
            b.frame(ip(tag=tag, length=l3 + 10, first=0x46), 1, vlan)
        b.frame(m.ethernet(0x8100, b"")[:14], 1, vlan)
        b.frame(m.ethernet(0x8100, b"\x00\x05\x08")[:17], 1, vlan)
        b.frame(m.ethernet(0x8100, b"\x00\x05\x08\x06")[:18], 1, vlan)
        b.quiet()

    # VLAN COMES FROM TAP_TUSER
    b.packet(open_flow, tag=0x0001)
    b.packet(Flow(0x001, False, open_flow.a[0], 53000, open_flow.b[0], 9100), tag=vlan)

    # SHORT FRAMES BACK TO BACK
    for _ in range(40):
        b.frame(m.ethernet(m.ETH_ARP, b"\x00\x01"), rng.randrange(10), vlan)
    for _ in range(30):
        b.frame(bytes(rng.randrange(1, 16)), rng.randrange(10), vlan)
    for _ in range(40):
        b.packet(rng.choice([open_flow, open_tcp, closed]), reverse=rng.random() < 0.5, length=rng.choice([38, 40, 48]))
    for _ in range(30):
        b.frame(ip(length=rng.choice([20, 32, 37])), 1, vlan)
    b.quiet()

    # LONG AND ODD LENGTHS
    for length in (65, 79, 80, 81, 127, 128, 129, 1000, 1518, 2047, 4000):
        b.packet(open_tcp, length=length)
        b.packet(closed, length=length)
    b.read_counters(["PKT", "PERMIT", "DENY", "HIT", "CONFIG", "SD_MSG", "SD_MALFORMED"])
    return b


# RUN: CORE RESET
def run_reset_core():
    b = Builder("reset_core", tb_start=900, seed=91)
    rng = b.random
    vlan = 0x0D0

    for round_index, (delay, hold, ready) in enumerate(((37, 20, 100), (3, 5, 30), (22, 200, 100), (61, 1, 25), (10, 40, 100))):
        services = Services(b, vlan=vlan, count=4)
        b.quiet()
        flows = []
        for index in range(12):
            client, client_port = random_client(rng)
            flows.append(services.flow(index % 4, index % 2 == 1, client, client_port))
        subscribe_flows(b, services, flows, 30)
        static = Flow(vlan, False, OTHER_NET | 0x9000 | round_index, 54000, SERVER_NET | 0x0E00, 9200)
        b.static(static, sequence=round_index)
        b.config(m.OP_SET_POLICY, round_index, b"\x01")
        b.config(m.OP_SET_CLAMP, round_index, (5).to_bytes(2, "big"))
        b.quiet()
        b.config(m.OP_SET_PRESCALER, round_index, (600).to_bytes(4, "big"))
        b.tb_step(settle_after=False)
        for flow in flows + [static]:
            b.packet(flow)

        # RESET IN MID-TRAFFIC
        b.ready(ready, ready)
        fodder = []
        for count in range(10):
            flow = rng.choice(flows + [static])
            length = rng.choice([64, 100, 300])
            fodder.append(lambda flow=flow, length=length: b.packet(flow, length=length))
            if count % 4 == 1:
                fodder.append(lambda: b.config(m.OP_READ_COUNTER, 0, bytes([m.CNT["TIME_STEP"]])))
        fodder.append(lambda: subscribe(b, services, [(0, False, CLIENT_NET | 0xAAAA, 1000, 30)]))
        b.core_reset(delay, hold, fodder)
        b.ready(100, 100)

        # FIRST ACCESS AND DEFAULTS AFTER THE RESET
        for flow in [rng.choice(flows)] + flows[:6] + [static, miss_flow(rng, vlan)]:
            b.packet(flow)
        b.wait(2000)
        b.read_counters(["PKT", "DENY", "HIT", "PH_INSERT", "CONFIG", "TIME_LOST"])
        services = Services(b, vlan=vlan, count=4)
        b.quiet()
        learned = services.flow(1, False, CLIENT_NET | 0x0B00 | round_index, 48000)
        subscribe_flows(b, services, [learned], 40000)
        b.quiet()
        b.packet(learned)
        b.tb_step(7)
        b.packet(learned)
        b.settle()

    # BOTH RESETS WITH SCAN_EN RAISED
    b.config(m.OP_SET_POLICY, 9, b"\x01")
    b.scan_reset(20)
    b.packet(learned)
    b.packet(miss_flow(rng, vlan))
    b.read_counters(["PKT", "DENY", "HIT"])
    return b


# RUN: TIME-BASE RESET
def run_reset_tb():
    b = Builder("reset_tb", tb_start=5000, seed=101)
    rng = b.random
    vlan = 0x0F0
    services = Services(b, vlan=vlan, count=4)
    b.quiet()
    background = [Flow(vlan, False, OTHER_NET | 0xA000 | i, 55000 + i, SERVER_NET | 0x0F00, 9300) for i in range(6)]
    for flow in background:
        b.static(flow)
    b.quiet()

    # SHORT RESETS IN MID-TRAFFIC
    for round_index, (delay, hold, jump) in enumerate(((30, 60, 1), (5, 200, 40000), (71, 12, 0), (44, 400, 1))):
        flow = services.flow(round_index % 4, False, CLIENT_NET | 0x0C00 | round_index, 49000 + round_index)
        subscribe_flows(b, services, [flow], 1)
        b.quiet()
        b.packet(flow)
        new_count = (b.tb_count + jump) & 0xFFFF
        b.tb_reset(delay, hold, count_after=new_count)
        b.act("tb_reset", True)
        for _ in range((delay + hold) // 4 + 40):
            b.packet(rng.choice(background))
        b.tb_count = new_count
        b.act("tb", new_count)
        b.act("tb_reset", False)
        b.act("reference")
        b.wait(TIME_SETTLE)
        for _ in range(2):
            b.packet(flow)
            b.tb_step()
        b.packet(flow)
        b.read_counters(["TIME_STEP", "TIME_LOST"])

    # RESET LONGER THAN TWO PRESCALER SECONDS
    divisor = 1000
    lasting = services.flow(0, True, CLIENT_NET | 0x0C10, 49100)
    subscribe_flows(b, services, [lasting], 3)
    b.quiet()
    b.config(m.OP_SET_PRESCALER, 1, divisor.to_bytes(4, "big"))
    b.tb_set(b.tb_count + 1)
    b.mark()
    b.tb_reset(600, 5200, count_after=b.tb_count)
    b.until(500)
    b.packet(lasting)
    b.act("tb_reset", True)
    b.until(1500)
    b.packet(lasting)
    for second in (2, 3, 4):
        b.until(500 + divisor * second)
        b.ticks(2 if second == 2 else 1, elapsed=divisor // 2 - 100)
        b.packet(lasting)
    b.until(5500)
    b.ticks(1)
    b.act("tb_reset", False)
    b.act("reference")
    b.until(6200)
    b.config(m.OP_SET_PRESCALER, 2, m.DIVISOR_RESET.to_bytes(4, "big"))
    b.packet(lasting)
    b.packet(background[0])
    b.quiet()
    b.read_counters(["TIME_LOST", "TIME_STEP"])
    return b


# RUN: TIME LOST
def run_time_lost():
    b = Builder("time_lost", tb_start=60000, seed=111)
    vlan = 0x0F1
    services = Services(b, vlan=vlan, count=2)
    b.quiet()
    divisor = 800
    flows = [services.flow(0, False, CLIENT_NET | 0x0D00 | ttl, 49500 + ttl) for ttl in (1, 2, 3, 6)]
    for flow, ttl in zip(flows, (1, 2, 3, 6)):
        subscribe_flows(b, services, [flow], ttl)
    b.quiet()

    # CLOCK STOPPED
    b.config(m.OP_SET_PRESCALER, 1, divisor.to_bytes(4, "big"))
    b.tb_set(b.tb_count + 1)
    b.mark()
    b.until(40)
    b.tb_clock(False)
    for second in range(1, 6):
        b.until(divisor * second + divisor // 2)
        if second >= 2:
            b.ticks(2 if second == 2 else 1, elapsed=divisor // 2 - 100)
        for flow in flows:
            b.packet(flow)
    b.until(divisor * 6 - 300)
    b.tb_set(b.tb_count + 1)
    b.tb_clock(True)
    b.wait(TIME_SETTLE)
    b.config(m.OP_SET_PRESCALER, 2, m.DIVISOR_RESET.to_bytes(4, "big"))
    for flow in flows:
        b.packet(flow)
    b.read_counters(["TIME_LOST", "TIME_STEP"])

    # COUNT FROZEN WITH THE CLOCK RUNNING
    b.settle()
    fresh = services.flow(1, True, CLIENT_NET | 0x0D10, 49600)
    subscribe_flows(b, services, [fresh], 2)
    b.quiet()
    b.config(m.OP_SET_PRESCALER, 3, divisor.to_bytes(4, "big"))
    b.tb_set(b.tb_count + 1)
    b.mark()
    b.until(divisor + divisor // 2)
    b.packet(fresh)
    b.until(2 * divisor + divisor // 2)
    b.ticks(2, elapsed=divisor // 2 - 100)
    b.packet(fresh)
    b.until(3 * divisor + divisor // 2)
    b.ticks(1, elapsed=divisor // 2 - 100)
    b.packet(fresh)
    b.config(m.OP_SET_PRESCALER, 4, m.DIVISOR_RESET.to_bytes(4, "big"))
    b.wait(40)
    b.tb_set(b.tb_count + 7)
    b.wait(TIME_SETTLE)
    b.tb_step()
    b.packet(fresh)
    b.read_counters(["TIME_LOST", "TIME_STEP"])

    # DIVISOR WRITTEN BELOW TWO
    b.settle()
    short_lived = services.flow(0, True, CLIENT_NET | 0x0D20, 49700)
    long_lived = services.flow(0, False, CLIENT_NET | 0x0D21, 49701)
    subscribe_flows(b, services, [short_lived], 250)
    subscribe_flows(b, services, [long_lived], 750)
    b.quiet()
    b.config(m.OP_SET_PRESCALER, 5, (1).to_bytes(4, "big"))
    b.tb_set(b.tb_count + 1)
    b.mark()
    b.ticks(2)
    b.until(1000)
    b.config(m.OP_SET_PRESCALER, 6, m.DIVISOR_RESET.to_bytes(4, "big"))
    b.ticks(498)
    b.wait(40)
    b.tb_step()
    b.packet(short_lived)
    b.packet(long_lived)
    b.settle()
    b.read_counters(["TIME_LOST", "PH_AGED"])

    # EXPIRED ROWS ACROSS A WRAP OF NOW
    # Offers A and B share both homes, so A lies in way 0 and B in way 1, and each has a learned pinhole. Lost time
    # at a divisor of 2 then moves now on by more than 32768 seconds, where a row that aging left in place would be
    # live again. The tick count of the bench is only known to a few ticks, and no check below depends on it.
    wrap_server = SERVER_NET | 0x0E01
    offered = colliding_okeys(b, vlan, 2)
    for index, okey in enumerate(offered):
        entry = m.sd_entry(0x01, okey >> 29, (okey >> 13) & 0xFFFF, 1, 6, 0, 1)
        b.sd([entry], [m.endpoint_option(wrap_server, False, 30700 + index)], vlan=vlan)
        b.quiet()
    client = CLIENT_NET | 0x0E10
    subscribe_okeys(b, offered, vlan, client, 49800)
    wrapped = [Flow(vlan, False, client | index, 49800 + index, wrap_server, 30700 + index) for index in range(2)]
    for flow in wrapped:
        b.packet(flow)

    # A subscribe for an absent offer makes the last controller read of each way an empty row, so that an aging scan
    # that judges a stale read instead of its own clears nothing.
    while True:
        absent = m.make_okey(b.random.randrange(0x4000, 0x8000), b.random.randrange(1, 0xFFFF), vlan, False)
        if all(b.model.offers.ways[way][row] is None for way, row in enumerate(m.offer_rows(absent))):
            break
    subscribe_okeys(b, [absent], vlan, client | 0x80, 49900)
    b.config(m.OP_SET_PRESCALER, 7, (2).to_bytes(4, "big"))
    b.tb_set(b.tb_count + 1)
    b.mark()
    wrap_ticks = 33600
    b.until(2 * wrap_ticks + 100)
    for start in range(0, wrap_ticks, 128):
        b.ticks(min(128, wrap_ticks - start))
        b.act("settle")
        # The TIME_LOST report accepts any now, because the cases before leave now known to a few seconds only.
        if start == 0:
            if b.words[-1] >> 120 & 0xFF != m.MSG_TIME_LOST:
                raise RuntimeError("time_lost: the wrap did not declare lost time")
            b.words[-1] |= (4 << 160) | 0xFFFF
            b.words[-1] &= ~(0xFFFF << 64)
    b.config(m.OP_SET_PRESCALER, 8, m.DIVISOR_RESET.to_bytes(4, "big"))
    b.wait(40)
    b.tb_step()
    for flow in wrapped:
        b.packet(flow)
    subscribe_okeys(b, offered, vlan, client, 49800)
    for flow in wrapped:
        b.packet(flow)
    b.settle()
    b.read_counters(["TIME_LOST", "PH_AGED"])
    return b


RUNS = {
    "workload": run_workload,
    "sd_learning": run_sd_learning,
    "sd_burst": run_sd_burst,
    "kickout": run_kickout,
    "aging": run_aging,
    "config": run_config,
    "backpressure": run_backpressure,
    "frames": run_frames,
    "reset_core": run_reset_core,
    "reset_tb": run_reset_tb,
    "time_lost": run_time_lost,
    "stash_expiry": run_stash_expiry,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    arguments = parser.parse_args()
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    for name in arguments.runs:
        builder = RUNS[name]()
        builder.finish()
        for path in [builder] + builder.depth_paths:
            check_variants(path)
        path = builder.write(arguments.out)
        counts = [0] * 8
        for permit, reason in builder.model.verdicts:
            counts[reason] += 1
        print(f"{path.name}: {len(builder.words)} words, {builder.frames} frames, {builder.cycle} cycles, "
              f"{len(builder.model.reports)} reports, reasons {counts[:7]}")


if __name__ == "__main__":
    main()
