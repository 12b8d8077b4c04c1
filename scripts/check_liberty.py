"""Holds each corner's Liberty view of dprx to the routed block's own port timing.

check_liberty.py --netlist dprx.v --figures DIR --bound-ps 15 --optimistic-ps 0.1 --modes func shift
                 --corner slow VIEW.lib KIT.lib [--corner ...] [--differences OUT.tsv]

DIR holds the block_MODE_CORNER.tsv and model_MODE_CORNER.tsv of check_liberty.tcl: the worst
slack of each port check on each side, to 0.1 ps. Where the model's slack is the larger, the view
is optimistic: it may be so by no more than --optimistic-ps (the rounding of the two figures), and
pessimistic by no more than --bound-ps. Prints one line per check and exits 1 if any fails.
"""

import argparse
import collections
import re
import sys

FAILED = []


def check(name, passed, detail=""):
    print(f"{'pass' if passed else 'FAIL'}  {name}{': ' + detail if detail else ''}")
    if not passed:
        FAILED.append(name)


def netlist_ports(path):
    ports = []
    with open(path) as netlist:
        inside = False
        for line in netlist:
            if re.match(r"\s*module\s+dprx\b", line):
                inside = True
                continue
            if not inside:
                continue
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line)
            if found:
                _, high, low, name = found.groups()
                if high is None:
                    ports.append(name)
                else:
                    ports += [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            elif re.match(r"\s*(wire|endmodule|sky130_)", line):
                break
    return ports


def liberty_header(path):
    with open(path) as liberty:
        text = liberty.read()
    header = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"^\s*{key}\s*:\s*([-0-9.]+)\s*;", text, re.M)
        header[key] = float(found.group(1)) if found else None
    found = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)", text, re.M)
    header["library"] = found.group(1) if found else None
    header["pins"] = re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M)
    return header


def read_figures(path):
    figures = {}
    with open(path) as table:
        for line in table:
            side, mode, corner, port, clock, figure, value = line.rstrip("\n").split("\t")
            figures[(port, figure)] = (clock, None if value == "none" else float(value))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--bound-ps", type=float, required=True)
    parser.add_argument("--optimistic-ps", type=float, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "VIEW", "KIT"))
    parser.add_argument("--differences")
    args = parser.parse_args()

    ports = set(netlist_ports(args.netlist))
    check("netlist ports read", bool(ports), f"{len(ports)} ports")

    # each view against its corner's cell library and the netlist
    for corner, view, kit in args.corner:
        header = liberty_header(view)
        kit_header = liberty_header(kit)
        check(f"{corner} view is library dprx_{corner}", header["library"] == f"dprx_{corner}", str(header["library"]))
        check(f"{corner} view has the voltage and temperature of {kit.split('/')[-1]}",
              header["nom_voltage"] is not None
              and (header["nom_voltage"], header["nom_temperature"]) == (kit_header["nom_voltage"], kit_header["nom_temperature"]),
              f"{header['nom_voltage']} V, {header['nom_temperature']} C")
        pins = set(header["pins"]) - {"VDD", "VSS"}
        missing, extra = sorted(ports - pins), sorted(pins - ports)
        check(f"{corner} view has the netlist's ports", not missing and not extra,
              f"{len(pins)} pins" + (f", missing {' '.join(missing[:6])}" if missing else "")
              + (f", not in the netlist {' '.join(extra[:6])}" if extra else ""))

    # port figures: the model's against the block's, in ps
    rows = []
    largest = {}
    for corner, _, _ in args.corner:
        for mode in args.modes:
            try:
                block = read_figures(f"{args.figures}/block_{mode}_{corner}.tsv")
                model = read_figures(f"{args.figures}/model_{mode}_{corner}.tsv")
            except OSError as error:
                check(f"{mode} at {corner}: figures read", False, str(error))
                continue
            unmatched = []
            untimed = set()
            over = []
            optimistic = []
            kinds = collections.Counter()
            for key in sorted(block):
                clock, flat = block[key]
                modelled = model.get(key, (clock, None))[1]
                # An input that drives nothing has no path on either side.
                if flat is None and modelled is None and key in model:
                    untimed.add(key[0])
                    continue
                if flat is None or modelled is None:
                    unmatched.append(f"{key[0]} {key[1]} ({'block' if flat is None else 'model'})")
                    continue
                difference = (modelled - flat) * 1000.0
                kinds[key[1]] += 1
                rows.append((mode, corner, key[0], clock, key[1], flat, modelled, difference))
                if abs(difference) > args.bound_ps:
                    over.append(f"{key[0]} {key[1]} {difference:+.1f} ps")
                if difference > args.optimistic_ps:
                    optimistic.append((difference, f"{key[0]} {key[1]} {difference:+.1f} ps"))
                if abs(difference) > abs(largest.get((mode, corner), (0, "", ""))[0]):
                    largest[(mode, corner)] = (difference, key[0], key[1])
            check(f"{mode} at {corner}: every port figure timed on both sides or on neither", block and not unmatched,
                  f"{sum(kinds.values())} figures"
                  + (f", {len(untimed)} ports timed on neither ({' '.join(sorted(untimed)[:3])} ...)" if untimed else "")
                  + (f", without a path: {'; '.join(unmatched[:4])}" + (f" and {len(unmatched) - 4} more" if len(unmatched) > 4 else "") if unmatched else ""))
            worst = largest.get((mode, corner))
            check(f"{mode} at {corner}: model within {args.bound_ps:g} ps of the block", kinds and not over,
                  (f"largest {worst[0]:+.1f} ps at {worst[1]} {worst[2]}" if worst else "no figure")
                  + (f", over the bound: {'; '.join(over[:4])}" + (f" and {len(over) - 4} more" if len(over) > 4 else "") if over else ""))
            optimistic.sort(reverse=True)
            check(f"{mode} at {corner}: model nowhere optimistic by more than {args.optimistic_ps:g} ps", kinds and not optimistic,
                  f"{len(optimistic)} figures optimistic: {'; '.join(text for _, text in optimistic[:4])}"
                  + (f" and {len(optimistic) - 4} more" if len(optimistic) > 4 else "") if optimistic else "")

    if args.differences:
        with open(args.differences, "w") as table:
            table.write("mode\tcorner\tport\tclock\tfigure\tblock_ns\tmodel_ns\tdifference_ps\n")
            for mode, corner, port, clock, figure, flat, modelled, difference in rows:
                table.write(f"{mode}\t{corner}\t{port}\t{clock}\t{figure}\t{flat:.4f}\t{modelled:.4f}\t{difference:+.1f}\n")

    print(f"LIBERTY FAIL: {len(FAILED)} checks failed" if FAILED else "LIBERTY PASS")
    sys.exit(1 if FAILED else 0)


main()
