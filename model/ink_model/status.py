# ============================================================================
#  status.py   STATUS bits around a pixel reset
# ============================================================================

from bisect import bisect_right
from dataclasses import dataclass

# Edges of the two clocks closer than this are taken as coincident, and the
# order in which the synchronizers see them is then not defined.
COINCIDENT_PS = 20


def periodic_edges(first, period, until):
    return list(range(first, until, period))


def edge_after(edges, time, count):
    """Index of the count-th edge after time, or None past the list."""
    index = bisect_right(edges, time) + count - 1
    return index if index < len(edges) else None


def near(edges, time):
    index = bisect_right(edges, time)
    neighbours = edges[max(index - 1, 0):index + 1]
    return any(abs(edge - time) < COINCIDENT_PS for edge in neighbours)


@dataclass(frozen=True)
class ResetStatus:
    pixel_ok: list
    palette_busy: list
    busy_on_entry: int
    ambiguous: bool


def pixel_reset_status(bus, pixel, fall, rise, request_odd):
    """PIXEL_OK and PALETTE_BUSY around one pixel reset, no commit written.

    bus and pixel hold the rising edges of hclk and of the selected pixel
    clock, fall and rise the times at which pix_rst_n changes. Entry s is the
    value a STATUS read returns when its address phase ends at bus edge s + 1,
    that is the state set up at bus edge s. request_odd tells whether the
    palette crossing has sent an odd number of palettes since the pixel
    domain or the bus side last left reset."""
    # entry of the reset: the second pixel edge that samples pix_rst_n low
    entry = pixel[edge_after(pixel, fall, 2)]
    ok_low = edge_after(bus, entry, 2)
    busy_from = ok_low + 1
    acknowledge_cleared = pixel[edge_after(pixel, entry, 2)]
    busy_to = edge_after(bus, acknowledge_cleared, 2)

    # release, then the palette sent again and its acknowledge
    release = pixel[edge_after(pixel, rise, 2)]
    ok_high = edge_after(bus, release, 2)
    resend = ok_high + 1
    acknowledge = pixel[edge_after(pixel, bus[resend], 3)]
    resend_done = edge_after(bus, acknowledge, 3)

    ambiguous = (any(near(bus, time) for time in (entry, acknowledge_cleared, release,
                                                  acknowledge))
                 or any(near(pixel, time) for time in (fall, rise, bus[resend])))
    pixel_ok = []
    palette_busy = []
    for state in range(len(bus)):
        pixel_ok.append(int(state < ok_low or state >= ok_high))
        busy = (request_odd and busy_from <= state < busy_to) or resend <= state < resend_done
        palette_busy.append(int(busy))
    return ResetStatus(pixel_ok, palette_busy, max(busy_to - busy_from, 0) if request_odd else 0,
                       ambiguous)
