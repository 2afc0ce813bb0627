#!/usr/bin/env python3

import argparse
import bisect
import csv
import gzip
import math
import os
import re
import subprocess
import sys
import tempfile
import traceback
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402
from check_floorplan import CheckError, read_lefs  # noqa: E402

RADIUS = 8.0
COVERAGE = 20.0
SAMPLE_STEP = 2.0
SHOWN = 10  # failure lines printed for each check

LIST_HEADER = ["name", "master", "cluster", "anchor", "cluster_x_um", "cluster_y_um"]
MAP_HEADER = ["name", "master", "cluster", "anchor", "x_um", "y_um", "orientation"]
PATCH_HEADER = ["instance", "master", "cluster", "pin", "net", "signal"]
SPARE_NAME = re.compile(r"^spare_c(\d{2})_([a-z]+?)(\d*)$")
KINDS = {"flop": "SDF", "nand": "NAND", "nor": "NOR", "inv": "INV", "buf": "BUF",
         "aoi": "AOI", "oai": "OAI", "xor": "XOR", "tiehi": "TIEHI", "tielo": "TIELO"}
TIES = ("tiehi", "tielo")
CHECKS = ("list", "present", "tied", "open", "placed", "chain", "coverage", "used")
ROTATED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def is_tie(master):
    return bool(scan_chains.TIE.match(master))


def is_tielo(master):
    return master.startswith("TIELO")


class Report:
    def __init__(self):
        self.failures = defaultdict(list)

    def fail(self, check, message):
        self.failures[check].append(message)

    def count(self):
        return sum(len(messages) for messages in self.failures.values())


# INPUTS
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="utf-8")
    return open(path, encoding="utf-8")


def read_list(path):
    try:
        with open(path, newline="", encoding="utf-8") as stream:
            rows = list(csv.reader(stream))
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")
    if not rows or [field.strip() for field in rows[0]] != LIST_HEADER:
        raise InputError(f"{path}: header is not {','.join(LIST_HEADER)}")
    spares = []
    for number, row in enumerate(rows[1:], 2):
        if not any(field.strip() for field in row):
            continue
        if len(row) != len(LIST_HEADER):
            raise InputError(f"{path}:{number}: {len(row)} fields, {len(LIST_HEADER)} expected")
        entry = dict(zip(LIST_HEADER, (field.strip() for field in row)))
        try:
            entry["x"] = float(entry["cluster_x_um"])
            entry["y"] = float(entry["cluster_y_um"])
        except ValueError:
            raise InputError(f"{path}:{number}: cluster centre is not a number")
        entry["line"] = number
        spares.append(entry)
    if not spares:
        raise InputError(f"{path}: no spare cells listed")
    return spares


# Rows of existing cells (cluster '-') are left to the equivalence check.
def read_patch(path):
    try:
        with open(path, newline="", encoding="utf-8") as stream:
            rows = [row for row in csv.reader(stream) if not (row and row[0].startswith("#"))]
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")
    if not rows or [field.strip() for field in rows[0]] != PATCH_HEADER:
        raise InputError(f"{path}: header is not {','.join(PATCH_HEADER)}")
    used = {}
    for number, row in enumerate(rows[1:], 2):
        if not any(field.strip() for field in row):
            continue
        if len(row) != len(PATCH_HEADER):
            raise InputError(f"{path}:{number}: {len(row)} fields, {len(PATCH_HEADER)} expected")
        instance, master, cluster, pin, net, signal = (field.strip() for field in row)
        if cluster == "-":
            continue
        if not SPARE_NAME.match(instance):
            raise InputError(f"{path}:{number}: {instance} in cluster {cluster} is not a spare cell name")
        entry = used.setdefault(instance, {"master": master, "cluster": cluster, "pins": {}, "line": number})
        if (entry["master"], entry["cluster"]) != (master, cluster):
            raise InputError(f"{path}:{number}: {instance} has another master or cluster than on line "
                             f"{entry['line']}")
        if pin in entry["pins"]:
            raise InputError(f"{path}:{number}: pin {instance}/{pin} is listed twice")
        entry["pins"][pin] = (net, signal)
    if not used:
        raise InputError(f"{path}: no used spare cell")
    return used


def read_sites(paths):
    sites = {}
    for path in paths:
        with open(path, encoding="utf-8") as lef:
            text = lef.read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def read_library(paths):
    try:
        directions = scan_chains.read_directions(paths)
        masters = read_lefs(paths)
        sites = read_sites(paths)
    except (OSError, UnicodeDecodeError, scan_chains.InputError, CheckError) as error:
        raise InputError(f"LEF: {error}")
    return directions, masters, sites


