import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hle_ref as ref

# Expected indices, from the bit-serial definition in the HLE interface
GOLDEN = [
    (0x00000000000000000000000000, (0x35AE58, 0x0C719D, 0x3E71AF, 0x20C3AB), 0x73),
    (0xFFFFFFFFFFFFFFFFFFFFFFFFFF, (0x080F5B, 0x2A0D7F, 0x268F71, 0x129E61), 0x5E),
    (0x00000000000000000000000001, (0x302E71, 0x08091E, 0x1AF876, 0x24C716), 0x68),
    (0x80000000000000000000000000, (0x141FCE, 0x19330E, 0x0AF01E, 0x2BB084), 0x45),
    (0x0123456789ABCDEF0123456789, (0x09584A, 0x1721B2, 0x04DB90, 0x2DD476), 0xF9),
]


def all_crcs():
    return list(ref.CHANNEL_CRCS) + [ref.STASH_CRC]


class HashTest(unittest.TestCase):

    def test_golden_indices(self):
        for key, indices, stash in GOLDEN:
            self.assertEqual(ref.bucket_indices(key), indices, hex(key))
            self.assertEqual(ref.stash_set(key), stash, hex(key))

    def test_matrix_matches_serial(self):
        rng = random.Random(11)
        keys = [0, (1 << ref.KEY_BITS) - 1] + [1 << bit for bit in range(ref.KEY_BITS)]
        keys += [rng.getrandbits(ref.KEY_BITS) for _ in range(2000)]
        for crc in all_crcs():
            for key in keys:
                self.assertEqual(crc(key), ref.crc_serial(key, crc.poly, crc.seed, crc.width))

    def test_serial_is_polynomial_remainder(self):
        # No reflection and no final inversion: crc = (seed x^104 + key x^n) mod poly
        rng = random.Random(12)
        for crc in all_crcs():
            for _ in range(200):
                key = rng.getrandbits(ref.KEY_BITS)
                dividend = (crc.seed << ref.KEY_BITS) ^ (key << crc.width)
                self.assertEqual(crc(key), ref.poly_mod(dividend, crc.poly))

    def test_polynomials_distinct_and_irreducible(self):
        polys = list(ref.CHANNEL_POLYS) + [ref.STASH_POLY]
        self.assertEqual(len(set(polys)), len(polys))
        for poly in ref.CHANNEL_POLYS:
            self.assertEqual(poly.bit_length() - 1, ref.INDEX_BITS)
        self.assertEqual(ref.STASH_POLY.bit_length() - 1, ref.STASH_SET_BITS)
        for poly in polys:
            self.assertTrue(ref.is_irreducible(poly), hex(poly))

    def test_irreducible_test_rejects_products(self):
        self.assertFalse(ref.is_irreducible(0x458028))
        self.assertFalse(ref.is_irreducible(ref.poly_mulmod(0x11B, 0x11D, 1 << 40)))
        self.assertTrue(ref.is_irreducible(0x11D))

    def test_index_bits_linearly_independent(self):
        self.assertEqual(ref.index_rank(), 4 * ref.INDEX_BITS + ref.STASH_SET_BITS)

    def test_one_polynomial_with_four_seeds_collides_together(self):
        # A CRC is affine in the key, so seeds alone give every channel the same
        # collisions. Two keys that differ by the polynomial itself collide.
        crcs = [ref.CrcMatrix(ref.CHANNEL_POLYS[0], seed, ref.INDEX_BITS) for seed in ref.CHANNEL_SEEDS]
        rows = [mask for crc in crcs for mask, _ in crc.rows()]
        self.assertEqual(ref.gf2_rank(rows), ref.INDEX_BITS)
        rng = random.Random(13)
        for _ in range(20):
            first = rng.getrandbits(ref.KEY_BITS)
            second = first ^ ref.CHANNEL_POLYS[0]
            self.assertTrue(all(crc(first) == crc(second) for crc in crcs))
            ours = zip(ref.bucket_indices(first), ref.bucket_indices(second))
            self.assertEqual([a == b for a, b in ours], [True, False, False, False])

    def test_one_polynomial_excess_at_quarter_load(self):
        excess = ref.same_polynomial_excess(0.25)
        self.assertGreater(excess, 1200)
        self.assertLess(excess, 1260)
        self.assertGreater(excess, ref.STASH_SETS * ref.STASH_WAYS)


