# ============================================================================
#  queue.py   Sorted segment queue, head test and splits
# ============================================================================

from dataclasses import dataclass

from .descriptor import clamped_box

DEPTH = 16
TOP_BITS = 11


@dataclass(frozen=True)
class Entry:
    segment: object
    top: int
    bottom: int
    frame: int


@dataclass(frozen=True)
class Beam:
    line: int = 0
    count: int = 0
    parity: int = 0
    margin: int = 4
    valid: bool = True


@dataclass(frozen=True)
class Action:
    kind: str
    draw: tuple = None
    defer: tuple = None


def key(entry, parity):
    return (entry.frame ^ parity) << TOP_BITS | entry.top


def head_action(entry, beam):
    """What the head does this cycle: send, split, reinsert or hold."""
    whole = (entry.top, entry.bottom)
    if not beam.valid:
        return Action("send", draw=whole)

    # head of the current frame
    if entry.frame == beam.parity:
        limit = beam.line + beam.margin
        if entry.top >= limit:
            return Action("send", draw=whole)
        if entry.bottom >= limit:
            return Action("split", draw=(limit, entry.bottom), defer=(entry.top, limit - 1))
        return Action("reinsert", defer=whole)

    # head of the next frame
    if entry.bottom >= beam.line:
        return Action("hold")
    if not beam.count:
        return Action("send", draw=whole)
    limit = beam.line - beam.count + beam.margin
    if entry.top >= limit:
        return Action("send", draw=whole)
    if entry.bottom >= limit:
        return Action("split", draw=(limit, entry.bottom), defer=(entry.top, limit - 1))
    return Action("hold")


class SegmentQueue:

    def __init__(self):
        self.entries = []

    def __len__(self):
        return len(self.entries)

    def insert_position(self, entry, parity):
        new_key = key(entry, parity)
        for position, held in enumerate(self.entries):
            if key(held, parity) > new_key:
                return position
        return len(self.entries)

    def insert(self, entry, parity):
        assert len(self.entries) < DEPTH
        self.entries.insert(self.insert_position(entry, parity), entry)

    def cycle(self, beam, offered=None, rasterizer_ready=True):
        """One cycle; returns (drawn entry or None, offered segment taken)."""
        drawn = None
        reinsertion = None
        if self.entries:
            head = self.entries[0]
            action = head_action(head, beam)
            if action.draw is not None and not rasterizer_ready:
                action = Action("hold")
            if action.kind != "hold":
                self.entries.pop(0)
            if action.draw is not None:
                drawn = Entry(head.segment, action.draw[0], action.draw[1], head.frame)
            if action.defer is not None:
                reinsertion = Entry(head.segment, action.defer[0], action.defer[1],
                                    1 - beam.parity)

        # re-insertion has the port, the ingress waits
        if reinsertion is not None:
            self.insert(reinsertion, beam.parity)
            return drawn, False
        if offered is None or len(self.entries) >= DEPTH:
            return drawn, False
        box = clamped_box(offered)
        self.insert(Entry(offered, box.row_lo, box.row_hi, beam.parity), beam.parity)
        return drawn, True


def burst_order(segments, rasterizer_period=4):
    """Drawing order of a burst with no beam, the rasterizer taking one head
    every rasterizer_period cycles."""
    queue = SegmentQueue()
    beam = Beam(valid=False)
    pending = [segment for segment in segments if clamped_box(segment) is not None]
    order = []
    cycle = 0
    while pending or len(queue):
        offered = pending[0] if pending else None
        drawn, taken = queue.cycle(beam, offered, cycle % rasterizer_period == 0)
        if taken:
            pending.pop(0)
        if drawn is not None:
            order.append(drawn)
        cycle += 1
    return order
