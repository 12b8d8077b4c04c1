"""Timing checks that a link reset's assertion breaks, for the judges of the runs with delays.

A link's reset asserts asynchronously (specification, section Resets), so the registers that it
resets change at any point of the link cycle. A register or clock gate of the same link clock
that loads from them can then see its input change inside its setup or hold window, at the
first link edge after the assertion. What it takes at that edge is not used:

* a register that the link reset resets takes its reset value within the reset tree's skew;
* the registers without that reset (the FIFO's storage and the held copy of the link's status
  snapshot) are not judged here: the FIFO monitor checks every word read, and the loss clears
  the snapshot's valid flag. A storage entry that the first link edge after the assertion
  rewrites can still be read in the pixel side's first clocks after the flag (design review,
  row K2), and the monitor reports it;
* a clock gate of the link's settings or status may give one unsure edge to registers that are
  reset, or that the link side loads again after each reset.

So setup and hold at a register or clock gate of link x's clock are accepted when they fall
within one link period of a rise of link x's flag. Anything later, or on another clock, is
judged as before. The benches check what these registers reach: the pixel side's flops stay
known and no FIFO word is read that was not written since the loss.
"""

import bisect
import sys

DATA_CHECKS = {"$setup", "$hold", "$setuphold"}
LINK_CLOCKS = {"link_a_clk": "A", "link_b_clk": "B"}

# one link period at the slow end of the down-spread
WINDOW_PS = 12406


def read_clocks(*paths):
    """Instance to clock, from the layout's lists of registers and of clock gates."""
    clocks = {}
    for path in paths:
        with open(path) as listing:
            for number, line in enumerate(listing, 1):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"{path}:{number}: not read: {line.rstrip()}")
                clocks[fields[1]] = fields[0]
    if not clocks:
        sys.exit(f"no registers in {', '.join(paths)}")
    return clocks


class LossWindows:
    """The rises of each link's flag, in ps."""

    def __init__(self, rises):
        self.rises = {link: sorted(times) for link, times in rises.items()}

    def after_rise(self, link, time_ps):
        """ps since the latest rise of the link's flag at or before time_ps, or None."""
        times = self.rises.get(link, [])
        index = bisect.bisect_right(times, time_ps) - 1
        return time_ps - times[index] if index >= 0 else None

    def at_assertion(self, instance, check, time_ps, clocks):
        link = LINK_CLOCKS.get(clocks.get(instance))
        if check not in DATA_CHECKS or link is None:
            return False
        since = self.after_rise(link, time_ps)
        return since is not None and since <= WINDOW_PS
