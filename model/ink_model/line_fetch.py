# ============================================================================
#  line_fetch.py   Line fetch words and line-buffer placement
# ============================================================================

from .descriptor import PANEL_HEIGHT
from .tile_store import BANKS, TILE_SIZE, TILES_X, bank_location

COVERAGE_WORDS = 171
COLOR_WORDS = 6
LINE_WORDS = COVERAGE_WORDS + COLOR_WORDS
MACROS = 3
HALF_WORDS = 64
MACRO_WORDS = 2 * HALF_WORDS


def line_to_fetch(beam_line, line_count):
    line = beam_line + 1
    if line_count and line >= line_count:
        line -= line_count
    if line >= PANEL_HEIGHT:
        return None
    return line


def fetch_line(store, line):
    """The 177 line-buffer words of one line."""
    words = [0] * LINE_WORDS
    ty = line // TILE_SIZE
    for tx in range(TILES_X):
        field = store.field(tx, ty)
        if not field.valid:
            continue
        bank, address = bank_location(field.slot, line)
        assert bank == line % BANKS
        row_word = store.banks[bank][address]

        # The high half of tile 85 lies beyond the panel and has no word.
        words[2 * tx] = row_word & (1 << 64) - 1
        if 2 * tx + 1 < COVERAGE_WORDS:
            words[2 * tx + 1] = row_word >> 64
        else:
            assert row_word >> 64 == 0

        words[COVERAGE_WORDS + tx // 16] |= field.color << 4 * (tx % 16)
    return words


# ----------------------------------------------------------------------------
#  Line buffer
# ----------------------------------------------------------------------------

def placement(word, half):
    assert 0 <= word < LINE_WORDS and half in (0, 1)
    return word % MACROS, HALF_WORDS * half + word // MACROS


def new_line_buffer():
    return [[0] * MACRO_WORDS for _ in range(MACROS)]


def write_line(buffer, half, words):
    for word, value in enumerate(words):
        macro, address = placement(word, half)
        buffer[macro][address] = value


def read_line(buffer, half):
    words = []
    for word in range(LINE_WORDS):
        macro, address = placement(word, half)
        words.append(buffer[macro][address])
    return words


# ----------------------------------------------------------------------------
#  Pixel view of a line
# ----------------------------------------------------------------------------

def pixel_coverage(words, x):
    return words[x // 16] >> 4 * (x % 16) & 0xF


def pixel_color(words, x):
    tx = x // TILE_SIZE
    return words[COVERAGE_WORDS + tx // 16] >> 4 * (tx % 16) & 0xF


def window(store, width, height):
    """Coverage and colour rows of the window, read through the line buffer."""
    buffer = new_line_buffer()
    coverage_rows = []
    color_rows = []
    for line in range(height):
        half = line % 2
        write_line(buffer, half, fetch_line(store, line))
        words = read_line(buffer, half)
        coverage_rows.append([pixel_coverage(words, x) for x in range(width)])
        color_rows.append([pixel_color(words, x) for x in range(width)])
    return coverage_rows, color_rows
