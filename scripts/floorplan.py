"""Floorplan of dprx: die, macro rows, channels, keep-outs and pin regions.

Runs in OpenROAD's Python on the synthesized netlist, finds the macros and ports by query
and writes the floorplan as OpenROAD Tcl commands, which the floorplan stage sources.
"""

import json
import math
import os
import re
import sys

from openroad import Design, Tech

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
FIFO_STRIP = 100.0
STATUS_STRIP = 150.0
REGION_MARGIN = 20.0
CAPTURE_STRIP = 16.32
MOUTH_DEPTH = 40.0
GAP_MOUTH = 60.0


def setting(name, kind=str):
    words = os.environ[name].split()
    return [kind(word) for word in words] if len(words) != 1 else kind(words[0])


def snap_up(value, step, origin=0.0):
    return origin + math.ceil(round((value - origin) / step, 6)) * step


def snap_down(value, step, origin=0.0):
    return origin + math.floor(round((value - origin) / step, 6)) * step


def load():
    """The linked netlist; the technology is returned too, since the design dies with it."""
    tech = Tech()
    for lef in os.environ["FLOORPLAN_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(os.environ["FLOORPLAN_NETLIST"])
    design.link("dprx")
    return tech, design


def die_size(block, margin):
    """Die and core for the target utilization, or as DIE_AREA gives them."""
    cell_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron() ** 2
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area

    if os.environ.get("DIE_AREA", "").strip():
        _, _, width, height = setting("DIE_AREA", float)
    else:
        # (aspect * h - 2m)(h - 2m) = core area, solved for h
        core_area = (cell_area + macro_area) / (setting("CORE_UTILIZATION", float) / 100)
        aspect = setting("DIE_ASPECT", float)
        b = -2 * margin * (aspect + 1)
        c = 4 * margin * margin - core_area
        height = (-b + math.sqrt(b * b - 4 * aspect * c)) / (2 * aspect)
        height = 2 * math.ceil(height / 2)
        width = aspect * height

    core = (snap_up(margin, SITE_WIDTH), snap_up(margin, ROW_HEIGHT))
    core = tuple(round(value, 3) for value in core + (core[0] + snap_down(width - margin - core[0], SITE_WIDTH),
             core[1] + snap_down(height - margin - core[1], ROW_HEIGHT)))
    return (0.0, 0.0, width, height), core, cell_area, macro_area


def macro_rows(block):
    """The two rows of line-buffer macros, bank 0 to 2 from west to east."""
    rows = {"a": [None] * 3, "b": [None] * 3}
    pattern = re.compile(r"u_line_buffer_([ab])\.u_bank([0-2])\.")
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        found = pattern.match(inst.getName())
        if not found:
            sys.exit(f"macro {inst.getName()} is not a line-buffer bank")
        rows[found.group(1)][int(found.group(2))] = inst
    if any(inst is None for row in rows.values() for inst in row):
        sys.exit("the netlist lacks some of the six line-buffer banks")
    return rows


def row_level(target, core_bottom, height, grid, above):
    """A row-aligned bottom near target whose top edge sits just above a grid line."""
    start = round((target - core_bottom) / ROW_HEIGHT)
    for step in sorted(range(-40, 41), key=abs):
        bottom = core_bottom + (start + step) * ROW_HEIGHT
        over = (bottom + height) % grid
        if above[0] <= over <= above[1]:
            return round(bottom, 3)
    sys.exit(f"no row near {target:.1f} puts a macro top {above} um above the {grid} um grid")


def dout1_span(macro, unit):
    """The x range of the read data pins in the macro's own frame."""
    xs = []
    for mterm in macro.getMTerms():
        if mterm.getName().startswith("dout1"):
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    xs += [box.xMin() / unit, box.xMax() / unit]
    if not xs:
        sys.exit(f"{macro.getName()} has no dout1 pins")
    return min(xs), max(xs)


def ports(block, *patterns):
    names = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if any(re.fullmatch(pattern, name) for pattern in patterns):
            names.append(name)
    if not names:
        sys.exit(f"no port matches {patterns}")

    def order(name):
        found = re.match(r"(.*?)\[(\d+)\]$", name)
        return (found.group(1), int(found.group(2))) if found else (name, -1)

    return sorted(names, key=order)


def link_halves(link):
    """Link-clocked flops outside the receiver: the register file's status source and settings
    destination, and the top level's link status flop."""
    return [rf"link_ok_{link}_link", rf"u_register_file\.u_link_{link}_status\.(request|held_data|held_valid|u_acknowledge_sync)",
            rf"u_register_file\.u_link_{link}_settings\.(u_request_sync|acknowledge[$]|loaded|event_seen|destination_data|destination_event)"]


def write_side(row):
    """A line buffer's write registers, which feed its three macros' write ports."""
    return rf"u_line_buffer_{row}\.(bank_pair|bank_address|bank_write|bank_upper|write_|frame_count)"


def main():
    tech, design = load()
    block = design.getBlock()
    margin = setting("CORE_MARGIN", float)
    die, core, cell_area, macro_area = die_size(block, margin)
    rows = macro_rows(block)
    macro = rows["a"][0].getMaster()
    unit = block.getDbUnitsPerMicron()
    macro_width, macro_height = macro.getWidth() / unit, macro.getHeight() / unit

    # columns: the rows end a strip east of the third macros, the rest west is the link region
    gap = snap_up(setting("MACRO_GAP", float), SITE_WIDTH)
    row_width = 3 * macro_width + 2 * gap
    west = snap_down(core[2] - setting("EAST_STRIP", float) - row_width, SITE_WIDTH, core[0])
    columns = [round(west + k * (macro_width + gap), 3) for k in range(3)]

    # levels: south channel, row B, central channel, row A, north channel
    shares = setting("CHANNEL_SHARES", float)
    spare = core[3] - core[1] - 2 * macro_height
    grid, above = setting("MACRO_TOP_GRID", float), setting("MACRO_TOP_ABOVE", float)
    level_b = row_level(core[1] + spare * shares[0], core[1], macro_height, grid, above)
    level_a = row_level(level_b + macro_height + spare * shares[1], core[1], macro_height, grid, above)

    lines = ["# written by scripts/floorplan.py", ""]
    lines += ["# die and core",
              "initialize_floorplan -site {} -die_area {{{:.3f} {:.3f} {:.3f} {:.3f}}} -core_area {{{:.3f} {:.3f} {:.3f} {:.3f}}}"
              .format(os.environ["PLACE_SITE"], *die, *core),
              "source $::env(PLATFORM_DIR)/make_tracks.tcl", ""]

    # Row A is mirrored so that its read port faces the central channel, as row B's does.
    lines.append("# line-buffer macros")
    for name, level, orientation in (("a", level_a, "MX"), ("b", level_b, "R0")):
        for column, inst in zip(columns, rows[name]):
            lines.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{column:.3f} {level:.3f}}} "
                         f"-orientation {orientation} -exact")
    lines.append("")

    # keep-outs: the gaps inside each row carry wires and the pixel clock trunk, not cells
    lines.append("# soft keep-outs over the gaps between macros")
    lines.append("set block [ord::get_db_block]")
    # Each keep-out also reaches GAP_MOUTH into the north or south channel, where the wires out of
    # the gap turn along the channel.
    keepouts = []
    for level, low, high in ((level_a, 0, GAP_MOUTH), (level_b, GAP_MOUTH, 0)):
        for k in range(2):
            box = (columns[k] + macro_width, level - low, columns[k + 1], level + macro_height + high)
            keepouts.append(box)
            lines.append("[odb::dbBlockage_create $block {} {} {} {}] setSoft".format(*(round(v * unit) for v in box)))
    # The central channel's west mouth carries every wire between the west region and the
    # channel, so cells are kept out of its first stretch and the routes get its full width.
    mouth = (columns[0] - REGION_MARGIN, level_b + macro_height, columns[0] + MOUTH_DEPTH, level_a)
    keepouts.append(mouth)
    lines.append("[odb::dbBlockage_create $block {} {} {} {}] setSoft".format(*(round(v * unit) for v in mouth)))
    lines.append("")

    # Region hints: each link's logic in its half of the west region, its FIFO at the east end
    # of it, and each macro's read capture flops in a strip along its read face.
    middle = (die[1] + die[3]) / 2
    fifo_west = snap_down(columns[0] - FIFO_STRIP - REGION_MARGIN, SITE_WIDTH, core[0])
    # The link-side halves of the register file's transfers sit just inside the central channel's
    # mouth, each in its link's half, and each line buffer's write side at the west end of its own
    # channel, beside its macros' write ports. Held in the west region, the transfers' flops raised
    # the global route's overflow there from 1,261 to 6,693 tracks.
    regions = {
        "link_a": ((core[0], middle, fifo_west, core[3]), [r"u_link_rx_a\.", r"u_reset_sync_link_a\.", r"u_block_reset_sync_link_a\."]),
        "link_b": ((core[0], core[1], fifo_west, middle), [r"u_link_rx_b\.", r"u_reset_sync_link_b\.", r"u_block_reset_sync_link_b\."]),
        "write_a": ((columns[0], level_a + macro_height, columns[1], core[3]), [write_side("a")]),
        "write_b": ((columns[0], core[1], columns[1], level_b), [write_side("b")]),
        "fifo_a": ((fifo_west, middle, columns[0] - REGION_MARGIN, core[3]), [r"u_fifo_a\."]),
        "fifo_b": ((fifo_west, core[1], columns[0] - REGION_MARGIN, middle), [r"u_fifo_b\."]),
        "status_a": ((columns[0] + MOUTH_DEPTH, middle, columns[0] + MOUTH_DEPTH + STATUS_STRIP, level_a), link_halves("a")),
        "status_b": ((columns[0] + MOUTH_DEPTH, level_b + macro_height, columns[0] + MOUTH_DEPTH + STATUS_STRIP, middle),
                     link_halves("b")),
    }
    read_face = {"a": level_a - CAPTURE_STRIP, "b": level_b + macro_height}
    for row in "ab":
        for bank, column in enumerate(columns):
            low, high = dout1_span(macro, unit)
            box = (column + low, read_face[row], column + high, read_face[row] + CAPTURE_STRIP)
            regions[f"capture_{row}{bank}"] = (box, [rf"u_line_buffer_{row}\.capture{bank}\\?\["])

    lines.append("# region hints")
    for name, (box, patterns) in regions.items():
        pattern = "^(" + "|".join(patterns) + ")"
        lines.append(f"set region [odb::dbRegion_create $block {name}]")
        lines.append("$region setRegionType INCLUSIVE")
        lines.append("odb::dbBox_create $region {} {} {} {}".format(*(round(v * unit) for v in box)))
        lines.append("foreach inst [$block getInsts] {")
        lines.append(f"    if {{[regexp {{{pattern}}} [$inst getName]]}} {{")
        lines.append("        $region addInst $inst")
        lines.append("    }")
        lines.append("}")
        lines.append(f"if {{![llength [$region getRegionInsts]]}} {{ error \"region {name} holds no cell\" }}")
    lines.append("")

    # pins by interface and edge
    # The first gap of row A also carries the pixel trunk and line buffer A's read side, so the
    # register port comes down west of row A and pll_trim through the second gap. With both
    # ranges beside the first gap, the pin placer put them at its edges and the global route
    # overflowed there by 179 tracks.
    central = (level_b + macro_height, level_a)
    trunk = columns[0] + macro_width + gap / 2
    second_gap = columns[2] - gap / 2
    edges = {
        "link_a": ("left", (middle + 10, core[3] - 10), ports(block, r"link_a_.*")),
        "link_b": ("left", (core[1] + 10, middle - 10), ports(block, r"link_b_.*")),
        "video": ("right", central, ports(block, r"video_.*")),
        "registers": ("top", (core[0] + 10, columns[0] - 10), ports(block, r"cfg_clk", r"reg_.*", r"rst_n")),
        "trim": ("top", (second_gap - 20, core[2] - 10), ports(block, r"pll_trim.*")),
        "test": ("bottom", (core[0] + 10, core[2] - 10), ports(block, r"scan_en", r"test_mode", r"scan_in.*", r"scan_out.*")),
    }
    lines.append("# pin regions")
    for group, (edge, (low, high), names) in edges.items():
        lines.append(f"set_io_pin_constraint -region {edge}:{low:.2f}-{high:.2f} -pin_names {{{' '.join(names)}}}")
    lines.append("")

    # pix_clk and scan_clk enter above the first gap of row A, where the pixel trunk runs down
    lines.append("# clock pins above the pixel trunk")
    pin_y = die[3]
    for offset, name in ((-3.0, "pix_clk"), (3.0, "scan_clk")):
        x = snap_down(trunk + offset, SITE_WIDTH, 0.23)
        lines.append(f"place_pin -pin_name {name} -layer {os.environ['IO_PLACER_V']} -location {{{x:.3f} {pin_y:.3f}}} -force_to_die_boundary")
    lines.append("")

    with open(os.environ["FLOORPLAN_TCL"], "w") as output:
        output.write("\n".join(lines) + "\n")

    summary = {
        "die": die, "core": core, "cell_area_um2": round(cell_area, 1), "macro_area_um2": round(macro_area, 1),
        "utilization_pct": round(100 * (cell_area + macro_area) / ((core[2] - core[0]) * (core[3] - core[1])), 2),
        "columns": columns, "levels": {"a": level_a, "b": level_b}, "macro": [macro_width, macro_height],
        "gap": gap, "keepouts": keepouts, "trunk_x": trunk,
        "channels": {"south": level_b - core[1], "central": level_a - level_b - macro_height,
                     "north": core[3] - level_a - macro_height, "west": columns[0] - core[0],
                     "east": core[2] - columns[2] - macro_width},
        "pins": {group: [edge, low, high] for group, (edge, (low, high), _) in edges.items()},
        "regions": {name: box for name, (box, _) in regions.items()},
    }
    with open(os.environ["FLOORPLAN_JSON"], "w") as output:
        json.dump(summary, output, indent=2)
    print(json.dumps(summary, indent=2))


main()
