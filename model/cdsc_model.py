#!/usr/bin/env python3
import argparse
import os
import random
import sys
from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

MINIMUM_LENGTH = 64
MAXIMUM_LENGTH = 2048
CUT_THRESHOLD = 21

SETS = 512
WAYS = 4
TAG_BITS = 33
SEGMENT_SIZE = 64
SEQ_MODULUS = 1 << 20
PEERS = 16

INSERT_CUTOFF = 1015

LITERAL = 1
NEW = 2
REFERENCE = 3
PARKED = 4

KIND_NAMES = {LITERAL: "literal", NEW: "new", REFERENCE: "reference", PARKED: "parked"}


def splitmix64(index):
    z = ((index + 1) * 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


GEAR = [splitmix64(i) & MASK32 for i in range(256)]


def crc_table(polynomial_reflected):
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ polynomial_reflected
            else:
                crc >>= 1
        table.append(crc)
    return table


CRC32_TABLE = crc_table(0xEDB88320)
CRC32C_TABLE = crc_table(0x82F63B78)


def crc_update(table, crc, data):
    for byte in data:
        crc = (crc >> 8) ^ table[(crc ^ byte) & 0xFF]
    return crc


def crc32(data):
    return crc_update(CRC32_TABLE, MASK32, data) ^ MASK32


def crc32c(data):
    return crc_update(CRC32C_TABLE, MASK32, data) ^ MASK32


def fingerprint(data):
    length = len(data)
    return ((crc32c(data) << 32) | crc32(data)) ^ length


def gear_step(hash_value, byte):
    return ((hash_value << 1) + GEAR[byte]) & MASK32


def is_content_cut(hash_value):
    return (hash_value >> 20) < CUT_THRESHOLD


@dataclass
class Chunk:
    chunk_id: int
    peer: int
    start_cycle: int
    start_lane: int
    data: bytearray = field(default_factory=bytearray)
    end_cycle: int = -1
    end_lane: int = -1
    ended_by: str = ""

    @property
    def length(self):
        return len(self.data)

    @property
    def fingerprinted(self):
        return self.length >= MINIMUM_LENGTH and self.ended_by != ""

    @property
    def fingerprint(self):
        return fingerprint(self.data)


class Chunker:
    def __init__(self):
        self.hash = 0
        self.current = None
        self.last_peer = None
        self.next_id = 0
        self.ended = []
        self.starts = []

    def beat(self, cycle, valid, peer, data):
        if not valid:
            return []
        self.ended = []

        # peer change ends the chunk at the previous beat
        if self.last_peer is not None and peer != self.last_peer and self.current is not None:
            self.current.ended_by = "peer"
            self.ended.append(self.current)
            self.current = None
        self.last_peer = peer

        for lane in range(8):
            byte = (data >> (8 * lane)) & 0xFF
            if self.current is None:
                self.current = Chunk(self.next_id % 2048, peer, cycle, lane)
                self.next_id += 1
                self.starts.append(self.current)
            self.current.data.append(byte)
            self.current.end_cycle = cycle
            self.current.end_lane = lane
            self.hash = gear_step(self.hash, byte)

            if self.current.length >= MINIMUM_LENGTH and is_content_cut(self.hash):
                self.current.ended_by = "content"
            elif self.current.length == MAXIMUM_LENGTH:
                self.current.ended_by = "maximum"
            if self.current.ended_by:
                self.ended.append(self.current)
                self.current = None
        return self.ended


def chunk_stream(beats):
    chunker = Chunker()
    chunks = []
    for cycle, (valid, peer, data) in enumerate(beats):
        chunks.extend(chunker.beat(cycle, valid, peer, data))
    return chunks, chunker.starts


def beats_from_bytes(data, peer=0):
    if len(data) % 8:
        raise ValueError("a beat carries exactly eight bytes")
    return [(1, peer, int.from_bytes(data[i:i + 8], "little")) for i in range(0, len(data), 8)]


def chunk_bytes(data, peer=0):
    chunks, _ = chunk_stream(beats_from_bytes(data, peer))
    return chunks


@dataclass
class Decision:
    kind: int
    peer: int
    fingerprint: int
    seq: int = 0
    offset: int = 0
    verified: bool = False


class Index:
    def __init__(self):
        self.ways = [[None] * WAYS for _ in range(SETS)]
        self.round_robin = 0

    @staticmethod
    def split(fingerprint_value):
        return fingerprint_value % SETS, (fingerprint_value >> 9) & ((1 << TAG_BITS) - 1)

    def lookup(self, peer, fingerprint_value):
        set_number, tag = self.split(fingerprint_value)
        for entry in self.ways[set_number]:
            if entry is not None and entry[0] == peer and entry[3] == tag:
                return entry
        return None

    def insert(self, peer, fingerprint_value, seq, offset):
        set_number, tag = self.split(fingerprint_value)
        ways = self.ways[set_number]
        chosen = None
        for way, entry in enumerate(ways):
            if entry is not None and entry[0] == peer and entry[3] == tag:
                chosen = way
                break
        if chosen is None:
            for way, entry in enumerate(ways):
                if entry is None:
                    chosen = way
                    break
        if chosen is None:
            chosen = self.round_robin
        self.round_robin = (self.round_robin + 1) % WAYS
        ways[chosen] = (peer, seq, offset, tag)
        return chosen


# resident says which closed segments in the window a lookup finds in a
# resident slot ("all", "none" or a function of peer and seq). a hit on any
# other closed segment in the window is parked, and the egress passes it as
# a reference only when parked_verified is true and its verification matched.
class Engine:
    def __init__(self, window_log2=4, resident="all", parked_verified=True):
        self.window = 1 << window_log2
        self.resident = resident
        self.parked_verified = parked_verified
        self.index = Index()
        self.open_seq = [0] * PEERS
        self.fill = [0] * PEERS
        self.segments = {}
        self.egress_seq = [0] * PEERS
        self.egress_fill = [0] * PEERS

    def in_window(self, open_seq, seq):
        return (open_seq - seq) % SEQ_MODULUS < self.window

    def is_resident(self, peer, seq):
        if self.resident == "all":
            return True
        if self.resident == "none":
            return False
        return self.resident(peer, seq)

    def segment(self, peer, seq):
        return self.segments.setdefault((peer, seq), [None] * SEGMENT_SIZE)

    def lookup(self, peer, fingerprint_value, in_time=True, sweep=False):
        if sweep:
            return Decision(LITERAL, peer, fingerprint_value)

        # rules 1 to 3
        entry = self.index.lookup(peer, fingerprint_value)
        open_seq = self.open_seq[peer]
        if entry is not None and self.in_window(open_seq, entry[1]):
            seq = entry[1]
            offset = entry[2]
            stored = self.segment(peer, seq)[offset]
            if seq == open_seq:
                if offset < self.fill[peer] and stored == fingerprint_value:
                    return Decision(REFERENCE, peer, fingerprint_value, seq, offset, True)
            elif self.is_resident(peer, seq):
                if stored == fingerprint_value:
                    return Decision(REFERENCE, peer, fingerprint_value, seq, offset, True)
            else:
                return Decision(PARKED, peer, fingerprint_value, seq, offset, stored == fingerprint_value)

        # rule 4
        if not in_time:
            return Decision(LITERAL, peer, fingerprint_value)
        seq = open_seq
        offset = self.fill[peer]
        if offset == 0:
            self.segments[(peer, seq)] = [None] * SEGMENT_SIZE
        self.segment(peer, seq)[offset] = fingerprint_value
        self.index.insert(peer, fingerprint_value, seq, offset)
        self.fill[peer] += 1
        if self.fill[peer] == SEGMENT_SIZE:
            self.fill[peer] = 0
            self.open_seq[peer] = (seq + 1) % SEQ_MODULUS
        return Decision(NEW, peer, fingerprint_value, seq, offset)

    def egress(self, decision):
        peer = decision.peer
        if decision.kind == NEW:
            if (decision.seq, decision.offset) != (self.egress_seq[peer], self.egress_fill[peer]):
                raise AssertionError("new chunk out of order at the egress")
            self.egress_fill[peer] += 1
            if self.egress_fill[peer] == SEGMENT_SIZE:
                self.egress_fill[peer] = 0
                self.egress_seq[peer] = (self.egress_seq[peer] + 1) % SEQ_MODULUS
            return decision.kind, decision.seq, decision.offset
        if decision.kind == PARKED and not (decision.verified and self.parked_verified):
            return LITERAL, 0, 0
        if decision.kind in (REFERENCE, PARKED):
            # rule 5
            open_seq = self.egress_seq[peer]
            if not self.in_window(open_seq, decision.seq):
                return LITERAL, 0, 0
            if decision.seq == open_seq and decision.offset >= self.egress_fill[peer]:
                return LITERAL, 0, 0
            return REFERENCE, decision.seq, decision.offset
        return LITERAL, 0, 0


class FarEnd:
    def __init__(self, window_log2=4):
        self.window = 1 << window_log2
        self.open_seq = [0] * PEERS
        self.fill = [0] * PEERS
        self.history = {}

    def append(self, peer, seq, offset, fingerprint_value):
        if (seq, offset) != (self.open_seq[peer], self.fill[peer]):
            raise AssertionError(f"peer {peer}: new chunk at ({seq}, {offset}), expected "
                                 f"({self.open_seq[peer]}, {self.fill[peer]})")
        if offset == 0:
            self.history[(peer, seq)] = [None] * SEGMENT_SIZE
            self.history.pop((peer, (seq - self.window) % SEQ_MODULUS), None)
        self.history[(peer, seq)][offset] = fingerprint_value
        self.fill[peer] += 1
        if self.fill[peer] == SEGMENT_SIZE:
            self.fill[peer] = 0
            self.open_seq[peer] = (seq + 1) % SEQ_MODULUS

    def resolve(self, peer, seq, offset):
        if (self.open_seq[peer] - seq) % SEQ_MODULUS >= self.window:
            raise AssertionError(f"peer {peer}: reference to segment {seq} outside the window")
        if seq == self.open_seq[peer] and offset >= self.fill[peer]:
            raise AssertionError(f"peer {peer}: reference to ({seq}, {offset}) beyond the fill")
        return self.history[(peer, seq)][offset]

    def receive(self, peer, kind, seq, offset, fingerprint_value):
        if kind == NEW:
            self.append(peer, seq, offset, fingerprint_value)
        elif kind == REFERENCE:
            if self.resolve(peer, seq, offset) != fingerprint_value:
                raise AssertionError(f"peer {peer}: reference to ({seq}, {offset}) names other data")


def run_decisions(fingerprinted, window_log2=4, resident="all", parked_verified=True):
    engine = Engine(window_log2, resident, parked_verified)
    far_end = FarEnd(window_log2)
    decisions = [engine.lookup(peer, value) for peer, value in fingerprinted]
    results = []
    for decision in decisions:
        kind, seq, offset = engine.egress(decision)
        far_end.receive(decision.peer, kind, seq, offset, decision.fingerprint)
        results.append((kind, seq, offset))
    return results


class StreamBuilder:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.beats = []

    def idle(self, cycles, junk=False):
        for _ in range(cycles):
            if junk:
                self.beats.append((0, self.random.randrange(PEERS), self.random.getrandbits(64)))
            else:
                self.beats.append((0, 0, 0))

    def send(self, peer, data, gap_probability=0.0, longest_gap=4):
        for beat in beats_from_bytes(data, peer):
            if self.random.random() < gap_probability:
                self.idle(self.random.randint(1, longest_gap), junk=True)
            self.beats.append(beat)

    def random_bytes(self, length):
        return bytes(self.random.getrandbits(8) for _ in range(length))


def vector_stream(seed=7):
    builder = StreamBuilder(seed)
    base = builder.random_bytes(4096)
    builder.idle(2)

    # random data, then a repeat with idle gaps
    builder.send(0, base)
    builder.send(0, base[512:1536], gap_probability=0.12)

    # back-to-back peer change
    builder.send(1, builder.random_bytes(800))

    # equal crcs, different lengths, after a gap
    builder.idle(20)
    builder.send(2, bytes([0xFF] * 4) + bytes(100))
    builder.send(3, bytes([0xFF] * 4) + bytes(92))

    # short chunks
    builder.send(4, builder.random_bytes(16))
    builder.send(5, builder.random_bytes(24))
    builder.send(4, builder.random_bytes(8))
    builder.idle(3)
    builder.send(6, builder.random_bytes(40))
    builder.idle(1)
    builder.send(5, builder.random_bytes(56))

    # maximum-length chunk with a gap inside
    zeros = bytes(MAXIMUM_LENGTH)
    builder.send(7, zeros[:1024])
    builder.idle(6)
    builder.send(7, zeros[1024:] + builder.random_bytes(400))

    # the same bytes again from peer 0 and from peer 1
    builder.send(0, base[:1400])
    builder.send(1, base[:1400])

    # peer changes after gaps of several lengths
    for step, gap in enumerate([0, 1, 2, 13, 0, 30, 1, 0]):
        length = 8 * builder.random.randint(15, 50)
        builder.send(2 + step % 3, builder.random_bytes(length))
        builder.idle(gap)

    # longer run, then another repeat with gaps
    builder.send(9, builder.random_bytes(4000))
    builder.send(0, base[1536:], gap_probability=0.05)

    # same peer after a gap, then another peer after a gap
    builder.send(1, builder.random_bytes(600))
    builder.idle(5)
    builder.send(1, builder.random_bytes(400))
    builder.idle(9)
    builder.send(8, builder.random_bytes(32))
    builder.idle(4)
    return builder.beats


def write_vectors(directory, seed=7):
    beats = vector_stream(seed)
    chunks, starts = chunk_stream(beats)
    fingerprinted = [chunk for chunk in chunks if chunk.fingerprinted]
    command = f"model/cdsc_model.py vectors, seed {seed}"
    os.makedirs(directory, exist_ok=True)

    with open(os.path.join(directory, "chunk_stream.hex"), "w") as stream_file:
        stream_file.write(f"// generated by {command}: {{valid, peer, 8'h00, data}} for each cycle\n")
        for valid, peer, data in beats:
            stream_file.write(f"{valid:01x}{peer:01x}00{data:016x}\n")

    with open(os.path.join(directory, "chunk_expect.hex"), "w") as expect_file:
        expect_file.write(f"// generated by {command}: {{start cycle, 4'h0, start lane, length, "
                          f"fingerprint}} for each ended chunk of 64 bytes or more\n")
        for chunk in fingerprinted:
            expect_file.write(f"{chunk.start_cycle:04x}0{chunk.start_lane:01x}"
                              f"{chunk.length:04x}{chunk.fingerprint:016x}\n")

    with open(os.path.join(directory, "chunk_starts.hex"), "w") as starts_file:
        starts_file.write(f"// generated by {command}: {{start cycle, 4'h0, start lane}} "
                          f"for each chunk start\n")
        for chunk in starts:
            starts_file.write(f"{chunk.start_cycle:04x}0{chunk.start_lane:01x}\n")

    return beats, chunks, starts


def summary(beats, chunks, starts):
    lengths = [chunk.length for chunk in chunks if chunk.fingerprinted]
    short = sum(1 for chunk in chunks if not chunk.fingerprinted)
    causes = {}
    for chunk in chunks:
        causes[chunk.ended_by] = causes.get(chunk.ended_by, 0) + 1
    return (f"{len(beats)} cycles, {len(starts)} chunk starts, {len(lengths)} fingerprinted chunks "
            f"(lengths {min(lengths)} to {max(lengths)}), {short} short ended chunks, "
            f"ends by {causes}")


def main(arguments):
    parser = argparse.ArgumentParser(prog="cdsc_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write the chunker and fingerprint vectors")
    vectors.add_argument("directory")
    vectors.add_argument("--seed", type=int, default=7)
    options = parser.parse_args(arguments)

    if options.command == "vectors":
        beats, chunks, starts = write_vectors(options.directory, options.seed)
        print(summary(beats, chunks, starts))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
