# ============================================================================
#  capsule.py   Capsule setup, pixel coverage and span walk
# ============================================================================

from dataclasses import dataclass
from math import isqrt

from .descriptor import PANEL_WIDTH, clamped_box

LANE_CHOICES = (8, 16)
SATURATION_ET = 1023
SATURATION_DIFF = -(1 << 19)


# ----------------------------------------------------------------------------
#  Setup constants
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Setup:
    segment: object
    lanes: int
    length: int
    inverse: int
    dir_x: int
    dir_y: int
    width_sq: int
    width_inv: int
    col_first: int
    col_last: int
    row_first: int
    row_last: int
    along_start: int
    across_start: int


def direction(dx, dy):
    length = isqrt(dx * dx + dy * dy)
    if length == 0:
        return length, 0, 4096, 0
    inverse = (1 << 22) // length
    return length, inverse, (dx * inverse) >> 10, (dy * inverse) >> 10


def setup(segment, lanes=16, top=None, bottom=None):
    """Constants of one segment, with the row window narrowed to top..bottom."""
    assert lanes in LANE_CHOICES
    box = clamped_box(segment)
    assert box is not None, "discarded descriptor has no setup"
    row_first = box.row_lo if top is None else top
    row_last = box.row_hi if bottom is None else bottom
    assert box.row_lo <= row_first <= row_last <= box.row_hi

    length, inverse, dir_x, dir_y = direction(segment.dx, segment.dy)
    col_first = box.px_lo // lanes
    qx = 16 * (col_first * lanes) + 8 - segment.x0
    qy = 16 * row_first + 8 - segment.y0
    return Setup(segment=segment,
                 lanes=lanes,
                 length=length,
                 inverse=inverse,
                 dir_x=dir_x,
                 dir_y=dir_y,
                 width_sq=segment.width * segment.width,
                 width_inv=(1 << 16) // segment.width,
                 col_first=col_first,
                 col_last=box.px_hi // lanes,
                 row_first=row_first,
                 row_last=row_last,
                 along_start=qx * dir_x + qy * dir_y,
                 across_start=qy * dir_x - qx * dir_y)


# ----------------------------------------------------------------------------
#  Pixel coverage
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Terms:
    along: int
    across: int
    t: int
    e: int
    d2: int
    diff: int
    coverage: int


def saturate(value, low, high):
    return max(low, min(high, value))


def coverage_terms(along, across, length, width_sq, width_inv, saturated=True):
    a = along >> 12
    e = across >> 12
    if a < 0:
        t = a
    elif a > length:
        t = a - length
    else:
        t = 0
    if saturated:
        e = saturate(e, -SATURATION_ET, SATURATION_ET)
        t = saturate(t, -SATURATION_ET, SATURATION_ET)
    d2 = e * e + t * t
    diff = width_sq - 4 * d2
    if saturated:
        diff = max(diff, SATURATION_DIFF)
    c = ((diff * width_inv) >> 18) + 8
    return Terms(along=along, across=across, t=t, e=e, d2=d2, diff=diff,
                 coverage=saturate(c, 0, 15))


def pixel_terms(constants, px, py, saturated=True):
    segment = constants.segment
    qx = 16 * px + 8 - segment.x0
    qy = 16 * py + 8 - segment.y0
    along = qx * constants.dir_x + qy * constants.dir_y
    across = qy * constants.dir_x - qx * constants.dir_y
    return coverage_terms(along, across, constants.length, constants.width_sq,
                          constants.width_inv, saturated)


def pixel_coverage(constants, px, py):
    if px > PANEL_WIDTH - 1:
        return 0
    return pixel_terms(constants, px, py).coverage


# ----------------------------------------------------------------------------
#  Span walk
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Span:
    col: int
    row: int
    lanes: int
    coverage: int

    @property
    def x(self):
        return self.col * self.lanes

    def nibble(self, lane):
        return self.coverage >> 4 * lane & 0xF


def walk(constants):
    """Every span of the box, rows fastest, zero spans included."""
    lanes = constants.lanes
    step_row_along = 16 * constants.dir_y
    step_row_across = 16 * constants.dir_x
    step_lane_along = 16 * constants.dir_x
    step_lane_across = -16 * constants.dir_y
    column_along = constants.along_start
    column_across = constants.across_start

    for col in range(constants.col_first, constants.col_last + 1):
        along = column_along
        across = column_across
        for row in range(constants.row_first, constants.row_last + 1):
            coverage = 0
            for lane in range(lanes):
                if col * lanes + lane > PANEL_WIDTH - 1:
                    continue
                terms = coverage_terms(along + lane * step_lane_along,
                                       across + lane * step_lane_across,
                                       constants.length, constants.width_sq,
                                       constants.width_inv)
                coverage |= terms.coverage << 4 * lane
            yield Span(col=col, row=row, lanes=lanes, coverage=coverage)
            along += step_row_along
            across += step_row_across
        column_along += lanes * step_lane_along
        column_across += lanes * step_lane_across


def spans(constants):
    """Spans that reach the tile manager."""
    return [span for span in walk(constants) if span.coverage]
