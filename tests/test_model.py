# ============================================================================
#  test_model.py   Reference model checks against worked examples
# ============================================================================

import random
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY / "model"))

from ink_model.blend import blend_channel, blend_pixel, composite_line
from ink_model.capsule import (Span, coverage_terms, direction, pixel_coverage, pixel_terms,
                               setup, spans, walk)
from ink_model.descriptor import Box, Segment, clamped_box, discarded, pack, raw_box, unpack
from ink_model.line_fetch import (COVERAGE_WORDS, LINE_WORDS, fetch_line, line_to_fetch,
                                  new_line_buffer, pixel_color, pixel_coverage as line_coverage,
                                  placement, read_line, write_line)
from ink_model.queue import Beam, Entry, SegmentQueue, head_action
from ink_model.raster import draw, draw_segment
from ink_model.rmw import count_pairs, count_stalls, span_stream
from ink_model.status import periodic_edges, pixel_reset_status
from ink_model.tile_store import (TileStore, bank_location, decode_field, dirty_location,
                                  encode_field, Field, map_location)

CASES = ("workload", "edges", "exhaustion", "rmw", "blend", "status")


def random_segments(seed, count):
    rng = random.Random(seed)
    segments = []
    for _ in range(count):
        segments.append(Segment(x0=rng.randint(0, 16 * 2760), y0=rng.randint(0, 0x7FFF),
                                dx=rng.randint(-512, 511), dy=rng.randint(-512, 511),
                                width=rng.randint(1, 511), color=rng.randint(0, 15)))
    return segments


# ----------------------------------------------------------------------------
#  Descriptor, box and window
# ----------------------------------------------------------------------------

def test_descriptor_fields():
    word = pack(Segment(x0=0xABCD, y0=0x1234, dx=-1, dy=-512, width=0x155, color=0xA))
    assert word >> 48 == 0xABCD
    assert word >> 33 & 0x7FFF == 0x1234
    assert word >> 23 & 0x3FF == 0x3FF
    assert word >> 13 & 0x3FF == 0x200
    assert word >> 4 & 0x1FF == 0x155
    assert word & 0xF == 0xA
    assert unpack(word) == Segment(0xABCD, 0x1234, -1, -512, 0x155, 0xA)


def test_box_of_horizontal_segment():
    # whc = 16, so x spans (72 - 32) >> 4 to (136 + 32) >> 4
    segment = Segment(x0=72, y0=56, dx=64, dy=0, width=32, color=1)
    assert raw_box(segment) == Box(px_lo=2, px_hi=10, row_lo=1, row_hi=5)
    assert clamped_box(segment) == raw_box(segment)


def test_box_of_odd_width():
    # whc = (33 + 1) >> 1 = 17
    segment = Segment(x0=16 * 10, y0=16 * 10, dx=0, dy=0, width=33, color=0)
    assert raw_box(segment) == Box(px_lo=7, px_hi=12, row_lo=7, row_hi=12)


def test_box_clamped_at_panel_edges():
    segment = Segment(x0=40, y0=8, dx=-512, dy=-512, width=48, color=0)
    assert raw_box(segment) == Box(px_lo=-32, px_hi=5, row_lo=-34, row_hi=3)
    assert clamped_box(segment) == Box(px_lo=0, px_hi=5, row_lo=0, row_hi=3)

    right = Segment(x0=16 * 2733 + 8, y0=16 * 12, dx=0, dy=0, width=96, color=0)
    assert raw_box(right).px_lo == 2729
    assert clamped_box(right).px_hi == 2731


def test_discard_rules():
    assert discarded(Segment(16 * 100, 16 * 100, 16, 16, 0, 0))
    # px_lo = (44160 - 32 - 16) >> 4 = 2757
    assert discarded(Segment(16 * 2760, 16 * 50, 0, 0, 64, 0))
    # px_lo = (43712 - 1 - 16) >> 4 = 2730
    assert not discarded(Segment(16 * 2732, 16 * 50, 0, 0, 1, 0))
    assert clamped_box(Segment(16 * 2760, 16 * 50, 0, 0, 64, 0)) is None


