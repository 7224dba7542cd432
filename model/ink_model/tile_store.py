# ============================================================================
#  tile_store.py   Tile map, dirty bitmap, slots and coverage banks
# ============================================================================

from dataclasses import dataclass

TILE_SIZE = 32
TILES_X = 86
TILES_Y = 64
TILE_COUNT = TILES_X * TILES_Y
MAP_WORDS = 2048
MAP_WORDS_PER_ROW = 29
MAP_FIELD_WIDTH = 13
DIRTY_WORDS = 128
SLOTS = 64
BANKS = 8
BANK_WORDS = 256
ALL_SLOTS = (1 << SLOTS) - 1


@dataclass(frozen=True)
class Field:
    valid: bool
    slot: int
    color: int


def encode_field(field):
    return int(field.valid) | field.slot << 1 | field.color << 7


def decode_field(bits):
    return Field(valid=bool(bits & 1), slot=bits >> 1 & 0x3F, color=bits >> 7 & 0xF)


def map_location(tx, ty):
    return ty * MAP_WORDS_PER_ROW + tx // 3, tx % 3


def dirty_location(tx, ty):
    return ty * 2 + tx // 64, tx % 64


def bank_location(slot, row):
    tile_row = row % TILE_SIZE
    return tile_row % BANKS, 4 * slot + tile_row // BANKS


def merge_max(old, new, mask):
    merged = old
    for nibble in range(32):
        shift = 4 * nibble
        if not mask >> shift & 0xF:
            continue
        value = max(old >> shift & 0xF, new >> shift & 0xF)
        merged = merged & ~(0xF << shift) | value << shift
    return merged


class TileStore:

    def __init__(self):
        self.sweep()

    def sweep(self):
        self.map = [0] * MAP_WORDS
        self.dirty = [0] * DIRTY_WORDS
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.free = ALL_SLOTS
        self.pool_exhausted = False
        self.allocations = []

    # ------------------------------------------------------------------------
    #  Tile map and dirty bitmap
    # ------------------------------------------------------------------------

    def field(self, tx, ty):
        address, position = map_location(tx, ty)
        return decode_field(self.map[address] >> MAP_FIELD_WIDTH * position
                            & (1 << MAP_FIELD_WIDTH) - 1)

    def set_field(self, tx, ty, field):
        address, position = map_location(tx, ty)
        shift = MAP_FIELD_WIDTH * position
        word = self.map[address] & ~((1 << MAP_FIELD_WIDTH) - 1 << shift)
        self.map[address] = word | encode_field(field) << shift

    def set_dirty(self, tx, ty, value):
        word, bit = dirty_location(tx, ty)
        if value:
            self.dirty[word] |= 1 << bit
        else:
            self.dirty[word] &= ~(1 << bit)

    # ------------------------------------------------------------------------
    #  Span write
    # ------------------------------------------------------------------------

    def write_span(self, span, color):
        """Merge one nonzero span; returns 'merged', 'allocated' or 'dropped'."""
        tx = span.x // TILE_SIZE
        ty = span.row // TILE_SIZE
        field = self.field(tx, ty)
        result = "merged"
        if not field.valid:
            if not self.free:
                self.pool_exhausted = True
                return "dropped"
            slot = (self.free & -self.free).bit_length() - 1
            self.free &= ~(1 << slot)
            field = Field(valid=True, slot=slot, color=color)
            self.set_field(tx, ty, field)
            self.set_dirty(tx, ty, True)
            self.allocations.append((tx, ty, slot))
            result = "allocated"

        bank, address = bank_location(field.slot, span.row)
        part_shift = 4 * (span.x % TILE_SIZE)
        mask = ((1 << 4 * span.lanes) - 1) << part_shift
        self.banks[bank][address] = merge_max(self.banks[bank][address],
                                              span.coverage << part_shift, mask)
        return result

    # ------------------------------------------------------------------------
    #  Retire
    # ------------------------------------------------------------------------

    def retire(self, index):
        if index >= TILE_COUNT:
            return False
        tx = index % TILES_X
        ty = index // TILES_X
        field = self.field(tx, ty)
        if not field.valid:
            return False
        self.set_field(tx, ty, Field(valid=False, slot=0, color=0))
        self.set_dirty(tx, ty, False)
        for row in range(TILE_SIZE):
            bank, address = bank_location(field.slot, row)
            self.banks[bank][address] = 0
        self.free |= 1 << field.slot
        return True

    # ------------------------------------------------------------------------
    #  Reads for checks
    # ------------------------------------------------------------------------

    def tile_row_word(self, tx, row):
        field = self.field(tx, row // TILE_SIZE)
        if not field.valid:
            return 0
        bank, address = bank_location(field.slot, row)
        return self.banks[bank][address]

    def pixel(self, x, y):
        word = self.tile_row_word(x // TILE_SIZE, y)
        return word >> 4 * (x % TILE_SIZE) & 0xF

    def mapped_tiles(self):
        return {(tx, ty) for ty in range(TILES_Y) for tx in range(TILES_X)
                if self.field(tx, ty).valid}
