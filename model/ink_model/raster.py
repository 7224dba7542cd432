# ============================================================================
#  raster.py   Segments through setup and walk into the tile store
# ============================================================================

from dataclasses import dataclass, field

from .capsule import setup, spans
from .descriptor import clamped_box
from .tile_store import TILE_SIZE


@dataclass
class DrawRecord:
    segment: object
    discarded: bool
    spans: list = field(default_factory=list)
    results: list = field(default_factory=list)

    def tiles(self):
        return {(span.x // TILE_SIZE, span.row // TILE_SIZE) for span in self.spans}


def draw_segment(store, segment, lanes=16, top=None, bottom=None):
    if clamped_box(segment) is None:
        return DrawRecord(segment=segment, discarded=True)
    record = DrawRecord(segment=segment, discarded=False,
                        spans=spans(setup(segment, lanes, top, bottom)))
    for span in record.spans:
        record.results.append(store.write_span(span, segment.color))
    return record


def draw(store, segments, lanes=16):
    return [draw_segment(store, segment, lanes) for segment in segments]


def tile_colors(segments, lanes=16):
    """Colours of the segments that reach each tile with a nonzero span."""
    colors = {}
    for segment in segments:
        if clamped_box(segment) is None:
            continue
        for span in spans(setup(segment, lanes)):
            tile = (span.x // TILE_SIZE, span.row // TILE_SIZE)
            colors.setdefault(tile, set()).add(segment.color)
    return colors