# ----------------------------------------------------------------------------
#  Setup constants
# ----------------------------------------------------------------------------

def test_direction_constants():
    # inverse = floor(2^22 / 5) = 838860 and -2516580 / 1024 floors to -2458
    assert direction(3, 4) == (5, 838860, 2457, 3276)
    assert direction(-3, 4) == (5, 838860, -2458, 3276)
    assert direction(0, 0) == (0, 0, 4096, 0)
    assert direction(64, 0) == (64, 65536, 4096, 0)
    assert direction(432, 0)[2] == 4095
    assert direction(-512, -512)[0] == 724


def test_setup_of_dot():
    constants = setup(Segment(x0=168, y0=88, dx=0, dy=0, width=48, color=3))
    assert (constants.width_sq, constants.width_inv) == (2304, 1365)
    assert (constants.col_first, constants.col_last) == (0, 0)
    assert (constants.row_first, constants.row_last) == (3, 8)
    # qx = 8 - 168 = -160 and qy = 56 - 88 = -32
    assert constants.along_start == -160 * 4096
    assert constants.across_start == -32 * 4096


def test_setup_with_narrowed_window():
    segment = Segment(x0=16 * 40, y0=16 * 40, dx=200, dy=300, width=64, color=0)
    constants = setup(segment, lanes=8, top=45, bottom=50)
    assert constants.col_first == clamped_box(segment).px_lo // 8
    qx = 16 * constants.col_first * 8 + 8 - segment.x0
    qy = 16 * 45 + 8 - segment.y0
    assert constants.along_start == qx * constants.dir_x + qy * constants.dir_y
    assert constants.across_start == qy * constants.dir_x - qx * constants.dir_y


# ----------------------------------------------------------------------------
#  Pixel coverage
# ----------------------------------------------------------------------------

def test_dot_at_pixel_centre():
    constants = setup(Segment(x0=168, y0=88, dx=0, dy=0, width=48, color=3))
    # centre: 2304 * 1365 >> 18 = 11, plus 8, clamped to 15
    assert pixel_coverage(constants, 10, 5) == 15
    # one pixel right: t = 16, diff = 1280, 1280 * 1365 >> 18 = 6
    assert pixel_terms(constants, 11, 5).t == 16
    assert pixel_coverage(constants, 11, 5) == 14
    # diagonal: d2 = 512, diff = 256
    assert pixel_coverage(constants, 11, 6) == 9
    # two pixels right: diff = -1792, floor(-9.33) + 8 < 0
    assert pixel_coverage(constants, 12, 5) == 0


def test_horizontal_segment():
    constants = setup(Segment(x0=72, y0=56, dx=64, dy=0, width=32, color=1))
    assert pixel_coverage(constants, 6, 3) == 15
    # exactly r from the axis and from either end: diff = 0, coverage 8
    assert pixel_terms(constants, 6, 4).diff == 0
    assert pixel_coverage(constants, 6, 4) == 8
    assert pixel_coverage(constants, 6, 2) == 8
    assert pixel_coverage(constants, 9, 3) == 8
    assert pixel_coverage(constants, 3, 3) == 8
    assert pixel_coverage(constants, 6, 5) == 0
    assert [(span.col, span.row, span.coverage) for span in spans(constants)] == [
        (0, 2, 0x888880000),
        (0, 3, 0x8FFFFF8000),
        (0, 4, 0x888880000),
    ]


def test_width_one_sixteenth():
    # width_inv = 65536, so c = (diff >> 2) + 8 with diff = 1 - 4 * d2
    on_centre = setup(Segment(x0=16 * 40 + 8, y0=16 * 20 + 8, dx=0, dy=0, width=1, color=0))
    assert pixel_coverage(on_centre, 40, 20) == 8
    assert pixel_coverage(on_centre, 41, 20) == 0
    between = Segment(x0=16 * 100, y0=16 * 10, dx=0, dy=0, width=1, color=0)
    assert spans(setup(between)) == []
    assert draw(TileStore(), [between])[0].results == []


