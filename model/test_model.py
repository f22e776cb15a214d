# =============================================================================
# test_model.py
# Hand-computed checks of the reference model
# =============================================================================

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import iqe_model as model  # noqa: E402


# -----------------------------------------------------------------------------
# Scoring arithmetic
# -----------------------------------------------------------------------------

def test_reciprocal_table():
    assert len(model.RECIPROCAL) == 256
    assert model.RECIPROCAL[0] == 0xFFFF
    assert model.RECIPROCAL[1] == 65281
    assert model.RECIPROCAL[128] == 43691
    assert model.RECIPROCAL[255] == 32832


def test_length_norm():
    assert model.length_norm(0x1000, 0, 12345) == 256
    assert model.length_norm(1229, 197, 1) == 77
    assert model.length_norm(1229, 197, 65535) == 50508
    assert model.length_norm(0xFFFF, 0xFFFF, 65535) == (1 << 18) - 1


def test_term_score_by_hand():
    # tf 2, K 1.0: s = 768, index 128, r = 2/3, W 3.0 gives 2.0
    assert model.term_score(2, 256, 0x0300) == 0x0200
    # tf 1, K 0: r = R[0]
    assert model.term_score(1, 0, 0x0100) == 0x00FF
    # tf 3, K 0: 3 x 43691 >> 1 saturates at 0xFFFF
    assert model.term_score(3, 0, 0x0100) == 0x00FF
    assert model.term_score(0, 77, 0xFFFF) == 0


def test_large_tf_does_not_overflow():
    weight = 0x0800
    norm = model.length_norm(1229, 197, 1)
    large = model.term_score(1000, norm, weight)
    assert 7.99 <= large / 256 < 8.0
    assert large > model.term_score(1, norm, weight)
    assert model.term_score(65535, norm, weight) == 0x07FF
    long_document = model.length_norm(1229, 197, 65535)
    assert model.term_score(1, long_document, weight) == 10
    assert model.term_score(65535, model.length_norm(0xFFFF, 0xFFFF, 65535), weight) > 0x0780


def test_score_static_term_and_saturation():
    descriptor = model.Descriptor(1, 0, (0xFFFF, 0, 0, 0), 0, 0)
    feature = model.feature_word(100, 0xFFFF)
    assert model.document_score(descriptor, [5, 0, 0, 0], feature) == 0xFFFF
    descriptor = model.Descriptor(1, 15, (0x0100, 0, 0, 0), 0, 0)
    assert model.document_score(descriptor, [1, 0, 0, 0], feature) == 0x00FF + 1
    inactive = model.Descriptor(1, 15, (0x0100, 0x7FFF, 0x7FFF, 0x7FFF), 0, 0)
    assert model.document_score(inactive, [1, 9, 9, 9], feature) == 0x00FF + 1


# -----------------------------------------------------------------------------
# Variable-byte coding and segments
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("value", [0, 1, 127, 128, 300, 16383, 16384, 65535, (1 << 28) - 1, 1 << 28, (1 << 32) - 1])
def test_vbyte_round_trip(value):
    code = model.vbyte_encode(value)
    assert model.vbyte_read(code, 0, 5, 32) == (value, len(code))
    padded = model.vbyte_encode(value, 5)
    assert model.vbyte_read(padded, 0, 5, 32) == (value, 5)


def test_vbyte_known_codes():
    assert model.vbyte_encode(300) == bytes([0xAC, 0x02])
    assert model.vbyte_encode(5, 5) == bytes([0x85, 0x80, 0x80, 0x80, 0x00])
    assert model.vbyte_read(bytes([0x81, 0x80, 0x80, 0x80, 0x80, 0x00]), 0, 5, 32) is None
    assert model.vbyte_read(bytes([0x81, 0x80, 0x80, 0x00]), 0, 3, 16) is None
    assert model.vbyte_read(bytes([0xFF, 0xFF, 0x07]), 0, 3, 16) is None
    assert model.vbyte_read(bytes([0xFF, 0xFF, 0x03]), 0, 3, 16) == (65535, 3)
    assert model.vbyte_read(bytes([0x81]), 0, 5, 32) is None


