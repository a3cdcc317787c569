import unittest

from tracemodel import link, stream, tap, tlp
from tracemodel.crc import crc32_bzip2
from tracemodel.decoder import RxEvent, RxRecord
from tracemodel.link import BODY, IDLE, START, LinkWords, Receiver
from tracemodel.tap import TrafficTlp


def rotations(code):
    return {((code << shift) | (code >> (4 - shift))) & 0xF for shift in range(4)}


def traffic(count, spacing_ticks=100, flags=None, dws=None):
    dws = dws or tlp.memory_request(0x100, 0, 0x1000, 1)
    flags = flags or {}
    return [TrafficTlp(1000 + spacing_ticks * index, index, flags.get(index, 0), dws) for index in range(count)]


class FrameCodeTest(unittest.TestCase):
    def test_codes_are_aperiodic_necklaces(self):
        codes = (IDLE, START, BODY)
        for code in codes:
            self.assertEqual(len(rotations(code)), 4)
            self.assertNotIn(code, (0b0000, 0b1111))
            for other in codes:
                if other != code:
                    self.assertNotIn(other, rotations(code))

    def test_lock_at_every_bit_offset(self):
        sent = tap.forward(traffic(3, 10))
        words = tap.link_words(sent)
        pairs = link.pair_bits(words)
        for shift in range(4):
            found = link.find_lock(bytes(shift) + bytes(pairs[4]))
            self.assertEqual(found[0], shift)
        garbage = bytes([0, 0, 0, 0, 1, 1, 1, 1] * 8)
        self.assertIsNone(link.find_lock(garbage))

    def test_idle_words(self):
        words = tap.link_words(tap.forward(traffic(1)))
        self.assertEqual(words.word(0), (IDLE, 0x5A5A))
        self.assertEqual(words.word(len(words) - 1), (IDLE, 0x5A5A))

    def test_pair_bit_order(self):
        words = LinkWords(0)
        words.frames += bytes((START,))
        words.data += (0x8421).to_bytes(2, "big")
        pairs = link.pair_bits(words)
        self.assertEqual(bytes(pairs[0]), bytes((0, 0, 0, 1)))
        self.assertEqual(bytes(pairs[1]), bytes((0, 0, 1, 0)))
        self.assertEqual(bytes(pairs[3]), bytes((1, 0, 0, 0)))
        self.assertEqual(bytes(pairs[4]), bytes((0, 0, 0, 1)))


