"""Reference model of the nemesia-mvr view lanes, one view line at a time."""

WIDTH = 960
LOOK_AHEAD = 64
SHIFT_LIMIT = 64
MAX_DISPARITY = 127
PIPELINE = 5


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def saturate_shift(written):
    return max(-SHIFT_LIMIT, min(SHIFT_LIMIT, signed8(written)))


def local_disparity(offset, base):
    """Magnitude m for a raw Q1.7 offset and a raw Q7.8 base."""
    magnitude = abs(signed8(offset)) * (base & 0x7FFF)
    return min(MAX_DISPARITY, (magnitude + (1 << 14)) >> 15)


def pixel_word(depth, color):
    return ((depth & 0xFF) << 24) | (color & 0xFFFFFF)


def layer_word(foreground, background):
    return (foreground << 32) | background


def warp_layer(words, table, offset, reverse, sigma):
    """Write each layer source to its position in scan coordinates."""
    written = {}
    for source in range(WIDTH):
        x = WIDTH - 1 - source if reverse else source
        word = words[x]
        entry = table[(word >> 24) & 0xFF]
        if entry & 0x8000:
            continue
        position = source - local_disparity(offset, entry)
        if sigma <= position <= WIDTH - 1 + sigma:
            written[position] = word & 0xFFFFFF
    return written


def render_lane(line, foreground_table, background_table, offset, shift, border):
    """One lane's view line in its scan order, as 960 colors.

    line holds 960 64-bit input words, shift is the stored (saturated) value
    and border the 24-bit border color.
    """
    reverse = signed8(offset) > 0
    sigma = shift if reverse else -shift
    foreground = warp_layer([word >> 32 for word in line], foreground_table, offset, reverse, sigma)
    background = warp_layer([word & 0xFFFFFFFF for word in line], background_table, offset, reverse, sigma)

    # last background position before each output, unbounded
    output = []
    before = None
    for k in range(WIDTH):
        position = k + sigma
        if position in foreground:
            color = foreground[position]
        elif position in background:
            color = background[position]
        else:
            after = None
            for ahead in range(position + 1, position + LOOK_AHEAD + 1):
                if ahead in background:
                    after = ahead
                    break
            if before is None and after is None:
                color = border
            elif after is None:
                color = background[before]
            elif before is None:
                color = background[after]
            elif position - before <= after - position:
                color = background[before]
            else:
                color = background[after]
        if position in background:
            before = position
        output.append(color)
    return output


class Settings:
    """One set of ring settings, as the host writes them."""

    def __init__(self, offsets, shifts, enables, border=0, frame_lines=540, control=1):
        self.offsets = [value & 0xFF for value in offsets]
        self.shifts = [value & 0xFF for value in shifts]
        self.enables = list(enables)
        self.border = border & 0xFFFFFF
        self.frame_lines = frame_lines
        self.control = control

    def words(self):
        """CONTROL, BORDER_GB, BORDER_R, FRAME_LINES, then OFFSET, SHIFT and ENABLE of each lane."""
        return ([self.control, self.border & 0xFFFF, self.border >> 16, self.frame_lines]
                + self.offsets + self.shifts + [int(bool(value)) for value in self.enables])

    def figures(self):
        """What the testbench times a line against: output_start of each lane."""
        return [self.output_start(lane) for lane in range(len(self.offsets))]

    def reverse(self, lane):
        return signed8(self.offsets[lane]) > 0

    def sigma(self, lane):
        shift = saturate_shift(self.shifts[lane])
        return shift if self.reverse(lane) else -shift

    def output_start(self, lane):
        """Core cycles from a pass's first line-buffer read to the lane's first output.

        Output 0 shows position sigma, which is read once position sigma + LOOK_AHEAD is
        final, so once source sigma + LOOK_AHEAD + MAX_DISPARITY has been written.
        """
        return PIPELINE + MAX_DISPARITY + 1 + LOOK_AHEAD + self.sigma(lane)


def render(line, tables, settings):
    """Every lane's view line; a disabled lane renders as all zeros."""
    foreground_table, background_table = tables
    views = []
    for lane, enabled in enumerate(settings.enables):
        if not enabled:
            views.append([0] * WIDTH)
            continue
        views.append(render_lane(line, foreground_table, background_table, settings.offsets[lane],
                                 saturate_shift(settings.shifts[lane]), settings.border))
    return views


def mirror(line):
    return list(reversed(line))


def self_check():
    """Properties that follow from the rendering rules; raises on a failure."""
    import random
    generator = random.Random(7)
    ramp = [min(0x7FFF, code * 129) for code in range(256)]
    empty_far = [0x8000 if code % 7 == 3 else ramp[code] for code in range(256)]

    # rounding half away from zero is symmetric in the offset's sign
    for offset in range(1, 128):
        for base in (0, 1, 0x200, 0x3FFF, 0x4000, 0x7F00, 0x7FFF):
            assert local_disparity(offset, base) == local_disparity(-offset, base)
    assert local_disparity(0x20, 0x200) == 1
    assert local_disparity(0x20, 0x1FF) == 0
    assert local_disparity(0x80, 0x7F00) == 127
    assert local_disparity(0x7F, 0x7FFF) == 127
    assert saturate_shift(0x80) == -64 and saturate_shift(0x7F) == 64

    # the plan's line time: a shift of 64 against the scan puts the last output at 1,221 cycles
    widest = Settings([0x40], [0x7F], [1])
    assert widest.output_start(0) + WIDTH == 1221

    # mirrored input, offset and shift give mirrored views
    for trial in range(6):
        line = [layer_word(pixel_word(generator.randrange(256), generator.randrange(1 << 24)),
                           pixel_word(generator.randrange(256), generator.randrange(1 << 24)))
                for x in range(WIDTH)]
        offset = generator.randrange(1, 128)
        shift = generator.randrange(-64, 65)
        forward = render_lane(line, empty_far, ramp, offset, shift, 0x123456)
        backward = render_lane(mirror(line), empty_far, ramp, -offset, -shift, 0x123456)
        assert forward == backward, "mirror property"

    # a constant-depth background alone is a pure shift, with the last pixel repeated at the edge
    far = [0x8000] * 256
    for offset, shift in ((-0x40, 0), (-0x80, 0), (0x40, 0), (-0x40, 20)):
        colors = [generator.randrange(1 << 24) for x in range(WIDTH)]
        line = [pixel_word(9, color) for color in colors]
        magnitude = local_disparity(offset, ramp[9])
        view = render_lane(line, far, ramp, offset, shift, 0)
        scan = colors if offset <= 0 else list(reversed(colors))
        sigma = shift if offset > 0 else -shift
        for k in range(WIDTH):
            source = min(WIDTH - 1, max(0, k + sigma + magnitude))
            assert view[k] == scan[source], "pure shift"

    # an empty line shows the border color everywhere
    assert render_lane([0] * WIDTH, far, far, 0x40, 10, 0xABCDEF) == [0xABCDEF] * WIDTH


if __name__ == "__main__":
    self_check()
    print("model self-check passed")
