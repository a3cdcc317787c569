import unittest

from tracemodel import filter as capture
from tracemodel import stream, tlp
from tracemodel.decoder import CaptureDecoder, RxEvent, RxRecord
from tracemodel.stream import EventRecord


def rx(seq, dws, stamp=100, status=0, cut=None):
    data = tlp.dws_to_bytes(((seq << 20) | 3,) + tuple(dws))
    if cut is not None:
        data = data[:4 * cut]
    return RxRecord(stamp, data, status)


READ = tlp.memory_request(0x100, 1, 0x1000, 1)
WRITE = tlp.memory_request(0x100, 0, 0x2000, 4, write=True, payload=(1, 2, 3, 4))


class SequenceTest(unittest.TestCase):
    def test_gaps(self):
        decoder = CaptureDecoder()
        for seq in (4094, 4095, 0, 3, 4):
            decoder.record(rx(seq, READ, stamp=seq))
        gaps = [item for item in decoder.out if isinstance(item, EventRecord)]
        self.assertEqual(gaps, [EventRecord(stream.GAP, 2, 3)])
        self.assertEqual(decoder.out.index(gaps[0]), 4)

    def test_bad_records_use_up_a_number_without_a_check(self):
        decoder = CaptureDecoder()
        decoder.record(rx(4, READ))
        decoder.record(rx(40, READ, status=1))
        decoder.record(rx(50, READ, status=1))
        decoder.record(rx(7, READ))
        decoder.record(rx(60, READ, status=2))
        decoder.record(rx(9, READ))
        self.assertFalse(any(isinstance(item, EventRecord) for item in decoder.out))

    def test_gap_event_follows_its_record(self):
        decoder = CaptureDecoder()
        decoder.record(rx(4, READ, stamp=1))
        decoder.record(rx(9, READ, stamp=2))
        self.assertEqual(decoder.out[2], EventRecord(stream.GAP, 4, 2))
        self.assertEqual(decoder.out[1].seq, 9)

    def test_first_after_relock_and_overflow_not_checked(self):
        full = {"room": True}
        decoder = CaptureDecoder(room=lambda record: full["room"])
        decoder.record(rx(1, READ))
        decoder.event(RxEvent(False, stream.REASON_CLOCK, 200))
        decoder.event(RxEvent(True, 0, 300))
        decoder.record(rx(9, READ))
        full["room"] = False
        decoder.record(rx(10, READ))
        decoder.record(rx(11, READ))
        full["room"] = True
        decoder.record(rx(30, READ, stamp=400))
        decoder.record(rx(32, READ, stamp=401))
        events = [item for item in decoder.out if isinstance(item, EventRecord)]
        self.assertEqual(events, [EventRecord(stream.LOSS, 0, 200), EventRecord(stream.RELOCK, 0, 300),
                                  EventRecord(stream.OVERFLOW, 2, 100), EventRecord(stream.GAP, 1, 401)])

    def test_overflow_event_goes_out_before_the_next_stored_item(self):
        decoder = CaptureDecoder(room=lambda record: record.stamp > 0)
        decoder.record(rx(1, READ, stamp=0))
        decoder.commit(7)
        decoder.record(rx(2, READ, stamp=0))
        decoder.record(rx(3, READ, stamp=0))
        decoder.event(RxEvent(False, stream.REASON_CRC, 9))
        decoder.record(rx(4, READ, stamp=12))
        self.assertEqual([item for item in decoder.out if isinstance(item, EventRecord)],
                         [EventRecord(stream.OVERFLOW, 1, 0), EventRecord(stream.FILTER, 1, 7),
                          EventRecord(stream.OVERFLOW, 2, 0), EventRecord(stream.LOSS, 2, 9)])
        self.assertEqual(decoder.out[-1].seq, 4)

    def test_overflow_count_reaches_the_stream_at_a_stop(self):
        decoder = CaptureDecoder(room=lambda record: record.stamp > 0)
        decoder.record(rx(1, READ, stamp=5))
        decoder.record(rx(2, READ, stamp=0))
        decoder.stop(20)
        self.assertEqual(decoder.out[1:], [EventRecord(stream.OVERFLOW, 1, 0), EventRecord(stream.END, 0, 20)])

    def test_overflow_count_goes_out_before_a_dropped_record_gap(self):
        terms = capture.CaptureFilter()
        decoder = CaptureDecoder(capture_filter=terms, room=lambda record: record.stamp > 0)
        decoder.record(rx(1, READ, stamp=5))
        decoder.record(rx(2, READ, stamp=0))
        # from here on the filter drops every record
        terms.active_default = capture.DROP
        decoder.record(rx(3, READ, stamp=40))
        decoder.record(rx(9, READ, stamp=41))
        self.assertEqual(decoder.out[1:], [EventRecord(stream.OVERFLOW, 1, 0), EventRecord(stream.GAP, 5, 41)])

    def test_overflow_count_saturates(self):
        decoder = CaptureDecoder(room=lambda record: record.stamp > 0)
        decoder.overflow_count = 70000
        decoder.overflow_stamp = 4
        decoder.record(rx(1, READ, stamp=5))
        self.assertEqual(decoder.out[0], EventRecord(stream.OVERFLOW, 0xFFFF, 4))


