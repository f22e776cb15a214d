# =============================================================================
# iqe_model.py
# Bit-exact reference model of the query engine
# =============================================================================

from dataclasses import dataclass, field

TOPK_DEPTH = 16
LANES = 8
TERMS = 4
BLOCK_SIZE = 1024

KIND_FEATURE = 4
KIND_QUERY_END = 5
KIND_DESCRIPTOR = 6
KIND_RESERVED = 7

SEGMENT_WORDS_MAX = 63
SEGMENT_POSTINGS_MAX = 255
DELTA_BYTES_MAX = 5
TF_BYTES_MAX = 3

REG_ID = 0x000
REG_CONTROL = 0x004
REG_QUERY = 0x008
REG_STATUS = 0x00C
REG_ERROR = 0x010
REG_TERMS = 0x020
REG_WEIGHT01 = 0x024
REG_WEIGHT23 = 0x028
REG_NORM = 0x02C
REG_POSTINGS = 0x100
REG_FED = 0x140
ID_VALUE = 0x49514501

ERROR_START_REFUSED = 0
ERROR_LANE_CLOSED = 1
ERROR_BAD_BEAT = 2
ERROR_LANE_BASE = 8


# -----------------------------------------------------------------------------
# Scoring arithmetic
# -----------------------------------------------------------------------------

