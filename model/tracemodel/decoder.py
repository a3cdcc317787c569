"""Capture decoder: sequence check, declared length, filter and overflow."""
from dataclasses import dataclass

from . import filter as capture
from . import stream, tlp
from .stream import EventRecord, TlpRecord


@dataclass(frozen=True, slots=True)
class RxRecord:
    """A record as the receiver hands it on: prefix and TLP DWs (no CRC), status."""
    stamp: int
    data: bytes
    status: int


@dataclass(frozen=True, slots=True)
class RxEvent:
    up: bool
    reason: int
    stamp: int


class CaptureDecoder:
    """Turns receiver output into the record stream of one direction.

    ``room`` is an optional callable that gets each record that would go to
    the record FIFO and says whether the FIFO has room for it. The model has
    no FIFO occupancy of its own, so overflow happens only where a caller
    says so. Records lost in a row make one count, which goes out with the
    stamp of the last of them just before the next item that the decoder
    stores, whatever it is, or before the end event at a stop. The RTL may
    store the event earlier, but only once no further loss can join it, so
    the stream is the same.
    """

    def __init__(self, capture_filter=None, room=None):
        self.filter = capture_filter or capture.CaptureFilter()
        self.room = room
        self.out = []
        self.expected_seq = None
        self.overflow_count = 0
        self.overflow_stamp = 0
        self.runts = 0
        self.dropped = 0
        self.overflowed = 0
        self.gaps = 0

    def _flush_overflow(self):
        if self.overflow_count:
            self.out.append(EventRecord(stream.OVERFLOW, min(self.overflow_count, 0xFFFF), self.overflow_stamp))
            self.overflow_count = 0

    def event(self, rx_event):
        self._flush_overflow()
        if rx_event.up:
            self.out.append(EventRecord(stream.RELOCK, 0, rx_event.stamp))
            self.expected_seq = None
        else:
            self.out.append(EventRecord(stream.LOSS, rx_event.reason, rx_event.stamp))

    def commit(self, stamp):
        self._flush_overflow()
        generation = self.filter.commit()
        self.out.append(EventRecord(stream.FILTER, generation, stamp))

    def stop(self, stamp):
        self._flush_overflow()
        self.out.append(EventRecord(stream.END, 0, stamp))

    def feed(self, item):
        if isinstance(item, RxEvent):
            self.event(item)
        else:
            self.record(item)

    def _check_sequence(self, seq, status, stamp):
        """Advance the expected number; return the gap event that follows the record, if any.

        Every record uses up a number, so one that is not good only advances the
        expected number. A good record's own number is compared, and a jump
        gives a gap event after the record.
        """
        if status != stream.GOOD:
            if self.expected_seq is not None:
                self.expected_seq = (self.expected_seq + 1) & 0xFFF
            return None
        gap = None
        if self.expected_seq is not None and seq != self.expected_seq:
            gap = EventRecord(stream.GAP, (seq - self.expected_seq) & 0xFFF, stamp)
            self.gaps += 1
        self.expected_seq = (seq + 1) & 0xFFF
        return gap

    def _runt(self):
        self.runts += 1
        if self.expected_seq is not None:
            self.expected_seq = (self.expected_seq + 1) & 0xFFF

    def record(self, rx):
        data = rx.data
        if len(data) < 8:
            self._runt()
            return
        dw0 = int.from_bytes(data[4:8], "big")
        header_count = tlp.header_dws(dw0)
        if len(data) < 4 * (1 + header_count):
            self._runt()
            return
        seq = int.from_bytes(data[0:4], "big") >> 20
        status = rx.status

        # declared length
        declared = 4 * tlp.declared_dws(dw0)
        body = data[4:]
        if len(body) != declared:
            body = body[:declared] + bytes(max(0, declared - len(body)))
            if status == stream.GOOD:
                status = stream.CRC_ERROR
        header = tlp.header_tuple(tlp.bytes_to_dws(body[:4 * header_count]))

        # filter, overflow and sequence
        action = self.filter.action(header)
        if action == capture.DROP:
            gap = self._check_sequence(seq, status, rx.stamp)
            if gap:
                self._flush_overflow()
                self.out.append(gap)
            self.dropped += 1
            return
        if self.room is not None and not self.room(rx):
            self.overflow_count += 1
            self.overflow_stamp = rx.stamp
            self.overflowed += 1
            self.expected_seq = None
            return
        self._flush_overflow()
        gap = self._check_sequence(seq, status, rx.stamp)

        header_only = action == capture.HEADER_ONLY
        payload = b"" if header_only else body[4 * header_count:]
        self.out.append(TlpRecord(rx.stamp, seq, header, payload, status, header_only))
        if gap:
            self.out.append(gap)
