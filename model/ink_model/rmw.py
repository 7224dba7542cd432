# ============================================================================
#  rmw.py   Span stream bank use and write-back stalls
# ============================================================================

from dataclasses import dataclass

from .capsule import setup, walk
from .descriptor import clamped_box
from .tile_store import BANKS, TILE_SIZE

STAGES = 4


@dataclass(frozen=True)
class Access:
    segment: int
    col: int
    row: int
    lanes: int

    @property
    def bank(self):
        return self.row % BANKS

    @property
    def word(self):
        return (self.col * self.lanes // TILE_SIZE, self.row)

    @property
    def last_part(self):
        return self.col * self.lanes % TILE_SIZE == TILE_SIZE - self.lanes


def span_stream(segments, lanes=16, bubbles=False):
    """Accesses of the read-modify-write input in drawing order.

    With bubbles, every zero span keeps its walker cycle as an empty slot
    (None); without, the nonzero spans arrive back to back."""
    stream = []
    for index, segment in enumerate(segments):
        if clamped_box(segment) is None:
            continue
        for span in walk(setup(segment, lanes)):
            if span.coverage:
                stream.append(Access(index, span.col, span.row, lanes))
            elif bubbles:
                stream.append(None)
    return stream


# ----------------------------------------------------------------------------
#  Pairs of reads of one bank in consecutive cycles
# ----------------------------------------------------------------------------

@dataclass
class PairCount:
    same_bank_other_word: int = 0
    within_segment: int = 0
    one_row_column_pairs: int = 0


def column_rows(stream):
    rows = {}
    for access in stream:
        if access is not None:
            rows.setdefault((access.segment, access.col), set()).add(access.row)
    return rows


def count_pairs(stream):
    count = PairCount()
    rows = column_rows(stream)
    for first, second in zip(stream, stream[1:]):
        if first is None or second is None:
            continue
        if first.bank != second.bank or first.word == second.word:
            continue
        count.same_bank_other_word += 1
        if first.segment != second.segment:
            continue
        count.within_segment += 1
        if (second.col == first.col + 1 and first.row == second.row and first.last_part
                and len(rows[(first.segment, first.col)]) == 1
                and len(rows[(second.segment, second.col)]) == 1):
            count.one_row_column_pairs += 1
    return count


# ----------------------------------------------------------------------------
#  Write-back register stalls
# ----------------------------------------------------------------------------

def count_stalls(stream, forwarded_reads_free=False):
    """Cycle model of the four-stage pipeline; returns (stalls, cycles).

    Stage 1 reads the bank and stage 4 loads the bank's write-back register.
    A dirty register drains in a cycle with no read of its bank. A new word
    for a register that is dirty with another word, in a cycle that reads
    the bank, stalls the input for one cycle: the stage-1 read is repeated
    and the register drains."""
    registers = {}
    stages = [stream[0] if stream else None] + [None] * (STAGES - 1)
    position = 1
    stalls = 0
    cycles = 0
    while position < len(stream) or any(stages):
        reader = stages[0]
        read_bank = None
        if reader is not None:
            held = [stage.word for stage in stages[1:] if stage is not None]
            register = registers.get(reader.bank)
            forwarded = reader.word in held or (register is not None and register[0] == reader.word)
            if not (forwarded_reads_free and forwarded):
                read_bank = reader.bank

        writer = stages[-1]
        stall = False
        if writer is not None:
            register = registers.get(writer.bank)
            if (register is not None and register[1] and register[0] != writer.word
                    and read_bank == writer.bank):
                stall = True
                stalls += 1
                read_bank = None

        for bank, (word, dirty) in list(registers.items()):
            if dirty and bank != read_bank:
                registers[bank] = (word, False)
        if writer is not None:
            registers[writer.bank] = (writer.word, True)

        if stall:
            stages = [stages[0], None] + stages[1:-1]
        else:
            entering = None
            if position < len(stream):
                entering = stream[position]
                position += 1
            stages = [entering] + stages[:-1]
        cycles += 1
    return stalls, cycles
