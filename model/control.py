"""Input selection, acquisition and the frame-phase loop."""

from dataclasses import dataclass

from .pixel import fill_target, in_window, saturate

TRIM_LSB = 2.0 ** -30


def trim_frequency(trim):
    """Pixel clock frequency relative to the PLL's centre for a pll_trim value."""
    if trim >= 1 << 23:
        trim -= 1 << 24
    return 1.0 + trim * TRIM_LSB


@dataclass
class Health:
    lost: bool = True
    link_ok: bool = False
    trusted: bool = False
    read_fault: bool = False

    @property
    def ready(self):
        return not self.lost and self.link_ok and self.trusted


class SwitchControl:
    def __init__(self):
        self.select_b = False
        self.acquiring = True
        self.window = [False, False]
        self.repeats = 0
        self.auto_failover = True
        self.manual_enable = False
        self.manual_select_b = False

    def frame_start(self, fills, raster):
        self.window = [in_window(fill, raster) for fill in fills]
        self.repeats = 0

    def eligible(self, health, index):
        return health[index].ready and self.window[index] and not health[index].read_fault

    def show_fill(self, health):
        return self.acquiring or not self.eligible(health, self.select_b)

    def decide(self, health):
        """Decision strobe; returns True for a switch."""
        current = int(self.select_b)
        other = 1 - current
        manual = int(self.manual_select_b)

        if self.manual_enable and self.eligible(health, manual):
            chosen = manual
        elif self.eligible(health, current):
            chosen = current
        elif self.eligible(health, other) and (self.auto_failover or self.acquiring):
            chosen = other
        else:
            chosen = None

        if chosen is not None:
            switched = self.acquiring or chosen != current
            self.select_b = bool(chosen)
            self.acquiring = False
            return switched

        if not self.eligible(health, other):
            self.acquiring = True
        if self.acquiring and not health[current].ready and health[other].ready:
            self.select_b = bool(other)
        return False

    def hold_blanking(self, health, leads, raster):
        """Sampled at the end of each last blanking line while acquiring."""
        candidate = int(self.select_b)
        if not (self.acquiring and health[candidate].ready):
            return False
        if self.repeats >= raster.v_total:
            return False
        target = fill_target(raster)
        hold = not target - raster.h_active <= leads[candidate] < target + raster.h_active
        self.repeats += hold
        return hold


class PhaseTracker:
    def __init__(self, raster):
        self.integral = 0
        self.trim = 0
        self.target = fill_target(raster)
        self.retarget = False

    def switched(self):
        self.retarget = True

    def frame(self, fill, raster, gain_p, gain_i, slew, run):
        if self.retarget:
            self.target = fill
            self.retarget = False
        error = saturate(fill - self.target, 16)

        if run:
            self.trim = saturate(self.integral + ((gain_p * error) >> 4), 24)
            self.integral = saturate(self.integral + ((gain_i * error) >> 4), 24)

        nominal = fill_target(raster)
        step = max(-slew, min(slew, nominal - self.target))
        self.target += step
        return error