def test_coverage_saturation():
    far = setup(Segment(x0=8, y0=8, dx=0, dy=0, width=16, color=0))
    terms = pixel_terms(far, 100, 0)
    assert terms.t == 1023
    assert terms.diff == -(1 << 19)
    assert terms.coverage == 0
    unsaturated = pixel_terms(far, 100, 0, saturated=False)
    assert (unsaturated.t, unsaturated.diff) == (1600, 256 - 4 * 1600 * 1600)

    across = coverage_terms(0, -5000 * 4096, 0, 256, 4096)
    assert across.e == -1023

    # 261121 * 128 >> 18 = 127, clamped to 15
    wide = setup(Segment(x0=16 * 50 + 8, y0=16 * 50 + 8, dx=0, dy=0, width=511, color=0))
    assert pixel_terms(wide, 50, 50).coverage == 15


def test_saturations_never_change_coverage():
    for segment in random_segments(11, 40):
        if discarded(segment):
            continue
        constants = setup(segment)
        for span in walk(constants):
            for lane in range(16):
                px = span.col * 16 + lane
                if px > 2731:
                    continue
                saturated = pixel_terms(constants, px, span.row).coverage
                assert saturated == pixel_terms(constants, px, span.row, saturated=False).coverage


@pytest.mark.parametrize("lanes", [16, 8])
def test_walker_matches_pixel_formula(lanes):
    checked = 0
    for segment in random_segments(lanes, 60):
        if discarded(segment):
            continue
        constants = setup(segment, lanes)
        for span in walk(constants):
            for lane in range(lanes):
                expected = pixel_coverage(constants, span.col * lanes + lane, span.row)
                assert span.nibble(lane) == expected
                checked += 1
    assert checked > 10000


def test_pixels_beyond_panel_are_zero():
    # pixel 2732 would get 256 * 4096 >> 18 = 4, plus 8, and pixel 2731 gets 0
    segment = Segment(x0=16 * 2732 + 8, y0=16 * 40 + 8, dx=0, dy=0, width=16, color=6)
    constants = setup(segment)
    assert pixel_terms(constants, 2732, 40).coverage == 12
    assert pixel_coverage(constants, 2731, 40) == 0
    assert pixel_coverage(constants, 2732, 40) == 0
    assert spans(constants) == []


def test_spans_visit_rows_fastest():
    segment = Segment(x0=16 * 30, y0=16 * 30, dx=16 * 20, dy=16 * 3, width=64, color=0)
    order = [(span.col, span.row) for span in walk(setup(segment, 8))]
    assert order == sorted(order)
    box = clamped_box(segment)
    assert len({row for _, row in order}) == 1 + box.row_hi - box.row_lo


# ----------------------------------------------------------------------------
#  Queue
# ----------------------------------------------------------------------------

def entry(top, bottom, frame=0, name=0):
    return Entry(segment=name, top=top, bottom=bottom, frame=frame)


def test_head_of_current_frame():
    beam = Beam(line=10, count=100, parity=0, margin=4)
    assert head_action(entry(20, 30), beam).kind == "send"
    assert head_action(entry(14, 30), beam).kind == "send"
    split = head_action(entry(12, 20), beam)
    assert (split.kind, split.draw, split.defer) == ("split", (14, 20), (12, 13))
    edge = head_action(entry(12, 14), beam)
    assert (edge.draw, edge.defer) == ((14, 14), (12, 13))
    late = head_action(entry(5, 13), beam)
    assert (late.kind, late.draw, late.defer) == ("reinsert", None, (5, 13))


