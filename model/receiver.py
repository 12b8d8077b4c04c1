"""Link receiver: decode, deskew, descramble and unpack to pixel pairs."""

from dataclasses import dataclass, field

from .encoding import BE, BS, CONTROL, FE, FS, SE, SR, SS, Decoder, Scrambler
from .source import LANES

MSA_SYMBOLS = 9


def split_words(words):
    """Ten-bit codes per lane, slot 0 first."""
    lanes = [[] for _ in range(LANES)]
    for word in words:
        for index, lane in enumerate(lanes):
            lane_word = (word >> (20 * index)) & 0xFFFFF
            lane += [lane_word & 0x3FF, lane_word >> 10]
    return lanes


def deskew(lanes, largest_skew=28):
    """Aligns the lanes on one line's BS or SR; earlier symbols are dropped."""
    marks = [[i for i, symbol in enumerate(symbols) if symbol in (BS, SR)] for symbols in lanes]
    if not all(marks):
        return [[] for _ in lanes]
    latest = max(lane[0] for lane in marks)
    starts = []
    for lane in marks:
        later = [i for i in lane if i >= latest - largest_skew]
        if not later:
            return [[] for _ in lanes]
        starts.append(later[0])
    length = min(len(symbols) - start for symbols, start in zip(lanes, starts))
    return [symbols[start : start + length] for symbols, start in zip(lanes, starts)]


@dataclass
class Unpacker:
    pairs: list = field(default_factory=list)
    msa: dict = field(default_factory=dict)
    frames: int = 0
    video_present: bool = False
    state: str = "idle"
    position: int = 0
    blanking: bool = False
    previous_blanking: bool = False
    no_video: bool = False
    pending_sol: bool = False
    pending_sof: bool = False
    lane_bytes: list = field(default_factory=lambda: [[] for _ in range(LANES)])
    msa_bytes: list = field(default_factory=lambda: [[] for _ in range(LANES)])
    decoders: list = field(default_factory=list)

    def control(self, symbol):
        if symbol in (BS, SR):
            if self.state != "idle":
                self.previous_blanking = self.blanking
                self.video_present = not self.no_video and self.frames > 0
            self.state = "header"
            self.position = 0
        elif symbol == BE and self.state != "idle" and not self.blanking:
            self.state = "data"
            self.pending_sol = True
            self.pending_sof = self.previous_blanking
            if self.pending_sof:
                self.frames += 1
            self.lane_bytes = [[] for _ in range(LANES)]
        elif symbol == FS and self.state == "data":
            self.state = "fill"
        elif symbol == FE and self.state == "fill":
            self.state = "data"
        elif symbol == SS and self.state == "dummy":
            self.state = "msa"
            self.msa_bytes = [[] for _ in range(LANES)]
        elif symbol == SE and self.state == "msa":
            self.state = "dummy"
            self.capture_msa()

    def data(self, symbols):
        if self.state == "header":
            self.position += 1
            if self.position == 1:
                self.blanking = bool(symbols[0] & 1)
                self.no_video = bool(symbols[0] & 8)
            if self.position == 3:
                self.state = "dummy"
        elif self.state == "msa":
            for lane, symbol in zip(self.msa_bytes, symbols):
                lane.append(symbol)
        elif self.state == "data":
            for lane, symbol in zip(self.lane_bytes, symbols):
                lane.append(symbol)
            if len(self.lane_bytes[0]) == 3:
                pixels = [(r << 16) | (g << 8) | b for r, g, b in self.lane_bytes]
                self.lane_bytes = [[] for _ in range(LANES)]
                self.emit(pixels[0], pixels[1])
                self.emit(pixels[2], pixels[3])

    def emit(self, pixel0, pixel1):
        self.pairs.append((pixel0, pixel1, self.pending_sol, self.pending_sof))
        self.pending_sol = False
        self.pending_sof = False

    def capture_msa(self):
        def word(lane, index):
            return (self.msa_bytes[lane][index] << 8) | self.msa_bytes[lane][index + 1]

        if any(len(lane) != MSA_SYMBOLS for lane in self.msa_bytes):
            return
        self.msa = {
            "mvid": int.from_bytes(bytes(self.msa_bytes[0][:3]), "big"),
            "nvid": int.from_bytes(bytes(self.msa_bytes[3][:3]), "big"),
            "htotal": word(0, 3),
            "hstart": word(0, 5),
            "hsp": self.msa_bytes[0][7] >> 7,
            "hsw": word(0, 7) & 0x7FFF,
            "vtotal": word(1, 3),
            "vstart": word(1, 5),
            "vsp": self.msa_bytes[1][7] >> 7,
            "vsw": word(1, 7) & 0x7FFF,
            "hwidth": word(2, 3),
            "vheight": word(2, 5),
            "misc0": self.msa_bytes[3][3],
            "misc1": self.msa_bytes[3][4],
        }


def receive(words, descramble_enable=True):
    """Decodes link words into an Unpacker holding pairs, MSA and counts."""
    decoders = [Decoder() for _ in range(LANES)]
    lanes = [[decoder(code) for code in codes] for decoder, codes in zip(decoders, split_words(words))]
    lanes = deskew(lanes)

    descramblers = [Scrambler(descramble_enable) for _ in range(LANES)]
    unpacker = Unpacker(decoders=decoders)
    for symbols in zip(*lanes):
        symbols = [descrambler(symbol) for descrambler, symbol in zip(descramblers, symbols)]
        if len(set(symbols)) > 1 and any(symbol & CONTROL for symbol in symbols):
            raise ValueError("a control symbol is not on all lanes in one symbol time")
        if not descramblers[0].synced:
            continue
        if symbols[0] & CONTROL:
            unpacker.control(symbols[0])
        else:
            unpacker.data(symbols)
    return unpacker


def pair_word(pair):
    pixel0, pixel1, sol, sof = pair
    return (sof << 49) | (sol << 48) | (pixel1 << 24) | pixel0
