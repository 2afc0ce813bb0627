#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_account
from cell_account import AccountError, TOP_UNIT, section, table, unit_order
import register_load

CATEGORIES = ("clock network", "registers", "combinational logic", "spare cells", "SRAM macros")
CLOCK_CLASSES = ("clock tree", "clock gates")
LOGIC_CLASSES = ("inverters", "buffers", "hold buffers", "port buffers", "other logic")
GROUP_MINIMUM = 32
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TCL_LIST = re.compile(r'^set ::so::(\w+) (?:\[list (.*)\]|"(.*)")$')


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def require(path):
    if not os.path.isfile(path):
        raise AccountError(f"{path}: no such file")
    return path


# SIGN-OFF POWER STEP

def read_power_script(path):
    """Liberty list, database and activity file of the sign-off power step."""
    settings = {}
    for line in cell_account.read_text(path).splitlines():
        match = TCL_LIST.match(line.strip())
        if match:
            settings[match.group(1)] = (re.findall(r'"([^"]+)"', match.group(2)) if match.group(2) is not None
                                        else match.group(3))
    for key in ("libs", "annotate", "spef"):
        if key not in settings:
            raise AccountError(f"{path}: no ::so::{key}")
    return settings


def read_instances(path):
    rows = {}
    lines = cell_account.read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise AccountError(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise AccountError(f"{path}:{number}: {len(fields)} fields")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise AccountError(f"{path}:{number}: unreadable power")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise AccountError(f"{path}:{number}: parts do not add up to the total")
        if fields[0] in rows:
            raise AccountError(f"{path}:{number}: instance {fields[0]} twice")
        rows[fields[0]] = (fields[1], internal, switching, leakage)
    return rows


def read_activity(path):
    """{pin or port: (transitions per second, duty)} from the sign-off activity file.
    Only the annotation loop of the file may follow the values."""
    activity = {}
    lines = cell_account.read_text(path).splitlines()
    for number, line in enumerate(lines, 1):
        match = ACTIVITY_LINE.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise AccountError(f"{path}:{number}: unreadable activity")
            continue
        tail = "\n".join(lines[number - 1:])
        if line.startswith("foreach") and "set_power_pin_activity" in tail and "set_power_input_port_activity" in tail \
                and len(lines) - number < 8:
            break
        raise AccountError(f"{path}:{number}: cannot parse '{line[:60]}'")
    if "clk" not in activity:
        raise AccountError(f"{path}: no activity for clk")
    return activity


def read_config(path):
    """macro_mw of the [power] table, following the include."""
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise AccountError(f"{path}: {error}")
    sources = [config]
    if "include" in config:
        included = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(path))), config["include"])
        try:
            with open(included, "rb") as stream:
                sources.append(tomllib.load(stream))
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise AccountError(f"{included}: {error}")
    adders = {}
    corner = None
    for source in sources:
        power = source.get("power", {})
        adders.update(power.get("macro_mw", {}))
        corner = power.get("corner", corner)
    return adders, corner


# SRAM LIBERTY
# Internal power of every pin or bus of the macro, with the energy of a rise
# and a fall and whether a when condition limits it.

