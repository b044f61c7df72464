import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gen_vectors as g
import lochan_model as m


def bit(value, index):
    return (value >> index) & 1


def hash_by_bits(key, rotate):
    row = 0
    for out in range(9):
        parity = 0
        for chunk in range(13):
            amount = chunk % 9 if rotate else 0
            index = 9 * chunk + (out - amount) % 9
            if index < 109:
                parity ^= bit(key, index)
        row |= parity << out
    return row


class HashTest(unittest.TestCase):
    def test_pinhole_hash_matches_bit_formula(self):
        rng = random.Random(1)
        for _ in range(500):
            key = rng.getrandbits(109)
            self.assertEqual(m.pinhole_rows(key), (hash_by_bits(key, False), hash_by_bits(key, True)))

    def test_single_bits(self):
        self.assertEqual(m.pinhole_rows(1 << 108), (1 << 0, 1 << 3))
        self.assertEqual(m.pinhole_rows(1 << 17), (1 << 8, 1 << 0))
        self.assertEqual(m.offer_rows(1 << 44), (1 << 4, 1 << 1))

    def test_known_rows(self):
        key = m.make_key(100, False, 0xC0A80A05, 30501, 0xC0A80A14, 40000)
        self.assertEqual(key, 0x0C8C0A80A057725C0A80A149C40)
        self.assertEqual(m.pinhole_rows(key), (271, 475))
        self.assertEqual(m.pinhole_rows(key | (1 << 96)), (335, 347))
        okey = m.make_okey(0x1234, 0x0001, 100, False)
        self.assertEqual(okey, 0x0246800020C8)
        self.assertEqual(m.offer_rows(okey), (44, 168))

    def test_row_parity_is_shared(self):
        rng = random.Random(2)
        for _ in range(200):
            row0, row1 = m.pinhole_rows(rng.getrandbits(109))
            self.assertTrue(g.same_parity(row0, row1))

    def test_solver_reaches_rows(self):
        solver = g.RowSolver(range(0, 32))
        rng = random.Random(3)
        for _ in range(50):
            row0, row1 = rng.randrange(512), rng.randrange(512)
            if not g.same_parity(row0, row1):
                continue
            key = solver.solve(rng.getrandbits(109), row0, row1)
            self.assertEqual(m.pinhole_rows(key), (row0, row1))


class KeyTest(unittest.TestCase):
    def test_both_directions_give_one_key(self):
        forward = m.make_key(5, True, 0x0A000001, 80, 0x0A000002, 1000)
        backward = m.make_key(5, True, 0x0A000002, 1000, 0x0A000001, 80)
        self.assertEqual(forward, backward)
        self.assertEqual(forward >> 97, 5)
        self.assertEqual((forward >> 96) & 1, 1)
        self.assertEqual((forward >> 48) & ((1 << 48) - 1), (0x0A000001 << 16) | 80)

    def test_frame_key(self):
        frame = m.ip_frame(False, 0x0A000002, 1000, 0x0A000001, 80)
        info = m.classify(frame, 0x123)
        self.assertEqual(info.key, m.make_key(0x123, False, 0x0A000001, 80, 0x0A000002, 1000))