class OverflowRuleTest(unittest.TestCase):
    """Where an overflow event goes and which stamp it carries."""

    @staticmethod
    def decoder(lost, terms=None):
        return CaptureDecoder(capture_filter=terms, room=lambda record: record.stamp not in lost)

    @staticmethod
    def events(decoder):
        return [item for item in decoder.out if isinstance(item, EventRecord)]

    def test_stamp_of_the_last_loss_ahead_of_the_next_record(self):
        decoder = self.decoder({20, 21, 22})
        for seq, stamp in ((1, 10), (2, 20), (3, 21), (4, 22), (5, 30)):
            decoder.record(rx(seq, READ, stamp=stamp))
        self.assertEqual([item.stamp for item in decoder.out], [10, 22, 30])
        self.assertEqual(decoder.out[1], EventRecord(stream.OVERFLOW, 3, 22))

    def test_pending_count_reaches_the_stream_at_stop(self):
        decoder = self.decoder({20, 21})
        for seq, stamp in ((1, 10), (2, 20), (3, 21)):
            decoder.record(rx(seq, READ, stamp=stamp))
        decoder.stop(90)
        self.assertEqual(decoder.out[1:], [EventRecord(stream.OVERFLOW, 2, 21), EventRecord(stream.END, 0, 90)])

    def test_filter_drops_every_record_after_the_loss(self):
        terms = capture.CaptureFilter()
        decoder = self.decoder({20}, terms)
        decoder.record(rx(1, READ, stamp=10))
        decoder.record(rx(2, READ, stamp=20))
        terms.active_default = capture.DROP
        for seq in range(3, 12):
            decoder.record(rx(seq, READ, stamp=20 + seq))
        decoder.stop(90)
        self.assertEqual(decoder.out[1:], [EventRecord(stream.OVERFLOW, 1, 20), EventRecord(stream.END, 0, 90)])
        self.assertEqual(decoder.dropped, 9)

    def test_losses_with_nothing_stored_between_make_one_event(self):
        terms = capture.CaptureFilter()
        mask_type = 0xFF000000 << 96
        terms.write_term(0, True, capture.DROP, 0x40000000 << 96, mask_type)
        terms.commit()
        decoder = self.decoder({20, 40}, terms)
        decoder.record(rx(1, READ, stamp=10))
        decoder.record(rx(2, READ, stamp=20))
        decoder.record(rx(3, WRITE, stamp=30))
        decoder.record(rx(4, READ, stamp=40))
        decoder.record(rx(5, READ, stamp=50))
        self.assertEqual(self.events(decoder), [EventRecord(stream.OVERFLOW, 2, 40)])
        self.assertEqual(decoder.out[-1].stamp, 50)

    def test_a_stored_item_between_losses_makes_two_events(self):
        decoder = self.decoder({20, 40})
        decoder.record(rx(1, READ, stamp=10))
        decoder.record(rx(2, READ, stamp=20))
        decoder.event(RxEvent(True, 0, 30))
        decoder.record(rx(4, READ, stamp=40))
        decoder.commit(45)
        self.assertEqual(self.events(decoder), [EventRecord(stream.OVERFLOW, 1, 20), EventRecord(stream.RELOCK, 0, 30),
                                                EventRecord(stream.OVERFLOW, 1, 40), EventRecord(stream.FILTER, 1, 45)])