class DirectedKeyTest(unittest.TestCase):

    def test_chosen_indices(self):
        rng = random.Random(21)
        for _ in range(50):
            channels = rng.sample(range(ref.CHANNELS), rng.randint(1, ref.CHANNELS))
            wanted = {channel: rng.getrandbits(ref.INDEX_BITS) for channel in channels}
            stash = rng.getrandbits(ref.STASH_SET_BITS) if rng.random() < 0.5 else None
            key = ref.key_for_indices(wanted, stash, rng)
            self.assertLess(key, 1 << ref.KEY_BITS)
            indices = ref.bucket_indices(key)
            for channel, index in wanted.items():
                self.assertEqual(indices[channel], index)
            if stash is not None:
                self.assertEqual(ref.stash_set(key), stash)

    def test_group_is_distinct(self):
        wanted = {0: 1, 1: 2, 2: 3, 3: 4}
        keys = ref.keys_for_bucket_group(20, wanted, stash=9, rng=random.Random(22))
        self.assertEqual(len(set(keys)), 20)
        for key in keys:
            self.assertEqual(ref.bucket_indices(key), (1, 2, 3, 4))
            self.assertEqual(ref.stash_set(key), 9)


class TableTest(unittest.TestCase):

    def test_single_key_sequence(self):
        table = ref.Table()
        key = 0x123456789
        self.assertEqual(table.search(key), (ref.MISS, 0))
        self.assertEqual(table.delete(key), (ref.MISS, 0))
        self.assertEqual(table.insert(key, 0x11111), (ref.INSERTED, 0))
        self.assertEqual(table.search(key), (ref.HIT, 0x11111))
        self.assertEqual(table.insert(key, 0x22222), (ref.UPDATED, 0x11111))
        self.assertEqual(table.search(key), (ref.HIT, 0x22222))
        self.assertEqual(table.delete(key), (ref.DELETED, 0x22222))
        self.assertEqual(table.search(key), (ref.MISS, 0))
        self.assertEqual(table.request(ref.OP_RESERVED, key, 5), (ref.ERROR, 0))

    def test_ninth_key_of_a_group_kicks_into_the_stash(self):
        keys = ref.keys_for_bucket_group(9, {0: 7, 1: 7, 2: 7, 3: 7}, rng=random.Random(31))
        table = ref.Table(seed=3)
        for number, key in enumerate(keys[:8]):
            self.assertEqual(table.insert(key, number), (ref.INSERTED, 0))
        self.assertEqual(table.insert(keys[8], 8), (ref.KICKED, 0))
        self.assertEqual(table.kicks, ref.KICK_LIMIT)
        self.assertEqual(table.stash_used(), 1)
        for number, key in enumerate(keys):
            self.assertEqual(table.search(key), (ref.HIT, number))
        self.assertFalse(table.ovf_flag)

    def test_full_stash_set_overflows(self):
        keys = ref.keys_for_bucket_group(13, {0: 9, 1: 9, 2: 9, 3: 9}, stash=40, rng=random.Random(32))
        table = ref.Table(seed=4)
        statuses = [table.insert(key, number)[0] for number, key in enumerate(keys)]
        self.assertEqual(statuses, [ref.INSERTED] * 8 + [ref.KICKED] * 5)
        self.assertEqual(table.stash_used(), 4)
        self.assertTrue(table.ovf_flag)
        self.assertEqual(table.ovf_count, 1)
        self.assertEqual(len(table), 12)
        self.assertEqual(table.search(table.ovf_key), (ref.MISS, 0))
        self.assertEqual(table.ovf_result, keys.index(table.ovf_key))
        table.clear_overflow()
        self.assertEqual((table.ovf_flag, table.ovf_count, table.ovf_key), (False, 0, 0))

    def test_delete_from_stash_frees_the_way(self):
        keys = ref.keys_for_bucket_group(10, {0: 2, 1: 2, 2: 2, 3: 2}, stash=1, rng=random.Random(33))
        table = ref.Table(seed=5)
        for number, key in enumerate(keys):
            table.insert(key, number)
        in_stash = [key for key in keys if table.location[key][0] == "stash"]
        self.assertEqual(len(in_stash), 2)
        self.assertEqual(table.insert(in_stash[0], 99), (ref.UPDATED, keys.index(in_stash[0])))
        self.assertEqual(table.delete(in_stash[0]), (ref.DELETED, 99))
        self.assertEqual(table.stash_used(), 1)

    def test_ages_count_moves(self):
        keys = ref.keys_for_bucket_group(9, {0: 3, 1: 3, 2: 3, 3: 3}, rng=random.Random(34))
        table = ref.Table(seed=6)
        for number, key in enumerate(keys):
            table.insert(key, number)
        ages = [entry[1] for slots in table.buckets.values() for entry in slots if entry]
        ages += [entry[1] for ways in table.stash.values() for entry in ways if entry]
        self.assertEqual(len(ages), 9)
        self.assertTrue(all(0 <= age <= ref.AGE_MAX for age in ages))
        self.assertGreater(max(ages), 0)


