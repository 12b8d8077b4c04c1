"""GDS of the routed layout: the DEF's wires, vias and pins with the kit's cell and SRAM layouts merged in."""

import os
import sys

import klayout.db as db

LYT = os.environ["GDS_LYT"]
DEF = os.path.abspath(os.environ["GDS_DEF"])
LEFS = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
CELL_GDS = os.environ["GDS_CELLS"].split()
OUTPUT = os.environ["GDS_OUT"]
TOP = os.environ.get("GDS_TOP", "dprx")

# metal layers: (layer, drawing datatype), pins are on datatype 16
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING = 20
PIN = 16
FILL = 28


def reader_options():
    """The platform's reader settings, with the LEFs given by absolute path.

    The technology file names its LEFs relative to the DEF's folder, and a DEF read from
    elsewhere then loses its signal vias with only a warning, so the paths are set here.
    Fill shapes go to each metal's fill datatype, which the stock layer map lacks.
    """
    technology = db.Technology()
    technology.load(LYT)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = LEFS
    config.read_lef_with_def = False
    entries = [line for line in config.layer_map.to_string().splitlines() if line.strip()]
    entries += [f"{name}.FILL : {layer}/{FILL}" for name, layer in METALS.items() if name != "li1"]
    config.layer_map = db.LayerMap.from_string("\n".join(entries))
    return options


def main():
    layout = db.Layout()
    layout.read(DEF, reader_options())
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"the DEF has no cell {TOP}")
    via_cells = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
    if via_cells == 0:
        sys.exit("the DEF gave no via cells: the LEFs were not read")

    # cell and SRAM layouts take the place of the empty cells that the DEF's instances name
    for path in CELL_GDS:
        layout.read(path)
    missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if missing:
        sys.exit(f"{len(missing)} cells have no layout, for example {', '.join(sorted(missing)[:5])}")

    # Pins are drawn on the pin datatype only, and the top's wires would stop short of them at a
    # higher level: copy them to the drawing datatype.
    for name, layer in METALS.items():
        pin = layout.find_layer(layer, PIN)
        if pin is None:
            continue
        drawing = layout.layer(layer, DRAWING)
        top.shapes(drawing).insert(top.shapes(pin))

    # only the top and what it uses
    output = db.Layout()
    output.dbu = layout.dbu
    copy = output.create_cell(TOP)
    copy.copy_tree(top)

    # no write date in the headers, so that the same layout gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    output.write(OUTPUT, options)

    cells = sum(1 for _ in output.each_cell())
    print(f"wrote {OUTPUT}: {cells} cells, {via_cells} via cells, top {TOP}")


main()