class TapTest(unittest.TestCase):
    def test_forwarding_delay_and_idle(self):
        sent = tap.forward(traffic(20, 5))
        previous_end = -1
        for item, record in zip(traffic(20, 5), sent):
            send_ps = record.start_word * link.WORD_PERIOD_PS
            self.assertGreaterEqual(send_ps, item.wire_end_tick * link.TICK_PS)
            delay = int.from_bytes(record.data[:4], "big") & 0xFFFFF
            self.assertEqual(send_ps // link.TICK_PS - delay, item.wire_end_tick)
            self.assertGreater(record.start_word, previous_end + 1)
            previous_end = record.start_word + record.words - 1
        self.assertEqual(sent[1].start_word, sent[0].start_word + sent[0].words + 1)

    def test_delay_saturates(self):
        items = [TrafficTlp(0, 0, 0, tlp.memory_request(0x100, 0, 0x1000, 1))]
        record = tap.forward(items, start_ps=20 * 10 ** 9)[0]
        self.assertEqual(int.from_bytes(record.data[:4], "big") & 0xFFFFF, 0xFFFFF)

    def test_flags(self):
        sent = tap.forward(traffic(4, flags={1: tap.FLAG_DROP, 2: tap.FLAG_BAD_CRC}))
        self.assertEqual(len(sent), 3)
        self.assertEqual([record.data[0] >> 4 for record in sent], [0, 0, 0])
        self.assertEqual([int.from_bytes(record.data[:4], "big") >> 20 for record in sent], [0, 2, 3])
        good = crc32_bzip2(sent[1].data[:-4])
        self.assertEqual(int.from_bytes(sent[1].data[-4:], "big"), good ^ 0x00010000)


class ReceiverTest(unittest.TestCase):
    def receive(self, sent, **options):
        return Receiver(**options).receive([tap.link_words(sent)])

    def test_good_records_and_stamps(self):
        items = traffic(10, 7)
        received = self.receive(tap.forward(items))
        self.assertEqual([item.stamp for item in received], [item.wire_end_tick for item in items])
        self.assertTrue(all(item.status == stream.GOOD for item in received))
        self.assertEqual(received[0].data[4:], tlp.dws_to_bytes(items[0].dws))

    def test_crc_error_and_link_down_after_four(self):
        flags = {3: 1, 5: 1, 6: 1, 7: 1, 8: 1}
        received = self.receive(tap.forward(traffic(40, 100, flags)), lock_words=100)
        kinds = [item.status if isinstance(item, RxRecord) else ("up" if item.up else item.reason)
                 for item in received]
        self.assertEqual(kinds[3], stream.CRC_ERROR)
        self.assertEqual(kinds[5:10], [1, 1, 1, 1, stream.REASON_CRC])
        self.assertEqual(kinds[10], "up")
        self.assertEqual(kinds[11:], [0] * (len(kinds) - 11))
        self.assertEqual(len(kinds), 40 + 2 - 0)

    def test_invalid_frame_codes(self):
        words = tap.link_words(tap.forward(traffic(6, 100)))
        words.frames[300:307] = bytes((0,)) * 7
        received = Receiver().receive([words])
        self.assertFalse(any(isinstance(item, RxEvent) for item in received))
        words.frames[300:308] = bytes((0xF,)) * 8
        received = Receiver(lock_words=20).receive([words])
        events = [item for item in received if isinstance(item, RxEvent)]
        self.assertEqual([(event.up, event.reason) for event in events], [(False, stream.REASON_FRAMING), (True, 0)])
        self.assertEqual(events[0].stamp, (307 * link.WORD_PERIOD_PS) // link.TICK_PS)

    def test_invalid_code_ends_the_record_at_once(self):
        write = tlp.memory_request(0x100, 0, 0x1000, 8, write=True, payload=range(8))
        sent = tap.forward(traffic(5, 100, dws=write))
        words = tap.link_words(sent)
        # one invalid word at word 12 of the second record, and 8 at word 9 of the fourth
        words.frames[sent[1].start_word + 12] = 0
        words.frames[sent[3].start_word + 9:sent[3].start_word + 17] = bytes((0,)) * 8
        received = Receiver(lock_words=20).receive([words])
        records = [item for item in received if isinstance(item, RxRecord)]
        events = [item for item in received if isinstance(item, RxEvent)]
        self.assertEqual([record.status for record in records][:4], [0, 1, 0, 1])
        self.assertEqual(len(records[1].data), 4 * 5)
        self.assertEqual(len(records[3].data), 4 * 4)
        self.assertEqual(records[1].data, sent[1].data[:20])
        self.assertEqual([(event.up, event.reason) for event in events], [(False, stream.REASON_FRAMING), (True, 0)])

    def test_framing_errors(self):
        sent = tap.forward(traffic(5, 100))
        words = tap.link_words(sent)
        # START inside the second record
        words.frames[sent[1].start_word + 4] = START
        # odd word count: the third record loses its last word
        words.frames[sent[2].start_word + sent[2].words - 1] = IDLE
        received = Receiver().receive([words])
        statuses = [item.status for item in received]
        self.assertEqual(statuses, [0, 1, 1, 1, 0, 0])
        self.assertEqual(len(received[1].data), 4)

    def test_clock_stop_in_a_record(self):
        sent = tap.forward(traffic(6, 100))
        words = tap.link_words(sent)
        # the clock stops 15 words into the 10-word record 2, whose first 5 words reach the decoder
        cut = sent[2].start_word + 15
        first = LinkWords(0, words.period_ps, words.frames[:cut], words.data[:2 * cut])
        resume_ps = words.time_ps(cut) + 10 ** 7
        second = LinkWords(resume_ps, words.period_ps)
        second.append_idle(500)
        for seq in (20, 21):
            second.append_record(tap.build_record(seq, 0, tlp.memory_request(0x100, 0, 0x1000, 1)))
            second.append_idle(1)
        received = Receiver(lock_words=100).receive([first, second])
        self.assertEqual(received[2].status, stream.TRUNCATED)
        self.assertEqual(len(received[2].data), 8)
        loss, relock = received[3], received[4]
        self.assertEqual((loss.up, loss.reason), (False, stream.REASON_CLOCK))
        self.assertEqual(loss.stamp, (words.time_ps(cut) + 640000) // link.TICK_PS)
        self.assertTrue(relock.up)
        self.assertEqual(len(received), 7)


class ClockStopTest(unittest.TestCase):
    """The last 10 words that reach the pins before the clock stops are never received."""

    WRITE = tlp.memory_request(0x100, 0, 0x1000, 16, write=True, payload=range(16))

    def stop_after(self, words_after_start):
        sent = tap.forward(traffic(4, 100, dws=self.WRITE))
        words = tap.link_words(sent)
        cut = sent[2].start_word + words_after_start
        first = LinkWords(0, words.period_ps, words.frames[:cut], words.data[:2 * cut])
        second = LinkWords(words.time_ps(cut) + 10 ** 7, words.period_ps)
        second.append_idle(600)
        received = Receiver(lock_words=100).receive([first, second])
        records = [item for item in received if isinstance(item, RxRecord)]
        self.assertIsInstance(received[len(records)], RxEvent)
        return sent, records

    def test_record_cut_inside(self):
        # 25 words sent, 15 received: 7 whole DWs and the first word of DW 7
        sent, records = self.stop_after(25)
        self.assertEqual(len(records), 3)
        self.assertEqual(records[2].status, stream.TRUNCATED)
        self.assertEqual(records[2].data, sent[2].data[:4 * 7])

    def test_record_sent_whole_before_the_stop(self):
        # all 42 words and one idle sent, 33 words received and no IDLE to end it
        sent, records = self.stop_after(43)
        self.assertEqual(records[2].status, stream.TRUNCATED)
        self.assertEqual(records[2].data, sent[2].data[:4 * 16])
        # with 10 idle words after it, only its IDLE is lost
        sent, records = self.stop_after(52)
        self.assertEqual(records[2].status, stream.TRUNCATED)
        self.assertEqual(records[2].data, sent[2].data[:-4])
        sent, records = self.stop_after(53)
        self.assertEqual(records[2].status, stream.GOOD)

    def test_record_that_starts_among_the_lost_words(self):
        for words_after_start in (1, 10, 12, 13):
            sent, records = self.stop_after(words_after_start)
            self.assertEqual(len(records), 2 + (words_after_start > 12), words_after_start)


class OddWordCountTest(unittest.TestCase):
    def test_every_whole_dw_is_forwarded(self):
        data = tap.build_record(7, 3, tlp.memory_request(0x100, 0, 0x1000, 2, write=True, payload=(1, 2)))
        for words in range(1, len(data) // 2 + 1):
            forwarded, status = link.receive_complete(data[:2 * words])
            whole = words // 2
            self.assertEqual(forwarded, data[:4 * (whole if words % 2 else whole - 1)], words)
            self.assertEqual(status, stream.GOOD if words == len(data) // 2 else stream.CRC_ERROR)

    def test_tap_reset_after_nine_words(self):
        sent = tap.forward(traffic(3, 100))
        words = tap.link_words(sent)
        words.frames[sent[1].start_word + 9] = IDLE
        records = Receiver().receive([words])
        self.assertEqual(records[1].status, stream.CRC_ERROR)
        self.assertEqual(records[1].data, sent[1].data[:16])

    def test_limit_of_1030_dws(self):
        data = bytes(range(256)) * 17
        for words in (2 * 1031, 2 * 1031 + 1, 2 * 1032):
            self.assertEqual(len(link.receive_complete(data[:2 * words])[0]), 4 * 1030)
        self.assertEqual(len(link.receive_complete(data[:2 * 2061])[0]), 4 * 1030)
        self.assertEqual(len(link.receive_complete(data[:2 * 2060])[0]), 4 * 1029)