def test_segment_round_trip():
    postings = [(40, 1), (41, 200), (500, 65535), (1023, 3)]
    segment = model.Segment(9, 40, postings, delta_sizes=[5, 1, 2, 2], trailing=b"\x81\x00")
    words = segment.words()
    assert words[0] & 0x3F == len(words) - 1
    assert (words[0] >> 8) & 0xFF == 4
    decoded, malformed = model.decode_segment(words[0], words[1:], 9)
    assert decoded == postings and not malformed


def test_malformed_segments():
    words = model.Segment(9, 0, [(3, 1), (7, 2)]).words()
    assert model.decode_segment(words[0], words[1:], 8) == ([], True)
    leaving = model.Segment(9, 1000, [(1000, 1), (1023, 2)]).words()
    header = leaving[0]
    data = model.vbyte_encode(0) + model.vbyte_encode(1) + model.vbyte_encode(30) + model.vbyte_encode(2)
    assert model.decode_segment(header, model.pack_payload(data), 9) == ([(1000, 1)], True)
    header = model.segment_header(1, 3, 0, 9)
    payload = model.pack_payload(bytes([1, 1, 2, 2, 0x80, 0x80, 0x80, 0x80]))
    assert model.decode_segment(header, payload, 9) == ([(1, 1), (3, 2)], True)


def code_shapes(segment):
    """(window offset, delta bytes, tf bytes) of every posting in a segment."""
    data = segment.payload()
    shapes = []
    position = 0
    for _ in segment.postings:
        start = position
        position = model.vbyte_read(data, position, model.DELTA_BYTES_MAX, 32)[1]
        middle = position
        position = model.vbyte_read(data, position, model.TF_BYTES_MAX, 16)[1]
        shapes.append((start % 8, middle - start, position - middle))
    return shapes


def test_coding_block_walks_every_shape():
    rng = random.Random(5)
    block = gen_cases.coding_block(rng, 0x2A0, 4)
    for term in range(4):
        seen = set()
        for segments in block.ranges:
            segment = segments[term]
            words = segment.words()
            decoded, malformed = model.decode_segment(words[0], words[1:], 0x2A0)
            assert decoded == segment.postings and not malformed
            seen.update(code_shapes(segment))
        assert len(seen) == 120
    common = [set(segments[0].postings[-1:]) for segments in block.ranges]
    for number, segments in enumerate(block.ranges):
        offsets = [set(offset for offset, _ in segment.postings) for segment in segments]
        assert set.intersection(*offsets) == {offset for offset, _ in common[number]}


# -----------------------------------------------------------------------------
# Lists, merge and egress
# -----------------------------------------------------------------------------

def test_ties_keep_lower_docid():
    candidates = [(100, 7), (200, 9), (100, 3), (100, 5), (50, 1)]
    assert model.top_entries(candidates, 3) == [(200, 9), (100, 3), (100, 5)]


def test_result_list_words():
    assert model.result_list_words([]) == [(1, 0)]
    words = model.result_list_words([(0x0123, 0xABCDEF01), (0x0100, 5)])
    assert words == [(0, 2), (0, 0x0123ABCDEF01), (1, 0x010000000005)]


def test_merge_and_egress():
    lists = [[(300, 10), (100, 12)], [], [(300, 4), (200, 2)]] + [[] for _ in range(5)]
    beats = model.egress_beats(0x1234, 0x05, 0x04, lists, 3)
    assert beats[0] == (0, 0x003F, 0x1234 | (3 << 16) | (0x05 << 32) | (0x04 << 40))
    assert beats[1] == (0, 0xFFFF, (4 | 300 << 32) | ((10 | 300 << 32) << 64))
    assert beats[2] == (1, 0x00FF, 2 | 200 << 32)
    assert model.egress_beats(7, 0x3C, 0, [[] for _ in range(8)], 32) == [(1, 0x003F, 7 | 0x3C << 32)]


