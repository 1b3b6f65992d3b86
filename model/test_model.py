# ============================================================================
# test_model.py : self-checks of the reference model
# ============================================================================

import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nsd_model as model


def run_channel(channel, config, samples, flips=None):
    flips = flips or {}

    def decode(channel_number, page, symbols):
        bits = list(model.viterbi_decode(tuple(symbols)))
        for position in flips.get(page, ()):
            bits[position] ^= 1
        return bits

    block = model.Block(decoder=decode)
    for offset, word in config.registers().items():
        assert block.write_register(model.channel_address(channel, offset), word)
    block.write_register(model.REG_CHAN_ENABLE, 1 << channel)
    for k, sample in enumerate(samples):
        block.dump(model.pack_dump(channel, int(k == 0), *sample))
    block.finish()
    return block


def inav_pages(seed, pairs):
    rng = random.Random(seed)
    pages = []
    for _ in range(pairs):
        pages += list(model.inav_pair(rng))
    return pages


def verdicts(block, channel):
    return [event.value[1] for event in block.channel_events(channel, "verdict")]


class CrcTest(unittest.TestCase):
    # seen failing with CRC24Q_POLY set to 0x1864CFA
    def test_check_value(self):
        message = [(byte >> (7 - i)) & 1 for byte in b"123456789" for i in range(8)]
        self.assertEqual(model.crc24q(message), 0xCDE703)
        self.assertEqual(model.crc24q(message + model.crc24q_bits(message)), 0)

    # seen failing with the odd part sealed over 81 bits of its head
    def test_inav_pair_word(self):
        even, odd = model.inav_pair(random.Random(1))
        self.assertEqual((len(even), len(odd)), (120, 120))
        self.assertEqual((even[0], odd[0]), (0, 1))
        self.assertEqual(model.crc24q(even[:114] + odd[:106]), 0)

    # seen failing with the flush leaving outstanding pages unmarked
    def test_word_alignment_and_stale_pages(self):
        config = model.reference_config()
        even, odd = model.inav_pair(random.Random(2))
        crc = model.CrcChannel()
        self.assertEqual(crc.take_page(odd, config), "unmarked")
        self.assertEqual(crc.take_page(even, config), "first")
        self.assertEqual(crc.take_page(odd, config), "confirm")

        broken = list(odd)
        broken[40] ^= 1
        self.assertEqual(crc.take_page(even, config), "first")
        self.assertEqual(crc.take_page(broken, config), "reject")
        self.assertEqual(crc.take_page(even, config), "ignored")

        crc.page_completed()
        crc.page_completed()
        crc.flush()
        self.assertEqual(crc.take_page(even, config), "stale")
        self.assertEqual(crc.take_page(odd, config), "stale")
        self.assertEqual(crc.take_page(even, config), "first")

    def test_second_unmarked_page_rejects(self):
        config = model.reference_config()
        even, odd = model.inav_pair(random.Random(3))
        crc = model.CrcChannel()
        self.assertEqual(crc.take_page(odd, config), "unmarked")
        self.assertEqual(crc.take_page(odd, config), "reject")
        self.assertEqual(crc.take_page(even, config), "ignored")

        crc.flush()
        self.assertEqual(crc.take_page(odd, config), "unmarked")
        crc.flush()
        self.assertEqual(crc.take_page(odd, config), "unmarked")
        self.assertEqual(crc.take_page(even, config), "first")
        self.assertEqual(crc.take_page(odd, config), "confirm")
        self.assertEqual(crc.take_page(odd, config), "unmarked")

    def test_eight_pages_outstanding(self):
        crc = model.CrcChannel()
        for _ in range(model.OUTSTANDING_MAX):
            crc.page_completed()
        with self.assertRaises(AssertionError):
            crc.page_completed()


