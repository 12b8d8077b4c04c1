"""Holds a placed dprx layout and the flow's settings to the floorplan and scan targets.

Runs in OpenROAD's Python: check_floorplan.py PLACED.def. Prints one line per check and
exits 1 if any fails.
"""

import collections
import os
import re
import sys

from openroad import Design, Tech

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
DOMAINS = ("link_a", "link_b", "pix", "cfg")
FAILED = []


def check(name, passed, detail=""):
    print(f"{'pass' if passed else 'FAIL'}  {name}{': ' + detail if detail else ''}")
    if not passed:
        FAILED.append(name)


def setting(name, kind=str):
    words = os.environ[name].split()
    return [kind(word) for word in words] if len(words) != 1 else kind(words[0])


def on_grid(value, step, origin=0.0):
    units = (value - origin) / step
    return abs(units - round(units)) < 1e-3


def load(path):
    tech = Tech()
    for lef in os.environ["LEF_FILES"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(path)
    return tech, design


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net):
    """The pins and ports that a net reaches, through buffers that repair put in."""
    pins, ports, nets = [], [], [net]
    while nets:
        net = nets.pop()
        ports += [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if re.match(r"sky130_fd_sc_hd__(clk)?buf_\d+$", master):
                nets += [out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal() and out.getNet()]
            else:
                pins.append(iterm)
    return pins, ports


def domain_of(iterm):
    """Back from a clock pin through gates and buffers to the domain's clock mux."""
    for _ in range(16):
        net = iterm.getNet()
        source = driver(net) if net else None
        if source is None:
            return None
        inst = source.getInst()
        found = re.match(r"u_clock_mux_(\w+)\.", inst.getName())
        if found:
            return found.group(1)
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getMTerm().getName() in ("A", "CLK", "A0")]
        if not inputs:
            return None
        iterm = inputs[0]
    return None


def clock_pin(inst):
    """A flop's clock pin: CLK, or CLK_N on a falling-edge flop."""
    return inst.findITerm("CLK") or inst.findITerm("CLK_N")


def check_outline(block, core):
    die = box_of(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    check("die is a 3:2 rectangle", abs(width / height - setting("DIE_ASPECT", float)) < 0.01, f"{width:.1f} x {height:.1f} um")

    cell_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL"):
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (cell_area + macro_area) / core_area
    target = setting("CORE_UTILIZATION", float)
    check("utilization of cells and macros", target - 1 <= utilization <= target + 12,
          f"{utilization:.1f}% of the core, sized for {target:.0f}% at synthesis")
    return die


def check_macros(block, core, die):
    pattern = re.compile(r"u_line_buffer_([ab])\.u_bank([0-2])\.u_macro$")
    rows = collections.defaultdict(dict)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found = pattern.match(inst.getName())
            check(f"macro {inst.getName()} is a line-buffer bank", bool(found))
            if found:
                rows[found.group(1)][int(found.group(2))] = inst
    check("six macros in two rows of three", all(len(rows[row]) == 3 for row in "ab"))
    if not all(len(rows[row]) == 3 for row in "ab"):
        return {}

    middle = (die[1] + die[3]) / 2
    grid, above = setting("MACRO_TOP_GRID", float), setting("MACRO_TOP_ABOVE", float)
    gaps = {}
    for row, orientation, half in (("a", "MX", "upper"), ("b", "R0", "lower")):
        boxes = [box_of(block, rows[row][bank].getBBox()) for bank in range(3)]
        orients = {rows[row][bank].getOrient() for bank in range(3)}
        check(f"row {row.upper()} is {orientation}", orients == {orientation}, " ".join(sorted(orients)))
        check(f"row {row.upper()} lies in the {half} half", all((box[1] > middle) == (half == "upper") and (box[3] > middle) == (half == "upper") for box in boxes))
        check(f"row {row.upper()} banks share one level", len({box[1] for box in boxes}) == 1)
        check(f"row {row.upper()} runs bank 0 to 2 from west to east", boxes[0][0] < boxes[1][0] < boxes[2][0])
        check(f"row {row.upper()} is fixed", all(rows[row][bank].getPlacementStatus() == "FIRM" or rows[row][bank].isFixed() for bank in range(3)))
        for bank, box in enumerate(boxes):
            inside = core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3]
            check(f"bank {row}{bank} inside the core", inside)
            check(f"bank {row}{bank} on the placement grid", on_grid(box[0], SITE_WIDTH, core[0]) and on_grid(box[1], ROW_HEIGHT, core[1]),
                  f"at ({box[0]:.3f}, {box[1]:.3f})")
            over = box[3] % grid
            check(f"bank {row}{bank} top edge {above[0]} to {above[1]} um above the {grid} um grid", above[0] - 1e-6 <= over <= above[1] + 1e-6,
                  f"{over:.2f} um")
        spacing = [boxes[k + 1][0] - boxes[k][2] for k in range(2)]
        check(f"row {row.upper()} gaps at least {setting('MACRO_GAP', float):g} um", min(spacing) >= setting("MACRO_GAP", float),
              " and ".join(f"{value:.2f}" for value in spacing))
        check(f"row {row.upper()} leaves at least 40 um east of bank 2", core[2] - boxes[2][2] >= 40, f"{core[2] - boxes[2][2]:.1f} um")
        gaps[row] = [(boxes[k][2], boxes[k][1], boxes[k + 1][0], boxes[k][3]) for k in range(2)]

    # channels: south, central and north between and around the rows
    a, b = box_of(block, rows["a"][0].getBBox()), box_of(block, rows["b"][0].getBBox())
    check("central channel between the rows", a[1] - b[3] > 100, f"{a[1] - b[3]:.1f} um")
    check("north and south channels", core[3] - a[3] > 100 and b[1] - core[1] > 100,
          f"north {core[3] - a[3]:.1f} um, south {b[1] - core[1]:.1f} um")
    return gaps


