#!/usr/bin/env python3
"""Figures of the header-metadata bus for a run record.

Reads the final DEF of a run and the per-endpoint slacks that the sign-off
run wrote for it (timing/func/CORNER/sta.tsv), and prints, for the 576 bits:
the port slacks of hdr_in (setup into the entry flop) and hdr_out (output
setup from the exit flop), the crossing from entry to exit, each at SS for
setup and FF for hold, and the cells on each bit's three paths. This is a
report for the run record, not a check: it judges nothing.
"""

import argparse
import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

BITS = 576
FLOP = re.compile(r"u_hdr\.(entry_q|exit_q_n)\[(\d+)\]")


class FigureError(Exception):
    pass


def read_slacks(path):
    """Worst slack (ns) per (kind, endpoint, start point) from a sign-off sta.tsv."""
    slacks = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise FigureError(f"{path}: unparsed slack line: {line.strip()}")
            _, _, kind, _, value, end, start = fields[:7]
            slacks[(kind, end, start)] = float(value)
    if not slacks:
        raise FigureError(f"{path}: no slack lines")
    return slacks


def bus_slacks(slacks):
    figures = collections.defaultdict(list)
    for (kind, end, start), value in slacks.items():
        end_flop, start_flop = FLOP.match(end), FLOP.match(start)
        if kind in ("setup", "hold") and end_flop and end_flop.group(1) == "entry_q" and end.endswith("/D") \
                and start.startswith("hdr_in["):
            figures[("hdr_in", kind)].append((value, start))
        elif kind in ("output setup", "output hold") and end.startswith("hdr_out[") and start_flop \
                and start_flop.group(1) == "exit_q_n":
            figures[("hdr_out", kind.split()[1])].append((value, end))
        elif kind in ("setup", "hold") and end_flop and end_flop.group(1) == "exit_q_n" and end.endswith("/D") \
                and start_flop and start_flop.group(1) == "entry_q" and start_flop.group(2) == end_flop.group(2):
            figures[("crossing", kind)].append((value, f"bit {end_flop.group(2)}"))
    return figures


def wire_lengths(path, wanted):
    """Routed wire length (um) per layer over the wanted nets of a DEF."""
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    if not section:
        raise FigureError(f"{path} has no NETS section")
    lengths = collections.Counter()
    for item in re.split(r";\s*\n", section.group(1)):
        match = re.match(r"\s*-\s+(\S+)", item)
        if not match or check_floorplan.unescape(match.group(1)) not in wanted:
            continue
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)", item):
            last = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                if last is not None:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                else:
                    last = (int(x), int(y))
    return lengths


def path_cells(layout):
    """Cells on each bit's input, crossing and output paths, port buffers counted apart."""
    components, nets = layout["components"], layout["nets"]
    pin_nets = {(inst, pin): net for net, terms in nets.items() for inst, pin in terms}
    flops = {}
    for name in components:
        match = FLOP.match(name)
        if match:
            flops[(match.group(1), int(match.group(2)))] = name
    if len(flops) != 2 * BITS:
        raise FigureError(f"{len(flops)} bus flops in the DEF, {2 * BITS} expected")

    def driver(net):
        found = [(inst, pin) for inst, pin in nets[net]
                 if (inst == "PIN" and pin.startswith("hdr_in[")) or (inst != "PIN" and pin in ("Y", "QN"))]
        if len(found) != 1:
            raise FigureError(f"net {net} has {len(found)} drivers")
        return found[0]

    counts = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    path_nets = collections.defaultdict(set)
    for bit in range(BITS):
        # hdr_in pin to entry D, backwards: the last cell before the pin is the port buffer.
        chain, net = [], pin_nets[(flops[("entry_q", bit)], "D")]
        while True:
            path_nets["input"].add(net)
            inst, pin = driver(net)
            if inst == "PIN":
                break
            chain.append(inst)
            net = pin_nets[(inst, "A")]
        counts["input"] += max(len(chain) - 1, 0)
        for inst in chain[:-1]:
            masters["input"][components[inst]["master"]] += 1
        # entry QN to exit D.
        chain, net = [], pin_nets[(flops[("exit_q_n", bit)], "D")]
        while True:
            inst, pin = driver(net)
            if inst == flops[("entry_q", bit)]:
                break
            if inst == "PIN":
                raise FigureError(f"crossing of bit {bit} starts at a port")
            chain.append(inst)
            path_nets["crossing"].add(net)
            net = pin_nets[(inst, "A")]
        path_nets["crossing"].add(net)
        counts["crossing"] += len(chain)
        for inst in chain:
            masters["crossing"][components[inst]["master"]] += 1
        # exit QN to hdr_out, backwards from the port: port buffer, then the rest.
        port_net = layout["pins"][f"hdr_out[{bit}]"]["net"]
        chain, net = [], port_net
        while True:
            path_nets["output"].add(net)
            inst, pin = driver(net)
            if inst == flops[("exit_q_n", bit)]:
                break
            if inst == "PIN":
                raise FigureError(f"output path of bit {bit} starts at a port")
            chain.append(inst)
            net = pin_nets[(inst, "A")]
        counts["output"] += max(len(chain) - 2, 0)
        for inst in chain[1:-1]:
            masters["output"][components[inst]["master"]] += 1
    return counts, masters, path_nets


def describe(values):
    ordered = sorted(values)
    worst_value, worst_name = ordered[0]
    middle = statistics.median(value for value, _ in ordered)
    return f"worst {1000 * worst_value:+.1f} ps ({worst_name}), median {1000 * middle:+.1f} ps, {len(ordered)} bits"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder (build/signoff/saurashtra_sc)")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF that the run judged")
    args = parser.parse_args()
    try:
        slow = bus_slacks(read_slacks(os.path.join(args.signoff, "timing/func/SS/sta.tsv")))
        fast = bus_slacks(read_slacks(os.path.join(args.signoff, "timing/func/FF/sta.tsv")))
        layout = check_floorplan.read_def(args.def_file)
        counts, masters, path_nets = path_cells(layout)
        lengths = {path: wire_lengths(args.def_file, nets) for path, nets in path_nets.items()}
        for path, kind, figures, corner in (
                ("hdr_in", "setup", slow, "SS"), ("hdr_in", "hold", fast, "FF"),
                ("crossing", "setup", slow, "SS"), ("crossing", "hold", fast, "FF"),
                ("hdr_out", "setup", slow, "SS"), ("hdr_out", "hold", fast, "FF")):
            values = figures.get((path, kind), [])
            if len(values) != BITS:
                raise FigureError(f"{path} {kind} at {corner}: {len(values)} bits in the sign-off facts, {BITS} expected")
            print(f"{path} {kind} {corner}: {describe(values)}")
    except (OSError, KeyError, ValueError, check_floorplan.CheckError, FigureError) as error:
        print(f"BUS FIGURES ERROR: {type(error).__name__}: {error}")
        return 2
    for path in ("input", "crossing", "output"):
        layers = lengths[path]
        total = sum(layers.values())
        print(f"{path} wire: {total:.0f} um" + (", " + ", ".join(
            f"{layer} {100 * length / total:.0f}%" for layer, length in sorted(layers.items()) if length > 0)
            if total else " (unrouted)"))
    for path in ("input", "crossing", "output"):
        top = ", ".join(f"{count} {master}" for master, count in masters[path].most_common(4))
        print(f"cells on the {path} paths besides port buffers, flops and the output inverter: "
              f"{counts[path]} ({top})" if path == "output" else
              f"cells on the {path} paths besides port buffers and flops: {counts[path]} ({top})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
