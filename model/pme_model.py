"""Reference model of the PME: LIKE compiler, lane matcher, batch cutter and stream packers."""

COMPARE_OFFSETS = 32
SEGMENTS = 16
SLOTS = 16
SEGMENT_BYTES = 8
LINE_BYTES = 64
BATCH_LINES = 64
BATCH_ROWS = 128
LONG_ROW = 524287

# Control word fields
WILD_MASK = 0xFF
LEN_SHIFT = 8
REMAIN_SHIFT = 12
ANCHOR_S = 1 << 20
ANCHOR_E = 1 << 21
CHAIN = 1 << 22
FOLD = 1 << 23
LAST = 1 << 24
NOT = 1 << 25
RESERVED = 0x7C000000
PARITY = 1 << 31

# Pattern tokens other than literal bytes
ANY = -1
ONE = -2


class PatternError(ValueError):
    pass


class RowOverrun(AssertionError):
    pass


def as_bytes(text):
    if isinstance(text, str):
        return text.encode("latin-1")
    return bytes(text)


# Pattern compiler

def parse_like(pattern, escape=None):
    pattern = as_bytes(pattern)
    escape_byte = None
    if escape is not None:
        escape = as_bytes(escape)
        if len(escape) != 1:
            raise PatternError("the escape must be exactly one byte")
        escape_byte = escape[0]

    tokens = []
    index = 0
    while index < len(pattern):
        byte = pattern[index]
        index += 1
        if byte == escape_byte:
            if index == len(pattern):
                raise PatternError("pattern ends with its escape byte")
            tokens.append(pattern[index])
            index += 1
        elif byte == 0x25:
            tokens.append(ANY)
        elif byte == 0x5F:
            tokens.append(ONE)
        else:
            tokens.append(byte)
    return tokens


def split_pieces(tokens):
    """Literal pieces as (tokens, is_prefix, is_suffix); empty pieces are dropped."""
    if ANY not in tokens:
        return [(list(tokens), True, True)]

    pieces = []
    current = []
    for token in tokens + [ANY]:
        if token == ANY:
            if current:
                pieces.append(current)
            current = []
        else:
            current.append(token)

    result = []
    for index, piece in enumerate(pieces):
        prefix = index == 0 and tokens[0] != ANY
        suffix = index == len(pieces) - 1 and tokens[-1] != ANY
        result.append((piece, prefix, suffix))
    return result


def parity_of(control, data):
    return (bin(control & 0x7FFFFFFF).count("1") + bin(data).count("1")) & 1


def fold_byte(byte):
    if 0x41 <= byte <= 0x5A:
        return byte | 0x20
    return byte


def compile_like(pattern, escape=None, fold=False, negate=False):
    """Segments of one pattern as a list of (control, data) words."""
    tokens = parse_like(pattern, escape)
    pieces = split_pieces(tokens)

    parts = []
    if not pieces:
        parts.append(([], 0))
    for piece, prefix, suffix in pieces:
        for start in range(0, max(len(piece), 1), SEGMENT_BYTES):
            flags = 0
            if start == 0:
                if prefix:
                    flags |= ANCHOR_S
                if suffix:
                    flags |= ANCHOR_E
            else:
                flags |= CHAIN
            parts.append((piece[start:start + SEGMENT_BYTES], flags))
    if len(parts) > SEGMENTS:
        raise PatternError("pattern needs %d segments" % len(parts))

    lengths = [len(part) for part, _ in parts]
    segments = []
    for index, (part, flags) in enumerate(parts):
        wild = 0
        data = 0
        for position, token in enumerate(part):
            if token == ONE:
                wild |= 1 << position
                continue
            byte = fold_byte(token) if fold else token
            data |= byte << (8 * position)

        control = wild | len(part) << LEN_SHIFT | sum(lengths[index:]) << REMAIN_SHIFT | flags
        if fold:
            control |= FOLD
        if index == len(parts) - 1:
            control |= LAST
        if negate and index == 0:
            control |= NOT
        control |= parity_of(control, data) << 31
        segments.append((control, data))
    return segments


def slot_words(segments):
    return list(segments) + [(0, 0)] * (SEGMENTS - len(segments))


# Segment decoding

class Segment:
    def __init__(self, control, data):
        self.control = control
        self.data = data
        self.wild = control & WILD_MASK
        self.length = control >> LEN_SHIFT & 0xF
        self.remain = control >> REMAIN_SHIFT & 0xFF
        self.anchor_start = bool(control & ANCHOR_S)
        self.anchor_end = bool(control & ANCHOR_E)
        self.chain = bool(control & CHAIN)
        self.fold = bool(control & FOLD)
        self.last = bool(control & LAST)
        self.negate = bool(control & NOT)
        self.parity_error = bool(parity_of(control, data) ^ (control >> 31))
        self.pattern = [data >> (8 * i) & 0xFF for i in range(SEGMENT_BYTES)]


