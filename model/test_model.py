import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cdsc_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def segment_of(peer, count, seed):
    generator = random.Random(seed)
    return [(peer, generator.getrandbits(64)) for _ in range(count)]


class CrcTest(unittest.TestCase):
    def test_crc32_check_value(self):
        self.assertEqual(model.crc32(b"123456789"), 0xCBF43926)

    def test_crc32c_check_value(self):
        self.assertEqual(model.crc32c(b"123456789"), 0xE3069283)

    def test_gear_table(self):
        self.assertEqual(len(set(model.GEAR)), 256)
        self.assertEqual(model.GEAR[0], model.splitmix64(0) & model.MASK32)
        self.assertEqual(model.splitmix64(0), 0xE220A8397B1DCDAF)


class ChunkTest(unittest.TestCase):
    def test_random_data_statistics(self):
        data = random.Random(1).randbytes(1 << 18)
        lengths = [chunk.length for chunk in model.chunk_bytes(data)]
        average = sum(lengths) / len(lengths)
        self.assertGreater(average, 245)
        self.assertLess(average, 265)
        self.assertEqual(min(lengths), 64)
        self.assertLessEqual(max(lengths), 2048)

    def test_maximum_length_cut(self):
        chunks = model.chunk_bytes(bytes(3 * 2048))
        self.assertEqual([chunk.length for chunk in chunks], [2048, 2048, 2048])
        self.assertEqual({chunk.ended_by for chunk in chunks}, {"maximum"})

    def test_cut_depends_only_on_chunk(self):
        generator = random.Random(5)
        body = generator.randbytes(4096)
        first = model.chunk_bytes(body)
        second = model.chunk_bytes(generator.randbytes(800) + body)
        first_prints = [chunk.fingerprint for chunk in first]
        second_prints = [chunk.fingerprint for chunk in second]
        self.assertTrue(set(first_prints[1:]) <= set(second_prints))

    def test_cut_lanes_and_ids(self):
        data = random.Random(2).randbytes(1 << 14)
        chunks = model.chunk_bytes(data)
        position = 0
        for number, chunk in enumerate(chunks):
            self.assertEqual(chunk.chunk_id, number)
            self.assertEqual((chunk.start_cycle, chunk.start_lane), divmod(position, 8))
            position += chunk.length
            self.assertEqual((chunk.end_cycle, chunk.end_lane), divmod(position - 1, 8))
        self.assertTrue(any(chunk.start_lane != 0 for chunk in chunks))

    def test_length_fold(self):
        short = bytes([0xFF] * 4) + bytes(60)
        long = bytes([0xFF] * 4) + bytes(2044)
        self.assertEqual(model.crc32(short), model.crc32(long))
        self.assertEqual(model.crc32c(short), model.crc32c(long))
        self.assertNotEqual(model.fingerprint(short), model.fingerprint(long))
        self.assertEqual(model.fingerprint(short), 0xFFFFFFFFFFFFFFFF ^ 64)

    def test_peer_change_cut(self):
        beats = model.beats_from_bytes(bytes(range(24)), peer=1)
        beats += model.beats_from_bytes(random.Random(3).randbytes(96), peer=2)
        beats += [(0, 0, 0)] * 5
        beats += model.beats_from_bytes(bytes(8), peer=3)
        chunks, starts = model.chunk_stream(beats)
        self.assertEqual([(chunk.peer, chunk.length, chunk.ended_by) for chunk in chunks[:2]],
                         [(1, 24, "peer"), (2, 96, "peer")])
        self.assertFalse(chunks[0].fingerprinted)
        self.assertTrue(chunks[1].fingerprinted)
        self.assertEqual([(chunk.start_cycle, chunk.start_lane, chunk.chunk_id) for chunk in starts],
                         [(0, 0, 0), (3, 0, 1), (20, 0, 2)])

    def test_same_peer_continues_after_gap(self):
        data = random.Random(4).randbytes(2048)
        whole = model.chunk_bytes(data, peer=6)
        beats = model.beats_from_bytes(data, peer=6)
        gapped = beats[:10] + [(0, 9, 0x0123456789ABCDEF)] * 3 + beats[10:]
        chunks, _ = model.chunk_stream(gapped)
        self.assertEqual([chunk.fingerprint for chunk in chunks],
                         [chunk.fingerprint for chunk in whole])

    def test_idle_cycles_keep_hash(self):
        chunker = model.Chunker()
        chunker.beat(0, 1, 2, 0x1122334455667788)
        before = chunker.hash
        chunker.beat(1, 0, 2, 0xFFFFFFFFFFFFFFFF)
        chunker.beat(2, 0, 7, 0x0123456789ABCDEF)
        self.assertEqual(chunker.hash, before)
        self.assertEqual(chunker.current.length, 8)
        self.assertEqual(chunker.current.end_cycle, 0)


