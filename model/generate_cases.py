#!/usr/bin/env python3
# ============================================================================
#  generate_cases.py   Expected data of the compositor testbench cases
# ============================================================================

import argparse
import random
import sys
from math import isqrt
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ink_model.blend import blend_pixel
from ink_model.descriptor import PANEL_WIDTH, Segment, clamped_box, pack
from ink_model.line_fetch import window
from ink_model.queue import burst_order
from ink_model.raster import draw, tile_colors
from ink_model.rmw import count_pairs, count_stalls, span_stream
from ink_model.status import periodic_edges, pixel_reset_status
from ink_model.tile_store import SLOTS, TileStore

WINDOW_WIDTH = 256
WINDOW_HEIGHT = 64
GENERATOR = "model/generate_cases.py"
REPOSITORY = Path(__file__).resolve().parents[1]


# ----------------------------------------------------------------------------
#  Expected data
# ----------------------------------------------------------------------------

def expected(segments, lanes=16):
    store = TileStore()
    draw(store, segments, lanes)
    coverage, colors = window(store, WINDOW_WIDTH, WINDOW_HEIGHT)
    return {"coverage": coverage, "colors": colors, "dirty": list(store.dirty)}, store


def check_single_colors(segments):
    for tile, colors in tile_colors(segments).items():
        assert len(colors) == 1, f"tile {tile} is reached by colours {sorted(colors)}"


def check_same(reference, segments, label):
    for lanes in (16, 8):
        data, _ = expected(segments, lanes)
        assert data == reference, f"expected data differ for {label} with {lanes} lanes"


def queue_order(segments):
    order = []
    for entry in burst_order(segments):
        box = clamped_box(entry.segment)
        assert (entry.top, entry.bottom) == (box.row_lo, box.row_hi)
        order.append(entry.segment)
    return order


# ----------------------------------------------------------------------------
#  Case (a): stroke workload
# ----------------------------------------------------------------------------

# tile rectangles (tx_lo, ty_lo, tx_hi, ty_hi) and their colours
WORKLOAD_REGIONS = [
    ((0, 0, 1, 0), 12),
    ((0, 1, 0, 1), 1),
    ((1, 1, 1, 1), 2),
    ((2, 0, 2, 1), 3),
    ((3, 0, 3, 0), 4),
    ((3, 1, 4, 1), 5),
    ((4, 0, 4, 0), 6),
    ((5, 0, 6, 0), 7),
    ((7, 0, 7, 0), 8),
    ((7, 1, 8, 1), 9),
    ((5, 1, 5, 1), 10),
    ((6, 1, 6, 1), 11),
    ((8, 0, 8, 0), 0),
    ((9, 0, 10, 1), 13),
    ((40, 0, 40, 1), 14),
    ((84, 0, 85, 0), 15),
]


