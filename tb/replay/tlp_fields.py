"""TLP header fields as the replay tools need them."""

POSTED = "posted"
NON_POSTED = "non-posted"
COMPLETION = "completion"

TYPE_MEMORY = 0b00000
TYPE_CONFIG_0 = 0b00100
TYPE_COMPLETION = 0b01010
TYPE_MESSAGE_LOCAL = 0b10100

STATUS_NAMES = {"SC": 0, "UR": 1, "CRS": 2, "CA": 4}


def fmt(dw0):
    return (dw0 >> 29) & 0x7


def tlp_type(dw0):
    return (dw0 >> 24) & 0x1F


def fmt_type(dw0):
    return (dw0 >> 24) & 0xFF


def header_dws(dw0):
    return 4 if dw0 & (1 << 29) else 3


def has_data(dw0):
    return bool(dw0 & (1 << 30))


def has_digest(dw0):
    return bool(dw0 & (1 << 15))


def length_dws(dw0):
    return (dw0 & 0x3FF) or 1024


def declared_dws(dw0):
    count = header_dws(dw0)
    if has_data(dw0):
        count += length_dws(dw0)
    if has_digest(dw0):
        count += 1
    return count


def tlp_class(dw0):
    kind = tlp_type(dw0)
    if kind >> 1 == 0b0101:
        return COMPLETION
    if kind >> 3 == 0b10 or (kind == TYPE_MEMORY and has_data(dw0)):
        return POSTED
    return NON_POSTED


def is_memory_read(dw0):
    return tlp_type(dw0) in (0b00000, 0b00001) and not has_data(dw0)


def requester(dws):
    return dws[1] >> 16


def tag(dws):
    return (dws[1] >> 8) & 0xFF


def address(dws):
    if header_dws(dws[0]) == 4:
        return (dws[2] << 32 | dws[3]) & ~3
    return dws[2] & ~3


def payload(dws):
    if not has_data(dws[0]):
        return []
    start = header_dws(dws[0])
    return list(dws[start:start + length_dws(dws[0])])


def read_range(dws):
    """First byte address and end address (exclusive) of a memory read."""
    start = address(dws)
    length = length_dws(dws[0])
    first_be = dws[1] & 0xF
    last_be = (dws[1] >> 4) & 0xF
    if length == 1:
        last_be = first_be
    if first_be == 0:
        # a zero-length read asks for no byte, it is placed on its first byte
        return start, start
    low = min(bit for bit in range(4) if first_be >> bit & 1)
    high = max(bit for bit in range(4) if last_be >> bit & 1) if last_be else 3
    return start + low, start + 4 * (length - 1) + high + 1


def completion_fields(dws):
    """(completer, status, byte count, requester, tag, lower address)."""
    byte_count = dws[1] & 0xFFF or 4096
    return dws[1] >> 16, (dws[1] >> 13) & 0x7, byte_count, dws[2] >> 16, (dws[2] >> 8) & 0xFF, dws[2] & 0x7F


def posted_key(dws):
    """Compared fields of a posted TLP: everything but tag, TD and ECRC."""
    count = declared_dws(dws[0]) - (1 if has_digest(dws[0]) else 0)
    words = list(dws[:count])
    words[0] &= ~(1 << 15)
    words[1] &= ~0xFF00
    return tuple(words)


def request_key(dws):
    """A host request as replay issues it: every DW but the tag and digest."""
    return posted_key(dws)


def name(dws):
    dw0 = dws[0]
    kind = tlp_type(dw0)
    if kind >> 1 == 0b0101:
        return "CplD" if has_data(dw0) else "Cpl"
    if kind == TYPE_MEMORY:
        return "MWr" if has_data(dw0) else "MRd"
    if kind >> 3 == 0b10:
        return "MsgD" if has_data(dw0) else "Msg"
    if kind in (0b00100, 0b00101):
        return "CfgWr" if has_data(dw0) else "CfgRd"
    return "TLP%02x" % fmt_type(dw0)