class DecisionTest(unittest.TestCase):
    def test_repeat_gives_reference(self):
        chunks = segment_of(0, 10, 1)
        results = model.run_decisions(chunks + chunks[:3])
        self.assertEqual([kind for kind, _, _ in results[:10]], [model.NEW] * 10)
        self.assertEqual(results[10:], [(model.REFERENCE, 0, 0), (model.REFERENCE, 0, 1),
                                        (model.REFERENCE, 0, 2)])

    def test_other_peer_never_hits(self):
        chunks = segment_of(3, 5, 2)
        again = [(5, value) for _, value in chunks[4:] + chunks[:4]]
        results = model.run_decisions(chunks + again + again[:1])
        self.assertEqual(results[5:10], [(model.NEW, 0, offset) for offset in range(5)])
        self.assertEqual(results[10], (model.REFERENCE, 0, 0))

    def test_partial_tag_collision(self):
        first = 0x0000_0123_4567_89AB
        second = first | (1 << 50)
        results = model.run_decisions([(0, first), (0, second), (0, second), (0, first)])
        self.assertEqual(results, [(model.NEW, 0, 0), (model.NEW, 0, 1), (model.REFERENCE, 0, 1),
                                   (model.NEW, 0, 2)])

    def test_segment_close(self):
        chunks = segment_of(2, 65, 3)
        results = model.run_decisions(chunks)
        self.assertEqual(results[63], (model.NEW, 0, 63))
        self.assertEqual(results[64], (model.NEW, 1, 0))

    def test_window(self):
        first = segment_of(1, 64, 4)
        rest = segment_of(1, 64 * 2, 5)
        results = model.run_decisions(first + rest[:10] + first[:1], window_log2=1)
        self.assertEqual(results[-1], (model.REFERENCE, 0, 0))
        results = model.run_decisions(first + rest[:64] + first[:1], window_log2=1)
        self.assertEqual(results[-1], (model.NEW, 2, 0))
        results = model.run_decisions(first + rest + first[:1], window_log2=1)
        self.assertEqual(results[-1], (model.NEW, 3, 0))

    def test_parked_hits(self):
        chunks = segment_of(4, 70, 6)
        verified = model.run_decisions(chunks + chunks[:1], resident="none")
        self.assertEqual(verified[-1], (model.REFERENCE, 0, 0))
        late = model.run_decisions(chunks + chunks[:1] + chunks[:1], resident="none",
                                   parked_verified=False)
        self.assertEqual(late[-2:], [(model.LITERAL, 0, 0), (model.LITERAL, 0, 0)])

    def test_open_segment_needs_fill(self):
        engine = model.Engine()
        engine.lookup(0, 0x1234)
        engine.fill[0] = 0
        decision = engine.lookup(0, 0x1234)
        self.assertEqual((decision.kind, decision.seq, decision.offset), (model.NEW, 0, 0))

    def test_insert_cutoff_and_sweep(self):
        engine = model.Engine()
        self.assertEqual(engine.lookup(0, 7, in_time=False).kind, model.LITERAL)
        self.assertEqual(engine.lookup(0, 7, sweep=True).kind, model.LITERAL)
        self.assertEqual(engine.fill[0], 0)

    def test_way_choice(self):
        index = model.Index()
        prints = [set_zero << 9 for set_zero in range(1, 7)]
        ways = [index.insert(0, value, 0, offset) for offset, value in enumerate(prints[:4])]
        self.assertEqual(ways, [0, 1, 2, 3])
        self.assertEqual(index.insert(0, prints[4], 0, 4), 0)
        self.assertEqual(index.insert(0, prints[5], 0, 5), 1)
        self.assertEqual(index.insert(0, prints[4], 1, 0), 0)
        self.assertEqual(index.lookup(0, prints[4]), (0, 1, 0, prints[4] >> 9))
        self.assertIsNone(index.lookup(1, prints[4]))

    def test_far_end_rejects_disorder(self):
        far_end = model.FarEnd(window_log2=1)
        far_end.append(0, 0, 0, 11)
        with self.assertRaises(AssertionError):
            far_end.append(0, 0, 2, 12)
        with self.assertRaises(AssertionError):
            far_end.receive(0, model.REFERENCE, 0, 0, 12)
        with self.assertRaises(AssertionError):
            far_end.resolve(0, 1, 0)


class VectorTest(unittest.TestCase):
    def test_committed_vectors_match_generator(self):
        committed = os.path.join(REPOSITORY, "tests", "cases")
        with tempfile.TemporaryDirectory() as scratch:
            model.write_vectors(scratch)
            for name in ("chunk_stream.hex", "chunk_expect.hex", "chunk_starts.hex"):
                with open(os.path.join(scratch, name)) as fresh, \
                        open(os.path.join(committed, name)) as kept:
                    self.assertEqual(fresh.read(), kept.read(), name)

    def test_vector_contents(self):
        beats = model.vector_stream()
        chunks, starts = model.chunk_stream(beats)
        lengths = [chunk.length for chunk in chunks if chunk.fingerprinted]
        self.assertIn(2048, lengths)
        self.assertTrue(any(chunk.length < 64 for chunk in chunks))
        self.assertGreater(len(beats), 2500)
        self.assertLess(len(beats), 65536)
        prints = [(chunk.peer, chunk.fingerprint) for chunk in chunks if chunk.fingerprinted]
        self.assertLess(len(set(prints)), len(prints))


if __name__ == "__main__":
    unittest.main()