def test_head_of_next_frame():
    assert head_action(entry(5, 12, frame=1), Beam(10, 100, 0, 4)).kind == "hold"
    assert head_action(entry(5, 12, frame=1), Beam(12, 100, 0, 4)).kind == "hold"
    assert head_action(entry(5, 12, frame=1), Beam(13, 100, 0, 4)).kind == "send"

    # lim2 = 98 - 100 + 4 = 2 in the last lines of the frame
    beam = Beam(line=98, count=100, parity=0, margin=4)
    assert head_action(entry(2, 5, frame=1), beam).kind == "send"
    split = head_action(entry(0, 5, frame=1), beam)
    assert (split.kind, split.draw, split.defer) == ("split", (2, 5), (0, 1))
    assert head_action(entry(0, 1, frame=1), beam).kind == "hold"

    assert head_action(entry(0, 1, frame=1), Beam(98, 0, 0, 4)).kind == "send"
    flipped = head_action(entry(0, 20, frame=0), Beam(98, 100, 1, 4))
    assert (flipped.kind, flipped.draw, flipped.defer) == ("split", (2, 20), (0, 1))


def test_head_without_beam():
    assert head_action(entry(0, 5), Beam(line=3, valid=False)).kind == "send"


def test_insertion_order():
    queue = SegmentQueue()
    for top, name in [(20, "a"), (10, "b"), (20, "c"), (5, "d"), (10, "e")]:
        queue.insert(entry(top, top + 4, 0, name), parity=0)
    assert [held.segment for held in queue.entries] == ["d", "b", "e", "a", "c"]

    queue.insert(entry(0, 4, frame=1, name="next"), parity=0)
    queue.insert(entry(30, 34, frame=0, name="late"), parity=0)
    assert [held.segment for held in queue.entries][-2:] == ["late", "next"]


def test_insertion_after_parity_flip():
    queue = SegmentQueue()
    queue.insert(entry(40, 44, frame=0, name="left over"), parity=0)
    queue.insert(entry(3, 5, frame=1, name="next"), parity=0)

    # parity 1: keys are 0x800 + 40 and 3, so the compare vector is no thermometer
    queue.insert(entry(4, 8, frame=1, name="new"), parity=1)
    assert [held.segment for held in queue.entries] == ["new", "left over", "next"]
    queue.insert(entry(50, 52, frame=0, name="deferred"), parity=1)
    assert [held.segment for held in queue.entries] == ["new", "left over", "next", "deferred"]


def test_reinsertion_has_the_port():
    queue = SegmentQueue()
    beam = Beam(line=10, count=100, parity=0, margin=4)
    first = Segment(16 * 10, 16 * 14, 0, 0, 32, 0)
    queue.insert(Entry(first, 12, 16, 0), 0)
    offered = Segment(16 * 10, 16 * 40, 0, 0, 32, 0)
    drawn, taken = queue.cycle(beam, offered)
    assert (drawn.top, drawn.bottom) == (14, 16)
    assert not taken
    assert [(held.top, held.bottom, held.frame) for held in queue.entries] == [(12, 13, 1)]

    drawn, taken = queue.cycle(beam, offered)
    assert drawn is None and taken
    assert [held.frame for held in queue.entries] == [0, 1]


def test_full_queue_takes_only_when_head_leaves():
    queue = SegmentQueue()
    for top in range(16):
        queue.insert(entry(top + 100, top + 104), 0)
    offered = Segment(16 * 10, 16 * 300, 0, 0, 32, 0)
    beam = Beam(line=10, count=400, parity=0, margin=4)
    assert queue.cycle(beam, offered, rasterizer_ready=False) == (None, False)
    drawn, taken = queue.cycle(beam, offered, rasterizer_ready=True)
    assert drawn.top == 100 and taken and len(queue) == 16

    # the head leaves only by re-insertion, so the ingress waits
    late = SegmentQueue()
    for top in range(16):
        late.insert(entry(top, top + 2), 0)
    assert late.cycle(Beam(50, 400, 0, 4), offered) == (None, False)
    assert len(late) == 16


