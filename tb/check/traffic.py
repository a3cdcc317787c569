"""Traffic of one link: the model's generator, a fixed file, and the testbench directives."""
import os
import shlex

from . import model
from . import scenarios

NO_WORD = -10000


class TrafficError(ValueError):
    pass


def parse_directive(text, where, tlps=None):
    """A directive as tap-input fields (tick, kind, duration, word, seq).

    'X <tick> clockstop|tapreset <duration_ticks> [word <n>]' acts at the first
    word boundary after tick, or with a word at word n of the first record
    that starts after tick (n < 0 counts from the end). The case files may
    also name a TLP by its segment and its index there, 'clockstop
    <duration_ticks> tlp <segment>:<index> word <n>', which acts on exactly
    that record."""
    fields = text.split()
    if fields and fields[0] == "X":
        fields = fields[1:]
    if len(fields) == 6 and fields[0] in ("clockstop", "tapreset") and fields[2] == "tlp" and fields[4] == "word":
        if tlps is None:
            raise TrafficError("%s: %r names a TLP outside a case" % (where, text))
        _, tick, seq, _, _ = tlps(fields[3])
        return tick, fields[0], int(fields[1]), int(fields[5]), seq
    if len(fields) not in (3, 5) or fields[1] not in ("clockstop", "tapreset"):
        raise TrafficError("%s: bad directive %r" % (where, text))
    word = NO_WORD
    if len(fields) == 5:
        if fields[3] != "word":
            raise TrafficError("%s: bad directive %r" % (where, text))
        word = int(fields[4])
    return int(fields[0]), fields[1], int(fields[2]), word, -1


def read_traffic(path):
    """TLP lines and directives of a traffic file, in file order."""
    items = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            where = "%s:%d" % (path, number)
            fields = text.split()
            if fields[0] == "T":
                if len(fields) < 7:
                    raise TrafficError("%s: short TLP line" % where)
                tick, seq, flags = int(fields[1]), int(fields[2]), int(fields[3], 16)
                dws = [int(field, 16) for field in fields[4:]]
                if not 0 <= seq < 4096 or any(dw >> 32 for dw in dws):
                    raise TrafficError("%s: field out of range" % where)
                items.append(("T", tick, seq, flags, dws))
            elif fields[0] == "X":
                items.append(("X",) + parse_directive(text, where))
            else:
                raise TrafficError("%s: unparsed line" % where)
    return items


def write_tap_input(items, path):
    """The tap model's input: 'T tick seq flags count dws', 'X tick kind duration word', 'E'."""
    ordered = sorted(enumerate(items), key=lambda pair: (pair[1][1], pair[0]))
    with open(path, "w") as handle:
        for _, item in ordered:
            if item[0] == "T":
                _, tick, seq, flags, dws = item
                handle.write("T %d %d %x %d %s\n" % (tick, seq, flags, len(dws),
                                                     " ".join("%08x" % dw for dw in dws)))
            else:
                _, tick, kind, duration, word, seq = item
                handle.write("X %d %s %d %d %d\n" % (tick, kind, duration, word, seq))
        handle.write("E\n")


def segment_traffic(line, run_dir, number):
    """TLP lists per link of one traffic segment: the model's generator or a directed scenario.

    Each TLP is ('T', tick, seq, flags, dws, skip), skip being the sequence numbers
    left out just before it."""
    fields = shlex.split(line)
    if fields[0] == "gen":
        paths = {link: os.path.join(run_dir, "segment%d_%s.txt" % (number, link)) for link in "ab"}
        model.run(["gen"] + fields[1:] + ["--out-a", paths["a"], "--out-b", paths["b"]])
        return {link: [item + (0,) for item in read_traffic(paths[link]) if item[0] == "T"] for link in "ab"}
    if fields[0] == "scenario":
        options = dict(zip(fields[2::2], fields[3::2]))
        generated = scenarios.generate(fields[1], int(options.get("--seed", "1")), int(options.get("--count", "1")))
        return {link: [("T", tick, 0, 0, dws, skip) for tick, dws, skip in generated[link]] for link in "ab"}
    raise TrafficError("bad traffic segment %r" % line)


def member(segments, name):
    """Position of the TLP named segment:index, a negative index counting from the segment's end."""
    segment, index = name.split(":")
    members = [position for position, number in enumerate(segments) if number == int(segment)]
    return members[int(index)]


def prepare(case, run_dir):
    """Write traffic_<link>.txt (the model's format) and traffic_<link>.tap for each tap model.

    Segments follow one another on the wire with gap_ticks of idle between
    them, and the sequence numbers of each link are renumbered from
    first_seq so that they run through the wrap at 4095, leaving out the
    numbers that a scenario skips."""
    if not case.has_section("traffic"):
        return []
    settings = case["traffic"]
    gap = int(settings.get("gap_ticks", "500"))
    first_seq = int(settings.get("first_seq", "4000"))
    start_tick = int(settings.get("start_ticks", "100"))
    merged = {"a": [], "b": []}
    lines = [line.strip() for line in settings.get("segments", "").splitlines() if line.strip()]
    for number, line in enumerate(lines):
        segment = segment_traffic(line, run_dir, number)
        first = min([item[1] for link in "ab" for item in segment[link]] or [0])
        for link in "ab":
            merged[link] += [(kind, tick - first + start_tick, number, flags, dws, skip)
                             for kind, tick, seq, flags, dws, skip in segment[link]]
        start_tick = max([item[1] for link in "ab" for item in merged[link]] or [start_tick]) + gap
    links = []
    for link in "ab":
        items = sorted(merged[link], key=lambda item: item[1])
        segments = [item[2] for item in items]
        renumbered = []
        seq = first_seq
        for kind, tick, _, flags, dws, skip in items:
            seq += skip
            renumbered.append((kind, tick, seq % 4096, flags, dws))
            seq += 1
        items = renumbered
        for entry in settings.get("flags_" + link, "").split():
            # segment:index:flags sets the flags of one TLP
            name, _, flags = entry.rpartition(":")
            position = member(segments, name)
            kind, tick, seq, _, dws = items[position]
            items[position] = (kind, tick, seq, int(flags, 16), dws)
        named = list(items)

        with open(os.path.join(run_dir, "traffic_%s.txt" % link), "w") as handle:
            handle.write("# link %s of case traffic, written by tb/run_top.py\n" % link)
            for _, tick, seq, flags, dws in items:
                handle.write("T %d %d %x %s\n" % (tick, seq, flags, " ".join("%08x" % dw for dw in dws)))
        for line in settings.get("directives_" + link, "").splitlines():
            if line.strip():
                items.append(("X",) + parse_directive(line.strip(), "traffic directives_" + link,
                                                      lambda name: named[member(segments, name)]))
        write_tap_input(items, os.path.join(run_dir, "traffic_%s.tap" % link))
        links.append(link)
    return links