def read_macro_power(path):
    text = re.sub(r"/\*.*?\*/", " ", cell_account.read_text(path), flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    cells = {}
    stack = []
    cell = pin = power = None
    for token in re.finditer(r'([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;]*);'
                             r'|values\s*\(([^)]*)\)\s*;?', text):
        if token.group(1):
            group, argument = token.group(1), token.group(2).strip().strip('"')
            stack.append(group)
            if group == "cell":
                cell = cells.setdefault(argument, {})
            elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = cell.setdefault(argument, {"direction": None, "clock": False, "power": []})
            elif group == "internal_power" and pin is not None:
                power = {"rise": None, "fall": None, "when": None, "related": None}
                pin["power"].append(power)
        elif token.group(0) == "}":
            if not stack:
                raise AccountError(f"{path}: unbalanced '}}'")
            group = stack.pop()
            if group == "cell":
                cell = None
            elif group in ("pin", "bus") and len(stack) == 2:
                pin = None
            elif group == "internal_power":
                power = None
        elif token.group(3):
            name, value = token.group(3), token.group(4).strip().strip('"')
            if pin is not None and power is None and name in ("direction", "clock"):
                pin[name] = value if name == "direction" else value == "true"
            elif power is not None and name in ("when", "related_pin"):
                power["when" if name == "when" else "related"] = value
        elif power is not None and stack and stack[-1] in ("rise_power", "fall_power"):
            numbers = [float(value) for value in re.findall(r"[-+0-9.eE]+", token.group(5))]
            if not numbers:
                raise AccountError(f"{path}: empty power values")
            power["rise" if stack[-1] == "rise_power" else "fall"] = (min(numbers), max(numbers))
    if stack:
        raise AccountError(f"{path}: {len(stack)} groups left open")
    return cells


# CLOCK NETWORK
# The power of every clock buffer, inverter and gate is spread evenly over the
# clock pins it reaches at the end of the network, so that each flop and
# SRAM pin carries its share of every level above it.

def clock_sinks(design, tree):
    """{clock cell: [end pins]} and {flop: driving clock gate or None}."""
    below = {}

    def sinks_of(instance):
        if instance in below:
            return below[instance]
        below[instance] = []
        found = []
        for load, pin in design.loads.get(design.output_net(instance), ()):
            if load in tree or (design.kind[load] == "clock gate" and pin == "CLK"):
                found.extend(sinks_of(load))
            else:
                found.append((load, pin))
        below[instance] = found
        return found

    roots = set()
    for net, driver in design.driver.items():
        if driver[0] == "<port>" and driver[1] in ("clk", "reg_clk"):
            for load, pin in design.loads.get(net, ()):
                if load in tree or design.kind[load] == "clock gate":
                    roots.add(load)
                else:
                    raise AccountError(f"clock port {driver[1]} drives {load}/{pin} without a clock buffer")
    for root in roots:
        sinks_of(root)
    return below


def gate_of(design, tree, flop):
    net = design.pins[flop].get("CLK")
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None or driver[0] == "<port>":
            return None
        if design.kind[driver[0]] == "clock gate":
            return driver[0]
        if driver[0] not in tree:
            raise AccountError(f"clock of {flop} comes from {driver[0]}, which is no clock cell")
        net = next(iter(design.input_nets(driver[0]).values()))
    raise AccountError(f"clock of {flop}: no end found within 64 cells")


# REPORT

def units_of(final, synth, final_classes, tree):
    synth_units = cell_account.attribute_units(synth, {name: cell_account.named_unit(name) for name in synth.kind
                                                       if cell_account.named_unit(name)})
    fixed = {}
    for name in final.kind:
        if cell_account.named_unit(name):
            fixed[name] = cell_account.named_unit(name)
        elif name in synth_units and final.kind[name] != "physical":
            fixed[name] = synth_units[name]
        elif name in tree:
            fixed[name] = TOP_UNIT
    return cell_account.attribute_units(final, fixed)


def read_load(path):
    load = {"groups": {}, "srams": {}, "cycles": None, "run": ""}
    for number, line in enumerate(cell_account.read_text(path).splitlines(), 1):
        fields = line.split("\t")
        try:
            if line.startswith("#"):
                continue
            if fields[0] == "run" and len(fields) == 2:
                load["run"] = fields[1]
            elif fields[0] == "cycles" and len(fields) == 2:
                load["cycles"] = int(fields[1])
            elif fields[0] == "group" and len(fields) == 4:
                load["groups"][fields[1]] = (int(fields[2]), int(fields[3]))
            elif fields[0] == "sram" and len(fields) == 4:
                load["srams"][fields[1]] = (int(fields[2]), int(fields[3]))
            else:
                raise ValueError
        except ValueError:
            raise AccountError(f"{path}:{number}: cannot parse '{line[:60]}'")
    if not load["cycles"]:
        raise AccountError(f"{path}: no cycle count")
    return load


def main():
    parser = argparse.ArgumentParser(description="Power of a build's sign-off run by class, unit, register group "
                                                 "and SRAM, with the register loads of an RTL run.")
    parser.add_argument("build", help="build folder of a sign-off run")
    parser.add_argument("--load", required=True, help="register load table of the same workload")
    parser.add_argument("--config", help="sign-off configuration (default: signoff/saurashtra_sc.toml beside the "
                                         "build folder)")
    parser.add_argument("--top", default="saurashtra_sc")
    parser.add_argument("--signoff", help="the run's sign-off folder (default: signoff/TOP in the build folder)")
    parser.add_argument("--synth", help="synthesized netlist that gives the units (default: synth/TOP.v in the "
                                        "build folder)")
    args = parser.parse_args()

    try:
        build = os.path.abspath(args.build)
        signoff = os.path.abspath(args.signoff) if args.signoff else os.path.join(build, "signoff", args.top)
        synth_path = args.synth or os.path.join(build, "synth", f"{args.top}.v")
        config = args.config or os.path.join(os.path.dirname(build), "signoff", f"{args.top}.toml")
        for path in (config, args.load):
            require(path)
        power_script = read_power_script(require(os.path.join(signoff, "power", "power.tcl")))
        lefs = read_power_script_lefs(require(os.path.join(signoff, "layout", "export.tcl")))
        report = json.loads(cell_account.read_text(require(os.path.join(signoff, "report.json"))))
        figures = report.get("figures", {})
        for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                    "combinational_power_mw"):
            if key not in figures:
                raise AccountError(f"report.json has no figure {key}")
        instances = read_instances(require(os.path.join(signoff, "power", "instances.tsv")))
        activity = read_activity(require(os.path.join(signoff, "activity", "activity.tcl")))
        adders, corner = read_config(config)
        load = read_load(args.load)
        liberty_paths = [require(path) for path in power_script["libs"]]
        # Cells are classified from the build's reduced copy of each kit Liberty, which the
        # cell account's reader takes; the kit's own files have groups it does not parse.
        reduced = [os.path.join(build, "lib", os.path.basename(path)) for path in liberty_paths]
        reduced = [copy if os.path.isfile(copy) else path for copy, path in zip(reduced, liberty_paths)]
        library = cell_account.Library(cell_account.read_lef([require(path) for path in lefs]),
                                       cell_account.read_liberty(reduced), set())
        final = cell_account.Design(cell_account.Netlist(require(os.path.join(signoff, "layout", "final.v"))),
                                    library)
        synth = cell_account.Design(cell_account.Netlist(require(synth_path)), library)
        classes, tree = cell_account.classify(final)
        units = units_of(final, synth, classes, tree)
        lines = account(args, build, signoff, figures, instances, activity, adders, corner, load, liberty_paths,
                        final, classes, tree, units)
    except AccountError as error:
        print(f"power_account: ERROR: {error}", file=sys.stderr)
        return 2
    print("\n".join(lines).lstrip("\n"))
    return 0


