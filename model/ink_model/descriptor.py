# ============================================================================
#  descriptor.py   Segment descriptor fields, box and row window
# ============================================================================

from dataclasses import dataclass

PANEL_WIDTH = 2732
PANEL_HEIGHT = 2048


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


@dataclass(frozen=True)
class Segment:
    x0: int
    y0: int
    dx: int
    dy: int
    width: int
    color: int

    def __post_init__(self):
        assert 0 <= self.x0 < 1 << 16, self
        assert 0 <= self.y0 < 1 << 15, self
        assert -512 <= self.dx < 512, self
        assert -512 <= self.dy < 512, self
        assert 0 <= self.width < 512, self
        assert 0 <= self.color < 16, self

    @property
    def x1(self):
        return self.x0 + self.dx

    @property
    def y1(self):
        return self.y0 + self.dy


def pack(segment):
    return (segment.x0 << 48
            | segment.y0 << 33
            | (segment.dx & 0x3FF) << 23
            | (segment.dy & 0x3FF) << 13
            | segment.width << 4
            | segment.color)


def unpack(word):
    return Segment(x0=word >> 48 & 0xFFFF,
                   y0=word >> 33 & 0x7FFF,
                   dx=to_signed(word >> 23, 10),
                   dy=to_signed(word >> 13, 10),
                   width=word >> 4 & 0x1FF,
                   color=word & 0xF)


# ----------------------------------------------------------------------------
#  Box and row window
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Box:
    px_lo: int
    px_hi: int
    row_lo: int
    row_hi: int


def raw_box(segment):
    half_width = (segment.width + 1) >> 1
    margin = half_width + 16
    return Box(px_lo=(min(segment.x0, segment.x1) - margin) >> 4,
               px_hi=(max(segment.x0, segment.x1) + margin) >> 4,
               row_lo=(min(segment.y0, segment.y1) - margin) >> 4,
               row_hi=(max(segment.y0, segment.y1) + margin) >> 4)


def discarded(segment):
    box = raw_box(segment)
    return (segment.width == 0
            or box.px_hi < 0
            or box.px_lo > PANEL_WIDTH - 1
            or box.row_hi < 0
            or box.row_lo > PANEL_HEIGHT - 1)


def clamped_box(segment):
    """Clamped box, or None for a discarded descriptor."""
    if discarded(segment):
        return None
    box = raw_box(segment)
    return Box(px_lo=max(box.px_lo, 0),
               px_hi=min(box.px_hi, PANEL_WIDTH - 1),
               row_lo=max(box.row_lo, 0),
               row_hi=min(box.row_hi, PANEL_HEIGHT - 1))