class TimeTest(unittest.TestCase):
    def test_live_window(self):
        self.assertFalse(m.expiry_live(100, 100))
        self.assertTrue(m.expiry_live(101, 100))
        self.assertTrue(m.expiry_live((100 + 32767) & 0xFFFF, 100))
        self.assertFalse(m.expiry_live((100 + 32768) & 0xFFFF, 100))
        self.assertTrue(m.expiry_live(3, 65530))
        self.assertEqual(m.later(5, 65535, 65530), 5)

    def test_gray(self):
        for value in range(0, 65536, 97):
            self.assertEqual(m.gray_decode(m.gray(value)), value)
        self.assertEqual(m.gray(0xFFFF) ^ m.gray(0), 0x8000)

    def test_steps_and_advance(self):
        fw = m.Firewall()
        fw.tb_change(1000)
        fw.take_reference()
        self.assertEqual(fw.now, 0)
        fw.tb_change(1001)
        self.assertEqual(fw.now, 1)
        fw.tb_change(30000)
        self.assertEqual(fw.now, 1)
        self.assertEqual(fw.reports[-1].words[0].value, (0x05 << 56) | (1001 << 32) | (30000 << 16) | 1)
        fw.tb_change(30001)
        self.assertEqual(fw.now, 2)
        self.assertEqual(fw.counters.low[m.CNT["TIME_STEP"]], 1)

    def test_lost_time(self):
        fw = m.Firewall()
        fw.tb_change(7)
        fw.take_reference()
        fw.tick()
        self.assertEqual((fw.now, fw.lost), (0, False))
        fw.tick()
        self.assertEqual((fw.now, fw.lost), (1, True))
        word = fw.reports[-1].words[0]
        self.assertEqual(word.value, (0x06 << 56) | (7 << 16) | 0)
        fw.tick()
        self.assertEqual(fw.now, 2)
        fw.tb_change(8)
        self.assertEqual((fw.now, fw.lost), (3, False))
        fw.tick()
        self.assertEqual(fw.now, 3)

    def test_time_base_reset_takes_new_reference(self):
        fw = m.Firewall()
        fw.tb_change(50)
        fw.take_reference()
        fw.tb_reset(True)
        fw.tb_change(9000)
        fw.tb_reset(False)
        fw.take_reference()
        self.assertEqual((fw.now, fw.reference, len(fw.reports)), (0, 9000, 0))

    def test_expiry_arithmetic(self):
        fw = m.Firewall()
        fw.now = 65530
        self.assertEqual(fw.expiry_for(1), 65532)
        self.assertEqual(fw.expiry_for(10), 5)
        self.assertEqual(fw.expiry_for(0xFFFFFF), (65530 + 32767) & 0xFFFF)
        fw.clamp = 3
        self.assertEqual(fw.expiry_for(100), 65534)