def check_keepouts(block, gaps):
    blockages = [box_of(block, blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    for row, boxes in gaps.items():
        for k, gap in enumerate(boxes):
            covered = any(b[0] <= gap[0] + 1e-3 and b[2] >= gap[2] - 1e-3 and b[1] <= gap[1] + 1e-3 and b[3] >= gap[3] - 1e-3 for b in blockages)
            check(f"soft keep-out over gap {k} of row {row.upper()}", covered)
            inside = 0
            for inst in block.getInsts():
                master = inst.getMaster()
                if master.isBlock() or master.getType() == "CORE_WELLTAP":
                    continue
                x, y = (microns(block, v) for v in inst.getLocation())
                if gap[0] <= x < gap[2] and gap[1] <= y < gap[3]:
                    inside += 1
            check(f"gap {k} of row {row.upper()} nearly free of cells", inside <= 100, f"{inside} cells")


def check_pins(block, die, gaps):
    middle = (die[1] + die[3]) / 2
    sides = {}
    layers = collections.Counter()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            sides[bterm.getName()] = None
            continue
        box = pins[0].getBoxes()[0]
        layers[box.getTechLayer().getName()] += 1
        x, y = microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)
        if x <= die[0] + 1:
            side = "west"
        elif x >= die[2] - 1:
            side = "east"
        elif y >= die[3] - 1:
            side = "north"
        elif y <= die[1] + 1:
            side = "south"
        else:
            side = "inside"
        sides[bterm.getName()] = (side, x, y)

    def rule(label, pattern, side, test=lambda x, y: True):
        names = [name for name in sides if re.fullmatch(pattern, name)]
        wrong = [name for name in names if not sides[name] or sides[name][0] != side or not test(*sides[name][1:])]
        check(f"{label} pins on the {side} edge", names and not wrong, f"{len(names)} pins" + (f", misplaced: {' '.join(wrong[:4])}" if wrong else ""))

    central = (gaps["b"][0][3], gaps["a"][0][1]) if gaps else (die[1], die[3])
    trunk = gaps["a"][0] if gaps else (die[0], 0, die[2], 0)
    rule("link A", r"link_a_.*", "west", lambda x, y: y > middle)
    rule("link B", r"link_b_.*", "west", lambda x, y: y < middle)
    rule("video", r"video_.*", "east", lambda x, y: central[0] <= y <= central[1])
    rule("register and reset", r"cfg_clk|reg_.*|rst_n", "north")
    rule("PLL trim", r"pll_trim.*", "north")
    rule("pixel and scan clock", r"pix_clk|scan_clk", "north", lambda x, y: trunk[0] <= x <= trunk[2])
    rule("test", r"scan_en|test_mode|scan_in.*|scan_out.*", "south")
    check("signal pins on met2 and met3", set(layers) <= {"met2", "met3"}, ", ".join(f"{k} {v}" for k, v in sorted(layers.items())))


def check_supply(block, die):
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        check(f"{name} exists as a supply net", net is not None and net.isSpecial())
        if net is None:
            continue
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()}
        check(f"{name} block pins on met5 only", pin_layers == {"met5"}, " ".join(sorted(pin_layers)))
        straps = []
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "met5":
                    straps.append(box_of(block, shape))
        across = [s for s in straps if s[0] <= die[0] + 1 and s[2] >= die[2] - 1]
        check(f"{name} met5 straps reach the east and west edges", straps and len(across) == len(straps), f"{len(across)} of {len(straps)} straps")
        macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        joined = [inst for inst in macros if any(iterm.getNet() == net for iterm in inst.getITerms() if iterm.getSigType() in ("POWER", "GROUND"))]
        check(f"{name} reaches every macro's supply pin", len(joined) == len(macros), f"{len(joined)} of {len(macros)}")
    check("signal routing set to met1 to met4", (setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER")) == ("met1", "met4"))


def check_scan(block):
    sync = re.compile(os.environ["SYNC_STAGE_PATTERN"])
    last_stage = {}
    for inst in block.getInsts():
        found = sync.match(inst.getName())
        if found:
            last_stage[found.group(1)] = max(last_stage.get(found.group(1), -1), int(found.group(2)))

    scan_flops, plain = set(), []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("sky130_fd_sc_hd__sdf"):
            scan_flops.add(inst.getName())
        elif re.match(r"sky130_fd_sc_hd__df", master):
            found = sync.match(inst.getName())
            if not found or int(found.group(2)) == last_stage[found.group(1)]:
                plain.append(inst.getName())
    check("synchronizers found by name", len(last_stage) >= 10, f"{len(last_stage)} synchronizers")
    check("every flop is a scan flop but the synchronizer stages ahead of the last", not plain,
          f"{len(scan_flops)} scan flops" + (f", plain: {' '.join(plain[:3])}" if plain else ""))

    # Each chain is followed from its scan_in through buffers and lock-up latches (dlxtn, open
    # while the clock is low) to its scan_out. The tester launches scan_in on the rising edge, so
    # a falling-edge flop right behind the port or a rising-edge flop, with no lock-up between,
    # would load the bit just launched and the chain would shift one stage short.
    count = setting("SCAN_CHAINS", int)
    seen, lengths, ends = set(), {}, {}
    lockups = falling_flops = 0
    for chain in range(count):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        members, domains, out = [], set(), []
        edge, latched, bad_edges, last_falls = "rise", False, [], False
        while net is not None:
            pins, out = through_buffers(net)
            latches = [iterm for iterm in pins if iterm.getMTerm().getName() == "D"
                       and re.match(r"sky130_fd_sc_hd__dlxtn_\d+$", iterm.getInst().getMaster().getName())]
            loads = [iterm for iterm in pins if iterm.getMTerm().getName() == "SCD"]
            if len(latches) == 1 and not loads:
                latch = latches[0].getInst()
                latched = True
                lockups += 1
                domains.add(domain_of(latch.findITerm("GATE_N")))
                net = latch.findITerm("Q").getNet()
                continue
            if len(loads) != 1:
                break
            inst = loads[0].getInst()
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            members.append(inst.getName())
            pin = clock_pin(inst)
            domains.add(domain_of(pin))
            falls = pin.getMTerm().getName() == "CLK_N"
            falling_flops += falls
            if falls and edge == "rise" and not latched:
                bad_edges.append(inst.getName())
            edge, latched, last_falls = ("fall" if falls else "rise"), False, falls
            net = inst.findITerm("Q").getNet()
        out = [name for name in out if name.startswith("scan_out")]
        ends[chain] = out
        lengths[chain] = (len(members), domains)
        check(f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] inside one domain",
              out == [f"scan_out[{chain}]"] and len(domains) == 1 and None not in domains,
              f"{len(members)} flops, {' '.join(sorted(str(d) for d in domains))}")
        check(f"chain {chain} has a lock-up latch wherever its clock edge changes from rise to fall", not bad_edges,
              f"no lock-up ahead of {' '.join(bad_edges[:3])}" if bad_edges else "")
        check(f"chain {chain} does not end on a falling-edge flop", not last_falls)
        if members:
            found = sync.match(members[-1])
            check(f"chain {chain} does not end on a synchronizer stage ahead of the last",
                  not found or int(found.group(2)) == last_stage[found.group(1)])
    check("every scan flop is in exactly one chain", seen == scan_flops, f"{len(seen)} of {len(scan_flops)}")
    print(f"note  {falling_flops} falling-edge scan flops, {lockups} lock-up latches in the chains")

    # balance: no chain longer than the best split of each domain's flops allows
    per_domain = collections.Counter()
    for length, domains in lengths.values():
        if len(domains) == 1:
            per_domain[next(iter(domains))] += length
    chains = {domain: 1 for domain in per_domain}
    for _ in range(count - len(chains)):
        longest = max(chains, key=lambda d: per_domain[d] / chains[d])
        chains[longest] += 1
    best = max((per_domain[d] + chains[d] - 1) // chains[d] for d in chains) if chains else 0
    longest = max(length for length, _ in lengths.values())
    check("chains balanced by flop count", longest <= best + 1, f"longest {longest}, best split {best}")

    sce = [inst for inst in block.getInsts() if inst.getName() in scan_flops]
    driven = collections.Counter()
    for inst in sce:
        net = inst.findITerm("SCE").getNet()
        source = driver(net) if net else None
        driven["buffer" if source is not None else ("port" if net and net.getBTerms() else "none")] += 1
    check("scan_en reaches every scan flop through buffers", driven["buffer"] == len(sce), ", ".join(f"{k} {v}" for k, v in driven.items()))


def check_link_regions(block, die):
    """Every register of a link domain lies in its own half, in the west region or the central
    channel's first 200 um, where the register file's link-side flops stand. The legalizer may
    move a register a few rows across the middle, so 10 um are allowed there."""
    west_edge = min(box_of(block, inst.getBBox())[0] for inst in block.getInsts() if inst.getMaster().isBlock()) + 200
    middle = (die[1] + die[3]) / 2
    for link, upper in (("link_a", True), ("link_b", False)):
        flops = outside = 0
        example = ""
        for inst in block.getInsts():
            clock = clock_pin(inst)
            if clock is None or not re.match(r"sky130_fd_sc_hd__s?df", inst.getMaster().getName()):
                continue
            if domain_of(clock) != link:
                continue
            flops += 1
            x0, y0, x1, y1 = box_of(block, inst.getBBox())
            if x1 > west_edge or (upper and y1 < middle - 10) or (not upper and y0 > middle + 10):
                outside += 1
                example = example or inst.getName()
        check(f"{link} registers in the {'upper' if upper else 'lower'} half, west of bank 0 plus 200 um", flops and not outside,
              f"{flops} registers, {outside} outside" + (f", such as {example}" if example else ""))


def main():
    tech, design = load(sys.argv[1])
    block = design.getBlock()
    core = box_of(block, block.getCoreArea())
    die = check_outline(block, core)
    gaps = check_macros(block, core, die)
    check_keepouts(block, gaps)
    check_pins(block, die, gaps)
    check_supply(block, die)
    check_scan(block)
    check_link_regions(block, die)
    print(f"{len(FAILED)} failed" if FAILED else "floorplan and scan checks pass")
    sys.exit(1 if FAILED else 0)


main()
