"""The pixel domain cycle by cycle, fed by two genlocked inputs."""

from dataclasses import dataclass, field

from .control import Health, PhaseTracker, SwitchControl, trim_frequency
from .pixel import LineBuffer, TimingGenerator
from .source import pixel_value

LOSS_DELAY = 3


class GenlockedInput:
    """Pairs as they leave an input's FIFO, in pixel clocks of the nominal rate.

    ``start`` is the input's position, in pair times from the start of its
    frame 0, at the first output cycle. ``frequency`` is its offset from the
    PLL's centre frequency (1e-4 is 100 ppm fast).
    """

    def __init__(self, raster, start, frequency=0.0):
        self.raster = raster
        self.position = float(start)
        self.next_pair = int(start)
        self.frequency = frequency
        self.lost = False
        self.resume_line = None
        self.link_ok = True

    def lose(self):
        self.lost = True

    def restore(self, sr_interval=512):
        """Pairs flow again from the next SR line, as after a real restart."""
        self.lost = False
        line = self.next_pair // self.raster.h_total
        self.resume_line = -(-line // sr_interval) * sr_interval

    def advance(self, rate):
        pairs = []
        raster = self.raster
        frame_pairs = raster.h_total * raster.v_total
        while self.next_pair < self.position:
            index = self.next_pair
            self.next_pair += 1
            if self.lost or index < 0:
                continue
            if self.resume_line is not None:
                if index // raster.h_total < self.resume_line:
                    continue
                self.resume_line = None
            frame, offset = divmod(index, frame_pairs)
            line, h = divmod(offset, raster.h_total)
            if h < raster.h_active and line < raster.v_active:
                x = 2 * h
                pairs.append(
                    (pixel_value(frame, line, x), pixel_value(frame, line, x + 1), h == 0, h == 0 and line == 0)
                )
        self.position += rate * (1.0 + self.frequency)
        return pairs


@dataclass
class FrameRecord:
    select_b: bool
    acquiring: bool
    fills: list
    window: list
    trim: int
    target: int
    error: int
    lines: int = 0
    show_fill: bool = False
    faults: list = field(default_factory=lambda: [False, False])
    video: list = field(default_factory=list)
    reads: list = field(default_factory=lambda: [[], []])


@dataclass
class Settings:
    fill_colour: int = 0
    loop_enable: bool = True
    gain_p: int = 0x100
    gain_i: int = 0x10
    slew: int = 16


class PixelSystem:
    def __init__(self, raster, inputs, settings=None, record_pixels=True):
        self.timing = TimingGenerator(raster)
        self.inputs = inputs
        self.settings = settings or Settings()
        self.record_pixels = record_pixels
        self.buffers = [LineBuffer(), LineBuffer()]
        self.control = SwitchControl()
        self.loop = PhaseTracker(raster)
        self.health = [Health(), Health()]
        self.loss_history = [[True] * LOSS_DELAY, [True] * LOSS_DELAY]
        self.frames = []
        self.hold = False
        self.switches = 0
        self.row = [[0] * 4, [0] * 4]

    def synchronize_health(self):
        for index, source in enumerate(self.inputs):
            lost_now = source is None or source.lost
            history = self.loss_history[index]
            history.append(lost_now)
            lost = history.pop(0)
            buffer = self.buffers[index]
            buffer.set_lost(lost)
            health = self.health[index]
            health.lost = lost
            health.link_ok = source is not None and source.link_ok and not lost
            health.trusted = buffer.trusted
            health.read_fault = buffer.read_fault

    def step(self):
        rate = 1.0 / trim_frequency(self.loop.trim)
        for source, buffer in zip(self.inputs, self.buffers):
            if source is not None:
                for pair in source.advance(rate):
                    buffer.write(*pair)
        self.synchronize_health()

        timing = self.timing.now()
        raster = self.timing.raster
        control = self.control

        if timing.frame_start:
            for buffer in self.buffers:
                buffer.frame_start()
            fills = [buffer.fill for buffer in self.buffers]
            control.frame_start(fills, raster)
            tracked = int(control.select_b)
            run = self.settings.loop_enable and self.health[tracked].trusted and not self.health[tracked].lost
            settings = self.settings
            error = self.loop.frame(fills[tracked], raster, settings.gain_p, settings.gain_i, settings.slew, run)
            self.frames.append(
                FrameRecord(control.select_b, control.acquiring, fills, list(control.window),
                            self.loop.trim, self.loop.target, error)
            )

        if timing.decision and control.decide(self.health):
            self.loop.switched()
            self.switches += 1

        if timing.de:
            if timing.h % 2 == 0:
                self.row = [buffer.read_row() for buffer in self.buffers]
            half = 2 * (timing.h % 2)
            show_fill = control.show_fill(self.health)
            if show_fill:
                pair = [self.settings.fill_colour] * 2
            else:
                pair = self.row[int(control.select_b)][half : half + 2]
            if self.frames:
                record = self.frames[-1]
                record.show_fill |= show_fill
                record.faults = [record.faults[i] or self.buffers[i].read_fault for i in range(2)]
                if self.record_pixels:
                    record.video += pair
                    if timing.h % 2 == 0:
                        for index in range(2):
                            record.reads[index] += self.row[index]

        if timing.line_end and timing.v + 1 >= raster.v_total:
            leads = [buffer.lead for buffer in self.buffers]
            self.hold = control.hold_blanking(self.health, leads, raster)
        if timing.line_start and self.frames:
            self.frames[-1].lines += 1
        self.timing.advance(self.hold)
        if timing.line_end:
            self.hold = False

    def run_frames(self, count):
        target = len(self.frames) + count
        while len(self.frames) < target:
            self.step()
        return self.frames[-count:]


def start_for_fill(raster, fill):
    """Pair-time position of an input whose fill at the output's frame start is ``fill``.

    The output's first frame start is at cycle 0, so the input is placed one
    frame ahead and the fill holds from the second output frame on.
    """
    lines, rest = divmod(fill // 2, raster.h_active)
    frame_pairs = raster.h_total * raster.v_total
    return frame_pairs + lines * raster.h_total + rest