class Piece:
    def __init__(self, segments):
        self.segments = segments
        self.length = sum(segment.length for segment in segments)
        self.anchor_start = segments[0].anchor_start
        self.anchor_end = segments[0].anchor_end


def load_slot(words):
    """Segments of a slot up to LAST."""
    segments = []
    for control, data in words:
        segments.append(Segment(control, data))
        if segments[-1].last:
            return segments
    raise PatternError("slot has no LAST segment")


def group_pieces(segments):
    pieces = []
    for segment in segments:
        if segment.chain and pieces:
            pieces[-1].append(segment)
        else:
            pieces.append([segment])
    return [Piece(group) for group in pieces]


def format_problems(words):
    """Rules of the segment format broken by a compiled slot."""
    problems = []
    try:
        segments = load_slot(words)
    except PatternError as error:
        return [str(error)]

    count = len(segments)
    for index, segment in enumerate(segments):
        label = "segment %d" % index
        if segment.parity_error:
            problems.append(label + " parity")
        if segment.control & (RESERVED | NOT):
            problems.append(label + " reserved bits")
        if segment.length > SEGMENT_BYTES:
            problems.append(label + " LEN over 8")
        if segment.length == 0 and count != 1:
            problems.append(label + " LEN 0 in a pattern of several segments")
        if segment.remain != sum(later.length for later in segments[index:]):
            problems.append(label + " REMAIN")
        if segment.last != (index == count - 1):
            problems.append(label + " LAST")
        if segment.chain and (index == 0 or segment.anchor_start or segment.anchor_end):
            problems.append(label + " CHAIN with anchor or at the head")
        if segment.fold != segments[0].fold:
            problems.append(label + " FOLD differs")
        if segment.chain and segments[index - 1].length != SEGMENT_BYTES:
            problems.append(label + " CHAIN after a short segment")
        for position in range(SEGMENT_BYTES):
            byte = segment.pattern[position]
            unused = position >= segment.length or segment.wild >> position & 1
            if unused and byte:
                problems.append(label + " byte %d not zero" % position)
            if segment.fold and 0x41 <= byte <= 0x5A:
                problems.append(label + " upper-case byte with FOLD")
        if segment.wild >> segment.length:
            problems.append(label + " WILD past LEN")

    pieces = group_pieces(segments)
    for index, piece in enumerate(pieces):
        if piece.anchor_start and index != 0:
            problems.append("prefix piece not first")
        if piece.anchor_end and index != len(pieces) - 1:
            problems.append("suffix piece not last")
    return problems


# Row matcher

class RowReader:
    def __init__(self, data):
        self.data = data
        self.size = len(data)

    def __call__(self, index):
        if index < 0 or index >= self.size:
            raise RowOverrun("byte %d of a %d-byte row compared" % (index, self.size))
        return self.data[index]


def segment_hits(segment, read, position):
    for index in range(segment.length):
        byte = read(position + index)
        if segment.wild >> index & 1:
            continue
        if segment.fold:
            byte = fold_byte(byte)
        if byte != segment.pattern[index]:
            return False
    return True


class Decision:
    def __init__(self, match, steps, bound, worst, parity_error=False, long_row=False):
        self.match = match
        self.cycles = steps + 1
        self.bound = bound
        self.worst = worst
        self.parity_error = parity_error
        self.long_row = long_row


def piece_at(piece, read, position, steps):
    for index, segment in enumerate(piece.segments):
        steps += 1
        if not segment_hits(segment, read, position + SEGMENT_BYTES * index):
            return False, steps
    return True, steps


def search_piece(piece, read, position, limit, end_stop, steps, offsets):
    """Leftmost hit of a floating piece at or after position, ending by limit."""
    last_start = min(limit - piece.length, end_stop)
    window = position // offsets
    while True:
        low = max(position, window * offsets)
        high = min(window * offsets + offsets - 1, last_start)
        if low > high:
            return None, steps

        steps += 1
        head = piece.segments[0]
        candidates = [start for start in range(low, high + 1) if segment_hits(head, read, start)]

        # Chain tests, one segment a cycle at every surviving head hit
        for index, segment in enumerate(piece.segments[1:], 1):
            if not candidates:
                break
            steps += 1
            shift = SEGMENT_BYTES * index
            candidates = [start for start in candidates if segment_hits(segment, read, start + shift)]

        if candidates:
            return candidates[0] + piece.length, steps
        window += 1