def test_split_drawing_gives_whole_coverage():
    segment = Segment(16 * 50, 16 * 20, 300, 400, 64, 5)
    whole = TileStore()
    draw_segment(whole, segment)

    queue = SegmentQueue()
    box = clamped_box(segment)
    queue.insert(Entry(segment, box.row_lo, box.row_hi, 0), 0)
    parts = []
    for beam in [Beam(20, 80, 0, 4), Beam(22, 80, 0, 4), Beam(78, 80, 0, 4)]:
        drawn, _ = queue.cycle(beam)
        parts.append(None if drawn is None else (drawn.top, drawn.bottom))
    assert parts == [(24, box.row_hi), None, (box.row_lo, 23)]
    assert len(queue) == 0

    split = TileStore()
    for top, bottom in filter(None, parts):
        draw_segment(split, segment, top=top, bottom=bottom)
    assert split.banks == whole.banks


# ----------------------------------------------------------------------------
#  Tile store
# ----------------------------------------------------------------------------

def span_at(x, row, coverage=0x1, lanes=16):
    return Span(col=x // lanes, row=row, lanes=lanes, coverage=coverage)


def test_layout_of_map_dirty_and_banks():
    assert map_location(85, 1) == (29 + 28, 1)
    assert map_location(4, 0) == (1, 1)
    assert dirty_location(85, 0) == (1, 21)
    assert dirty_location(0, 63) == (126, 0)
    assert bank_location(5, 32 + 13) == (5, 21)
    assert encode_field(Field(valid=True, slot=63, color=15)) == 0x7FF
    assert encode_field(Field(valid=True, slot=2, color=3)) == 0b0011_000010_1
    assert decode_field(0b1010_000111_1) == Field(True, 7, 10)


def test_allocation_lowest_free_slot_and_colour():
    store = TileStore()
    assert store.write_span(span_at(40, 5), color=3) == "allocated"
    assert store.write_span(span_at(0, 40), color=7) == "allocated"
    assert store.write_span(span_at(50, 6), color=9) == "merged"
    assert store.field(1, 0) == Field(True, 0, 3)
    assert store.field(0, 1) == Field(True, 1, 7)
    assert store.map[0] == encode_field(Field(True, 0, 3)) << 13
    assert store.dirty[0] == 1 << 1
    assert store.dirty[2] == 1


def test_maximum_merge_keeps_other_part():
    store = TileStore()
    store.write_span(span_at(32, 9, 0x0000_0000_0000_F3A1), color=1)
    store.write_span(span_at(48, 9, 0x5555_5555_5555_5555), color=1)
    store.write_span(span_at(32, 9, 0x0000_0000_0001_4C52), color=1)
    bank, address = bank_location(0, 9)
    assert store.banks[bank][address] == 0x5555_5555_5555_5555_0000_0000_0001_FCA2
    assert store.pixel(32, 9) == 2 and store.pixel(35, 9) == 0xF and store.pixel(36, 9) == 1


def test_lanes_of_eight_land_in_quarters():
    store = TileStore()
    store.write_span(span_at(24, 3, 0x8765_4321, lanes=8), color=2)
    assert store.banks[3][0] == 0x8765_4321 << 96


def test_pool_exhaustion_and_retry():
    store = TileStore()
    for tx in range(64):
        assert store.write_span(span_at(32 * tx, 0), color=1) == "allocated"
    assert not store.pool_exhausted
    assert store.write_span(span_at(32 * 70, 0), color=2) == "dropped"
    assert store.pool_exhausted
    assert not store.field(70, 0).valid
    assert store.write_span(span_at(32 * 3, 1), color=1) == "merged"

    assert store.retire(5)
    assert store.write_span(span_at(32 * 70, 0), color=2) == "allocated"
    assert store.field(70, 0) == Field(True, 5, 2)
    assert store.pool_exhausted


def test_retire_clears_and_frees():
    store = TileStore()
    store.write_span(span_at(0, 0, 0xF), color=1)
    store.write_span(span_at(32, 33, 0xF), color=2)
    store.write_span(span_at(32, 63, 0xF), color=2)
    index = 1 * 86 + 1
    assert store.retire(index)
    assert not store.field(1, 1).valid
    assert store.dirty[2] == 0
    assert store.map[29] == 0
    assert all(store.banks[bank][4:8] == [0] * 4 for bank in range(8))
    assert store.free == (1 << 64) - 1 - 1

    assert not store.retire(index)
    assert not store.retire(5504)
    store.write_span(span_at(32 * 9, 40, 0x3), color=4)
    assert store.field(9, 1) == Field(True, 1, 4)


# ----------------------------------------------------------------------------
#  Line fetch
# ----------------------------------------------------------------------------

def test_line_schedule():
    assert line_to_fetch(10, 0) == 11
    assert line_to_fetch(10, 11) == 0
    assert line_to_fetch(11, 11) == 1
    assert line_to_fetch(12, 11) == 2
    assert line_to_fetch(2046, 0) == 2047
    assert line_to_fetch(2047, 0) is None
    assert line_to_fetch(3000, 0) is None


def test_line_buffer_placement():
    assert placement(0, 0) == (0, 0)
    assert placement(5, 1) == (2, 65)
    assert placement(171, 0) == (0, 57)
    assert placement(176, 1) == (2, 122)
    for tx in range(86):
        if 2 * tx + 1 < COVERAGE_WORDS:
            assert placement(2 * tx, 0)[0] != placement(2 * tx + 1, 0)[0]
    addresses = {placement(word, half) for word in range(LINE_WORDS) for half in (0, 1)}
    assert len(addresses) == 2 * LINE_WORDS


def test_fetched_words():
    store = TileStore()
    store.write_span(span_at(32 * 17 + 16, 45, 0xF000_0000_0000_0001), color=9)
    store.write_span(span_at(32 * 85, 45, 0x0000_0000_0000_0070), color=4)
    words = fetch_line(store, 45)
    assert len(words) == 177
    assert words[34] == 0
    assert words[35] == 0xF000_0000_0000_0001
    assert words[170] == 0x70
    assert words[171 + 1] == 9 << 4
    assert words[171 + 5] == 4 << 4 * 5
    assert sum(1 for word in words if word) == 4
    assert fetch_line(store, 44) == [0] * 171 + [0, 9 << 4, 0, 0, 0, 4 << 20]

    buffer = new_line_buffer()
    write_line(buffer, 1, words)
    assert buffer[35 % 3][64 + 35 // 3] == words[35]
    assert read_line(buffer, 1) == words
    assert line_coverage(words, 32 * 17 + 16) == 1 and line_coverage(words, 32 * 17 + 31) == 0xF
    assert line_coverage(words, 2721) == 7
    assert pixel_color(words, 32 * 17) == 9 and pixel_color(words, 32 * 16 + 31) == 0


# ----------------------------------------------------------------------------
#  Blend
# ----------------------------------------------------------------------------

def test_blend_ends_and_middle():
    for value in range(1024):
        assert blend_channel(value, 1023 - value, 0) == value
        assert blend_channel(1023 - value, value, 15) == value
    # (7 * 1023 + 7) * 4369 >> 16 = 477 and (8 * 1023 + 7) * 4369 >> 16 = 546
    assert blend_channel(0, 1023, 7) == 477
    assert blend_channel(1023, 0, 7) == 546
    assert blend_channel(100, 400, 7) == 240


def test_blend_pixel_and_pair_layout():
    base = 1023 << 20 | 0 << 10 | 512
    palette = 0 << 20 | 1023 << 10 | 512
    assert blend_pixel(base, palette, 7) == 546 << 20 | 477 << 10 | 512

    words = [0] * LINE_WORDS
    words[0] = 0xF << 4 | 0x7
    words[171] = 2
    palette_table = [0] * 16
    palette_table[2] = 0x3FFFFFFF
    pair = 1 << 30 | 0
    out = composite_line([pair, pair], words, palette_table, blend=True)
    assert out[0] == (0x3FFFFFFF << 30 | blend_pixel(0, 0x3FFFFFFF, 7))
    assert out[1] == pair
    assert composite_line([pair], words, palette_table, blend=False) == [pair]


# ----------------------------------------------------------------------------
#  Bank use of the span stream
# ----------------------------------------------------------------------------

def test_one_row_odd_part_pairs_and_stalls():
    # pixels 16 to 47, 48 to 79 and 80 to 111 of row 5 in columns 1 to 6
    line = [Segment(16 * start + 8, 16 * 5 + 8, 16 * 31, 0, 16, 1) for start in (16, 48, 80)]
    stream = span_stream(line)
    assert [(access.col, access.row) for access in stream] == [(col, 5) for col in range(1, 7)]
    pairs = count_pairs(stream)
    assert pairs.same_bank_other_word == pairs.within_segment == pairs.one_row_column_pairs == 3
    stalls, cycles = count_stalls(stream)
    assert stalls == 2
    assert cycles == len(stream) + 3 + stalls

    column = Segment(16 * 16 + 8, 16 * 5 + 8, 0, 16 * 30, 32, 1)
    assert count_stalls(span_stream([column])) == (0, len(span_stream([column])) + 3)


def bank_symmetry_stream(shift):
    # the exhaust run's stream, with row 7 + shift as its first stroke's row
    return ([Segment(16 * 372 + 8, 16 * (4 + shift) + 8, 0, 0, 24, 2),
             Segment(16 * 404 + 8, 16 * (4 + shift) + 8, 0, 0, 24, 2),
             Segment(16 * 2250 + 8, 16 * (5 + shift) + 8, 0, 16 * 22, 48, 5),
             Segment(16 * 378 + 8, 16 * (7 + shift) + 8, 16 * 18, 0, 16, 3),
             Segment(16 * 389 + 8, 16 * (17 + shift) + 8, 0, 16 * 4, 64, 6)]
            + [Segment(16 * 1284 + k % 8, 16 * (24 + shift) + 8, 384, 0, 128, 7)
               for k in range(5, 35)])


def test_stream_one_row_lower_keeps_its_stalls():
    upper = bank_symmetry_stream(0)
    lower = bank_symmetry_stream(1)
    for segment, moved in zip(upper, lower):
        assert clamped_box(segment) == raw_box(segment)
        assert raw_box(moved).row_lo // 32 == raw_box(segment).row_lo // 32
        assert raw_box(moved).row_hi // 32 == raw_box(segment).row_hi // 32
        before = [(span.col, span.row + 1, span.coverage) for span in walk(setup(segment, 8))]
        after = [(span.col, span.row, span.coverage) for span in walk(setup(moved, 8))]
        assert before == after

    # Tile (70, 0) has no slot, so its spans are dropped before the pipeline.
    # The rest reach it as two words of bank 7, a forward and another word.
    kept = [[access for access in span_stream(stream, lanes=8)
             if access.col * 8 // 32 != 70] for stream in (upper, lower)]
    assert count_stalls(kept[0]) == count_stalls(kept[1])
    words = [(access.bank, access.word) for access in kept[0]]
    first = words.index((7, (11, 7)))
    assert words[first:first + 4] == [(7, (11, 7)), (7, (12, 7)), (7, (12, 7)), (7, (12, 15))]


# ----------------------------------------------------------------------------
#  STATUS around a pixel reset
# ----------------------------------------------------------------------------

BUS = periodic_edges(1000, 4000, 161000)


def states(bits, value):
    return [state for state, bit in enumerate(bits) if bit == value]


def test_palette_busy_at_entry_in_func60():
    # Pixel edges at 2000 + 5668 k. pix_rst_n falls at 9100, is sampled at
    # 13336 and 19004, so the reset takes effect at 19004. hclk edges 21000
    # (5) and 25000 (6) follow: PIXEL_OK reads 0 from state 6, the request
    # clears at edge 7. The acknowledge clears at the second pixel edge,
    # 30340, and reaches the bus side at 37000 (9).
    pixel = periodic_edges(2000, 5668, 2000 + 5668 * 80)
    odd = pixel_reset_status(BUS, pixel, 9100, 60300, request_odd=True)
    even = pixel_reset_status(BUS, pixel, 9100, 60300, request_odd=False)
    assert not odd.ambiguous
    assert states(odd.pixel_ok, 0) == list(range(6, 19))
    assert states(odd.palette_busy, 1)[:2] == [7, 8]
    assert odd.busy_on_entry == 2
    assert even.busy_on_entry == 0 and 7 not in states(even.palette_busy, 1)


def test_palette_busy_after_release():
    # pix_rst_n rises at 60300 and is sampled at 64348 and 70016. PIXEL_OK
    # reads 1 from hclk edge 77000 (19). The palette is sent again at 81000
    # (20), seen by the pixel domain at its third edge after, 92688, and
    # PALETTE_BUSY falls at the third hclk edge after that, 101000 (25).
    pixel = periodic_edges(2000, 5668, 2000 + 5668 * 80)
    status = pixel_reset_status(BUS, pixel, 9100, 60300, request_odd=False)
    assert status.pixel_ok[18] == 0 and status.pixel_ok[19] == 1
    assert status.palette_busy[19] == 0
    assert states(status.palette_busy, 1) == list(range(20, 25))


def test_palette_busy_at_entry_in_func120_follows_the_phase():
    # At 120 Hz the acknowledge clears two pixel clocks (5.67 ns) after the
    # entry, so it reaches the bus side together with the request or one bus
    # cycle after it, by the phase of the clocks.
    late = pixel_reset_status(BUS, periodic_edges(1500, 2834, 1500 + 2834 * 80), 9100, 60300,
                              request_odd=True)
    early = pixel_reset_status(BUS, periodic_edges(0, 2834, 2834 * 80), 9100, 60300,
                               request_odd=True)
    assert late.busy_on_entry == 1 and states(late.palette_busy, 1)[0] == 5
    assert early.busy_on_entry == 0
    for status in (late, early):
        assert not status.ambiguous
        assert len([state for state in states(status.palette_busy, 1) if state > 10]) in (4, 5)


def test_coincident_edges_are_flagged():
    pixel = periodic_edges(2000, 5668, 2000 + 5668 * 80)
    # the entry edge 19004 lies 4 ps from the hclk edge 19000
    bus = periodic_edges(3000, 4000, 163000)
    assert pixel_reset_status(bus, pixel, 9100, 60300, request_odd=True).ambiguous


# ----------------------------------------------------------------------------
#  Generated cases
# ----------------------------------------------------------------------------

def test_generator_reproduces_cases(tmp_path):
    subprocess.run([sys.executable, str(REPOSITORY / "model" / "generate_cases.py"),
                    "--output", str(tmp_path), "--quiet"], check=True)
    for case in CASES:
        committed = sorted(path.name for path in (REPOSITORY / "tests" / "cases" / case).iterdir())
        generated = sorted(path.name for path in (tmp_path / case).iterdir())
        assert committed == generated, case
        for name in generated:
            assert (tmp_path / case / name).read_bytes() == \
                (REPOSITORY / "tests" / "cases" / case / name).read_bytes(), f"{case}/{name}"


@pytest.mark.parametrize("case", CASES[:4])
def test_case_file_shapes(case):
    directory = REPOSITORY / "tests" / "cases" / case
    segments = (directory / "segments.hex").read_text().split()
    assert int((directory / "count.hex").read_text(), 16) == len(segments)
    assert all(len(line) == 16 for line in segments)
    for name in ("coverage.hex", "colors.hex"):
        rows = (directory / name).read_text().splitlines()
        assert len(rows) == 64 and all(len(row) == 256 for row in rows)
    dirty = (directory / "dirty.hex").read_text().splitlines()
    assert len(dirty) == 128 and all(len(word) == 16 for word in dirty)
    assert "generate_cases.py" in (directory / "README").read_text()

    # the committed data come from drawing the committed descriptors
    store = TileStore()
    draw(store, [unpack(int(word, 16)) for word in segments])
    assert [int(word, 16) for word in dirty] == store.dirty
