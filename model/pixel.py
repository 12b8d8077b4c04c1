"""Line buffer, fill arithmetic and output timing of the pixel domain."""

from dataclasses import dataclass

PIXELS = 2048
ROW = 4
COUNT_BITS = 24
COUNT_MASK = (1 << COUNT_BITS) - 1
WINDOW_LOW = 64
WINDOW_HIGH = 1984


@dataclass(frozen=True)
class Raster:
    """Raster registers: horizontal values in pairs, vertical in lines."""

    h_active: int = 960
    h_sync_start: int = 984
    h_sync_end: int = 1000
    h_total: int = 1040
    v_active: int = 1200
    v_sync_start: int = 1203
    v_sync_end: int = 1209
    v_total: int = 1235
    hsync_high: bool = True
    vsync_high: bool = False

    @property
    def blanking_pixels(self):
        return 2 * (self.h_total - self.h_active)


def fill_target(raster):
    return 1024 + (raster.h_total - raster.h_active)


def in_window(fill, raster):
    return fill - raster.blanking_pixels >= WINDOW_LOW and fill <= WINDOW_HIGH


def difference(a, b):
    value = (a - b) & COUNT_MASK
    return value - (1 << COUNT_BITS) if value >> (COUNT_BITS - 1) else value


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


class LineBuffer:
    def __init__(self):
        self.memory = [0] * PIXELS
        self.writer = 0
        self.latched = 0
        self.reader = 0
        self.fill = 0
        self.trusted = False
        self.lost = False
        self.read_fault = False

    def set_lost(self, lost):
        self.lost = lost
        if lost:
            self.trusted = False

    def write(self, pixel0, pixel1, sol, sof):
        if self.lost:
            return
        if sof:
            self.writer = (self.writer + ROW - 1) & ~(ROW - 1) & COUNT_MASK
            self.latched = self.writer
            self.trusted = True
        self.memory[self.writer % PIXELS] = pixel0
        self.memory[(self.writer + 1) % PIXELS] = pixel1
        self.writer = (self.writer + 2) & COUNT_MASK

    @property
    def lead(self):
        return saturate(difference(self.writer, self.latched), 16)

    def frame_start(self):
        self.reader = self.latched
        self.fill = saturate(difference(self.writer, self.reader), 16)
        self.read_fault = False

    def read_row(self):
        written = difference(self.writer, self.reader)
        if written < ROW or written > PIXELS:
            self.read_fault = True
        address = self.reader % PIXELS
        self.reader = (self.reader + ROW) & COUNT_MASK
        return self.memory[address : address + ROW]


@dataclass
class Timing:
    frame_start: bool
    line_start: bool
    decision: bool
    line_end: bool
    vblank: bool
    de: bool
    hsync: bool
    vsync: bool
    h: int
    v: int


class TimingGenerator:
    def __init__(self, raster):
        self.raster = raster
        self.pending = None
        self.h = 0
        self.v = 0

    def commit(self, raster):
        self.pending = raster

    def now(self):
        raster = self.raster
        last_line = self.v + 1 >= raster.v_total
        return Timing(
            frame_start=self.h == 0 and self.v == 0,
            line_start=self.h == 0,
            decision=self.h == 0 and last_line,
            line_end=self.h + 1 >= raster.h_total,
            vblank=self.v >= raster.v_active,
            de=self.h < raster.h_active and self.v < raster.v_active,
            hsync=(raster.h_sync_start <= self.h < raster.h_sync_end) == raster.hsync_high,
            vsync=(raster.v_sync_start <= self.v < raster.v_sync_end) == raster.vsync_high,
            h=self.h,
            v=self.v,
        )

    def advance(self, hold_blanking=False):
        """Moves to the next cycle; returns True when a new raster set was loaded."""
        if self.h + 1 < self.raster.h_total:
            self.h += 1
            return False
        self.h = 0
        if self.v + 1 < self.raster.v_total:
            self.v += 1
            return False
        if hold_blanking:
            return False
        self.v = 0
        if self.pending is None:
            return False
        self.raster, self.pending = self.pending, None
        return True
