# ============================================================================
#  blend.py   Palette blend of the pixel pipeline
# ============================================================================

from .line_fetch import pixel_color, pixel_coverage

CHANNEL_MASK = 0x3FF
PIXEL_MASK = (1 << 30) - 1


def blend_channel(base, palette, coverage):
    assert 0 <= coverage <= 15
    return ((palette * coverage + base * (15 - coverage)) + 7) * 4369 >> 16


def blend_pixel(base, palette, coverage):
    out = 0
    for shift in (20, 10, 0):
        out |= blend_channel(base >> shift & CHANNEL_MASK,
                             palette >> shift & CHANNEL_MASK, coverage) << shift
    return out


def composite_line(base_pairs, words, palette, blend):
    """comp_pix of one line from base_pix pairs and the line's buffer words."""
    out = []
    for pair_index, pair in enumerate(base_pairs):
        if not blend:
            out.append(pair)
            continue
        pixels = []
        for side in (0, 1):
            x = 2 * pair_index + side
            pixels.append(blend_pixel(pair >> 30 * side & PIXEL_MASK,
                                      palette[pixel_color(words, x)],
                                      pixel_coverage(words, x)))
        out.append(pixels[0] | pixels[1] << 30)
    return out