def read_power_script_lefs(path):
    settings = read_power_script_settings(path)
    if "lefs" not in settings:
        raise AccountError(f"{path}: no ::so::lefs")
    return settings["lefs"]


def read_power_script_settings(path):
    settings = {}
    for line in cell_account.read_text(path).splitlines():
        match = TCL_LIST.match(line.strip())
        if match and match.group(2) is not None:
            settings[match.group(1)] = re.findall(r'"([^"]+)"', match.group(2))
    return settings


def account(args, build, signoff, figures, instances, activity, adders, corner, load, liberty_paths, final, classes,
            tree, units):
    lines = []
    frequency = activity["clk"][0] / 2.0

    # Instances against the netlist
    category = {}
    for name, (cell, *_) in instances.items():
        kind = final.kind.get(name)
        if kind is None:
            if not cell.startswith(cell_account.PHYSICAL_PREFIXES):
                raise AccountError(f"power row {name} ({cell}) is not in the netlist")
            category[name] = "physical"
            continue
        if final.master[name] != cell:
            raise AccountError(f"{name}: {cell} in the power table, {final.master[name]} in the netlist")
        if kind == "macro":
            category[name] = "SRAM macros"
        elif kind == "physical":
            category[name] = "physical"
        elif classes[name] == cell_account.SPARE_CLASS:
            category[name] = "spare cells"
        elif classes[name] in CLOCK_CLASSES:
            category[name] = "clock network"
        elif classes[name] == "flops":
            category[name] = "registers"
        elif classes[name] in LOGIC_CLASSES:
            category[name] = "combinational logic"
        else:
            raise AccountError(f"{name} ({cell}) has no power category")
    missing = [name for name in final.kind if final.kind[name] != "physical" and name not in instances]
    if missing:
        raise AccountError(f"{len(missing)} netlist instances have no power row, such as {missing[0]}")

    # Adders
    macros = [name for name in final.kind if final.kind[name] == "macro"]
    adder = {}
    for name in macros:
        if final.master[name] not in adders:
            raise AccountError(f"no macro_mw for {final.master[name]} in the sign-off configuration")
        adder[name] = adders[final.master[name]] * 1e-3

    # Class split
    parts = defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, (_, internal, switching, leakage) in instances.items():
        values = parts[category[name]]
        values[0] += internal
        values[1] += switching
        values[2] += leakage
    if any(parts["physical"]):
        raise AccountError("fill, decap or tap cells carry power")
    instance_total = sum(sum(values) for values in parts.values())
    adder_total = sum(adder.values())
    total = instance_total + adder_total
    if abs(total * 1e3 - figures["power_mw"]) > 0.01:
        raise AccountError(f"instances {instance_total * 1e3:.3f} mW and adders {adder_total * 1e3:.3f} mW do not "
                           f"make power_mw {figures['power_mw']:.3f}")
    sram_total = sum(parts["SRAM macros"]) + adder_total
    if abs(sram_total * 1e3 - figures["macro_power_mw"]) > 0.01:
        raise AccountError(f"SRAM power {sram_total * 1e3:.3f} mW is not macro_power_mw "
                           f"{figures['macro_power_mw']:.3f}")
    leakage_cells = sum(parts[name][2] for name in CATEGORIES if name not in ("SRAM macros", "spare cells"))

    lines.append(section("Power by class"))
    lines.append(f"Build {build}, sign-off folder {os.path.basename(signoff)}: the power step at "
                 f"{corner or 'its corner'} on the final netlist, {len(liberty_paths)} Liberty files of its "
                 f"power.tcl, clk at {frequency / 1e6:.0f} MHz in the activity file.\n")
    rows = []
    for name in CATEGORIES:
        internal, switching, leakage = parts[name]
        if name == "SRAM macros":
            value = internal + switching + leakage + adder_total
            rows.append([name, mw(internal), mw(switching), mw(leakage), mw(adder_total), mw(value),
                         share(value, total)])
        elif name == "spare cells":
            value = internal + switching + leakage
            rows.append([name, mw(internal), mw(switching), mw(leakage), "", mw(value), share(value, total)])
        else:
            value = internal + switching
            rows.append([name, mw(internal), mw(switching), "", "", mw(value), share(value, total)])
    rows.append(["standard cell leakage", "", "", mw(leakage_cells), "", mw(leakage_cells),
                 share(leakage_cells, total)])
    rows.append(["total", mw(sum(parts[name][0] for name in CATEGORIES)),
                 mw(sum(parts[name][1] for name in CATEGORIES)),
                 mw(sum(parts[name][2] for name in CATEGORIES)), mw(adder_total), mw(total), "100.0"])
    lines.append(table(["class", "internal (mW)", "switching (mW)", "leakage (mW)", "adder (mW)", "total (mW)",
                        "share (%)"], rows))
    logic = total - sram_total
    spare_total = sum(parts["spare cells"])
    lines.append(f"\nInstances {instance_total * 1e3:.3f} mW and SRAM adders {adder_total * 1e3:.3f} mW "
                 f"({', '.join(f'{count} x {adders[master]} mW {master}' for master, count in sorted(Counter(final.master[name] for name in macros).items()))}) "
                 f"make {total * 1e3:.3f} mW, the report's power_mw {figures['power_mw']:.3f}. "
                 f"The SRAMs' share is {sram_total * 1e3:.3f} mW (macro_power_mw {figures['macro_power_mw']:.3f}), "
                 f"so logic power is {logic * 1e3:.3f} mW, of which the spare cells take "
                 f"{spare_total * 1e3:.3f} mW.")
    lines.append(f"The report's own groups: clock {figures['clock_power_mw']:.3f}, sequential "
                 f"{figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f} mW "
                 f"(leakage included in each).")
    class_parts = defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, (_, internal, switching, leakage) in instances.items():
        if name in classes:
            values = class_parts[classes[name]]
            values[0] += internal
            values[1] += switching
            values[2] += leakage
    lines.append("\nBy cell class of the cell account:\n")
    lines.append(table(["cell class", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"],
                       [[name, sum(1 for value in classes.values() if value == name)] + [mw(value) for value in
                        class_parts[name]] + [mw(sum(class_parts[name]))]
                        for name in cell_account.CLASSES if name in class_parts or name == cell_account.SPARE_CLASS]))
    others = [name for name, group in classes.items() if group != cell_account.SPARE_CLASS]
    spares = [name for name, group in classes.items() if group == cell_account.SPARE_CLASS]
    lines.append(f"\nPlaced cells other than spares: {len(others)} cells, "
                 f"{cell_account.area_text(sum(final.library.area(final.master[name]) for name in others))} um2 "
                 f"(spare cells {len(spares)}, "
                 f"{cell_account.area_text(sum(final.library.area(final.master[name]) for name in spares))} um2).")

    # By unit
    by_unit = defaultdict(Counter)
    for name, (_, internal, switching, leakage) in instances.items():
        if category[name] == "physical":
            continue
        unit = units[name]
        if category[name] == "SRAM macros":
            by_unit[unit]["SRAM macros"] += internal + switching + leakage + adder[name]
        elif category[name] == "spare cells":
            by_unit[unit]["spare cells"] += internal + switching + leakage
        else:
            by_unit[unit][category[name]] += internal + switching
            by_unit[unit]["leakage"] += leakage
    columns = list(CATEGORIES) + ["leakage"]
    rows = [[unit] + [mw(by_unit[unit][column]) for column in columns] + [mw(sum(by_unit[unit].values()))]
            for unit in unit_order(by_unit)]
    rows.append(["total"] + [mw(sum(by_unit[unit][column] for unit in by_unit)) for column in columns]
                + [mw(sum(sum(values.values()) for values in by_unit.values()))])
    lines.append(section("Power by unit"))
    lines.append("Units as in the cell account (clock tree under the top row). SRAM macros include their "
                 "leakage and adder, spare cells their leakage, and leakage is that of the other standard cells.\n")
    lines.append(table(["unit", "clock (mW)", "registers (mW)", "logic (mW)", "spares (mW)", "SRAM (mW)",
                        "leakage (mW)", "total (mW)"], rows))

    # Register groups
    below = clock_sinks(final, tree)
    per_sink = Counter()
    for cell, sinks in below.items():
        if not sinks:
            continue
        _, internal, switching, _ = instances[cell]
        for sink, _ in sinks:
            per_sink[sink] += (internal + switching) / len(sinks)
    clock_dynamic = parts["clock network"][0] + parts["clock network"][1]
    unreached = [name for name in tree | {name for name in classes if classes[name] == "clock gates"}
                 if name not in below]
    if unreached:
        raise AccountError(f"{len(unreached)} clock cells are not reached from a clock port, such as {unreached[0]}")

    flops = [name for name in final.kind if final.kind[name] == "flop" and classes[name] != cell_account.SPARE_CLASS]
    groups = defaultdict(list)
    for flop in flops:
        groups[register_load.register_group(register_load.register_name(flop))].append(flop)
    for group, members in groups.items():
        if group not in load["groups"]:
            raise AccountError(f"register group {group} is not in the load table")
        if load["groups"][group][0] != len(members):
            raise AccountError(f"group {group}: {len(members)} flops in the netlist, {load['groups'][group][0]} in "
                               "the load table")
    extra = set(load["groups"]) - set(groups)
    if extra:
        raise AccountError(f"load table group {sorted(extra)[0]} has no flop in the netlist")

    rows = []
    cycles = load["cycles"]
    register_sum = clock_sum = 0.0
    for group in sorted(groups, key=lambda name: (-len(groups[name]), name)):
        members = groups[group]
        if len(members) < GROUP_MINIMUM:
            continue
        rates = []
        for flop in members:
            key = f"{flop}.CLK"
            if key not in activity:
                raise AccountError(f"no activity for {key}")
            rates.append(activity[key][0] / activity["clk"][0])
        gates = Counter(gate_of(final, tree, flop) for flop in members)
        gated = sum(count for gate, count in gates.items() if gate is not None)
        gate_names = sorted({re.sub(r"\.u_icg$", "", gate).rsplit(".", 1)[-1] for gate in gates if gate})
        if gated == 0:
            icg = "no"
        elif gated == len(members):
            icg = f"yes ({len(gates)} {', '.join(gate_names)})"
        else:
            icg = f"{gated} of {len(members)} ({', '.join(gate_names)})"
        register_power = sum(instances[flop][1] + instances[flop][2] for flop in members)
        clock_power = sum(per_sink[flop] for flop in members)
        register_sum += register_power
        clock_sum += clock_power
        rows.append([group, len(members), share(load["groups"][group][1], cycles),
                     f"{100.0 * sum(rates) / len(rates):.1f}", icg, mw(register_power), mw(clock_power),
                     mw(register_power + clock_power)])
    lines.append(section("Register groups"))
    lines.append(f"Groups of {GROUP_MINIMUM} flops or more. Load: share of the {cycles} cycles of the RTL run in "
                 f"which a bit of the group changes ({load['run']}). Clock pin: mean activity of the flops' CLK "
                 "pins in the sign-off activity, in % of clk. Register power is the flops' internal and switching "
                 "power, clock power their share of the clock network's by sink count.\n")
    lines.append(table(["group", "flops", "load (%)", "clock pin (%)", "clock gate", "register (mW)", "clock (mW)",
                        "sum (mW)"], rows, align=["<", ">", ">", ">", "<", ">", ">", ">"]))
    flop_power = sum(instances[flop][1] + instances[flop][2] for flop in flops)
    flop_clock = sum(per_sink[flop] for flop in flops)
    sram_clock = sum(per_sink[name] for name in macros)
    other_clock = sum(value for sink, value in per_sink.items() if final.kind.get(sink) not in ("flop", "macro"))
    lines.append(f"\nThe groups above hold {sum(len(groups[group]) for group in groups if len(groups[group]) >= GROUP_MINIMUM)} "
                 f"of {len(flops)} flops, {register_sum * 1e3:.3f} of {flop_power * 1e3:.3f} mW register power and "
                 f"{clock_sum * 1e3:.3f} of {flop_clock * 1e3:.3f} mW clock power that reaches flops. Of the clock "
                 f"network's {clock_dynamic * 1e3:.3f} mW, {sram_clock * 1e3:.3f} mW reaches SRAM clock pins and "
                 f"{other_clock * 1e3:.3f} mW other pins.")

    # SRAMs
    macro_power = {}
    masters = {final.master[name] for name in macros}
    for path in liberty_paths:
        text = cell_account.read_text(path)
        if not any(re.search(rf"\bcell\s*\(\s*\"?{re.escape(master)}\"?\s*\)", text) for master in masters):
            continue
        for cell, pins in read_macro_power(path).items():
            if cell in masters:
                macro_power[cell] = (path, pins)
    lines.append(section("SRAM macros"))
    rows = []
    for name in sorted(macros):
        master = final.master[name]
        if master not in macro_power:
            raise AccountError(f"no Liberty among the power step's files defines {master}")
        if name not in load["srams"]:
            raise AccountError(f"SRAM {name} is not in the load table")
        reads, writes = load["srams"][name]
        _, internal, switching, leakage = instances[name]
        rows.append([name, master, f"{reads / cycles:.3f}", f"{writes / cycles:.3f}", mw(internal), mw(switching),
                     mw(leakage), mw(adder[name]), mw(internal + switching + leakage + adder[name])])
    lines.append(f"Reads and writes per cycle: cycles with ren_in or wen_in high at a rising edge of clk in the RTL "
                 f"run. Power from the sign-off step.\n")
    lines.append(table(["instance", "cell", "reads", "writes", "internal (mW)", "switching (mW)", "leakage (mW)",
                        "adder (mW)", "total (mW)"], rows))
    lines.append("\nInternal power in the Liberty of the power step, per transition of the pin (Liberty units, "
                 "pJ at 1 V and 1 pF):\n")
    rows = []
    for master, (path, pins) in sorted(macro_power.items()):
        for pin, data in pins.items():
            for power in data["power"]:
                if power["rise"] is None or power["fall"] is None:
                    raise AccountError(f"{path}: {master}/{pin}: internal power without rise and fall")
                rise = "-".join(f"{value:g}" for value in sorted(set(power["rise"])))
                fall = "-".join(f"{value:g}" for value in sorted(set(power["fall"])))
                rows.append([master, pin, "clock" if data["clock"] else data["direction"], rise, fall,
                             power["when"] or "none"])
    lines.append(table(["cell", "pin", "kind", "rise", "fall", "when"], rows, align=["<"] * 6))
    lines.append("")
    for master, (path, pins) in sorted(macro_power.items()):
        clocks = {pin: data for pin, data in pins.items() if data["clock"]}
        per_cycle = sum(power["rise"][1] + power["fall"][1] for data in clocks.values() for power in data["power"])
        # A pin whose conditional entries charge different energies makes the cost depend on the condition.
        conditional = [pin for pin, data in pins.items() if any(power["when"] for power in data["power"])
                       and len({(power["rise"], power["fall"]) for power in data["power"]}) > 1]
        alike = sorted({pin for pin, data in pins.items() if any(power["when"] for power in data["power"])}
                       - set(conditional))
        count = sum(1 for name in macros if final.master[name] == master)
        sample = [name for name in macros if final.master[name] == master]
        mean_internal = sum(instances[name][1] for name in sample) / len(sample)
        clock_rate = sum(activity.get(f"{sample[0]}.{pin}", (0.0, 0.0))[0] for pin in clocks) / len(clocks)
        lines.append(f"{master} ({count}): the clock pins {', '.join(sorted(clocks))} are charged "
                     f"{per_cycle:.3f} pJ per clock cycle together, {per_cycle * frequency * 1e-9:.3f} mW at "
                     f"{frequency / 1e6:.0f} MHz, against {mean_internal * 1e3:.3f} mW mean internal power of its "
                     f"instances in sign-off (clock pin activity {100.0 * clock_rate / activity['clk'][0]:.1f}% of clk). "
                     + ("No internal power depends on a condition"
                        + (f" ({', '.join(alike)} has when entries of equal energy)" if alike else "")
                        + ", so a cycle costs the same with the enables high or low, and only the pins' own toggles "
                        "depend on accesses."
                        if not conditional else f"Internal power depends on a condition at: {', '.join(conditional)}."))
    idle = 0.0
    for name in macros:
        master = final.master[name]
        pins = macro_power[master][1]
        reads, writes = load["srams"][name]
        for pin, busy in (("rclk", reads), ("wclk", writes)):
            if pin not in pins or not pins[pin]["clock"]:
                raise AccountError(f"{master} has no clock pin {pin}")
            energy = sum(power["rise"][1] + power["fall"][1] for power in pins[pin]["power"])
            idle += energy * (1.0 - busy / cycles) * frequency * 1e-12
    lines.append(f"\nA clock pin held still in the cycles its port is idle (read port for rclk, write port for "
                 f"wclk) would, on this Liberty and these loads, take {idle * 1e3:.3f} mW off the "
                 f"{sum(parts['SRAM macros'][:2]) * 1e3:.3f} mW of dynamic SRAM power. Gating the enables alone "
                 f"changes nothing that the Liberty charges. The adders ({adder_total * 1e3:.3f} mW) are fixed per "
                 "instance.")
    return lines


if __name__ == "__main__":
    sys.exit(main())