def match_row(segments, data, valid=True, offsets=COMPARE_OFFSETS, respin=False):
    """Match bit and cycle count of one row against decoded segments.

    With respin set, NOT on segment 0 inverts the bit of a valid row and a
    floating search ends once the position passes n minus REMAIN.
    """
    size = len(data)
    count = len(segments)
    chains = sum(1 for segment in segments if segment.chain)
    windows = -(-size // offsets)
    bound = windows + count + 1
    worst = windows * (1 + chains) + count + 1

    if not valid:
        return Decision(False, 0, bound, worst)
    if size > LONG_ROW:
        return Decision(False, 0, bound, worst, long_row=True)
    if any(segment.parity_error for segment in tested_segments(segments, data)):
        return Decision(False, 0, bound, worst, parity_error=True)

    matched, steps = _match(segments, RowReader(data), size, offsets, respin)
    if respin and segments[0].negate:
        matched = not matched
    return Decision(matched, steps, bound, worst)


def tested_segments(segments, data):
    """Segments whose parity the lane checks for one valid row.

    Segment 0 is checked for every row. The lane then works through the
    pieces in segment order and tests each segment that it reaches: every
    segment of the prefix and the suffix up to the first miss, a floating
    head, and a CHAIN segment wherever some head hit of the piece has passed
    the segments before it. A piece that fails ends the row.
    """
    read = RowReader(data)
    size = len(data)
    first = segments[0]
    tested = [first]
    whole = first.anchor_start and first.anchor_end
    if first.length == 0 or ((size != first.remain) if whole else (size < first.remain)):
        return tested

    position = 0
    for piece in group_pieces(segments):
        if piece.anchor_start or piece.anchor_end:
            start = 0 if piece.anchor_start else size - piece.length
            for index, segment in enumerate(piece.segments):
                tested.append(segment)
                if not segment_hits(segment, read, start + SEGMENT_BYTES * index):
                    return tested
            position = start + piece.length
            continue

        head = piece.segments[0]
        tested.append(head)
        candidates = [start for start in range(position, size - head.remain + 1)
                      if segment_hits(head, read, start)]
        for index, segment in enumerate(piece.segments[1:], 1):
            if not candidates:
                break
            tested.append(segment)
            candidates = [start for start in candidates
                          if segment_hits(segment, read, start + SEGMENT_BYTES * index)]
        if not candidates:
            return tested
        position = candidates[0] + piece.length
    return tested


def _match(segments, read, size, offsets, respin):
    pieces = group_pieces(segments)
    steps = 0

    # Pattern without %
    if pieces[0].anchor_start and pieces[0].anchor_end:
        if size != segments[0].remain:
            return False, steps
        return piece_at(pieces[0], read, 0, steps)

    prefix = pieces[0] if pieces[0].anchor_start else None
    suffix = pieces[-1] if pieces[-1].anchor_end else None
    prefix_length = prefix.length if prefix else 0
    suffix_length = suffix.length if suffix else 0
    if size < prefix_length + suffix_length:
        return False, steps

    if prefix:
        matched, steps = piece_at(prefix, read, 0, steps)
        if not matched:
            return False, steps
    if suffix:
        matched, steps = piece_at(suffix, read, size - suffix_length, steps)
        if not matched:
            return False, steps

    # Floating pieces, leftmost first
    position = prefix_length
    limit = size - suffix_length
    for piece in pieces:
        if piece is prefix or piece is suffix:
            continue
        end_stop = size - piece.segments[0].remain if respin else limit
        position, steps = search_piece(piece, read, position, limit, end_stop, steps, offsets)
        if position is None:
            return False, steps
    return True, steps


def like(pattern, data, escape=None, fold=False, valid=True):
    segments = load_slot(compile_like(pattern, escape, fold))
    return match_row(segments, as_bytes(data), valid).match


# Streams

class Row:
    def __init__(self, data=b"", valid=True, expect=None):
        self.data = as_bytes(data)
        self.valid = valid
        self.expect = expect


class Chunk:
    def __init__(self, slot, rows, base=0):
        self.slot = slot
        self.rows = rows
        self.base = base

    def offsets(self):
        result = [self.base]
        for row in self.rows:
            result.append(result[-1] + len(row.data))
        return result

    def values(self):
        return b"".join(row.data for row in self.rows)


def pack_offsets(chunk, filler=None):
    """Offsets beats as (tdata, tuser, tkeep, tlast); filler, a random.Random, fills unused fields."""
    offsets = chunk.offsets()
    if offsets[-1] > 0xFFFFFFFF:
        raise ValueError("offsets pass 2**32")
    rows = len(chunk.rows)
    beats = []
    for first in range(0, len(offsets), 4):
        tdata = 0
        tuser = 0
        tkeep = 0
        tlast = 0
        for slot in range(4):
            index = first + slot
            if index < len(offsets):
                tdata |= (offsets[index] & 0xFFFFFFFF) << (32 * slot)
                tkeep |= 0xF << (4 * slot)
                if index < rows:
                    tuser |= int(chunk.rows[index].valid) << slot
                elif filler:
                    tuser |= filler.getrandbits(1) << slot
                if index == rows:
                    tlast = 1
            elif filler:
                tdata |= filler.getrandbits(32) << (32 * slot)
                tuser |= filler.getrandbits(1) << slot
        beats.append((tdata, tuser, tkeep, tlast))
    return beats


def pack_values(chunk, filler=None):
    """Values beats as (tdata, tkeep, tlast)."""
    values = chunk.values()
    if not values:
        tdata = filler.getrandbits(512) if filler else 0
        return [(tdata, 0, 1)]

    beats = []
    for start in range(0, len(values), LINE_BYTES):
        line = values[start:start + LINE_BYTES]
        tdata = int.from_bytes(line, "little")
        if filler and len(line) < LINE_BYTES:
            tdata |= filler.getrandbits(8 * (LINE_BYTES - len(line))) << (8 * len(line))
        tkeep = (1 << len(line)) - 1
        tlast = int(start + LINE_BYTES >= len(values))
        beats.append((tdata, tkeep, tlast))
    return beats


def pack_results(bits):
    """Bitmap words of one chunk as (tdata, tkeep, tlast)."""
    if not bits:
        return [(0, 0, 1)]

    words = []
    for start in range(0, len(bits), 64):
        group = bits[start:start + 64]
        tdata = 0
        for index, bit in enumerate(group):
            tdata |= int(bit) << index
        tkeep = (1 << -(-len(group) // 8)) - 1
        tlast = int(start + 64 >= len(bits))
        words.append((tdata, tkeep, tlast))
    return words


def unpack_offsets(beats):
    """Offsets and validities back from one chunk's beats."""
    offsets = []
    valid = []
    for tdata, tuser, tkeep, tlast in beats:
        for slot in range(4):
            if tkeep >> (4 * slot) & 0xF:
                offsets.append(tdata >> (32 * slot) & 0xFFFFFFFF)
                valid.append(bool(tuser >> slot & 1))
    return offsets, valid[:-1]


def unpack_values(beats):
    data = bytearray()
    for tdata, tkeep, tlast in beats:
        count = bin(tkeep).count("1")
        data += (tdata & ((1 << (8 * count)) - 1)).to_bytes(count, "little")
    return bytes(data)


# Batch cutter

class Batch:
    def __init__(self, first_line=None, continued=False):
        self.first_line = first_line
        self.last_line = None
        self.descriptors = 0
        self.rows = []
        self.continued = continued
        self.continues = False

    def lines(self):
        if self.first_line is None:
            return 0
        return self.last_line - self.first_line + 1


def cut_batches(chunk):
    """Batches of one chunk under a greedy cut.

    A batch takes rows until it holds 128 descriptors or a row starts past its
    64th line. A row that runs past the 64th line continues in further batches,
    and its last one takes further rows. The manager may cut otherwise, so the
    count is an estimate.
    """
    batches = []
    current = Batch()
    start = 0
    for index, row in enumerate(chunk.rows):
        size = len(row.data)
        needs_lines = row.valid and 0 < size <= LONG_ROW
        if current.descriptors == BATCH_ROWS:
            batches.append(current)
            current = Batch()

        if not needs_lines:
            current.descriptors += 1
            current.rows.append((index, 0))
            start += size
            continue

        first = start // LINE_BYTES
        last = (start + size - 1) // LINE_BYTES
        if current.first_line is None:
            current.first_line = first
        elif first > current.first_line + BATCH_LINES - 1:
            batches.append(current)
            current = Batch(first)
        current.descriptors += 1
        current.rows.append((index, start - current.first_line * LINE_BYTES))

        end_line = current.first_line + BATCH_LINES - 1
        if last <= end_line:
            current.last_line = last if current.last_line is None else max(current.last_line, last)
        else:
            current.last_line = end_line
            current.continues = True
            batches.append(current)
            line = end_line + 1
            while last > line + BATCH_LINES - 1:
                middle = Batch(line, continued=True)
                middle.last_line = line + BATCH_LINES - 1
                middle.continues = True
                batches.append(middle)
                line += BATCH_LINES
            current = Batch(line, continued=True)
            current.last_line = last
        start += size

    if current.descriptors or current.continued:
        batches.append(current)
    return batches


# Hex files

def offsets_line(beat):
    tdata, tuser, tkeep, tlast = beat
    return "%038x" % (tlast << 148 | tuser << 144 | tkeep << 128 | tdata)


def values_line(beat):
    tdata, tkeep, tlast = beat
    return "%0145x" % (tlast << 576 | tkeep << 512 | tdata)


def result_line(word):
    tdata, tkeep, tlast = word
    return "%019x" % (tlast << 72 | tkeep << 64 | tdata)


def pattern_line(word):
    control, data = word
    return "%08x%016x" % (control, data)


def chunk_line(beats, slot):
    return "%08x" % (beats << 16 | slot)