def reciprocal_entry(index):
    divisor = 256 + index
    return min((2 ** 25 + divisor) // (2 * divisor), 0xFFFF)


RECIPROCAL = [reciprocal_entry(index) for index in range(256)]


def length_norm(norm_a, norm_b, length):
    product = norm_b * length
    return min(((norm_a << 4) + product) >> 8, (1 << 18) - 1)


def term_score(tf, norm, weight):
    if tf == 0:
        return 0

    total = (tf << 8) + norm
    shift = total.bit_length() - 1 - 8
    index = (total >> shift) & 0xFF
    ratio = min((tf * RECIPROCAL[index]) >> shift, 0xFFFF)
    return (weight * ratio) >> 16


@dataclass
class Descriptor:
    term_count: int
    shift: int
    weights: tuple
    norm_a: int
    norm_b: int

    def words(self):
        word0 = (self.term_count & 0x7) | ((self.shift & 0xF) << 8)
        word1 = 0
        for term, weight in enumerate(self.weights):
            word1 |= (weight & 0xFFFF) << (16 * term)
        word2 = (self.norm_a & 0xFFFF) | ((self.norm_b & 0xFFFF) << 16)
        return [word0, word1, word2]

    @classmethod
    def from_words(cls, words):
        weights = tuple((words[1] >> (16 * term)) & 0xFFFF for term in range(TERMS))
        return cls(words[0] & 0x7, (words[0] >> 8) & 0xF, weights,
                   words[2] & 0xFFFF, (words[2] >> 16) & 0xFFFF)


def feature_word(length, rank, flags=0, reserved=0):
    return (length & 0xFFFF) | ((rank & 0xFFFF) << 16) | ((flags & 0xFFFF) << 32) | ((reserved & 0xFFFF) << 48)


def feature_length(word):
    return word & 0xFFFF


def feature_rank(word):
    return (word >> 16) & 0xFFFF


def feature_excluded(word):
    return (word >> 32) & 1 == 1


def document_score(descriptor, tfs, feature):
    norm = length_norm(descriptor.norm_a, descriptor.norm_b, feature_length(feature))
    total = 0
    for term in range(descriptor.term_count):
        total += term_score(tfs[term], norm, descriptor.weights[term])
    total += feature_rank(feature) >> descriptor.shift
    return min(total, 0xFFFF)


# -----------------------------------------------------------------------------
# Top-k list and result formats
# -----------------------------------------------------------------------------

def rank_key(entry):
    score, docid = entry
    return (-score, docid)


def top_entries(candidates, depth):
    return sorted(candidates, key=rank_key)[:depth]


def result_list_words(entries):
    """Result link words of one lane as (res_last, res_data)."""
    if not entries:
        return [(1, 0)]
    words = [(0, len(entries) & 0x3F)]
    for position, (score, docid) in enumerate(entries):
        last = 1 if position == len(entries) - 1 else 0
        words.append((last, (docid & 0xFFFFFFFF) | ((score & 0xFFFF) << 32)))
    return words


def merge_lists(lane_lists, depth):
    merged = []
    for entries in lane_lists:
        merged.extend(entries)
    return top_entries(merged, depth)


def egress_beats(tag, lane_mask, error_lanes, lane_lists, depth):
    """Egress packet as (tlast, tkeep, tdata) beats."""
    entries = merge_lists(lane_lists, depth)
    header = (tag & 0xFFFF) | (len(entries) << 16) | ((lane_mask & 0xFF) << 32) | ((error_lanes & 0xFF) << 40)
    beats = [[0, 0x003F, header]]
    for first in range(0, len(entries), 2):
        pair = entries[first:first + 2]
        data = 0
        for slot, (score, docid) in enumerate(pair):
            data |= ((docid & 0xFFFFFFFF) | (score << 32)) << (64 * slot)
        keep = 0xFFFF if len(pair) == 2 else 0x00FF
        beats.append([0, keep, data])
    beats[-1][0] = 1
    return [tuple(beat) for beat in beats]


# -----------------------------------------------------------------------------
# Variable-byte coding and segments
# -----------------------------------------------------------------------------

def vbyte_encode(value, size=None):
    if size is None and value < 0x80:
        return bytes((value,))
    groups = []
    while True:
        groups.append(value & 0x7F)
        value >>= 7
        if value == 0:
            break
    if size is not None:
        if size < len(groups):
            raise ValueError("vbyte size below the minimum")
        groups.extend([0] * (size - len(groups)))
    return bytes([group | 0x80 for group in groups[:-1]] + [groups[-1]])


def vbyte_read(data, position, max_bytes, max_bits):
    """Return (value, next position), or None for a truncated or oversized code."""
    value = 0
    for count in range(max_bytes):
        if position >= len(data):
            return None
        byte = data[position]
        position += 1
        value |= (byte & 0x7F) << (7 * count)
        if byte & 0x80 == 0:
            if value >> max_bits:
                return None
            return value, position
    return None


def segment_header(words, postings, base, block, reserved=0):
    return ((words & 0x3F) | ((postings & 0xFF) << 8) | ((base & 0x3FF) << 16)
            | ((block & 0x3FFFFF) << 32) | reserved)


# Reserved header bits
SEGMENT_RESERVED_MASK = (0x3 << 6) | (0x3F << 26) | (0x3FF << 54)


def pack_payload(data):
    words = []
    for first in range(0, len(data), 8):
        words.append(int.from_bytes(data[first:first + 8].ljust(8, b"\0"), "little"))
    return words


def unpack_payload(words):
    return b"".join(word.to_bytes(8, "little") for word in words)


@dataclass
class Segment:
    block: int
    base: int
    postings: list
    delta_sizes: list = None
    tf_sizes: list = None
    trailing: bytes = b""
    reserved: int = 0

    def payload(self):
        data = bytearray()
        previous = self.base
        for number, (offset, tf) in enumerate(self.postings):
            delta = offset - previous
            if delta < 0 or (number > 0 and delta == 0):
                raise ValueError("postings not in ascending docID order")
            previous = offset
            delta_size = self.delta_sizes[number] if self.delta_sizes else None
            tf_size = self.tf_sizes[number] if self.tf_sizes else None
            data += vbyte_encode(delta, delta_size)
            data += vbyte_encode(tf, tf_size)
        return bytes(data) + self.trailing

    def words(self):
        payload = pack_payload(self.payload())
        if len(payload) > SEGMENT_WORDS_MAX or len(self.postings) > SEGMENT_POSTINGS_MAX:
            raise ValueError("segment exceeds 63 words or 255 postings")
        header = segment_header(len(payload), len(self.postings), self.base, self.block, self.reserved)
        return [header] + payload


def decode_segment(header, payload_words, current_block):
    """Decode one segment; return (postings as (offset, tf), malformed)."""
    count = (header >> 8) & 0xFF
    base = (header >> 16) & 0x3FF
    block = (header >> 32) & 0x3FFFFF
    if current_block is None or block != current_block:
        return [], True

    data = unpack_payload(payload_words)
    position = 0
    offset = base
    postings = []
    for _ in range(count):
        delta = vbyte_read(data, position, DELTA_BYTES_MAX, 32)
        if delta is None:
            return postings, True
        position = delta[1]
        tf = vbyte_read(data, position, TF_BYTES_MAX, 16)
        if tf is None:
            return postings, True
        position = tf[1]
        offset += delta[0]
        if offset >= BLOCK_SIZE:
            return postings, True
        postings.append((offset, tf[0]))
    return postings, False


# -----------------------------------------------------------------------------
# Link encoding of a query
# -----------------------------------------------------------------------------

def link_word(kind, last, data):
    return (kind, last, data & 0xFFFFFFFFFFFFFFFF)


@dataclass
class Block:
    index: int
    features: list
    ranges: list = field(default_factory=list)


@dataclass
class Query:
    descriptor: Descriptor
    blocks: list = field(default_factory=list)
    end_data: int = 0

    def link_words(self):
        words = descriptor_link_words(self.descriptor)
        for block in self.blocks:
            words += feature_link_words(block.index, block.features)
            for segments in block.ranges:
                for term, segment in enumerate(segments):
                    words += [link_word(term, 0, word) for word in segment.words()]
        words.append(link_word(KIND_QUERY_END, 0, self.end_data))
        return words


def descriptor_link_words(descriptor):
    words = descriptor.words()
    return [link_word(KIND_DESCRIPTOR, 1 if number == 2 else 0, word) for number, word in enumerate(words)]


def feature_link_words(index, features, header_extra=0):
    if len(features) != BLOCK_SIZE:
        raise ValueError("feature block must hold 1024 words")
    return [link_word(KIND_FEATURE, 0, (index & 0x3FFFFF) | header_extra)] + \
           [link_word(KIND_FEATURE, 0, word) for word in features]


def encode_link_line(kind, last, data):
    return "%017X" % ((kind << 65) | (last << 64) | data)


def encode_result_line(last, data):
    return "%013X" % ((last << 48) | data)


# -----------------------------------------------------------------------------
# Lane behaviour on link words
# -----------------------------------------------------------------------------

class LaneModel:
    """Lane as seen at its link and result ports, one query at a time."""

    def __init__(self, depth=TOPK_DEPTH):
        self.depth = depth
        self.error_count = 0
        self.postings_announced = 0
        self.results = []
        self.busy = False
        self.pending_descriptor = []
        self.descriptor = None

    # descriptor and stream state
    def _open_query(self, descriptor):
        self.descriptor = descriptor
        self.busy = True
        self.block_index = None
        self.block_features = None
        self.feature_remaining = 0
        self.streams = [dict(header=None, payload=[]) for _ in range(TERMS)]
        self.segments = [[] for _ in range(TERMS)]

    def _error(self):
        self.error_count += 1

    def consume(self, kind, last, data):
        if kind == KIND_RESERVED:
            self._error()
        elif kind == KIND_DESCRIPTOR:
            self._take_descriptor_word(last, data)
        elif not self.busy:
            if kind != KIND_QUERY_END:
                self._error()
        elif kind == KIND_QUERY_END:
            self._close_query()
        elif kind == KIND_FEATURE:
            self._take_feature_word(data)
        elif kind >= self.descriptor.term_count:
            # a term word for an inactive term is dropped
            self._error()
        else:
            self._take_term_word(kind, data)

    def _take_descriptor_word(self, last, data):
        self.pending_descriptor.append(data)
        if not last:
            return
        words = self.pending_descriptor
        self.pending_descriptor = []
        descriptor = Descriptor.from_words(words[-3:] if len(words) >= 3 else words + [0] * (3 - len(words)))
        if self.busy or descriptor.term_count == 0 or descriptor.term_count > TERMS:
            self._error()
            return
        self._open_query(descriptor)

    def _take_feature_word(self, data):
        if self.feature_remaining == 0:
            self.block_index = data & 0x3FFFFF
            self.block_features = []
            self.feature_remaining = BLOCK_SIZE
        else:
            self.block_features.append(data)
            self.feature_remaining -= 1

    def _take_term_word(self, term, data):
        stream = self.streams[term]
        if stream["header"] is None:
            stream["header"] = data
            stream["payload"] = []
            self.postings_announced += (data >> 8) & 0xFF
        else:
            stream["payload"].append(data)
        if len(stream["payload"]) == stream["header"] & 0x3F:
            self._finish_segment(term)

    def _finish_segment(self, term):
        stream = self.streams[term]
        postings, malformed = decode_segment(stream["header"], stream["payload"], self.block_index)
        if malformed:
            self._error()
        stream["header"] = None
        self.segments[term].append((self.block_index, self.block_features, postings))

    # intersection, scoring and the list
    def _close_query(self):
        descriptor = self.descriptor
        active = descriptor.term_count
        candidates = []
        ranges = min(len(self.segments[term]) for term in range(active))
        for number in range(ranges):
            parts = [self.segments[term][number] for term in range(active)]
            block_index, features, _ = parts[0]
            tables = [dict(part[2]) for part in parts]
            common = set(tables[0])
            for table in tables[1:]:
                common &= set(table)
            for offset in sorted(common):
                feature = features[offset]
                if feature_excluded(feature):
                    continue
                tfs = [table[offset] for table in tables] + [0] * (TERMS - active)
                score = document_score(descriptor, tfs, feature)
                candidates.append((score, block_index * BLOCK_SIZE + offset))
        entries = top_entries(candidates, self.depth)
        self.results.append(entries)
        self.busy = False
        self.descriptor = None


def run_lane(words, depth=TOPK_DEPTH):
    lane = LaneModel(depth)
    for kind, last, data in words:
        lane.consume(kind, last, data)
    return lane


# -----------------------------------------------------------------------------
# Ingress beats
# -----------------------------------------------------------------------------

@dataclass
class Beat:
    lane: int
    kind: int
    words: list
    last: int = 1
    filler: list = None

    def user(self):
        return (self.kind & 0x7) | (((len(self.words) - 1) & 0x3) << 3)

    def data(self):
        value = 0
        for slot in range(4):
            if slot < len(self.words):
                word = self.words[slot]
            elif self.filler:
                word = self.filler[slot]
            else:
                word = 0
            value |= (word & 0xFFFFFFFFFFFFFFFF) << (64 * slot)
        return value


def lane_beats(lane, words, sizes=None):
    """Split the link words of one lane into beats of one kind each.

    sizes, when given, is a callable returning the wanted size (1 to 4) of
    the next beat."""
    beats = []
    index = 0
    while index < len(words):
        kind = words[index][0]
        limit = 1 if kind == KIND_QUERY_END else (sizes() if sizes else 4)
        group = []
        while index < len(words) and words[index][0] == kind and len(group) < limit:
            group.append(words[index][2])
            index += 1
        beats.append(Beat(lane, kind, group))
    return beats


def interleave_round_robin(beat_lists):
    order = []
    positions = [0] * len(beat_lists)
    while True:
        moved = False
        for lane, beats in enumerate(beat_lists):
            if positions[lane] < len(beats):
                order.append(beats[positions[lane]])
                positions[lane] += 1
                moved = True
        if not moved:
            return order


def interleave_proportional(beat_lists):
    """Interleave so that every lane reaches its end at about the same time."""
    totals = [len(beats) for beats in beat_lists]
    positions = [0] * len(beat_lists)
    order = []
    for _ in range(sum(totals)):
        lane = min((lane for lane in range(len(beat_lists)) if positions[lane] < totals[lane]),
                   key=lambda lane: ((positions[lane] + 1) / totals[lane], lane))
        order.append(beat_lists[lane][positions[lane]])
        positions[lane] += 1
    return order


# -----------------------------------------------------------------------------
# Top behaviour on host operations
# -----------------------------------------------------------------------------

OP_WRITE = 0
OP_BEAT = 1
OP_WAIT = 2
OP_READ = 3
OP_FED = 4
OP_END = 15


class AmbiguousOperation(Exception):
    """Raised where the expected outcome would depend on timing."""


class TopModel:
    """Engine as seen at its ports, driven one host operation at a time.

    Every operation is taken to finish before the next starts: a beat when
    it is accepted, a register access when it is acknowledged and a wait
    when every expected packet has arrived. Reads whose value would depend
    on timing under that rule raise AmbiguousOperation."""

    def __init__(self, depth=TOPK_DEPTH):
        self.depth = depth
        self.lanes = [LaneModel(depth) for _ in range(LANES)]
        self.registers = {REG_QUERY: 0, REG_TERMS: 0, REG_WEIGHT01: 0, REG_WEIGHT23: 0, REG_NORM: 0}
        self.error = 0
        self.error_pending = []
        self.postings = [0] * LANES
        self.in_flight = False
        self.query = None
        self.packets = []
        self.packets_waited = 0
        self.operations = []
        self.beats_forwarded = [0] * LANES

    # host operations
    def write(self, address, value):
        self.operations.append((OP_WRITE, 0, 0, address, value & 0xFFFFFFFF))
        if address in (REG_QUERY,):
            self.registers[address] = value & 0xFFFF00FF
        elif address == REG_TERMS:
            self.registers[address] = value & 0x00000F07
        elif address in (REG_WEIGHT01, REG_WEIGHT23, REG_NORM):
            self.registers[address] = value & 0xFFFFFFFF
        elif address == REG_ERROR:
            self._clear_errors(value)
        elif address == REG_CONTROL:
            if value & 1:
                return self._start()
        elif REG_POSTINGS <= address < REG_POSTINGS + 4 * LANES:
            self.postings[(address - REG_POSTINGS) // 4] = 0
        return True

    def read(self, address):
        value, error = self._expected_read(address)
        self.operations.append((OP_READ, 0, 0, address, value | (error << 32)))
        return value, error

    def wait(self):
        if self.query is not None and self.query["packet"] is None:
            raise AmbiguousOperation("wait while a query still has open lanes")
        self.operations.append((OP_WAIT, 0, 0, 0, 0))
        self.packets_waited = len(self.packets)
        self.in_flight = False
        self.query = None

    def beat(self, beat):
        self.operations.append((OP_BEAT, beat.lane, beat.user(), beat.last, beat.data()))
        if beat.kind in (KIND_DESCRIPTOR, KIND_RESERVED) or not beat.last:
            self._raise_error(ERROR_BAD_BEAT)
            return
        query = self.query
        if query is None or beat.lane not in query["open"]:
            self._raise_error(ERROR_LANE_CLOSED)
            return

        lane = self.lanes[beat.lane]
        errors = lane.error_count
        announced = lane.postings_announced
        for word in beat.words:
            lane.consume(beat.kind, 0, word)
        self.postings[beat.lane] = (self.postings[beat.lane] + lane.postings_announced - announced) & 0xFFFFFFFF
        if lane.error_count != errors:
            query["error_lanes"] |= 1 << beat.lane
            self._raise_error(ERROR_LANE_BASE + beat.lane)
        self.beats_forwarded[beat.lane] += 1
        if beat.kind == KIND_QUERY_END:
            query["open"].discard(beat.lane)
            if not query["open"]:
                self._finish_packet()

    def end(self):
        self.operations.append((OP_END, 0, 0, 0, 0))

    # start and packet
    def _start(self):
        query_register = self.registers[REG_QUERY]
        mask = query_register & 0xFF
        if self.in_flight:
            if self.query is not None and self.query["packet"] is not None:
                raise AmbiguousOperation("START between the last query end and the wait")
            self._set_error(ERROR_START_REFUSED)
            return False
        if mask == 0:
            self._set_error(ERROR_START_REFUSED)
            return False

        terms = self.registers[REG_TERMS]
        weights01 = self.registers[REG_WEIGHT01]
        weights23 = self.registers[REG_WEIGHT23]
        norm = self.registers[REG_NORM]
        descriptor = Descriptor(terms & 0x7, (terms >> 8) & 0xF,
                                (weights01 & 0xFFFF, weights01 >> 16, weights23 & 0xFFFF, weights23 >> 16),
                                norm & 0xFFFF, norm >> 16)
        self.in_flight = True
        self.query = dict(mask=mask, tag=query_register >> 16, open=set(), error_lanes=0,
                          packet=None, results_before=[len(lane.results) for lane in self.lanes])
        for number in range(LANES):
            if mask >> number & 1:
                self.query["open"].add(number)
                self.beats_forwarded[number] = 0
                lane = self.lanes[number]
                errors = lane.error_count
                for kind, last, data in descriptor_link_words(descriptor):
                    lane.consume(kind, last, data)
                if lane.error_count != errors:
                    self.query["error_lanes"] |= 1 << number
                    self._raise_error(ERROR_LANE_BASE + number)
        return True

    def _finish_packet(self):
        query = self.query
        lists = []
        for number in range(LANES):
            lane = self.lanes[number]
            if query["mask"] >> number & 1 and len(lane.results) > query["results_before"][number]:
                lists.append(lane.results[-1])
            else:
                lists.append([])
        query["packet"] = egress_beats(query["tag"], query["mask"], query["error_lanes"], lists, self.depth)
        self.packets.append(query["packet"])

    # error register
    def _set_error(self, bit):
        self.error |= 1 << bit

    def _raise_error(self, bit):
        """Record an event seen only once a later packet has completed."""
        self.error_pending.append((bit, len(self.packets) + 1))

    def _settle_errors(self):
        waiting = []
        for bit, ready_after in self.error_pending:
            if ready_after <= self.packets_waited:
                self._set_error(bit)
            else:
                waiting.append((bit, ready_after))
        self.error_pending = waiting

    def _clear_errors(self, value):
        self._settle_errors()
        for bit, _ in self.error_pending:
            if value >> bit & 1:
                raise AmbiguousOperation("ERROR cleared while its event may be pending")
        self.error &= ~value & 0xFFFFFFFF

    # reads
    def _expected_read(self, address):
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE, 0
        if address in (REG_QUERY, REG_TERMS, REG_WEIGHT01, REG_WEIGHT23, REG_NORM):
            return self.registers[address], 0
        if address == REG_CONTROL:
            return 0, 0
        if address == REG_ERROR:
            self._settle_errors()
            if self.error_pending:
                raise AmbiguousOperation("ERROR read while an event may be pending")
            return self.error, 0
        if address == REG_STATUS:
            return self._expected_status(), 0
        if REG_POSTINGS <= address < REG_POSTINGS + 4 * LANES:
            if self.in_flight:
                raise AmbiguousOperation("POSTINGS read while a query is in flight")
            return self.postings[(address - REG_POSTINGS) // 4], 0
        if REG_FED <= address < REG_FED + 4 * LANES:
            raise AmbiguousOperation("FED depends on timing")
        return 0, 1

    def _expected_status(self):
        if not self.in_flight:
            return 0
        query = self.query
        if query["packet"] is not None or query["open"] != {n for n in range(LANES) if query["mask"] >> n & 1}:
            raise AmbiguousOperation("STATUS read while a lane drains")
        if any(self.beats_forwarded[n] == 0 for n in query["open"]):
            raise AmbiguousOperation("STATUS read before every lane has taken a beat")
        return query["mask"] | (query["mask"] << 8) | (1 << 16)

    # file lines
    def input_lines(self):
        lines = []
        for op, lane, user, control, data in self.operations:
            if op == OP_BEAT:
                value = (op << 284) | (lane << 277) | (user << 272) | (control << 268) | data
            elif op in (OP_WRITE, OP_READ):
                value = (op << 284) | ((control & 0xFFF) << 256) | data
            elif op == OP_FED:
                value = (op << 284) | (lane << 277) | data
            else:
                value = op << 284
            lines.append("%072X" % value)
        return lines

    def output_lines(self):
        lines = []
        for packet in self.packets:
            for last, keep, data in packet:
                lines.append("%040X" % ((last << 144) | (keep << 128) | data))
        lines.append("F" + "0" * 39)
        return lines