class TableTest(unittest.TestCase):
    def setUp(self):
        self.solver = g.RowSolver(range(0, 48))
        self.rng = random.Random(4)

    def keys(self, count, row0, row1):
        return [self.solver.solve(self.rng.getrandbits(109), row0, row1) for _ in range(count)]

    def test_both_homes_static_go_to_the_stash(self):
        table = m.PinholeTable(stash_depth=2)
        walls = self.keys(2, 10, 3)
        for key in walls:
            table.insert(key, True, 0, 0)
        self.assertTrue(table.ways[0][10].static and table.ways[1][3].static)
        hand = self.keys(3, 10, 3)
        self.assertTrue(table.insert(hand[0], False, 50, 0).stashed)
        self.assertTrue(table.insert(hand[1], False, 50, 0).stashed)
        result = table.insert(hand[2], False, 50, 0)
        self.assertEqual(result.failed.key, hand[2])
        self.assertTrue(all(table.lookup(key, 0) for key in walls + hand[:2]))
        self.assertFalse(table.lookup(hand[2], 0))
        self.assertTrue(table.delete(hand[0]))
        self.assertTrue(table.insert(hand[2], True, 0, 0).stashed)

    def test_kick_out_moves_the_victim(self):
        table = m.PinholeTable()
        first = self.keys(1, 20, 5)[0]
        second = self.solver.solve(self.rng.getrandbits(109), 20, 6)
        third = self.solver.solve(self.rng.getrandbits(109), 20, 6)
        table.insert(first, False, 100, 0)
        table.insert(second, False, 100, 0)
        self.assertEqual(table.ways[1][6].key, second)
        result = table.insert(third, False, 100, 0)
        self.assertEqual(result.moves, 1)
        self.assertEqual(table.ways[0][20].key, third)
        self.assertEqual(table.ways[1][m.pinhole_rows(first)[1]].key, first)
        self.assertTrue(all(table.lookup(key, 0) for key in (first, second, third)))

    def test_victim_goes_back_at_the_second_move(self):
        table = m.PinholeTable()
        table.insert(self.keys(1, 39, 40)[0], True, 0, 0)
        table.insert(self.keys(1, 39, 33)[0], True, 0, 0)
        placeholder = self.keys(1, 36, 43)[0]
        table.insert(placeholder, True, 0, 0)
        displaced = self.keys(1, 24, 33)[0]
        neighbour = self.keys(1, 36, 30)[0]
        table.insert(displaced, False, 100, 0)
        table.insert(neighbour, False, 100, 0)
        self.assertEqual((table.ways[0][24].key, table.ways[1][30].key), (displaced, neighbour))
        table.delete(placeholder)
        request = self.keys(1, 24, 30)[0]
        result = table.insert(request, False, 100, 0)
        self.assertEqual(result.moves, 3)
        self.assertEqual((table.ways[0][24].key, table.ways[1][30].key, table.ways[0][36].key),
                         (displaced, request, neighbour))
        self.assertEqual(table.stash, [])

    def test_refresh_rules(self):
        table = m.PinholeTable()
        key = self.rng.getrandbits(109)
        table.insert(key, False, 20, 0)
        self.assertEqual(table.insert(key, False, 10, 0).kind, "refresh")
        self.assertEqual(table.find_live(key, 0).expiry, 20)
        table.insert(key, False, 30, 0)
        self.assertEqual(table.find_live(key, 0).expiry, 30)
        table.insert(key, True, 0, 0)
        self.assertEqual(table.insert(key, False, 90, 0).kind, "noop_on_static")
        self.assertTrue(table.find_live(key, 40).static)

    def stash_of_two(self):
        table = m.PinholeTable(stash_depth=2)
        for key in self.keys(2, 40, 12):
            table.insert(key, True, 0, 0)
        stashed = self.keys(2, 40, 12)
        table.insert(stashed[0], True, 0, 0)
        table.insert(stashed[1], False, 7, 5)
        return table, stashed

    def test_expired_stash_place_is_taken(self):
        table, stashed = self.stash_of_two()
        new = self.keys(1, 40, 12)[0]
        result = table.insert(new, True, 0, 6, stash_now=7)
        self.assertTrue(result.stashed)
        self.assertEqual([entry.key for entry in result.aged], [stashed[1]])
        self.assertTrue(table.lookup(new, 7) and table.lookup(stashed[0], 7))
        self.assertEqual(table.age(7), 0)

    def test_live_entry_fails_at_a_full_stash(self):
        table, stashed = self.stash_of_two()
        new = self.keys(1, 40, 12)[0]
        result = table.insert(new, True, 0, 6)
        self.assertEqual((result.failed.key, result.aged), (new, []))
        self.assertTrue(table.lookup(stashed[1], 6))

    def test_expired_hand_is_dropped_without_failure(self):
        table = m.PinholeTable(stash_depth=1)
        for key in self.keys(2, 40, 12) + self.keys(1, 40, 12):
            table.insert(key, True, 0, 0)
        learned = self.keys(1, 34, 12)[0]
        table.insert(learned, False, 9, 0)
        self.assertEqual(table.ways[0][34].key, learned)
        request = self.keys(1, 34, 12)[0]
        result = table.insert(request, True, 0, 8, stash_now=9)
        self.assertEqual((result.failed, [entry.key for entry in result.aged]), (None, [learned]))
        self.assertEqual(table.ways[0][34].key, request)

    def swapping_pair(self, max_moves):
        """Two learned entries share their way 1 home, and the second has a static way 0 home. A static request
        over the first starts a chain in which the two swap in that row."""
        table = m.PinholeTable(stash_depth=1, max_moves=max_moves)
        table.stash = [m.Entry(self.rng.getrandbits(109), 0, True)]
        for key in self.keys(2, 5, 6) + self.keys(1, 9, 10):
            table.insert(key, True, 0, 0)
        first = self.keys(1, 17, 18)[0]
        second = self.keys(1, 9, 18)[0]
        table.insert(first, False, 9, 0)
        table.insert(second, False, 9, 0)
        self.assertEqual((table.ways[0][17].key, table.ways[1][18].key), (first, second))
        return table, first, second, self.keys(1, 17, 6)[0]

    def test_entries_swap_in_one_row_until_the_bound(self):
        table, first, second, request = self.swapping_pair(16)
        result = table.insert(request, True, 0, 8)
        self.assertEqual((result.moves, result.failed.key), (16, second))
        self.assertEqual((table.ways[0][17].key, table.ways[1][18].key), (request, first))
        table, first, second, request = self.swapping_pair(15)
        result = table.insert(request, True, 0, 8, stash_now=9)
        self.assertEqual((result.moves, result.failed, [entry.key for entry in result.aged]), (15, None, [first]))
        self.assertEqual(table.ways[1][18].key, second)

    def test_expired_rows_are_free(self):
        table = m.PinholeTable()
        old = self.keys(1, 30, 9)[0]
        table.insert(old, False, 5, 0)
        new = self.keys(1, 30, 9)[0]
        table.insert(new, False, 20, 5)
        self.assertEqual(table.ways[0][30].key, new)
        self.assertEqual(table.age(5), 0)