def stroke(rng, region, color, count):
    """Chained short segments that steer through waypoints inside the region."""
    tx_lo, ty_lo, tx_hi, ty_hi = region
    width = rng.randint(24, 96)

    # The widest ink and its half-pixel ramp stay two pixels inside the region.
    margin = 96 // 2 + 40
    x_lo = 16 * 32 * tx_lo + margin
    x_hi = min(16 * 32 * (tx_hi + 1), 16 * PANEL_WIDTH) - margin
    y_lo = 16 * 32 * ty_lo + margin
    y_hi = 16 * 32 * (ty_hi + 1) - margin

    # waypoints alternate between the ends of a region of several tiles
    def waypoint(end):
        x = rng.randint(x_lo, x_hi)
        y = rng.randint(y_lo, y_hi)
        if tx_hi > tx_lo:
            x = x_lo + rng.randint(0, 16 * 12) if end else x_hi - rng.randint(0, 16 * 12)
        if ty_hi > ty_lo:
            y = y_lo + rng.randint(0, 16 * 12) if end else y_hi - rng.randint(0, 16 * 12)
        return x, y

    end = rng.randint(0, 1)
    x, y = waypoint(end)
    target = waypoint(1 - end)
    vx = vy = 0
    segments = [Segment(x, y, 0, 0, width, color)]
    for _ in range(count):
        speed = rng.randint(24, 48)
        to_x = target[0] - x
        to_y = target[1] - y
        distance = isqrt(to_x * to_x + to_y * to_y)
        if distance < 2 * speed:
            end = 1 - end
            target = waypoint(end)
            continue
        vx = (vx + to_x * speed // distance) // 2 + rng.randint(-6, 6)
        vy = (vy + to_y * speed // distance) // 2 + rng.randint(-6, 6)
        dx = max(x_lo, min(x_hi, x + vx)) - x
        dy = max(y_lo, min(y_hi, y + vy)) - y
        width = max(24, min(96, width + rng.randint(-6, 6)))
        segments.append(Segment(x, y, dx, dy, width, color))
        x += dx
        y += dy
    return segments


def workload_case():
    rng = random.Random(0x1A7E)
    strokes = []
    for region, color in WORKLOAD_REGIONS:
        tiles = (region[2] - region[0] + 1) * (region[3] - region[1] + 1)
        count = rng.randint(8, 12) if tiles == 1 else rng.randint(18, 24)
        strokes.append(stroke(rng, region, color, count))
    rng.shuffle(strokes)
    segments = [segment for one in strokes for segment in one]

    # taps
    for region, color in WORKLOAD_REGIONS[:8]:
        tx_lo, ty_lo, tx_hi, ty_hi = region
        x = 16 * rng.randint(32 * tx_lo + 8, 32 * tx_hi + 24) + rng.randint(0, 15)
        y = 16 * rng.randint(32 * ty_lo + 8, 32 * ty_hi + 24) + rng.randint(0, 15)
        segments.append(Segment(x, y, 0, 0, rng.randint(24, 96), color))

    assert len(segments) >= 200
    return segments, ["The expected data do not depend on the drawing order."]


# ----------------------------------------------------------------------------
#  Case (b): panel edges and clipping
# ----------------------------------------------------------------------------

def edges_case():
    segments = [
        # left edge and top-left corner, tiles (0, 0) to (0, 2)
        Segment(0, 0, 0, 0, 200, 1),
        Segment(0, 16 * 10, 0, 0, 96, 1),
        Segment(40, 16 * 20, -512, 96, 48, 1),
        Segment(16 * 10, 16 * 40, -512, 300, 160, 1),
        Segment(0, 16 * 56, 0, 0, 511, 1),

        # top edge and width 1/16, tiles (1, 0) and (2, 0)
        Segment(16 * 48, 8, 200, -512, 64, 2),
        Segment(16 * 80 + 3, 0, 0, 0, 300, 2),
        Segment(16 * 40 + 8, 16 * 20 + 8, 0, 0, 1, 2),
        Segment(16 * 42 + 8, 16 * 25 + 8, 160, 0, 1, 2),
        Segment(16 * 60 + 8, 16 * 16 + 8, 160, 160, 1, 2),

        # width 1/16 between pixel centres and width 0, nothing drawn
        Segment(16 * 100, 16 * 10, 0, 0, 1, 9),
        Segment(16 * 100 + 8, 16 * 20 + 8, 64, 32, 0, 9),
        Segment(16 * 20 + 8, 16 * 40 + 8, 32, 0, 0, 9),

        # width 511/16, tiles (3, 1) to (4, 2)
        Segment(16 * 128, 16 * 60, 0, 0, 511, 4),
        Segment(16 * 120 + 5, 16 * 50 + 11, 300, 100, 511, 4),

        # largest and negative dx and dy, tiles (5, 0) to (7, 2)
        Segment(16 * 170, 16 * 4, 511, 511, 40, 5),
        Segment(16 * 250, 16 * 60, -512, -512, 24, 5),
        Segment(16 * 180, 16 * 56, 511, -512, 511, 5),
        Segment(16 * 245 + 5, 16 * 3 + 11, -300, 400, 80, 5),
        Segment(16 * 255 + 8, 16 * 50, -512, 0, 64, 5),
        Segment(16 * 190, 16 * 90, 0, -512, 32, 5),
        Segment(16 * 160, 16 * 80, 511, 0, 8, 5),

        # right edge, tiles (84, 0) and (85, 0)
        Segment(16 * 2731 + 8, 16 * 20 + 8, 0, 0, 64, 6),
        Segment(16 * 2733 + 8, 16 * 12, 0, 0, 96, 6),
        Segment(16 * 2700, 16 * 5, 511, 60, 48, 6),

        # only pixel 2732 would be covered, so (85, 1) stays unmapped
        Segment(16 * 2732 + 8, 16 * 40 + 8, 0, 0, 16, 6),

        # boxes right of the panel, discarded
        Segment(16 * 2760, 16 * 50, 0, 0, 64, 10),
        Segment(0xFFFF, 16 * 30, -512, 0, 511, 10),

        # bottom edge and bottom corners
        Segment(16 * 330, 0x7FFF, 100, 511, 96, 7),
        Segment(16 * 2731 + 8, 16 * 2047 + 8, 0, 0, 160, 8),
        Segment(0, 0x7FFF, -512, -100, 200, 8),
    ]
    return segments, ["The expected data do not depend on the drawing order."]


def check_edges(store):
    mapped = store.mapped_tiles()
    assert (3, 0) not in mapped
    assert (85, 1) not in mapped
    assert {(85, 0), (84, 0), (85, 63), (0, 63), (10, 63)} <= mapped
    assert store.pixel(2731, 20) > 0


# ----------------------------------------------------------------------------
#  Case (c): pool exhaustion
# ----------------------------------------------------------------------------

EXHAUSTION_SLOTS = 64
EXHAUSTION_DROPPED = 6


def exhaustion_case():
    rng = random.Random(0xE4)
    filling = []
    for tx in range(EXHAUSTION_SLOTS):
        x = 16 * (32 * tx + 6) + rng.randint(0, 15)
        y = 16 * rng.randint(8, 20) + rng.randint(0, 15)
        filling.append(Segment(x, y, rng.randint(0, 192), rng.randint(-64, 64),
                               rng.randint(16, 80), tx % 16))
    for tx in range(0, 8):
        x = 16 * (32 * tx + 20)
        filling.append(Segment(x, 16 * 24, 0, 0, 64, tx % 16))

    dropped = []
    for tx in range(EXHAUSTION_DROPPED):
        x = 16 * (32 * tx + 10) + rng.randint(0, 15)
        dropped.append(Segment(x, 16 * 44, 160, 48, 64, (tx + 8) % 16))
    dropped.append(Segment(16 * (32 * 3 + 16), 16 * 16, 0, 64, 48, 3))
    dropped.append(Segment(16 * (32 * 2 + 16), 16 * 50, 0, 0, 96, 10))

    segments = filling + dropped
    notes = [
        f"The expected data assume drawing in file order. The first {len(filling)} "
        f"descriptors reach exactly {EXHAUSTION_SLOTS} tiles and fill the pool.",
        f"The last {len(dropped)} reach {EXHAUSTION_DROPPED} new tiles, which are dropped "
        "(one of them twice), and one mapped tile, which is drawn. POOL_EXHAUSTED is set.",
        "Send the descriptors one at a time, each after the previous one is drawn.",
    ]
    return segments, notes, len(filling)


def check_exhaustion(segments, filling):
    store = TileStore()
    draw(store, segments[:filling])
    assert len(store.mapped_tiles()) == EXHAUSTION_SLOTS == SLOTS
    assert not store.pool_exhausted
    first_tiles = store.mapped_tiles()
    draw(store, segments[filling:])
    assert store.pool_exhausted
    assert store.mapped_tiles() == first_tiles
    reached = set(tile_colors(segments))
    assert len(reached) == EXHAUSTION_SLOTS + EXHAUSTION_DROPPED


# ----------------------------------------------------------------------------
#  Case (d): read-modify-write and forwarding
# ----------------------------------------------------------------------------

def rmw_case():
    rng = random.Random(0x3D)
    segments = []
    for ty in range(2):
        for pair in range(4):
            color = 1 + 4 * ty + pair
            left = 64 * pair

            # one-row lines from the odd part of the left tile into the right tile
            for row in range(32 * ty + 2, 32 * ty + 30, 3):
                length = rng.randint(20, 31)
                for width in (12, 16, 14):
                    segments.append(Segment(16 * (left + 16) + 8, 16 * row + 8,
                                            16 * length, 0, width, color))

            # the two parts of one word, back to back
            row = 32 * ty + rng.randint(4, 26)
            segments.append(Segment(16 * (left + 8) + 8, 16 * row + 8, 0, 0, 24, color))
            segments.append(Segment(16 * (left + 24) + 8, 16 * row + 8, 0, 0, 24, color))

            # column pair across the tile edge, nine rows
            row = 32 * ty + rng.randint(4, 18)
            segments.append(Segment(16 * (left + 32), 16 * row + 8, 0, 128, 16, color))
    return segments, ["The expected data do not depend on the drawing order."]


def check_one_row(segments):
    for segment in segments:
        if segment.dy == 0 and segment.dx >= 320:
            record = draw(TileStore(), [segment])[0]
            assert len({span.row for span in record.spans}) == 1, segment


# ----------------------------------------------------------------------------
#  Blend vectors
# ----------------------------------------------------------------------------

def blend_vectors():
    rng = random.Random(0xB1E)
    vectors = []
    extremes = [0, 0x3FFFFFFF, 0x3FF << 20, 0x3FF << 10, 0x3FF, 0x20080200]
    for coverage in (0, 15, 7):
        for base in extremes[:2]:
            for palette in extremes[:2]:
                vectors.append((base, palette, coverage))
    for coverage in range(16):
        for _ in range(3):
            vectors.append((rng.getrandbits(30), rng.getrandbits(30), coverage))
    for base, palette in zip(extremes[2:], reversed(extremes[2:])):
        vectors.append((base, palette, rng.randint(1, 14)))
    return [(base, palette, coverage, blend_pixel(base, palette, coverage))
            for base, palette, coverage in vectors]


# ----------------------------------------------------------------------------
#  STATUS vectors around a pixel reset
# ----------------------------------------------------------------------------

STATUS_BUS_EDGES = 64
STATUS_PIXEL_EDGES = 128


def status_vectors():
    """Clock phases, reset times and the request state, with their STATUS bits.

    The bench rounds its delays to 1 ps, so the pixel periods are those it
    runs: 2,834 ps at 120 Hz and 5,668 ps at 60 Hz."""
    rng = random.Random(0x57A)
    vectors = []
    for pixel_period in (2834, 5668):
        for odd in (1, 0):
            while sum(1 for vector in vectors
                      if vector[3] == pixel_period and vector[6] == odd) < 6:
                bus_first = rng.randrange(500, 4500)
                pixel_first = rng.randrange(200, 200 + pixel_period)
                fall = rng.randrange(30000, 50000)
                rise = fall + rng.randrange(32000, 60000)
                bus = periodic_edges(bus_first, 4000, bus_first + 4000 * STATUS_BUS_EDGES)
                pixel = periodic_edges(pixel_first, pixel_period,
                                       pixel_first + pixel_period * STATUS_PIXEL_EDGES)
                status = pixel_reset_status(bus, pixel, fall, rise, odd)
                if status.ambiguous:
                    continue
                vectors.append((bus_first, 4000, pixel_first, pixel_period, fall, rise, odd,
                                status))
    return vectors


# ----------------------------------------------------------------------------
#  Files
# ----------------------------------------------------------------------------

def readme(lines):
    header = [f"Generated by {GENERATOR}, which rebuilds these files when run from the "
              "repository root."]
    return "\n".join(header + [""] + lines) + "\n"


def write_file(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(directory, name, segments, data, notes):
    directory.mkdir(parents=True, exist_ok=True)
    write_file(directory / "segments.hex", [f"{pack(segment):016x}" for segment in segments])
    write_file(directory / "count.hex", [f"{len(segments):x}"])
    write_file(directory / "coverage.hex",
               ["".join(f"{value:x}" for value in row) for row in data["coverage"]])
    write_file(directory / "colors.hex",
               ["".join(f"{value:x}" for value in row) for row in data["colors"]])
    write_file(directory / "dirty.hex", [f"{word:016x}" for word in data["dirty"]])
    formats = [
        f"Case {name}: {len(segments)} descriptors, window of {WINDOW_WIDTH} pixels "
        f"by {WINDOW_HEIGHT} rows.",
        "segments.hex holds one descriptor a line in sending order and count.hex their "
        "number. coverage.hex and colors.hex hold rows 0 to "
        f"{WINDOW_HEIGHT - 1}, with the digit of pixel x at position x from the left, "
        "after every descriptor is drawn. dirty.hex holds the 128 dirty-bitmap words.",
    ]
    (directory / "README").write_text(readme(formats + notes))


def write_blend(directory, vectors):
    directory.mkdir(parents=True, exist_ok=True)
    write_file(directory / "count.hex", [f"{len(vectors):x}"])
    for column, file_name in enumerate(("base", "palette", "coverage", "out")):
        write_file(directory / f"{file_name}.hex",
                   [f"{vector[column]:08x}" for vector in vectors])
    notes = [
        f"{len(vectors)} blend vectors of one 30-bit pixel. Line i of base.hex, "
        "palette.hex and coverage.hex gives the inputs and line i of out.hex the "
        "blended pixel. count.hex holds the number of vectors.",
    ]
    (directory / "README").write_text(readme(notes))


def mask(bits):
    return sum(bit << index for index, bit in enumerate(bits))


def write_status(directory, vectors):
    directory.mkdir(parents=True, exist_ok=True)
    write_file(directory / "count.hex", [f"{len(vectors):x}"])
    write_file(directory / "params.hex",
               [" ".join(f"{field:08x}" for field in vector[:7] + (0,)) for vector in vectors])
    write_file(directory / "ok.hex", [f"{mask(vector[7].pixel_ok):016x}" for vector in vectors])
    write_file(directory / "busy.hex",
               [f"{mask(vector[7].palette_busy):016x}" for vector in vectors])
    notes = [
        f"{len(vectors)} vectors of STATUS around one pixel reset with no commit written. "
        "Line i of params.hex holds, in ps, the first rising edge of hclk and its period, "
        "the first rising edge of the pixel clock and its period, the fall and the rise of "
        "pix_rst_n, then 1 when the palette crossing has sent an odd number of palettes, "
        f"and a zero. The clocks run for {STATUS_BUS_EDGES} and {STATUS_PIXEL_EDGES} "
        "periods. Bit s of line i of ok.hex and busy.hex is PIXEL_OK and PALETTE_BUSY as "
        "read in the bus cycle after hclk edge s. count.hex holds the number of vectors.",
    ]
    (directory / "README").write_text(readme(notes))


# ----------------------------------------------------------------------------
#  Bank use of the span stream
# ----------------------------------------------------------------------------

def report_bank_use(name, segments):
    for lanes in (16, 8):
        for bubbles in (False, True):
            stream = span_stream(segments, lanes, bubbles)
            pairs = count_pairs(stream)
            stalls, cycles = count_stalls(stream)
            free_stalls, _ = count_stalls(stream, forwarded_reads_free=True)
            timing = "walker slots" if bubbles else "back to back"
            print(f"  {name:<10} lanes {lanes:2}  {timing:<12}  "
                  f"spans {sum(access is not None for access in stream):5}  "
                  f"same-bank pairs {pairs.same_bank_other_word:4} "
                  f"(in segment {pairs.within_segment:4}, one-row last-part "
                  f"{pairs.one_row_column_pairs:3})  "
                  f"stalls {stalls:4} ({free_stalls:4} with forwarded reads free)  "
                  f"cycles {cycles}")


# ----------------------------------------------------------------------------
#  Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the expected data of the testbench cases.")
    parser.add_argument("--output", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()

    cases = {}

    segments, notes = workload_case()
    cases["workload"] = (segments, notes, None)

    segments, notes = edges_case()
    cases["edges"] = (segments, notes, None)

    segments, notes, filling = exhaustion_case()
    cases["exhaustion"] = (segments, notes, filling)

    segments, notes = rmw_case()
    check_one_row(segments)
    cases["rmw"] = (segments, notes, None)

    for name, (segments, notes, filling) in cases.items():
        check_single_colors(segments)
        data, store = expected(segments)
        if filling is None:
            assert not store.pool_exhausted
            check_same(data, list(reversed(segments)), f"{name} reversed")
        else:
            check_exhaustion(segments, filling)
            regrouped = list(reversed(segments[:filling])) + list(reversed(segments[filling:]))
            check_same(data, regrouped, f"{name} reversed in groups")
        check_same(data, queue_order(segments), f"{name} in queue order")
        if name == "edges":
            check_edges(store)
        write_case(arguments.output / name, name, segments, data, notes)
        if not arguments.quiet:
            drawn = [segment for segment in segments if clamped_box(segment) is not None]
            print(f"{name}: {len(segments)} descriptors, {len(segments) - len(drawn)} discarded, "
                  f"{len(store.mapped_tiles())} tiles mapped, "
                  f"pool exhausted {store.pool_exhausted}")
            report_bank_use(name, segments)

    write_blend(arguments.output / "blend", blend_vectors())
    write_status(arguments.output / "status", status_vectors())


if __name__ == "__main__":
    main()