def test_link_line_encoding():
    assert model.encode_link_line(7, 1, 0) == "F0000000000000000"
    assert model.encode_link_line(7, 0, 0) == "E0000000000000000"
    assert model.encode_result_line(1, 0) == "1000000000000"


# -----------------------------------------------------------------------------
# Lane and top behaviour
# -----------------------------------------------------------------------------

def brute_force(query, depth):
    descriptor = query.descriptor
    candidates = []
    for block in query.blocks:
        tables = [{} for _ in range(descriptor.term_count)]
        for segments in block.ranges:
            for term, segment in enumerate(segments):
                tables[term].update(dict(segment.postings))
        common = set(tables[0]).intersection(*tables[1:])
        for offset in common:
            feature = block.features[offset]
            if model.feature_excluded(feature):
                continue
            tfs = [table[offset] for table in tables] + [0] * (4 - descriptor.term_count)
            candidates.append((model.document_score(descriptor, tfs, feature), block.index * 1024 + offset))
    return model.top_entries(candidates, depth)


@pytest.mark.parametrize("seed", range(6))
def test_lane_matches_brute_force(seed):
    rng = random.Random(seed)
    term_count = 1 + seed % 4
    blocks = [gen_cases.random_block(rng, 10 + number, term_count, 0.05, 0.1, span=(10, 200), odd_rate=0.3)
              for number in range(2)]
    query = model.Query(gen_cases.bm25_descriptor(rng, term_count), blocks)
    for depth in (16, 32, 48):
        lane = model.run_lane(query.link_words(), depth)
        assert lane.error_count == 0
        assert lane.results == [brute_force(query, depth)]


def test_lane_drops_busy_and_bad_descriptors():
    lane = model.LaneModel(32)
    good = model.Descriptor(2, 0, (0x100, 0x100, 0, 0), 0, 0)
    for word in model.descriptor_link_words(model.Descriptor(0, 0, (0, 0, 0, 0), 0, 0)):
        lane.consume(*word)
    assert lane.error_count == 1 and not lane.busy
    for word in model.descriptor_link_words(good) + model.descriptor_link_words(good):
        lane.consume(*word)
    assert lane.error_count == 2 and lane.busy
    lane.consume(model.KIND_QUERY_END, 0, 0)
    assert lane.results == [[]]


def test_top_refuses_start_in_flight():
    top = model.TopModel(32)
    top.write(model.REG_TERMS, 1)
    top.write(model.REG_QUERY, 0x03)
    assert top.write(model.REG_CONTROL, 1)
    top.beat(model.Beat(0, model.KIND_QUERY_END, [0]))
    assert not top.write(model.REG_CONTROL, 1)
    assert top.read(model.REG_ERROR) == (1, 0)
    top.beat(model.Beat(1, model.KIND_QUERY_END, [0]))
    with pytest.raises(model.AmbiguousOperation):
        top.write(model.REG_CONTROL, 1)
    top.wait()
    assert top.packets == [[(1, 0x003F, 3 << 32)]]
    assert top.read(model.REG_STATUS) == (0, 0)
    assert top.read(0x0FC) == (0, 1)


def test_lane_drops_words_of_inactive_terms():
    lane = model.LaneModel(16)
    for word in model.descriptor_link_words(model.Descriptor(2, 0, (0x100, 0x100, 0, 0), 0, 0)):
        lane.consume(*word)
    header = model.segment_header(1, 3, 0, 0)
    lane.consume(1, 0, header)
    assert lane.error_count == 0 and lane.postings_announced == 3
    for term in (2, 3):
        lane.consume(term, 0, header)
    assert lane.error_count == 2 and lane.postings_announced == 3