class LengthTest(unittest.TestCase):
    def test_padding_and_truncation(self):
        decoder = CaptureDecoder()
        decoder.record(rx(0, WRITE, cut=1 + 3 + 2))
        decoder.record(rx(1, WRITE + (7, 8)))
        decoder.record(rx(2, WRITE, status=2, cut=1 + 3 + 1))
        decoder.record(rx(3, WRITE))
        padded, longer, truncated, good = decoder.out
        self.assertEqual(padded.payload, tlp.dws_to_bytes((1, 2, 0, 0)))
        self.assertEqual(padded.status, 1)
        self.assertEqual(longer.payload, tlp.dws_to_bytes((1, 2, 3, 4)))
        self.assertEqual(longer.status, 1)
        self.assertEqual(truncated.status, 2)
        self.assertEqual(good.status, 0)

    def test_runts(self):
        decoder = CaptureDecoder()
        decoder.record(rx(0, READ, cut=1))
        decoder.record(rx(1, READ, cut=3))
        decoder.record(rx(2, tlp.memory_request(0x100, 0, 1 << 40, 1), cut=4))
        self.assertEqual((decoder.out, decoder.runts), ([], 3))


class FilterTest(unittest.TestCase):
    def test_first_enabled_match_decides(self):
        capture_filter = capture.CaptureFilter()
        mask_type = 0xFF000000 << 96
        capture_filter.write_term(0, False, capture.DROP, 0, 0)
        capture_filter.write_term(3, True, capture.HEADER_ONLY, 0x40000000 << 96, mask_type)
        capture_filter.write_term(5, True, capture.DROP, 0x40000000 << 96, mask_type)
        capture_filter.write_term(6, True, capture.DROP, 0, mask_type)
        capture_filter.write_term(7, True, 3, 0x4A000000 << 96, mask_type)
        capture_filter.write_default(capture.DROP)
        decoder = CaptureDecoder(capture_filter)
        decoder.record(rx(0, WRITE))
        decoder.commit(50)
        decoder.record(rx(1, WRITE))
        decoder.record(rx(2, READ))
        decoder.record(rx(3, tlp.completion(0x100, 0, 0, 4, 0, (9,))))
        decoder.record(rx(5, tlp.config_request(0, 0, 1, 0, 0, 0)))
        out = decoder.out
        self.assertEqual(out[0].payload, tlp.dws_to_bytes((1, 2, 3, 4)))
        self.assertEqual(out[1], EventRecord(stream.FILTER, 1, 50))
        self.assertTrue(out[2].header_only)
        self.assertEqual(out[2].payload, b"")
        self.assertEqual(out[3].payload, tlp.dws_to_bytes((9,)))
        self.assertEqual(out[4], EventRecord(stream.GAP, 1, 100))
        self.assertEqual(len(out), 5)
        self.assertEqual(decoder.dropped, 2)

    def test_generation_wraps(self):
        capture_filter = capture.CaptureFilter()
        for _ in range(256):
            capture_filter.commit()
        self.assertEqual(capture_filter.commit(), 1)