class ScoreboardTest(unittest.TestCase):

    def test_sparse_insert_must_be_inserted(self):
        board = ref.Scoreboard()
        rng = random.Random(41)
        for _ in range(500):
            key = rng.getrandbits(ref.KEY_BITS)
            self.assertEqual(board.allowed(ref.OP_INSERT, key, 1), {(ref.INSERTED, 0)})
            board.apply(ref.OP_INSERT, key, 1)

    def test_crowded_insert_may_kick(self):
        keys = ref.keys_for_bucket_group(9, {0: 5, 1: 6, 2: 7, 3: 8}, rng=random.Random(42))
        board = ref.Scoreboard()
        for key in keys[:8]:
            board.apply(ref.OP_INSERT, key, 1)
        self.assertEqual(board.allowed(ref.OP_INSERT, keys[8], 2), {(ref.INSERTED, 0), (ref.KICKED, 0)})
        board.apply(ref.OP_DELETE, keys[0])
        self.assertEqual(board.allowed(ref.OP_INSERT, keys[8], 2), {(ref.INSERTED, 0)})

    def test_check_rejects_a_wrong_answer(self):
        board = ref.Scoreboard()
        key = 0xABCDEF
        self.assertIsNone(board.check(ref.OP_INSERT, key, 7, ref.INSERTED, 0))
        self.assertIsNotNone(board.check(ref.OP_SEARCH, key, 0, ref.HIT, 8))
        self.assertIsNotNone(board.check(ref.OP_SEARCH, key, 0, ref.MISS, 0))
        self.assertIsNone(board.check(ref.OP_SEARCH, key, 0, ref.HIT, 7))
        self.assertIsNone(board.check(ref.OP_DELETE, key, 0, ref.DELETED, 7))
        self.assertIsNone(board.check(ref.OP_DELETE, key, 0, ref.MISS, 0))

    def test_table_answers_are_allowed(self):
        # Random traffic with crowded groups, some sharing a stash set, so chains
        # reach the stash and overflow. Every answer of the model's own placement
        # must be allowed, and every key that it drops must be uncertain.
        rng = random.Random(43)
        table = ref.Table(seed=7)
        board = ref.Scoreboard()
        pool = [rng.getrandbits(ref.KEY_BITS) for _ in range(300)]
        for group in range(6):
            wanted = {channel: rng.getrandbits(ref.INDEX_BITS) for channel in range(ref.CHANNELS)}
            pool += ref.keys_for_bucket_group(11, wanted, stash=group % 2, rng=rng)
        drops = 0
        for _ in range(6000):
            key = rng.choice(pool)
            op = rng.choice([ref.OP_SEARCH, ref.OP_INSERT, ref.OP_INSERT, ref.OP_DELETE, ref.OP_RESERVED])
            value = rng.getrandbits(ref.RESULT_BITS)
            answer = table.request(op, key, value)
            self.assertIn(answer, board.allowed(op, key, value))
            board.apply(op, key, value, answer if op == ref.OP_SEARCH else None)
            if table.ovf_flag:
                drops += table.ovf_count
                self.assertTrue(board.may_be_dropped(table.ovf_key))
                table.clear_overflow()
            for other in set(board.states) | set(table.contents):
                self.assertIn(table.contents.get(other, ref.ABSENT), board.possible(other))
        self.assertGreater(drops, 0)
        self.assertGreater(table.stash_writes, 0)

    def test_table_gives_allowed_answers(self):
        keys = ref.keys_for_bucket_group(9, {0: 1, 1: 1, 2: 1, 3: 1}, rng=random.Random(44))
        table = ref.Table(seed=8)
        for number, key in enumerate(keys):
            outcomes = table.allowed(ref.OP_INSERT, key, number)
            self.assertIn(table.insert(key, number), outcomes)
            self.assertEqual((ref.KICKED, 0) in outcomes, number == 8)
        self.assertEqual(table.allowed(ref.OP_SEARCH, keys[3]), {(ref.HIT, 3)})
        table.delete(keys[3])
        self.assertEqual(table.allowed(ref.OP_SEARCH, keys[3]), {(ref.MISS, 0)})

    def test_link_reset_leaves_any_prefix(self):
        board = ref.Scoreboard()
        key = 0x55
        board.apply(ref.OP_INSERT, key, 1)
        board.link_reset([(ref.OP_INSERT, key, 2), (ref.OP_DELETE, key, 0), (ref.OP_INSERT, key, 3)])
        self.assertEqual(board.possible(key), {1, 2, ref.ABSENT, 3})
        self.assertEqual(board.allowed(ref.OP_SEARCH, key),
                         {(ref.HIT, 1), (ref.HIT, 2), (ref.HIT, 3), (ref.MISS, 0)})
        board.apply(ref.OP_INSERT, key, 4)
        self.assertEqual(board.allowed(ref.OP_SEARCH, key), {(ref.HIT, 4)})

    def test_reset_empties(self):
        board = ref.Scoreboard()
        board.apply(ref.OP_INSERT, 1, 1)
        board.reset()
        self.assertEqual(board.allowed(ref.OP_SEARCH, 1), {(ref.MISS, 0)})


