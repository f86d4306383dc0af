import binascii
import random
import unittest
import zlib
from pathlib import Path

import fte_model as fte

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def reflect(value, width):
    return int(f"{value:0{width}b}"[::-1], 2)


def to_bytes(value, width):
    return value.to_bytes(width // 8, "big")


def crc32_from_zlib(data):
    # zlib runs the polynomial reflected and inverts its result, so it is fed bit-reversed bytes
    # and both steps are undone on its result
    return reflect(zlib.crc32(bytes(reflect(byte, 8) for byte in data)) ^ 0xFFFFFFFF, 32)


def crc32_unaligned_from_zlib(value, width):
    # fold the preset into the first 32 message bits and pad with leading zeros to whole bytes,
    # which leaves a CRC with a zero preset unchanged
    folded = value ^ (0xFFFFFFFF << (width - 32))
    padded = -width % 8 + width
    data = bytes(reflect(byte, 8) for byte in to_bytes(folded, padded))
    return reflect(zlib.crc32(data, 0xFFFFFFFF) ^ 0xFFFFFFFF, 32)


def crc16_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = (crc << 1) ^ 0x1021 if crc & 0x8000 else crc << 1
        table.append(crc & 0xFFFF)
    return table


def crc16_from_table(value, width):
    folded = value ^ (0xFFFF << (width - 16))
    padded = -width % 8 + width
    table = crc16_table()
    crc = 0
    for byte in to_bytes(folded, padded):
        crc = ((crc << 8) & 0xFFFF) ^ table[(crc >> 8) ^ byte]
    return crc


def cell_message(fixed, cell):
    message = fixed
    for beat in fte.cell_beats(cell):
        message = message << 128 | beat
    return message


def read_vectors(name):
    rows = []
    for text in (CASES / name).read_text().splitlines():
        if not text.startswith("//"):
            rows.append([int(part, 16) for part in text.split("_")])
    return rows


class CrcTest(unittest.TestCase):

    def test_check_values(self):
        message = int.from_bytes(b"123456789", "big")
        self.assertEqual(fte.crc_update(fte.CRC32_PRESET, message, 72, fte.CRC32_POLY, 32), 0x0376E6E7)
        self.assertEqual(fte.crc_update(fte.CRC16_PRESET, message, 72, fte.CRC16_POLY, 16), 0x29B1)

    def test_crc32_against_zlib_on_bytes(self):
        generator = random.Random(1)
        for length in list(range(1, 20)) + [64, 70]:
            data = bytes(generator.getrandbits(8) for _ in range(length))
            value = int.from_bytes(data, "big")
            ours = fte.crc_update(fte.CRC32_PRESET, value, 8 * length, fte.CRC32_POLY, 32)
            self.assertEqual(ours, crc32_from_zlib(data))
            if length >= 4:
                self.assertEqual(ours, crc32_unaligned_from_zlib(value, 8 * length))

    def test_crc32_of_cells_against_zlib(self):
        generator = random.Random(2)
        samples = [(0, 0), ((1 << 42) - 1, (1 << 512) - 1)]
        samples += [(generator.getrandbits(42), generator.getrandbits(512)) for _ in range(32)]
        for fixed, cell in samples:
            expected = crc32_unaligned_from_zlib(cell_message(fixed, cell), 554)
            self.assertEqual(fte.crc32_message(fixed, cell), expected)

    def test_crc16_against_table_and_binascii(self):
        generator = random.Random(3)
        samples = [(0, 0), ((1 << 42) - 1, (1 << 31) - 1)]
        samples += [(generator.getrandbits(42), generator.getrandbits(31)) for _ in range(64)]
        for fixed, piggyback in samples:
            message = fixed << 31 | piggyback
            ours = fte.crc16_message(fixed, piggyback)
            self.assertEqual(ours, crc16_from_table(message, 73))
            folded = message ^ (0xFFFF << 57)
            self.assertEqual(ours, binascii.crc_hqx(to_bytes(folded, 80), 0))

    def test_beat_order(self):
        cell = 1 << 127
        self.assertEqual(fte.cell_beats(cell), [1 << 127, 0, 0, 0])
        self.assertEqual(fte.crc32_message(0, cell),
                         fte.crc_update(fte.CRC32_PRESET, 1 << 511, 554, fte.CRC32_POLY, 32))

    def test_vector_files(self):
        for fixed, piggyback, cell, crc32, crc16 in read_vectors("crc_vectors.hex"):
            self.assertEqual(crc32, crc32_unaligned_from_zlib(cell_message(fixed, cell), 554))
            self.assertEqual(crc16, crc16_from_table(fixed << 31 | piggyback, 73))
        for row in read_vectors("header_vectors.hex"):
            header, crc16_ok = fte.decode_header(row[-1])
            self.assertTrue(crc16_ok)
            self.assertEqual(header.kind, row[0])
            self.assertEqual(fte.encode_header(header), row[-1])


class BeatTest(unittest.TestCase):

    def test_cell_round_trip(self):
        generator = random.Random(4)
        for _ in range(32):
            header = fte.Header(kind=fte.CELL, epoch=generator.getrandbits(2),
                                link_seq=generator.getrandbits(12), pair=generator.getrandbits(4),
                                pair_seq=generator.getrandbits(12), first=1, last=generator.getrandbits(1),
                                bytes=generator.getrandbits(6), ack_valid=1, nak=generator.getrandbits(1),
                                ack_seq=generator.getrandbits(12), head_valid=1,
                                head_pair=generator.getrandbits(4), head_value=generator.getrandbits(12))
            cell = generator.getrandbits(512)
            beats = fte.encode_cell(header, cell)
            decoded, payload, crc32_ok, crc16_ok = fte.decode_cell(beats)
            self.assertTrue(crc32_ok and crc16_ok)
            self.assertEqual(payload, cell)
            self.assertEqual(decoded.crc32, fte.bits(beats[0], 85, 54))
            header.crc32 = decoded.crc32
            self.assertEqual(decoded, header)
            self.assertEqual(beats[0] & 0x7F, 0)

    def test_single_bit_errors(self):
        beats = fte.encode_cell(fte.Header(kind=fte.CELL, link_seq=5, pair=3, pair_seq=9, bytes=63), 1 << 300)
        for bit in range(7, 128):
            header, _, crc32_ok, crc16_ok = fte.decode_cell([beats[0] ^ 1 << bit] + beats[1:])
            self.assertEqual(crc32_ok, bit < 54, bit)
            self.assertEqual(crc16_ok, bit in range(54, 86), bit)
        _, _, crc32_ok, crc16_ok = fte.decode_cell(beats[:3] + [beats[3] ^ 1] + beats[4:])
        self.assertEqual((crc32_ok, crc16_ok), (False, True))

    def test_other_types(self):
        samples = [
            fte.Header(kind=fte.HDR, epoch=2, ack_valid=1, ack_seq=4095, head_valid=1, head_pair=15, head_value=7),
            fte.Header(kind=fte.INIT, epoch=1, tr=1, ack=1, epoch_valid=0),
            fte.Header(kind=fte.TAIL, epoch=3, pair=6, pair_seq=4000),
        ]
        for header in samples:
            decoded, crc16_ok = fte.decode_header(fte.encode_header(header))
            self.assertTrue(crc16_ok)
            self.assertEqual(decoded, header)
        self.assertEqual(fte.encode_header(samples[1]) >> 119 & 7, 0b110)
        with self.assertRaises(ValueError):
            fte.encode_header(fte.Header(kind=fte.HDR, link_seq=1))
        with self.assertRaises(ValueError):
            fte.encode_header(fte.Header(kind=fte.TAIL, bytes=1))
        with self.assertRaises(ValueError):
            fte.encode_header(fte.Header(kind=fte.CELL, pair=16))

    def test_replay_keeps_crc32(self):
        header = fte.Header(kind=fte.CELL, link_seq=77, pair=2, pair_seq=4095, first=1, last=1, bytes=10,
                            ack_valid=1, ack_seq=12, head_valid=1, head_pair=1, head_value=300)
        beats = fte.encode_cell(header, 0x1234 << 200)
        stored = fte.replay_copy(beats[0])
        self.assertEqual(fte.bits(stored, 53, 7), 0)
        resent = fte.refill(stored, ack_valid=1, nak=1, ack_seq=99, head_valid=1, head_pair=9, head_value=4000)
        decoded, payload, crc32_ok, crc16_ok = fte.decode_cell([resent] + beats[1:])
        self.assertTrue(crc32_ok and crc16_ok)
        self.assertEqual((decoded.nak, decoded.ack_seq, decoded.head_pair, decoded.head_value), (1, 99, 9, 4000))
        self.assertEqual(fte.refill(stored, **{name: getattr(header, name) for name in
                         ("ack_valid", "nak", "ack_seq", "head_valid", "head_pair", "head_value")}), beats[0])


class LinkTest(unittest.TestCase):

    def test_classify_at_wrap(self):
        self.assertEqual(fte.classify_link_seq(0, 0), "expected")
        self.assertEqual(fte.classify_link_seq(1, 4095), "ahead")
        self.assertEqual(fte.classify_link_seq(4095, 0), "duplicate")
        self.assertEqual(fte.classify_link_seq(2047, 0), "ahead")
        self.assertEqual(fte.classify_link_seq(2048, 0), "duplicate")

    def test_ack_and_nak(self):
        receiver = fte.LinkReceiver(expected=4094)
        self.assertEqual(receiver.receive(4094, True), (True, "ACK"))
        self.assertEqual(receiver.last_accepted, 4094)
        self.assertEqual(receiver.receive(0, True), (False, "NAK"))
        self.assertEqual(receiver.receive(1, True), (False, None))
        self.assertEqual(receiver.receive(4095, False), (False, None))
        self.assertEqual(receiver.receive(4093, True), (False, "ACK"))
        self.assertEqual(receiver.receive(4095, True), (True, "ACK"))
        self.assertEqual(receiver.expected, 0)
        self.assertEqual(receiver.receive(0, False), (False, "NAK"))
        self.assertEqual(receiver.last_accepted, 4095)

    def test_fresh_receiver_acks_4095(self):
        receiver = fte.LinkReceiver()
        self.assertEqual(receiver.receive(4090, True), (False, "ACK"))
        self.assertEqual(receiver.last_accepted, 4095)
        self.assertEqual(fte.ack_release(0, 5, 4095), 0)

    def test_cumulative_ack_at_wrap(self):
        self.assertEqual(fte.ack_release(4090, 10, 3), 4)
        self.assertEqual(fte.ack_release(4090, 10, 9), 10)
        self.assertEqual(fte.ack_release(4090, 10, 10), 4090)
        self.assertEqual(fte.ack_release(4090, 10, 4089), 4090)
        self.assertEqual(fte.ack_release(7, 7, 6), 7)


class CreditTest(unittest.TestCase):

    def test_window_at_wrap(self):
        credit = fte.PairCredit(next_seq=4092, peer_head=4092)
        sent = [credit.send() for _ in range(8)]
        self.assertEqual(sent, [4092, 4093, 4094, 4095, 0, 1, 2, 3])
        self.assertFalse(credit.has_credit())
        with self.assertRaises(ValueError):
            credit.send()

    def test_late_head_at_wrap(self):
        credit = fte.PairCredit(next_seq=4, peer_head=4092)
        self.assertEqual(credit.apply_head(2), 6)
        self.assertEqual(credit.apply_head(4094), 0)
        self.assertEqual(credit.apply_head(2), 0)
        self.assertEqual(credit.apply_head(5), 0)
        self.assertEqual(credit.apply_head(4), 2)
        self.assertEqual(credit.peer_head, 4)
        self.assertEqual(credit.outstanding(), 0)

    def test_head_beyond_next_is_ignored(self):
        credit = fte.PairCredit(next_seq=4095, peer_head=4090)
        self.assertEqual(credit.apply_head(0), 0)
        self.assertEqual(credit.apply_head(4095), 5)

    def test_discard_returns_outstanding(self):
        credit = fte.PairCredit(next_seq=1, peer_head=4091)
        self.assertEqual(credit.discard(), 6)
        self.assertEqual((credit.next_seq, credit.peer_head), (0, 0))


class ReorderTest(unittest.TestCase):

    def test_window_and_slot_at_wrap(self):
        pair = fte.ReorderPair(head=4093)
        self.assertEqual(fte.slot_index(5, 4093), 45)
        self.assertEqual(fte.slot_index(5, 4), 44)
        self.assertTrue(pair.write(4, "d"))
        self.assertFalse(pair.write(4, "again"))
        self.assertFalse(pair.write(5, "outside"))
        self.assertFalse(pair.write(4092, "behind"))
        self.assertFalse(pair.write(4093, "stale", epoch_ok=False))
        self.assertFalse(pair.write(4093, "bad", good=False))
        self.assertTrue(pair.write(4093, "a"))
        self.assertEqual(pair.release(), (4093, "a", False))
        self.assertIsNone(pair.release())

    def test_in_order_release(self):
        pair = fte.ReorderPair(head=4094)
        for seq in (1, 4095, 0, 4094):
            self.assertTrue(pair.write(seq, seq))
        released = [pair.release()[0] for _ in range(4)]
        self.assertEqual(released, [4094, 4095, 0, 1])
        self.assertEqual(pair.head, 2)

    def test_timeout_skips_to_oldest_cell(self):
        pair = fte.ReorderPair(head=4094)
        pair.write(1, "x")
        pair.write(3, "y")
        self.assertEqual([pair.tick(4) for _ in range(3)], [0, 0, 0])
        self.assertEqual(pair.tick(4), 3)
        self.assertEqual(pair.head, 1)
        self.assertEqual(pair.release(), (1, "x", True))
        self.assertEqual([pair.tick(2) for _ in range(2)], [0, 1])
        self.assertEqual(pair.release(), (3, "y", True))

    def test_timeout_restarts_when_gap_fills(self):
        pair = fte.ReorderPair(head=10)
        pair.write(12, "late")
        pair.tick(3)
        pair.tick(3)
        pair.write(10, "head")
        self.assertEqual(pair.tick(3), 0)
        self.assertEqual(pair.waited, 0)
        self.assertEqual(pair.release(), (10, "head", False))
        self.assertEqual([pair.tick(3) for _ in range(3)], [0, 0, 1])

    def test_timeout_skips_to_tail(self):
        pair = fte.ReorderPair(head=4090)
        self.assertEqual(pair.tick(1), 0)
        self.assertTrue(pair.apply_tail(2))
        self.assertFalse(pair.apply_tail(4095))
        self.assertEqual([pair.tick(2) for _ in range(2)], [0, 8])
        self.assertEqual(pair.head, 2)
        self.assertIsNone(pair.tail)
        self.assertEqual(pair.tick(2), 0)
        pair.write(2, "next")
        self.assertEqual(pair.release(), (2, "next", True))

    def test_cell_before_tail_wins(self):
        pair = fte.ReorderPair(head=0)
        pair.apply_tail(6)
        pair.write(3, "c")
        self.assertEqual(pair.tick(1), 3)
        self.assertEqual(pair.tail, 6)

    def test_spent_tail_is_cleared(self):
        pair = fte.ReorderPair(head=4095)
        pair.apply_tail(0)
        pair.write(4095, "a")
        pair.release()
        self.assertIsNone(pair.tail)
        for seq in range(2048):
            pair.write(pair.head, seq)
            pair.release()
        self.assertEqual(pair.tick(1), 0)
        self.assertFalse(pair.apply_tail(pair.head))


class EpochTest(unittest.TestCase):

    def connected(self, epoch):
        engine = fte.EpochState(epoch=epoch, valid=True)
        for link in range(fte.LINKS):
            engine.observe(link, epoch)
        return engine

    def test_core_reset_fields(self):
        engine = self.connected(2)
        engine.core_reset()
        self.assertEqual(engine.init_fields(), (1, 0, 0))
        self.assertFalse(engine.accepts(0))

    def test_both_ends_fresh_meet_at_one(self):
        near = fte.EpochState()
        far = fte.EpochState()
        self.assertEqual(near.receive_init(0, *far.init_fields()), "advance")
        self.assertEqual(far.receive_init(0, *fte.EpochState().init_fields()), "advance")
        self.assertEqual((near.epoch, far.epoch, near.valid, far.valid), (1, 1, True, True))
        self.assertEqual(near.receive_init(1, 1, 0, 0), "offer")
        self.assertEqual(near.epoch, 1)

    def test_adopt_offer(self):
        engine = fte.EpochState()
        self.assertEqual(engine.receive_init(2, 0, 1, 3), "adopt")
        self.assertEqual(engine.init_fields(), (0, 1, 3))
        self.assertTrue(engine.accepts(3))
        self.assertFalse(engine.accepts(2))

    def test_reset_with_one_link_down(self):
        peer = self.connected(1)
        engine = fte.EpochState()
        actions = [peer.receive_init(link, *engine.init_fields()) for link in range(3)]
        self.assertEqual(actions, ["discard", "offer", "offer"])
        self.assertEqual((peer.epoch, peer.tunnel_resets), (2, 1))

        self.assertEqual(engine.receive_init(0, *peer.init_fields()), "adopt")
        for link in range(3):
            peer.observe(link, *engine.init_fields()[2:])

        self.assertEqual(peer.receive_init(3, 1, 0, 0), "offer")
        self.assertEqual((peer.epoch, peer.tunnel_resets), (2, 1))

        engine.core_reset()
        self.assertEqual(peer.receive_init(1, *engine.init_fields()), "discard")
        self.assertEqual((peer.epoch, peer.tunnel_resets), (3, 2))

    def test_late_link_before_any_echo(self):
        peer = self.connected(3)
        self.assertEqual(peer.receive_init(0, 1, 0, 0), "discard")
        self.assertEqual(peer.epoch, 0)
        self.assertEqual(peer.receive_init(3, 1, 0, 0), "offer")
        self.assertEqual(peer.tunnel_resets, 1)

    def test_old_epoch_beats_set_no_echo(self):
        peer = self.connected(1)
        peer.receive_init(0, 1, 0, 0)
        peer.observe(1, 1)
        peer.observe(2, 2, epoch_valid=0)
        self.assertEqual(peer.echo, [False, False, False, False])
        self.assertFalse(peer.accepts(1))
        self.assertTrue(peer.accepts(2))


if __name__ == "__main__":
    unittest.main()