class OfferTableTest(unittest.TestCase):
    def setUp(self):
        self.solver = g.RowSolver(range(13, 45), m.offer_rows, 8)
        self.rng = random.Random(5)

    def offer(self, row0, row1, expiry=100):
        okey = self.solver.solve(self.rng.getrandbits(45), row0, row1)
        return m.Offer(okey, self.rng.getrandbits(32), self.rng.getrandbits(16), 1, expiry)

    def chain(self, table, length):
        """Offers on rows 0, 3, 5, ... of way 0 and 6, 9, 10, ... of way 1, placed as the generator places them."""
        way0 = [0, 3, 5, 6, 9, 10]
        way1 = [6, 9, 10, 12, 15, 17]
        chain = [self.offer(way0[(index + 1) // 2], way1[index // 2]) for index in range(length)]
        blocker = self.offer(way0[0], way1[5])
        for offer in chain[0::2] + chain[1::2] + [blocker]:
            self.assertIsNone(table.add(offer, 0))
        return chain, blocker, self.offer(way0[0], way1[5])

    def test_homes_before_kick_out(self):
        table = m.OfferTable()
        first = self.offer(20, 5)
        second = self.offer(20, 5)
        self.assertIsNone(table.add(first, 0))
        self.assertIsNone(table.add(second, 0))
        self.assertEqual((table.ways[0][20], table.ways[1][5]), (first, second))
        again = m.Offer(second.okey, 7, 8, 2, 40)
        self.assertIsNone(table.add(again, 0))
        self.assertEqual((table.ways[1][5].address, table.ways[1][5].expiry), (7, 40))
        self.assertIs(table.ways[0][20], first)

    def test_first_move_places_the_offer(self):
        table = m.OfferTable()
        moved = self.offer(30, 6)
        blocker = self.offer(30, 9)
        new = self.offer(30, 9)
        for offer in (moved, blocker):
            table.add(offer, 0)
        self.assertIsNone(table.add(new, 0))
        self.assertEqual((table.ways[0][30], table.ways[1][6], table.ways[1][9]), (new, moved, blocker))

    def test_chain_of_eight_moves_ends_in_a_free_row(self):
        table = m.OfferTable()
        chain, blocker, new = self.chain(table, 9)
        table.delete(chain[8].okey)
        self.assertIsNone(table.add(new, 0))
        self.assertTrue(all(table.find_live(offer.okey, 0) for offer in chain[:8] + [blocker, new]))

    def test_ninth_offer_is_dropped(self):
        table = m.OfferTable()
        chain, blocker, new = self.chain(table, 9)
        self.assertIs(table.add(new, 0), chain[8])
        self.assertIsNone(table.find_live(chain[8].okey, 0))
        self.assertTrue(all(table.find_live(offer.okey, 0) for offer in chain[:8] + [blocker, new]))
        self.assertIs(table.ways[0][9], chain[7])

    def test_chain_round_two_rows(self):
        table = m.OfferTable()
        offers = [self.offer(40, 12) for _ in range(3)]
        table.add(offers[0], 0)
        table.add(offers[1], 0)
        self.assertIs(table.add(offers[2], 0), offers[2])
        self.assertEqual((table.ways[0][40], table.ways[1][12]), (offers[1], offers[0]))

    def test_expired_row_ends_the_chain(self):
        table = m.OfferTable()
        moved = self.offer(60, 23)
        expired = self.offer(60, 23, expiry=5)
        blocker = self.offer(60, 20)
        for offer in (moved, expired, blocker):
            table.add(offer, 0)
        self.assertIs(table.ways[1][23], expired)
        new = self.offer(60, 20)
        self.assertIsNone(table.add(new, 5))
        self.assertEqual((table.ways[0][60], table.ways[1][23], table.ways[1][20]), (new, moved, blocker))

    def test_offer_fail_reports_the_dropped_offer(self):
        fw = m.Firewall()
        chain, _, new = self.chain(fw.offers, 9)
        entry = m.sd_entry(0x01, new.okey >> 29, (new.okey >> 13) & 0xFFFF, 1, 100, 0, 1)
        option = m.endpoint_option(new.address, new.okey & 1 == 1, new.port)
        fw.frame(m.sd_frame(1, 2, m.sd_payload([entry], [option])), 0, (new.okey >> 1) & 0xFFF)
        dropped = chain[8]
        self.assertEqual(fw.counters.low[m.CNT["OFFER_FAIL"]], 1)
        self.assertEqual([word.value for word in fw.reports[-1].words],
                         [(m.MSG_OFFER_FAIL << 56) | dropped.okey, (dropped.address << 16) | dropped.port])
        self.assertEqual(fw.offers.find_live(new.okey, 0).address, new.address)


class FrameTest(unittest.TestCase):
    def test_classes(self):
        udp = m.ip_frame(False, 1, 2, 3, 4)
        self.assertEqual(m.classify(udp, 0).reason, m.REASON_MISS)
        self.assertEqual(m.classify(m.ip_frame(False, 1, 2, 3, m.SD_PORT), 0).reason, m.REASON_SD)
        self.assertEqual(m.classify(m.ip_frame(True, 1, 2, 3, m.SD_PORT), 0).reason, m.REASON_MISS)
        self.assertEqual(m.classify(m.ethernet(m.ETH_ARP, b""), 0).reason, m.REASON_ARP)
        self.assertEqual(m.classify(m.ethernet(m.ETH_CONFIG, bytes(30)), 0).reason, m.REASON_CONFIG)
        self.assertEqual(m.classify(m.ethernet(0x86DD, bytes(50)), 0).reason, m.REASON_NO_LOOKUP)
        self.assertEqual(m.classify(udp[:13], 0).reason, m.REASON_TRUNCATED)
        self.assertEqual(m.classify(udp[:37], 0).reason, m.REASON_TRUNCATED)
        self.assertEqual(m.classify(udp[:38], 0).reason, m.REASON_MISS)
        tagged = m.ip_frame(False, 1, 2, 3, 4, tag=0x0FFF)
        self.assertEqual(m.classify(tagged[:41], 0).reason, m.REASON_TRUNCATED)
        self.assertEqual(m.classify(tagged[:42], 0).reason, m.REASON_MISS)
        self.assertEqual(m.classify(tagged[:17], 0).reason, m.REASON_TRUNCATED)
        options = m.ethernet(m.ETH_IPV4, m.ipv4(17, 1, 3, bytes(8), first_byte=0x46)) + bytes(20)
        self.assertEqual(m.classify(options, 0).reason, m.REASON_NO_LOOKUP)
        fragment = m.ethernet(m.ETH_IPV4, m.ipv4(17, 1, 3, bytes(8), fragment=0x2000)) + bytes(20)
        self.assertEqual(m.classify(fragment, 0).reason, m.REASON_NO_LOOKUP)

    def test_config_reports(self):
        fw = m.Firewall()
        fw.frame(m.config_frame(0x09, 7), m.CPU_PORT, 0)
        fw.frame(m.config_frame(m.OP_SET_POLICY, 8, b"\x01", length=33), m.CPU_PORT, 0)
        fw.frame(m.config_frame(m.OP_READ_COUNTER, 9, b"\x00"), m.CPU_PORT, 0)
        fw.frame(m.config_frame(m.OP_SET_POLICY, 10, b"\x01"), 3, 0)
        self.assertEqual(fw.reports[0].words[0].value, (0x02 << 56) | (7 << 48) | (0x09 << 40) | (1 << 32))
        self.assertEqual(fw.reports[1].words[0].value, (0x02 << 56) | (8 << 48) | (0x01 << 40) | (3 << 32))
        counter = fw.reports[2].words[0]
        self.assertEqual((counter.value & 0xFFFFFFFF, counter.high), (2, 3))
        self.assertEqual(len(fw.reports), 3)
        self.assertEqual(fw.policy, 0)
        permit, _ = fw.frame(m.ip_frame(False, 1, 2, 3, 4), 0, 0)
        self.assertEqual(permit, 0)


class ReportTest(unittest.TestCase):
    def held_answers(self, count):
        fw = m.Firewall()
        fw.tb_change(20)
        fw.take_reference()
        fw.block_reports(True)
        for sequence in range(1, count + 1):
            fw.frame(m.config_frame(m.OP_SET_POLICY, sequence, bytes([(sequence - 1) & 1])), m.CPU_PORT, 0)
        return fw

    def test_answers_wait_while_the_stream_is_held(self):
        fw = self.held_answers(10)
        self.assertEqual([report.words[0].value >> 48 for report in fw.reports],
                         [(m.MSG_ACK << 8) | sequence for sequence in range(1, 11)])
        self.assertFalse(any(report.optional for report in fw.reports))
        fw.block_reports(False)
        fw.frame(m.config_frame(m.OP_READ_COUNTER, 11, bytes([m.CNT["REPORT_DROP"]])), m.CPU_PORT, 0)
        counter = fw.reports[-1].words[0]
        self.assertEqual((counter.value & 0xFFFFFFFF, counter.high), (0, 0))

    def test_events_beyond_the_queue_are_dropped(self):
        fw = self.held_answers(7)
        fw.tick()
        fw.tick()
        self.assertEqual(len(fw.reports), 7)
        self.assertEqual(fw.counters.low[m.CNT["TIME_LOST"]], 1)
        self.assertEqual((fw.counters.low[m.CNT["REPORT_DROP"]], fw.counters.high[m.CNT["REPORT_DROP"]]), (1, 1))

    def test_event_in_the_output_stage_may_be_kept(self):
        fw = self.held_answers(4)
        fw.tick()
        fw.tick()
        self.assertTrue(fw.reports[-1].optional)
        self.assertEqual(fw.reports[-1].words[0].value >> 56, m.MSG_TIME_LOST)
        self.assertEqual((fw.counters.low[m.CNT["REPORT_DROP"]], fw.counters.high[m.CNT["REPORT_DROP"]]), (0, 1))


class SdTest(unittest.TestCase):
    def test_offer_and_subscribe(self):
        fw = m.Firewall()
        fw.tb_change(10)
        fw.take_reference()
        offer = m.sd_payload([m.sd_entry(0x01, 0x1234, 1, 1, 100, 0, 2)],
                             [m.endpoint_option(0x0A000001, False, 3000), m.endpoint_option(0x0A000001, True, 3001)])
        fw.frame(m.sd_frame(0x0A000001, 0xEFFFFFFA, offer), 0, 7)
        subscribe = m.sd_payload([m.sd_entry(0x06, 0x1234, 1, 1, 5, 0, 1)], [m.endpoint_option(0x0A010001, True, 4000)])
        permit, info = fw.frame(m.sd_frame(0x0A010001, 0xEFFFFFFA, subscribe), 1, 7)
        self.assertEqual((permit, info.reason), (1, m.REASON_SD))
        key = m.make_key(7, True, 0x0A010001, 4000, 0x0A000001, 3001)
        self.assertEqual(fw.pinholes.find_live(key, 0).expiry, 6)
        self.assertFalse(fw.pinholes.lookup(m.make_key(7, False, 0x0A010001, 4000, 0x0A000001, 3000), 0))

    def test_malformed(self):
        good = [m.sd_entry(0x06, 1, 1, 1, 5, 0, 1)], [m.endpoint_option(1, False, 2)]
        self.assertIsNotNone(m.parse_sd(m.sd_frame(1, 2, m.sd_payload(*good)), 14))
        for header in ({"message_id": 1}, {"versions": (1, 2)}, {"message_type": 1}, {"entries_length": 8},
                       {"options_length": 40}):
            self.assertIsNone(m.parse_sd(m.sd_frame(1, 2, m.sd_payload(*good, **header)), 14))
        entries = m.parse_sd(m.sd_frame(1, 2, m.sd_payload([m.sd_entry(0x06, 1, 1, 1, 5, 1, 1)], good[1])), 14)
        self.assertTrue(entries[0].bad_reference)


if __name__ == "__main__":
    unittest.main()