class RateTest(unittest.TestCase):

    def test_latency(self):
        self.assertEqual(ref.pipeline_latency(16), 23)
        self.assertLessEqual(ref.pipeline_latency(ref.LAT_MAX), ref.LAT_MAX + 9)

    def test_full_rate_up_to_eighteen(self):
        self.assertEqual(ref.full_rate_latency_limit(), 18)
        self.assertEqual(ref.search_rate(16, 1066), 1066)
        self.assertEqual(ref.search_rate(18, 1066), 1066)
        self.assertLess(ref.search_rate(19, 1066), 1066)
        self.assertEqual(ref.search_rate(12, 800), 800)

    def test_rate_falls_with_latency(self):
        self.assertAlmostEqual(ref.search_rate(56, 1066), 1066 * 32 / 70)
        rates = [ref.search_rate(latency, 1066) for latency in range(ref.LAT_MIN, ref.LAT_MAX + 1)]
        self.assertEqual(rates, sorted(rates, reverse=True))

    def test_key_buffer_limit(self):
        self.assertEqual(ref.key_buffer_latency_limit(spare_cycles=0), 59)
        self.assertLessEqual(ref.LAT_MAX, ref.key_buffer_latency_limit())

    def test_insert_rate(self):
        self.assertEqual(ref.insert_entry_cycles(16), 44)
        self.assertEqual(ref.insert_entry_cycles(17), 44)
        self.assertAlmostEqual(ref.insert_rate(16, 1066), 1066 * 22 / 44)
        self.assertAlmostEqual(ref.insert_rate(16, 1066, entries=16), 1066 * 16 / 44)
        self.assertLess(ref.insert_rate(16, 1066, kicks=2), ref.insert_rate(16, 1066))
        self.assertLess(ref.insert_rate(16, 1066, entries=8), ref.insert_rate(16, 1066, entries=24))


if __name__ == "__main__":
    unittest.main()
