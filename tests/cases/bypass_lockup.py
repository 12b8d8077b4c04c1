"""Writes a copy of a placed dprx DEF in which the first lock-up latch of the scan chains is passed
by: the falling-edge flop behind it takes its scan input from the latch's data net, as if the chain
ran from a rising-edge flop straight into a falling-edge one. The floorplan and scan check must
refuse the copy.

Runs in OpenROAD's Python: bypass_lockup.py PLACED.def OUT.def
"""

import os
import sys

from openroad import Design, Tech


def main():
    tech = Tech()
    for lef in os.environ["LEF_FILES"].split():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(sys.argv[1])
    block = design.getBlock()
    latches = sorted((inst for inst in block.getInsts()
                      if inst.getMaster().getName().startswith("sky130_fd_sc_hd__dlxtn_")), key=lambda inst: inst.getName())
    if not latches:
        sys.exit("no lock-up latch in the layout")
    latch = latches[0]
    data = latch.findITerm("D").getNet()
    loads = [iterm for iterm in latch.findITerm("Q").getNet().getITerms() if iterm.getMTerm().getName() == "SCD"]
    if len(loads) != 1:
        sys.exit(f"{latch.getName()} drives {len(loads)} scan inputs, not one")
    loads[0].disconnect()
    loads[0].connect(data)
    print(f"passed by {latch.getName()}: {loads[0].getInst().getName()} takes its scan input from {data.getName()}")
    design.writeDef(sys.argv[2])


main()