class ArithmeticTest(unittest.TestCase):
    # seen failing with the chips packed most significant first
    def test_secondary_code(self):
        self.assertEqual(model.E1C_SEC_CODE, 0x09B501C)
        self.assertEqual(model.INAV_PRE_PATTERN, 0x01A)

    # seen failing with quantize rounding toward zero
    def test_quantize(self):
        self.assertEqual(model.quantize(-1, 4), -1)
        self.assertEqual(model.quantize(7 << 20, 20), 7)
        self.assertEqual(model.quantize((8 << 20) - 1, 20), 7)
        self.assertEqual(model.quantize(-(7 << 20) - 1, 20), -8)
        self.assertEqual(model.quantize(-(1 << 38), 0), -8)

    # seen failing with ACC_BITS set to 36
    def test_full_scale_widths(self):
        extreme = model.Dump(-32768, -32768, -32768, -32768, 0, 0)
        x = model.cross_term(extreme)
        self.assertEqual(x, 1 << 31)
        self.assertFalse(model.fits_signed(x, 32))
        self.assertTrue(model.fits_signed(20 * x, model.ACC_BITS))
        window = int("8" * 16, 16)
        self.assertEqual(model.preamble_correlation(window, 0xFFFF, 16), 128)


class MappingTest(unittest.TestCase):
    # seen failing with the bank taken as word mod 4
    def test_no_bank_collision(self):
        for rows in (2, 4, 6, 8):
            for columns in range(1, 65):
                for channel in (0, 31):
                    model.check_page_mapping(rows, columns, channel)
        self.assertEqual(model.buffer_count(8, 30), 2)
        self.assertEqual(model.buffer_count(8, 61), 1)

    # seen failing with the transmitter block in the receiver's orientation
    def test_interleaver_inverse(self):
        for rows, columns in ((8, 30), (8, 61), (4, 22), (2, 1)):
            coded = list(range(rows * columns))
            sent = model.interleave(coded, rows, columns)
            self.assertEqual(model.deinterleave(sent, rows, columns), coded)


class ChannelTest(unittest.TestCase):
    # seen failing with the code phase taken one chip late
    def test_noiseless_e1b_locks(self):
        pages = inav_pages(5, 3)
        stream = model.frame_stream(pages, model.NavFormat())
        start = 2 * 250 + 10 - 70
        signal = model.PilotSignal(stream, first_dump=start, code_phase=7, carrier_phase=2.5)
        block = run_channel(3, model.reference_config(), signal.dumps(len(stream) - start))

        offsets = [event.value for event in block.channel_events(3, "sync")]
        self.assertEqual(offsets, [(start + 7) % 25])
        self.assertEqual(verdicts(block, 3), ["first", "confirm", "first", "confirm"])
        self.assertEqual(block.read_register(model.REG_FRAME_LOCK), 1 << 3)
        self.assertEqual((block.status(3) >> 2) & 3, model.LOCKED)

        returned = [bit for _, _, bit in block.returns]
        self.assertEqual(returned, sum(pages[2:], []))

    # seen failing with the candidate polarity latched as corr > 0
    def test_pilotless_inverted_locks(self):
        nav = model.NavFormat(two_pages=0, first_bits=114, second_bits=0, mark_check=0)
        rng = random.Random(8)
        pages = [model.single_page(rng, nav) for _ in range(3)]
        stream = model.frame_stream(pages, nav)
        first = (250 + 10 - 40) * 20 + 5
        signal = model.PilotlessSignal(stream, first_dump=first, carrier_phase=math.pi)
        config = nav.apply(model.ChannelConfig(pilot=0, dumps_per_symbol=20, soft_shift=13,
                                               hist_threshold=8, pre_threshold=60))
        block = run_channel(14, config, signal.dumps(len(stream) * 20 - first))

        self.assertEqual([event.value for event in block.channel_events(14, "sync")], [15])
        self.assertEqual([event.value for event in block.channel_events(14, "candidate")], [1])
        self.assertEqual(verdicts(block, 14), ["confirm", "confirm"])

    # seen failing with the reject flag never read by the lane
    def test_reject_and_relock(self):
        pages = inav_pages(6, 4)
        stream = model.frame_stream(pages, model.NavFormat())
        start = 2 * 250 + 10 - 70
        signal = model.PilotSignal(stream, first_dump=start, code_phase=3, carrier_phase=0.9)
        block = run_channel(6, model.reference_config(), signal.dumps(len(stream) - start),
                            flips={1: (60,)})

        self.assertEqual(verdicts(block, 6)[:3], ["first", "reject", "first"])
        self.assertEqual(verdicts(block, 6)[-1], "confirm")
        self.assertEqual(len(block.channel_events(6, "apply_reject")), 1)
        self.assertEqual(block.irq_status, model.IRQ_CONFIRM | model.IRQ_REJECT)


if __name__ == "__main__":
    unittest.main()