# DEF
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
HALO = re.compile(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;")
TERMINAL = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Layout:
    def __init__(self):
        self.units = None
        self.rows = []
        self.components = {}   # name: (master, status, x, y, orientation, halo), spares and blocks only
        self.masters = {}      # name: master, every component
        self.spare_names = []
        self.nets = {}         # net: [(instance, pin)], nets that reach a spare only


def read_def(path, blocks):
    layout = Layout()
    section = None
    declared = {}
    counted = Counter()
    statement = []
    start = 0
    net = None
    header = False
    terminals = []
    ended = False

    def where(number):
        return f"{path}:{number}"

    try:
        stream = open_text(path)
    except OSError as error:
        raise InputError(f"{path}: {error}")
    with stream:
        try:
            for number, line in enumerate(stream, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue

                # Nets are most of a routed DEF, so their lines are read one by one
                # and only the terminals before the first attribute are kept.
                if section == "NETS":
                    if text.startswith("- "):
                        if net is not None:
                            raise InputError(f"{where(number)}: net {net} has no closing ';'")
                        words = text.split(None, 2)
                        net = unescape(words[1])
                        header = True
                        terminals = []
                        counted["NETS"] += 1
                        text = words[2] if len(words) > 2 else ""
                    elif text == "END NETS":
                        if net is not None:
                            raise InputError(f"{where(number)}: net {net} has no closing ';'")
                        section = None
                        continue
                    elif net is None:
                        raise InputError(f"{where(number)}: unparsed line in NETS: {text[:60]}")
                    if header:
                        part = text
                        if "+" in part:
                            part = part.split("+", 1)[0]
                            header = False
                        terminals += TERMINAL.findall(part)
                    if text.endswith(";"):
                        if any(instance.startswith("spare_") or instance.startswith("\\spare_")
                               for instance, _ in terminals):
                            layout.nets[net] = [(unescape(instance), pin) for instance, pin in terminals]
                        net = None
                    continue

                if section in ("COMPONENTS", "SKIP") or statement:
                    if section == "COMPONENTS" and text.startswith("END COMPONENTS"):
                        if statement:
                            raise InputError(f"{where(start)}: component without closing ';'")
                        section = None
                        continue
                    if section == "SKIP" and text.startswith("END ") and not statement:
                        section = None
                        continue
                    if not statement:
                        start = number
                    statement.append(text)
                    if not text.endswith(";"):
                        continue
                    body = " ".join(statement)
                    statement = []
                    if section == "COMPONENTS":
                        read_component(layout, body, blocks, where(start))
                        counted["COMPONENTS"] += 1
                    elif section is None:
                        top_statement(layout, body, where(start))
                    continue

                words = text.split()
                if words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                    if not words[1].isdigit():
                        raise InputError(f"{where(number)}: unparsed line: {text[:60]}")
                    declared[words[0]] = int(words[1])
                    section = words[0]
                elif words[0] in ("PINS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS",
                                  "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS",
                                  "STYLES", "PINPROPERTIES", "SLOTS"):
                    section = "SKIP"
                elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                    ended = True
                    break
                else:
                    start = number
                    statement = [text]
                    if text.endswith(";"):
                        statement = []
                        top_statement(layout, text, where(number))
        except UnicodeDecodeError as error:
            raise InputError(f"{path}: {error}")
        except (OSError, EOFError) as error:
            raise InputError(f"{path}: {error}")

    if not ended:
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    if layout.units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise InputError(f"{path}: no {name} section")
        if counted[name] != declared[name]:
            raise InputError(f"{path}: {name} declares {declared[name]}, {counted[name]} read")
    scale = 1.0 / layout.units
    layout.rows = [(name, site, x * scale, y * scale, orientation, across, up, step_x * scale, step_y * scale)
                   for name, site, x, y, orientation, across, up, step_x, step_y in layout.rows]
    for name, (master, status, x, y, orientation, halo) in list(layout.components.items()):
        layout.components[name] = (master, status,
                                   None if x is None else x * scale, None if y is None else y * scale,
                                   orientation, [value * scale for value in halo] if halo else None)
    return layout


def top_statement(layout, text, where):
    words = text.split()
    if words[0] == "UNITS":
        if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].rstrip(";").isdigit():
            raise InputError(f"{where}: unparsed UNITS: {text[:60]}")
        layout.units = int(words[3].rstrip(";"))
    elif words[0] == "ROW":
        match = ROW.match(text)
        if not match:
            raise InputError(f"{where}: unparsed ROW: {text[:60]}")
        name, site, x, y, orientation, across, up, step_x, step_y = match.groups()
        layout.rows.append((name, site, int(x), int(y), orientation, int(across or 1), int(up or 1),
                            int(step_x or 0), int(step_y or 0)))


def read_component(layout, body, blocks, where):
    match = COMPONENT.match(body)
    if not match:
        raise InputError(f"{where}: unparsed component: {body[:60]}")
    name, master, rest = match.groups()
    name = unescape(name)
    layout.masters[name] = master
    spare = name.startswith("spare_")
    if spare:
        layout.spare_names.append(name)
    if not (spare or master in blocks):
        return
    placement = PLACEMENT.search(rest)
    halo = HALO.search(rest)
    if placement and placement.group(1) != "UNPLACED" and placement.group(2) is None:
        raise InputError(f"{where}: unparsed placement of {name}")
    if placement and placement.group(2) is not None:
        status, x, y, orientation = placement.group(1), int(placement.group(2)), int(placement.group(3)), placement.group(4)
    else:
        status, x, y, orientation = "UNPLACED", None, None, None
    layout.components[name] = (master, status, x, y, orientation,
                               [int(value) for value in halo.groups()] if halo else None)


# NETLIST
class Connections(scan_chains.Design):
    # The base class refuses a net with two drivers. Here that is a finding
    # (a spare output joined to a functional net), so every driver is kept.
    def __init__(self, netlist, directions):
        self.sources = defaultdict(list)
        super().__init__(netlist, directions)

    def drive(self, net, driver):
        self.sources[net].append(driver)
        self.drivers.setdefault(net, driver)


def read_design(path, top, directions):
    try:
        netlist = scan_chains.read_netlist(path, top)
        return Connections(netlist, directions)
    except (OSError, UnicodeDecodeError, scan_chains.InputError) as error:
        raise InputError(str(error))


def signal_pins(directions, master):
    return {pin: direction for pin, direction in directions.get(master, {}).items()
            if direction in ("input", "output")}


# A view holds the spares found in the netlist or the DEF, their pin nets and,
# for each net that reaches a spare, all terminals on it as
# (kind, name, pin, direction), kind being cell, port or constant.
class View:
    def __init__(self, title, master_of, find=None):
        self.title = title
        self.masters = {}
        self.pin_nets = {}
        self.terms = {}
        self.master_of = master_of  # any instance of the view
        self.find = find

    def tie_source(self, net):
        if net.startswith("1'b"):
            return ("constant", net, None, "output")
        for term in self.terms.get(net, []):
            kind, name, _, direction = term
            if kind == "constant" or (kind == "cell" and direction == "output"
                                      and is_tie(self.master_of(name) or "")):
                return term
        return None

    def net(self, instance, pin):
        return self.pin_nets.get((instance, pin))

    def root(self, net):
        return self.find(net) if self.find else net


def netlist_view(design, directions):
    netlist = design.netlist
    names = {scan_chains.display(instance): instance for instance in netlist.instances}
    view = View("netlist", lambda name: design.master(names[name]) if name in names else None, netlist.find)
    wanted = set()
    for instance, (master, pins) in netlist.instances.items():
        name = scan_chains.display(instance)
        if not name.startswith("spare_"):
            continue
        view.masters[name] = master
        for pin in signal_pins(directions, master):
            net = design.pin_net(instance, pin)
            view.pin_nets[(name, pin)] = net
            if net is not None and not net.startswith("1'b"):
                wanted.add(net)

    terms = {net: [] for net in wanted}
    for instance, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if net.startswith("1'b"):
                    continue
                root = netlist.find(net)
                if root in terms:
                    terms[root].append(("cell", scan_chains.display(instance), pin,
                                        directions.get(master, {}).get(pin)))
    for port, (direction, span) in netlist.ports.items():
        for bit in netlist.bits(port, span):
            root = netlist.find(bit)
            if root in terms:
                terms[root].append(("port", bit, None, direction))
    for net, value in netlist.tied.items():
        root = netlist.find(net)
        if root in terms:
            terms[root].append(("constant", value, None, "output"))
    view.terms = terms
    return view


def def_view(layout, directions):
    view = View("DEF", layout.masters.get)
    for name in layout.spare_names:
        view.masters[name] = layout.components[name][0]
    for net, terminals in layout.nets.items():
        terms = []
        for instance, pin in terminals:
            if instance == "PIN":
                terms.append(("port", pin, None, None))
                continue
            master = layout.masters.get(instance)
            direction = directions.get(master, {}).get(pin)
            terms.append(("cell", instance, pin, direction))
            if instance in view.masters:
                view.pin_nets[(instance, pin)] = net
        view.terms[net] = terms
    return view


def describe(term):
    kind, name, pin, _ = term
    if kind == "cell":
        return f"{name}/{pin}"
    return f"{kind} {scan_chains.display(name)}"


# CHECKS
def check_list(report, spares, masters):
    clusters = {}
    names = Counter(spare["name"] for spare in spares)
    for name, uses in names.items():
        if uses > 1:
            report.fail("list", f"{name} is listed {uses} times")
    for spare in spares:
        name = spare["name"]
        match = SPARE_NAME.match(name)
        kind = match.group(2) if match else None
        if not match or kind not in KINDS or (kind in TIES) == bool(match.group(3)):
            report.fail("list", f"{name} (line {spare['line']}) is not a spare cell name")
            spare["number"] = None
            continue
        spare["number"] = match.group(1)
        spare["kind"] = kind
        cluster = re.fullmatch(r"(?:spare_)?c?(\d+)", spare["cluster"])
        if not cluster or int(cluster.group(1)) != int(match.group(1)):
            report.fail("list", f"{name} is listed in cluster {spare['cluster']!r}")
        if spare["master"] not in masters:
            report.fail("list", f"{name}: master {spare['master']} is in no LEF")
        elif not spare["master"].startswith(KINDS[kind]):
            report.fail("list", f"{name}: master {spare['master']} is no {kind}")
        centre = (spare["anchor"], spare["x"], spare["y"])
        first = clusters.setdefault(match.group(1), centre)
        if first != centre:
            report.fail("list", f"{name}: anchor or centre {centre} differs from its cluster's {first}")
    for number in sorted(clusters):
        if not any(spare.get("number") == number and spare.get("kind") == "tielo" for spare in spares):
            report.fail("list", f"cluster c{number} has no tielo")
    return clusters


def check_present(report, spares, view):
    listed = {spare["name"]: spare for spare in spares}
    for name, spare in listed.items():
        if name not in view.masters:
            report.fail("present", f"{name} is missing from the {view.title}")
        elif view.masters[name] != spare["master"]:
            report.fail("present", f"{name} is {view.masters[name]} in the {view.title}, listed as {spare['master']}")
    for name in sorted(set(view.masters) - set(listed)):
        report.fail("present", f"{name} in the {view.title} is not listed")


def check_wiring(report, spares, view, directions, used=()):
    listed = {spare["name"]: spare for spare in spares}
    cluster_of = {name: spare.get("number") for name, spare in listed.items()}
    tie_nets = defaultdict(list)
    crossings = 0

    for name in sorted(set(view.masters) - set(used)):
        master = view.masters[name]
        for pin, direction in sorted(signal_pins(directions, master).items()):
            net = view.net(name, pin)
            if direction == "input":
                if net is None:
                    report.fail("tied", f"{view.title}: input {name}/{pin} is open")
                elif net.startswith("1'b"):
                    report.fail("tied", f"{view.title}: input {name}/{pin} is tied to {net}, not to a tie cell")
                else:
                    tie_nets[net].append(f"{name}/{pin}")
            elif net is not None:
                if name in listed and is_tielo(master):
                    tie_nets.setdefault(net, [])
                else:
                    others = len(view.terms.get(net, [])) - 1
                    report.fail("open", f"{view.title}: output {name}/{pin} drives net "
                                        f"{scan_chains.display(net)} ({others} other pin{'' if others == 1 else 's'})")

    # A tie net may hold exactly one listed tie cell and spare inputs, and
    # inputs of used spares that the patch table keeps on it as constants.
    def kept_on(term, net):
        if term[0] != "cell" or term[1] not in used or term[3] != "input":
            return False
        wanted = used[term[1]]["pins"].get(term[2])
        return wanted is not None and scan_chains.display(view.root(wanted[0])) == scan_chains.display(net)

    for net in sorted(tie_nets):
        terms = view.terms.get(net, [])
        ties = [term for term in terms if term[0] == "cell" and term[1] in listed
                and is_tie(view.masters[term[1]]) and term[3] == "output"]
        others = [term for term in terms if term not in ties and not (
            term[0] == "cell" and term[1] in listed and term[3] == "input") and not kept_on(term, net)]
        shown = scan_chains.display(net)
        inputs = tie_nets[net]
        at = f" (at {inputs[0]}{f' and {len(inputs) - 1} more' if len(inputs) > 1 else ''})" if inputs else ""
        if not ties:
            drivers = [term for term in others if term[3] in ("output", "inout") or
                       (term[0] == "port" and term[3] in ("input", None))]
            if drivers:
                source = f"is driven by {describe(drivers[0])}"
            elif others:
                source = f"has no tie cell and reaches {describe(others[0])}"
            else:
                source = "has no driver"
            report.fail("tied", f"{view.title}: net {shown}{at} {source}")
        elif len(ties) > 1:
            report.fail("tied", f"{view.title}: net {shown}{at} has {len(ties)} tie cells")
        if others and len(ties) == 1:
            report.fail("tied", f"{view.title}: tie net {shown} of {ties[0][1]} also reaches "
                                f"{describe(others[0])}" + (f" and {len(others) - 1} more" if len(others) > 1 else ""))
        if len(ties) == 1:
            home = cluster_of.get(ties[0][1])
            crossings += sum(1 for pin in inputs if cluster_of.get(pin.split("/")[0]) not in (home, None))
    return crossings


def check_used(report, used, spares, view, directions):
    listed = {spare["name"]: spare for spare in spares}
    checked = 0
    for name, entry in sorted(used.items()):
        spare = listed.get(name)
        if view.title == "netlist":
            if spare is None:
                report.fail("used", f"{name} of the patch table is not in the spare list")
            elif (spare["master"], spare["cluster"]) != (entry["master"], entry["cluster"]):
                report.fail("used", f"{name} is {entry['master']} in {entry['cluster']} in the patch table, "
                                    f"{spare['master']} in {spare['cluster']} in the spare list")
        if name not in view.masters:
            continue
        pins = signal_pins(directions, view.masters[name])
        for pin in sorted(set(entry["pins"]) - set(pins)):
            report.fail("used", f"{view.title}: {name} ({view.masters[name]}) has no pin {pin} of the patch table")
        for pin in sorted(pins):
            net = view.net(name, pin)
            shown = "open" if net is None else f"on net {scan_chains.display(net)}"
            if pin not in entry["pins"]:
                report.fail("used", f"{view.title}: {name}/{pin} is {shown} and has no row in the patch table")
                continue
            wanted, signal = entry["pins"][pin]
            checked += 1
            # A tie net is wrong unless a used tie cell of the table drives it
            # or the table names that tie net for the pin, as a constant input.
            tie = net and view.tie_source(net)
            named = net is not None and scan_chains.display(net) == scan_chains.display(view.root(wanted))
            if tie and not (tie[0] == "cell" and tie[1] in used) and not named:
                shown = f"still on tie net {scan_chains.display(net)} of {describe(tie)}"
            elif net is not None and scan_chains.display(net) == scan_chains.display(view.root(wanted)):
                continue
            report.fail("used", f"{view.title}: {name}/{pin} is {shown}, "
                                f"the patch table names net {wanted} ({signal})")
    return checked


def check_chains(report, design, used=()):
    netlist = design.netlist
    flops = {}
    for instance, (master, _) in netlist.instances.items():
        name = scan_chains.display(instance)
        if name.startswith("spare_") and name not in used and scan_chains.SCAN_FLOP.match(master):
            flops[instance] = name
    findings = Counter()

    traced = None
    if {"scan_in", "scan_out"} <= set(netlist.ports):
        span = netlist.ports["scan_out"][1] or (0, 0)
        traced = {}
        for index in range(abs(span[0] - span[1]) + 1):
            chain, _ = scan_chains.trace(design, index, {}, {})
            for flop in (chain or {}).get("flops", []):
                traced[flop] = index
        for instance, name in sorted(flops.items()):
            if instance in traced:
                findings["on a scan chain"] += 1
                report.fail("chain", f"spare flop {name} is on scan chain {traced[instance]}")

    loads = defaultdict(list)
    wanted = {design.pin_net(instance, "QN") for instance in flops} - {None}
    for instance, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if net.startswith("1'b") or (instance in flops and pin == "QN"):
                    continue
                if netlist.find(net) in wanted:
                    loads[netlist.find(net)].append(f"{scan_chains.display(instance)}/{pin}")
    for instance, name in sorted(flops.items()):
        quiet = design.pin_net(instance, "QN")
        if quiet is not None:
            findings["QN on a net"] += 1
            report.fail("chain", f"spare flop {name}: QN drives {scan_chains.display(quiet)}"
                                 + (f" into {loads[quiet][0]}" if loads[quiet] else ""))
        for pin in ("SI", "CLK"):
            net = design.pin_net(instance, pin)
            if net is None:
                continue
            driver, _ = design.source(net, through_gates=(pin == "CLK"))
            if driver[0] == "cell" and is_tie(design.master(driver[1])):
                continue
            what = "a clock net" if pin == "CLK" else "the scan path"
            findings[f"{pin} on {what}"] += 1
            report.fail("chain", f"spare flop {name}: {pin} is on {what}, "
                                 f"{scan_chains.display(net)} from {scan_chains.describe(design, driver)}")
    return len(flops), traced, findings


def orient_size(master, orientation):
    width, height = master["width"], master["height"]
    return (height, width) if orientation in ROTATED else (width, height)


def check_placed(report, spares, layout, masters, radius):
    largest = (0.0, None)
    for spare in spares:
        name = spare["name"]
        component = layout.components.get(name)
        if component is None:
            continue
        master, status, x, y, orientation, _ = component
        if status not in ("PLACED", "FIXED"):
            report.fail("placed", f"{name} is {status}")
            continue
        if master not in masters:
            report.fail("placed", f"{name}: master {master} is in no LEF")
            continue
        width, height = orient_size(masters[master], orientation)
        distance = math.hypot(x + width / 2 - spare["x"], y + height / 2 - spare["y"])
        if distance > largest[0] or largest[1] is None:
            largest = (distance, name)
        if distance > radius:
            report.fail("placed", f"{name} lies {distance:.2f} um from the centre of cluster "
                                  f"c{spare['number'] or '??'}, more than {radius:g} um")
    return largest


def row_samples(row, sites, step):
    _, site, x, y, _, across, up, step_x, step_y = row
    width, height = sites.get(site, (0.0, 0.0))
    if up > 1 and across == 1:
        start, end = y, y + up * (step_y or height)
        fixed = x + width / 2
        count = max(1, math.ceil((end - start) / step - 1e-9))
        return [(fixed, min(start + index * step, end)) for index in range(count + 1)]
    start, end = x, x + across * (step_x or width)
    middle = y + height / 2
    count = max(1, math.ceil((end - start) / step - 1e-9))
    return [(min(start + index * step, end), middle) for index in range(count + 1)]


def check_coverage(report, clusters, layout, masters, sites, limit):
    centres = sorted((x, y, number) for number, (_, x, y) in clusters.items())
    keys = [centre[0] for centre in centres]
    boxes = []
    for master, _, x, y, orientation, halo in layout.components.values():
        if master in masters and masters[master]["class"] == "BLOCK" and x is not None:
            width, height = orient_size(masters[master], orientation)
            left, bottom, right, top = halo or (0.0, 0.0, 0.0, 0.0)
            boxes.append((x - left, y - bottom, x + width + right, y + height + top))
    if not layout.rows:
        report.fail("coverage", "the DEF has no rows")
        return None
    if not centres:
        report.fail("coverage", "no cluster centre is listed")
        return None

    worst = None
    outside = []
    for row in layout.rows:
        for x, y in row_samples(row, sites, SAMPLE_STEP):
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                continue
            best = math.inf
            nearest = None
            index = bisect.bisect_left(keys, x)
            # Walk outward from x until no centre further along can be nearer.
            for direction, first in ((1, index), (-1, index - 1)):
                position = first
                while 0 <= position < len(centres):
                    centre_x, centre_y, number = centres[position]
                    if abs(centre_x - x) >= best:
                        break
                    distance = math.hypot(centre_x - x, centre_y - y)
                    if distance < best:
                        best, nearest = distance, number
                    position += direction
            if worst is None or best > worst[0]:
                worst = (best, x, y, row[0], nearest)
            if best > limit:
                outside.append((best, x, y, row[0], nearest))
    if worst is None:
        report.fail("coverage", "no row sample lies outside the macros")
        return None
    if outside:
        rows = len({sample[3] for sample in outside})
        report.fail("coverage", f"{len(outside)} row samples in {rows} rows lie more than {limit:g} um "
                                f"from every cluster centre")
        farthest = {}
        for sample in outside:
            if sample[3] not in farthest or sample[0] > farthest[sample[3]][0]:
                farthest[sample[3]] = sample
        for best, x, y, row, nearest in sorted(farthest.values(), reverse=True)[:SHOWN - 1]:
            report.fail("coverage", f"row {row} at ({x:.2f}, {y:.2f}) um is {best:.2f} um from cluster c{nearest}")
    return worst


# OUTPUT
def decimals(units):
    places = 0
    while (10 ** places) % units:
        places += 1
    return places


def write_map(path, spares, layout, roles=None):
    listed = {spare["name"]: spare for spare in spares}
    places = decimals(layout.units)
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(MAP_HEADER + (["role"] if roles is not None else []))
        for name in sorted(layout.spare_names):
            master, status, x, y, orientation, _ = layout.components[name]
            spare = listed.get(name, {})
            match = SPARE_NAME.match(name)
            cluster = spare.get("cluster", f"spare_c{match.group(1)}" if match else "")
            placed = x is not None
            writer.writerow([name, master, cluster, spare.get("anchor", ""),
                             f"{x:.{places}f}" if placed else "", f"{y:.{places}f}" if placed else "",
                             orientation or ""] + ([roles.get(name, "")] if roles is not None else []))


def print_failures(report):
    for check in CHECKS:
        messages = report.failures.get(check, [])
        for message in messages[:SHOWN]:
            print(f"FAIL {check}: {message}")
        if len(messages) > SHOWN:
            print(f"FAIL {check}: ... and {len(messages) - SHOWN} more")


def run(args):
    report = Report()
    if args.map and os.path.exists(args.map):
        os.remove(args.map)

    directions, masters, sites = read_library(args.lef)
    spares = read_list(args.list)
    used = read_patch(args.used) if args.used else {}
    unused = [spare for spare in spares if spare["name"] not in used]
    blocks = {name for name, master in masters.items() if master["class"] == "BLOCK"}
    design = read_design(args.netlist, args.top, directions)
    layout = read_def(args.def_file, blocks)

    # LIST AND PRESENCE
    clusters = check_list(report, spares, masters)
    logic = netlist_view(design, directions)
    physical = def_view(layout, directions)
    check_present(report, spares, logic)
    check_present(report, spares, physical)

    # CONNECTIONS
    crossings = check_wiring(report, unused, logic, directions, used)
    check_wiring(report, unused, physical, directions, used)
    flops, traced, findings = check_chains(report, design, used)
    pins = check_used(report, used, spares, logic, directions)
    check_used(report, used, spares, physical, directions)

    # PLACEMENT AND COVERAGE
    # With used spares, coverage counts only the clusters that still hold an
    # unused spare other than a tie cell. The distance over all clusters is
    # reported beside it.
    displacement = check_placed(report, spares, layout, masters, args.radius)
    if used:
        open_clusters = {spare.get("number") for spare in unused if spare.get("kind") not in TIES}
        every = check_coverage(Report(), clusters, layout, masters, sites, args.coverage)
        covering = {number: centre for number, centre in clusters.items() if number in open_clusters}
    worst = check_coverage(report, covering if used else clusters, layout, masters, sites, args.coverage)

    if args.map:
        roles = None
        if used:
            roles = {name: "used: " + "; ".join(signal for pin, (_, signal) in sorted(entry["pins"].items())
                                                if directions.get(entry["master"], {}).get(pin) == "output")
                     for name, entry in used.items()}
        write_map(args.map, spares, layout, roles)

    # SUMMARY
    per_master = Counter(spare["master"] for spare in spares)
    area = sum(masters[spare["master"]]["width"] * masters[spare["master"]]["height"]
               for spare in spares if spare["master"] in masters)
    numbers = sorted(clusters)
    span = f" (c{numbers[0]} to c{numbers[-1]})" if numbers else ""
    print(f"spare cells: {len(spares)} listed in {len(clusters)} clusters{span}")
    for master, count in sorted(per_master.items()):
        print(f"  {master:<24} {count:>5}")
    print(f"spare area: {area:.3f} um2")
    if displacement[1]:
        print(f"largest displacement from a cluster centre: {displacement[0]:.2f} um ({displacement[1]}), "
              f"limit {args.radius:g} um")
    if used:
        print(f"used spares: {len(used)} in {len({entry['cluster'] for entry in used.values()})} clusters, "
              f"{pins} pins checked against the patch table; {len(unused)} unused spares, "
              f"{len(covering)} clusters with unused spares")
        if every:
            print(f"largest coverage distance over all clusters: {every[0]:.2f} um")
    if worst:
        distance, x, y, row, nearest = worst
        print(f"largest coverage distance{' over clusters with unused spares' if used else ''}: "
              f"{distance:.2f} um at ({x:.2f}, {y:.2f}) um on row {row}, "
              f"nearest cluster c{nearest}, limit {args.coverage:g} um")
    chains = "no scan ports to trace" if traced is None else f"{len(traced)} flops on the traced scan chains"
    kinds = ("on a scan chain", "QN on a net", "SI on the scan path", "CLK on a clock net")
    print(f"{'unused ' if used else ''}spare flops: {flops}, "
          + ", ".join(f"{findings[kind]} {kind}" for kind in kinds) + f" ({chains})")
    if crossings:
        print(f"note: {crossings} spare inputs are tied by another cluster's tie cell")
    if report.count():
        print("failures: " + ", ".join(f"{check} {len(report.failures[check])}"
                                       for check in CHECKS if report.failures.get(check)))
    print_failures(report)
    print("SPARE CHECK " + ("FAIL" if report.count() else "PASS"))
    return 1 if report.count() else 0


# SELF-TEST
USED_CASES = {"used_pin_moved.sed": "FAIL used: netlist: spare_c00_nand0/B is on net din",
              "used_pin_tied.sed": "FAIL used: netlist: spare_c00_nand0/B is still on tie net"}


def self_test(cases, lefs):
    good = {kind: os.path.join(cases, f"spare_fixture.{kind}") for kind in ("csv", "v", "def")}
    patched = {kind: os.path.join(cases, f"spare_fixture_used.{kind}") for kind in ("csv", "v", "def")}
    for path in list(good.values()) + list(patched.values()):
        if not os.path.isfile(path):
            print(f"FAIL self-test: {path} is missing")
            return 1
    command = [sys.executable, os.path.abspath(__file__)]
    lef_arguments = [argument for lef in lefs for argument in ("--lef", lef)]
    failures = 0

    def attempt(title, wanted, netlist=good["v"], definition=good["def"], extra=(), message=None):
        nonlocal failures
        result = subprocess.run(command + ["--list", good["csv"], "--netlist", netlist, "--def", definition]
                                + lef_arguments + list(extra), capture_output=True, text=True, timeout=600)
        lines = result.stdout.strip().splitlines()
        reasons = [line for line in lines if line.startswith("FAIL")]
        if message:
            reasons = [line for line in reasons if line.startswith(message)] or reasons
        detail = reasons[0] if reasons else (lines[-1] if lines else result.stderr.strip()[-200:])
        ok = result.returncode == wanted and (message is None or detail.startswith(message))
        failures += not ok
        print(f"{'ok  ' if ok else 'FAIL'} {title}: exit {result.returncode}, wanted {wanted} ({detail})")

    with tempfile.TemporaryDirectory(prefix="check_spares_") as folder:
        spare_map = os.path.join(folder, "spare_map.csv")
        attempt("good fixture", 0, extra=("--map", spare_map))
        if not os.path.isfile(spare_map):
            print("FAIL good fixture: no spare map written")
            failures += 1
        for script in sorted(name for name in os.listdir(cases) if name.endswith(".sed")):
            # The used_ cases are made from the patched fixture and run with its patch table.
            if script.startswith("used_"):
                source, definition, extra = patched["v"], patched["def"], ("--used", patched["csv"])
                message = USED_CASES.get(script, "FAIL used: ")
            else:
                source, definition, extra, message = good["v"], good["def"], (), None
            bad = os.path.join(folder, script.replace(".sed", ".v"))
            with open(bad, "w") as stream:
                subprocess.run(["sed", "-f", os.path.join(cases, script), source], stdout=stream, check=True)
            with open(bad) as changed, open(source) as original:
                if changed.read() == original.read():
                    print(f"FAIL {script}: the sed script changed nothing")
                    failures += 1
                    continue
            attempt(script, 1, netlist=bad, definition=definition, extra=extra, message=message)
        attempt("radius 0.5 um", 1, extra=("--radius", "0.5"))
        attempt("coverage 5 um", 1, extra=("--coverage", "5"))
        attempt("missing DEF", 2, definition=os.path.join(folder, "absent.def"))

        # USED SPARES
        attempt("patched fixture", 0, netlist=patched["v"], definition=patched["def"],
                extra=("--used", patched["csv"], "--map", spare_map))
        with open(spare_map) as stream:
            roles = [row[-1] for row in csv.reader(stream)]
        if roles[0] != "role" or sum(role.startswith("used: ") for role in roles) != 5:
            print("FAIL patched fixture: the spare map has no role column with 5 used spares")
            failures += 1
        attempt("patched fixture without --used", 1, netlist=patched["v"], definition=patched["def"])
    print("self-test " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of the final layout and write their map.")
    parser.add_argument("--list", help="spare list written by the flow")
    parser.add_argument("--netlist", help="final Verilog netlist")
    parser.add_argument("--def", dest="def_file", help="final DEF")
    parser.add_argument("--lef", action="extend", nargs="+", default=[], help="technology, cell and macro LEFs")
    parser.add_argument("--map", help="spare-cell map to write; with --used it gains a last column role, "
                                      "empty for an unused spare, else 'used: ' and the signals of its outputs")
    parser.add_argument("--used", metavar="PATCH_TABLE",
                        help="ECO patch table (instance,master,cluster,pin,net,signal): its spares are checked "
                             "as used, connected as the table says, and the rest as unused spares")
    parser.add_argument("--radius", type=float, default=RADIUS, help="um from the cluster centre")
    parser.add_argument("--coverage", type=float, default=COVERAGE, help="um from any row to a cluster centre")
    parser.add_argument("--top", default=scan_chains.TOP)
    parser.add_argument("--self-test", metavar="CASES", help="run on the fixture and bad cases in CASES")
    args = parser.parse_args()

    if not args.lef:
        parser.error("--lef is required")
    if args.self_test:
        return self_test(args.self_test, args.lef)
    if not (args.list and args.netlist and args.def_file):
        parser.error("--list, --netlist and --def are required")
    try:
        return run(args)
    except InputError as error:
        print(f"FAIL input: cannot read: {error}")
    except Exception as error:  # a check that cannot finish must not pass

        traceback.print_exc()
        print(f"FAIL input: the check stopped: {type(error).__name__}: {error}")
    print("SPARE CHECK FAIL")
    return 2


if __name__ == "__main__":
    sys.exit(main())
