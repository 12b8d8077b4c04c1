"""A four-lane DisplayPort source for one input."""

from dataclasses import dataclass, field

from .encoding import BE, BS, FE, FS, SE, SR, SS, Encoder, Scrambler

LANES = 4
TRANSFER_UNIT = 64


@dataclass(frozen=True)
class StreamFormat:
    h_active: int
    v_active: int
    v_total: int
    line_symbols: int
    tu_valid: int = 46
    close_last_tu: bool = False
    sr_interval: int = 512
    scramble: bool = True
    lane_skew: tuple = (0, 0, 0, 0)
    msa: dict = field(default_factory=dict)

    def __post_init__(self):
        if self.h_active % 4:
            raise ValueError("the active width must be a multiple of 4 pixels")
        if not 1 <= self.tu_valid <= 62:
            raise ValueError("a transfer unit carries 1 to 62 data symbols")
        if self.be_position() < 4:
            raise ValueError("the line is too short for its active data")
        if self.line_symbols < 16:
            raise ValueError("the line is too short for the MSA")

    @property
    def lane_data_symbols(self):
        return 3 * self.h_active // LANES

    @property
    def blanking_lines(self):
        return self.v_total - self.v_active

    def active_symbols(self):
        data = self.lane_data_symbols
        units = -(-data // self.tu_valid)
        last = data - (units - 1) * self.tu_valid
        span = (units - 1) * TRANSFER_UNIT + last
        if self.close_last_tu:
            span += TRANSFER_UNIT - last
        return span

    def be_position(self):
        return self.line_symbols - 1 - self.active_symbols()

    def msa_symbols(self):
        def word(name):
            value = self.msa.get(name, 0)
            return [(value >> 8) & 0xFF, value & 0xFF]

        def triple(name):
            value = self.msa.get(name, 0)
            return [(value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF]

        polarity_h = (self.msa.get("hsp", 0) << 15) | self.msa.get("hsw", 0)
        polarity_v = (self.msa.get("vsp", 0) << 15) | self.msa.get("vsw", 0)
        return [
            triple("mvid") + word("htotal") + word("hstart") + [polarity_h >> 8, polarity_h & 0xFF],
            triple("mvid") + word("vtotal") + word("vstart") + [polarity_v >> 8, polarity_v & 0xFF],
            triple("mvid") + word("hwidth") + word("vheight") + [0, 0],
            triple("nvid") + [self.msa.get("misc0", 0), self.msa.get("misc1", 0), 0, 0, 0, 0],
        ]


def pixel_value(frame, line, x):
    return ((frame & 0xFF) << 16) | ((line & 0xFF) << 8) | (x & 0xFF)


def stream_position(form, stream_line):
    """Frame and raster line of a stream line; the stream opens with blanking."""
    absolute = stream_line - form.blanking_lines
    return absolute // form.v_total, absolute % form.v_total


def line_symbols(form, stream_line):
    """The unscrambled symbols of one line, one list per lane."""
    frame, line = stream_position(form, stream_line)
    blanking = line >= form.v_active
    start = SR if stream_line % form.sr_interval == 0 else BS
    header = [start, 1 if blanking else 0, form.msa.get("mvid", 0) & 0xFF, 0]
    lanes = [list(header) for _ in range(LANES)]

    if blanking:
        if line == form.v_active:
            for lane, msa in zip(lanes, form.msa_symbols()):
                lane += [SS, SS] + msa + [SE]
        for lane in lanes:
            lane += [0] * (form.line_symbols - len(lane))
        return lanes

    for lane in lanes:
        lane += [0] * (form.be_position() - len(lane)) + [BE]

    for index, lane in enumerate(lanes):
        data = []
        for symbol in range(form.lane_data_symbols):
            x = (symbol // 3) * LANES + index
            component = symbol % 3
            data.append((pixel_value(frame, line, x) >> (16 - 8 * component)) & 0xFF)

        while data:
            unit, data = data[: form.tu_valid], data[form.tu_valid:]
            lane += unit
            if data or form.close_last_tu:
                lane += [FS] + [0] * (TRANSFER_UNIT - 2 - len(unit)) + [FE]
    return lanes


def lane_symbols(form, lines):
    """Symbols on each lane as sent, scrambled and skewed, before coding."""
    scramblers = [Scrambler(form.scramble) for _ in range(LANES)]
    lanes = [[0] * skew for skew in form.lane_skew]
    for stream_line in range(lines):
        for index, symbols in enumerate(line_symbols(form, stream_line)):
            lanes[index] += [scramblers[index](symbol) for symbol in symbols]
    return lanes


def link_words(form, lines):
    """The 80-bit words of link_x_symbols for the first lines of the stream."""
    count = lines * form.line_symbols // 2
    words = [0] * count
    for index, symbols in enumerate(lane_symbols(form, lines)):
        encoder = Encoder()
        codes = [encoder(symbol) for symbol in symbols[: 2 * count]]
        for word in range(count):
            lane_word = codes[2 * word] | (codes[2 * word + 1] << 10)
            words[word] |= lane_word << (20 * index)
    return words


def expected_pairs(form, frames):
    """Pairs of the first frames as (pixel0, pixel1, sol, sof)."""
    pairs = []
    for frame in range(frames):
        for line in range(form.v_active):
            for x in range(0, form.h_active, 2):
                pairs.append(
                    (
                        pixel_value(frame, line, x),
                        pixel_value(frame, line, x + 1),
                        x == 0,
                        x == 0 and line == 0,
                    )
                )
    return pairs
