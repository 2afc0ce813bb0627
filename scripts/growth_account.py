#!/usr/bin/env python3

import argparse
import os
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))

# Stage databases in flow order, with the step that each one adds.
STAGES = [
    ("1_synth", None),
    ("2_1_floorplan", "floorplan repair"),
    ("2_floorplan", "floorplan"),
    ("3_3_place_gp", "global placement"),
    ("3_4_place_resized", "placement repair_design"),
    ("3_5_place_dp", "detailed placement"),
    ("4_1_cts", "clock tree step"),
    ("5_1_grt", "global route step"),
    ("5_2_route", "detailed route"),
    ("6_final", "final report"),
    ("eco", "ECO"),
]
STEP_ORDER = [
    "floorplan repair", "placement port buffering", "placement scan stitch", "placement timing-driven repair",
    "placement repair_design", "clock tree", "clock step port buffers", "clock step repair_timing",
    "clock step remap (rebuilt cones)", "clock step hold", "global route repair_design",
    "global route repair_timing", "global route remap (rebuilt cones)", "global route hold", "ECO",
]
REASONS = ["slew", "capacitance", "fan-out", "limit margin", "setup", "hold", "tie fan-out", "port", "clock", "scan"]
NON_STANDARD = {"CORE_WELLTAP", "CORE_SPACER", "BLOCK", "ENDCAP"}


class AccountError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise AccountError(f"cannot read {path}: {error}")


def run_router(args, script, environment, log, marker):
    command = args.router.split() + ["-exit", "-no_splash", "-threads", str(args.threads), script]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, **environment), timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise AccountError(f"the router did not run {script}: {error}")
    text = read_text(log)
    if result.returncode != 0 or marker not in text:
        tail = "\n".join(text.splitlines()[-10:])
        raise AccountError(f"{os.path.basename(script)} failed (exit {result.returncode}), log {log}:\n{tail}")
    return text


# DATABASE DUMPS

class Layout:
    def __init__(self, path):
        self.master, self.type, self.location, self.pins = {}, {}, {}, {}
        self.ports = {}
        self.net_pins = defaultdict(list)
        ended = False
        for number, line in enumerate(read_text(path).splitlines(), 1):
            fields = line.split("\t")
            if fields[0] == "I" and len(fields) >= 6:
                name = fields[1]
                self.master[name], self.type[name] = fields[2], fields[3]
                self.location[name] = (int(fields[4]), int(fields[5]))
                self.pins[name] = {}
                for token in fields[6:]:
                    pin, direction, net = token.split(":", 2)
                    self.pins[name][pin] = (direction, net)
                    self.net_pins[net].append((name, pin, direction))
            elif fields[0] == "P" and len(fields) == 6:
                self.ports[fields[1]] = (fields[2], fields[3], int(fields[4]), int(fields[5]))
                self.net_pins[fields[3]].append((None, fields[1], "port"))
            elif line.startswith("END "):
                self.units = int(line.split()[1])
                ended = True
            else:
                raise AccountError(f"{path}:{number}: cannot parse")
        if not ended:
            raise AccountError(f"{path}: cut short")
        # Timing reports give hierarchical names without the escapes.
        self.by_plain = {name.replace("\\", ""): name for name in self.master}

    def standard(self):
        return {name for name, kind in self.type.items() if kind not in NON_STANDARD}

    def driver(self, net):
        for instance, pin, direction in self.net_pins.get(net, ()):
            if direction == "out" or (instance is None and self.ports[pin][0] == "INPUT"):
                return instance, pin
        return None, None

    def loads(self, net):
        return [(instance, pin) for instance, pin, direction in self.net_pins.get(net, ())
                if direction == "in" or (instance is None and self.ports[pin][0] == "OUTPUT")]

    def input_nets(self, name):
        return [net for direction, net in self.pins[name].values() if direction == "in"]

    def output_net(self, name):
        nets = [net for direction, net in self.pins[name].values() if direction == "out"]
        return nets[0] if nets else None


def cell_kind(master):
    if master.startswith("INV"):
        return "inverter"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("TIE"):
        return "tie"
    if master.startswith(("SDF", "DFF", "ICG")):
        return "sequential"
    return "other gate"


def dump_stages(args):
    os.makedirs(args.work, exist_ok=True)
    results = os.path.abspath(args.results)
    jobs = []
    for stage, _ in STAGES:
        odb = os.path.join(args.eco_results, "6_final.odb") if stage == "eco" else os.path.join(results, stage + ".odb")
        if not os.path.isfile(odb):
            raise AccountError(f"missing database {odb}")
        out = os.path.join(args.work, stage + ".tsv")
        jobs.append((stage, odb, out))

    def dump(job):
        stage, odb, out = job
        run_router(args, os.path.join(HERE, "growth_dump.tcl"), {"GROWTH_ODB": odb, "GROWTH_OUT": out},
                   os.path.join(args.work, stage + ".log"), "DUMP DONE")
        return stage, Layout(out)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        return dict(pool.map(dump, jobs))


# STEPS AND REASONS

def step_of(stage, name, master):
    """Step and reason of a cell that a stage database adds, from the flow's
    naming where it is unique; None where the database must decide."""
    if stage == "floorplan repair":
        if name.startswith("rebuffer"):
            return "floorplan repair", "setup"
    elif stage == "global placement":
        if re.match(r"^(input|output)\d+$", name):
            return "placement port buffering", "port"
        if name.startswith("scan_out_gate"):
            return "placement scan stitch", "scan"
        if name.startswith("rebuffer"):
            return "placement timing-driven repair", None
    elif stage == "placement repair_design":
        if master.startswith("TIE"):
            return "placement repair_design", "tie fan-out"
        if name.startswith("load_slew"):
            return "placement repair_design", None
    elif stage == "clock tree step":
        if name.startswith("clkbuf") or name.endswith("_clock_buffer") or name in ("entry_clock_trunk",) \
                or name.endswith("_root_buffer"):
            return "clock tree", "clock"
        if name.endswith("_port_buffer"):
            return "clock step port buffers", "port"
        if name.startswith("hold"):
            return "clock step hold", "hold"
        if name.startswith("remap"):
            return "clock step remap (rebuilt cones)", "setup"
        if name.startswith("rebuffer"):
            return "clock step repair_timing", "setup"
        if name.startswith("split"):
            return "clock step repair_timing", "setup"
    elif stage == "global route step":
        if name.startswith("hold"):
            return "global route hold", "hold"
        if name.startswith("remap"):
            return "global route remap (rebuilt cones)", "setup"
        if name.startswith("rebuffer") or name.startswith("split"):
            return "global route repair_timing", "setup"
        if name.startswith("load_slew"):
            return "global route repair_design", None
    elif stage == "ECO":
        if name.startswith("hold"):
            return "ECO", "hold"
        if name.startswith("eco_clock"):
            return "ECO", "clock"
    return None


def root_net(layout, net, folded):
    seen = set()
    while True:
        instance, _ = layout.driver(net)
        if instance is None or instance not in folded or net in seen:
            return net
        seen.add(net)
        inputs = layout.input_nets(instance)
        if len(inputs) != 1:
            raise AccountError(f"folded cell {instance} has {len(inputs)} inputs")
        net = inputs[0]


def fold_reasons(args, stage, layout, cells, tie_nets=()):
    """Reason for each listed repair cell: the limit its root net breaks with
    every listed cell folded away, at the stage's own placement."""
    work = os.path.join(args.work, "fold_" + stage)
    os.makedirs(work, exist_ok=True)
    listing = os.path.join(work, "cells.txt")
    with open(listing, "w") as stream:
        stream.write("\n".join(sorted(cells)) + "\n")
    out = os.path.join(work, "limits.tsv")
    odb = os.path.join(args.results, stage + ".odb")
    run_router(args, os.path.join(HERE, "growth_limits.tcl"),
               {"GROWTH_LIBS": " ".join(args.liberty), "GROWTH_ODB": odb, "GROWTH_FOLD": listing,
                "GROWTH_RC": args.rc, "GROWTH_SDC": args.sdc, "GROWTH_OUT": out,
                "GROWTH_NETS": " ".join(tie_nets)}, os.path.join(work, "limits.log"), "LIMITS DONE")
    broken = defaultdict(set)
    ties = {}
    for number, line in enumerate(read_text(out).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "V" and len(fields) == 6:
            broken[fields[3]].add(fields[1])
        elif fields[0] == "N" and len(fields) == 6:
            ties[fields[1]] = {"driver": fields[2], "loads": int(fields[3]),
                               "cap_ff": float(fields[4]) * 1e15, "limit_ff": float(fields[5])}
        else:
            raise AccountError(f"{out}:{number}: cannot parse")
    reasons, roots = {}, {}
    for cell in cells:
        root = root_net(layout, layout.output_net(cell), cells)
        roots[cell] = root
        kinds = broken.get(root, set())
        for kind, reason in (("fanout", "fan-out"), ("capacitance", "capacitance"), ("slew", "slew")):
            if kind in kinds:
                reasons[cell] = reason
                break
    return reasons, roots, ties


def account_steps(args, layouts):
    added = []
    removed = Counter()
    pending = defaultdict(set)
    previous = None
    for stage, step in STAGES:
        layout = layouts[stage]
        cells = layout.standard()
        if previous is not None:
            before = layouts[previous].standard()
            for name in cells - before:
                found = step_of(step, name, layout.master[name])
                if found is None:
                    raise AccountError(f"{stage}: cannot place {name} ({layout.master[name]}) in a step")
                added.append([found[0], found[1], name, layout.master[name], stage])
                if found[1] is None:
                    pending[stage].add(name)
            for name in before - cells:
                removed[(step, cell_kind(layouts[previous].master[name]))] += 1
        previous = stage

    folds = {}
    for stage, names in pending.items():
        folds[stage] = fold_reasons(args, stage, layouts[stage], names)
    for row in added:
        if row[1] is None:
            reasons = folds[row[4]][0]
            if row[2] not in reasons and row[2].startswith("rebuffer"):
                # Timing-driven placement rebuffers critical nets under the
                # setup repair's name. Where the folded net breaks no limit,
                # the buffer served setup alone.
                row[1] = "setup"
            elif row[2] not in reasons and row[2].startswith("load_slew"):
                # Within the limit at the estimate, so buffered for the margin
                # that the repair keeps for routing.
                row[1] = "limit margin"
            elif row[2] not in reasons:
                raise AccountError(f"{row[2]} ({row[0]}): its net breaks no slew, capacitance or fan-out "
                                   "limit with the repair folded away")
            else:
                row[1] = reasons[row[2]]
    return added, removed, folds


# TABLES

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join((str(cell).rjust(width) if isinstance(cell, (int, float)) else str(cell).ljust(width))
                               for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(title):
    return f"\n{title}\n{'-' * len(title)}\n"


def growth_tables(layouts, added, removed):
    lines = []
    synth = layouts["1_synth"].standard()
    final = layouts["eco"].standard()
    lines.append(f"synthesized standard cells {len(synth)}, final {len(final)}, net growth {len(final) - len(synth)}")
    kinds = ["inverter", "buffer", "other gate", "tie"]
    net = {kind: sum(1 for name in final if cell_kind(layouts["eco"].master[name]) == kind)
           - sum(1 for name in synth if cell_kind(layouts["1_synth"].master[name]) == kind) for kind in kinds}
    lines.append("net growth by kind: " + ", ".join(f"{kind} {net[kind]:+d}" for kind in kinds))

    lines.append(section("Added and removed by step"))
    rows = []
    survivors = set(final)
    step_map = {"floorplan repair": "floorplan repair", "global placement": "placement",
                "placement repair_design": "placement repair_design", "clock tree step": "clock tree step",
                "global route step": "global route step", "ECO": "ECO"}
    for step in STEP_ORDER:
        cells = [row for row in added if row[0] == step]
        if not cells:
            continue
        count = Counter(cell_kind(row[3]) for row in cells)
        kept = sum(1 for row in cells if row[2] in survivors)
        rows.append([step, len(cells), count["inverter"], count["buffer"], count["other gate"], count["tie"], kept])
    rows.append(["total", len(added), *(sum(row[index] for row in rows) for index in range(2, 7))])
    lines.append(table(["step", "added", "inverters", "buffers", "other", "ties", "in final"], rows))

    rows = []
    for (step, kind), count in sorted(removed.items()):
        if kind in ("inverter", "buffer", "other gate", "sequential", "tie"):
            rows.append([step, kind, count])
    lines.append("\nRemoved by the same steps (synthesized cells and earlier repair cells):\n")
    lines.append(table(["step", "kind", "removed"], rows))

    lines.append(section("Cells of the final netlist by reason"))
    rows = []
    for reason in REASONS:
        cells = [row for row in added if row[1] == reason and row[2] in survivors]
        count = Counter(cell_kind(row[3]) for row in cells)
        rows.append([reason, len(cells), count["inverter"], count["buffer"], count["other gate"], count["tie"]])
    rows.append(["total", *(sum(row[index] for row in rows) for index in range(1, 6))])
    lines.append(table(["reason", "cells", "inverters", "buffers", "other", "ties"], rows))

    rows = []
    for step in STEP_ORDER:
        for reason in REASONS:
            count = sum(1 for row in added if row[0] == step and row[1] == reason and row[2] in survivors)
            if count:
                rows.append([step, reason, count])
    lines.append("\nFinal cells by step and reason:\n")
    lines.append(table(["step", "reason", "cells"], rows))
    return lines


def tie_tables(args, layouts):
    lines = [section("Tie cells")]
    layout = layouts["3_3_place_gp"]
    ties = sorted(name for name in layout.standard() if layout.master[name].startswith("TIE"))
    if not ties:
        raise AccountError("no tie cell before placement repair")
    nets = [layout.output_net(name) for name in ties]
    _, _, measured = fold_reasons(args, "3_3_place_gp", layout, set(), nets)
    rows = []
    for name, net in zip(ties, nets):
        loads = Counter()
        for instance, pin in layout.loads(net):
            master = layout.master.get(instance, "port")
            kind = "SRAM" if layout.type.get(instance) == "BLOCK" else cell_kind(master)
            bus_pin = re.sub(r"\[\d+\]$", "", pin)
            loads[f"{kind} {bus_pin}"] += 1
        xs = [layout.location[instance][0] for instance, _ in layout.loads(net) if instance]
        ys = [layout.location[instance][1] for instance, _ in layout.loads(net) if instance]
        span = ((max(xs) - min(xs)) + (max(ys) - min(ys))) / layout.units
        facts = measured[net]
        rows.append([name, layout.master[name], net, facts["loads"], ", ".join(f"{v} {k}" for k, v in loads.items()),
                     f"{span:.1f}", f"{facts['cap_ff']:.1f}", f"{facts['limit_ff']:.1f}"])
    lines.append(table(["tie cell", "cell", "net", "pins", "loads", "span (um)", "cap (fF)", "cell limit (fF)"], rows))
    final = layouts["eco"]
    count = Counter(final.master[name] for name in final.standard() if final.master[name].startswith("TIE"))
    lines.append("\nfinal tie cells: " + ", ".join(f"{k} {v}" for k, v in sorted(count.items())))
    return lines


# HOLD GAP

def hold_sessions(args):
    sessions = {
        "clock tree step": {"GROWTH_ODB": os.path.join(args.results, "4_cts.odb"), "GROWTH_PARASITICS": "placement"},
        "global route step": {"GROWTH_ODB": os.path.join(args.results, "5_1_grt.odb"),
                              "GROWTH_PARASITICS": "global_route"},
        "sign-off": {"GROWTH_ODB": os.path.join(args.eco_results, "6_final.odb"), "GROWTH_PARASITICS": args.spef},
    }
    work = os.path.join(args.work, "hold")
    os.makedirs(work, exist_ok=True)

    def run(item):
        name, environment = item
        stem = name.replace(" ", "_").replace("-", "_")
        out = os.path.join(work, stem + ".tsv")
        environment = dict(environment, GROWTH_LIBS=" ".join(args.liberty), GROWTH_RC=args.rc,
                           GROWTH_SDC=args.sdc, GROWTH_SLACK_MAX=str(args.slack_max), GROWTH_OUT=out)
        text = run_router(args, os.path.join(HERE, "growth_hold.tcl"), environment,
                          os.path.join(work, stem + ".log"), "HOLD DONE")
        worst = re.search(r"^WORST_HOLD (\S+)", text, re.M)
        ends = {}
        for number, line in enumerate(read_text(out).splitlines(), 1):
            fields = line.split("\t")
            if fields[0] != "E" or len(fields) < 4 or len(fields) % 2:
                raise AccountError(f"{out}:{number}: cannot parse")
            points = [(fields[index], float(fields[index + 1])) for index in range(4, len(fields), 2)]
            ends[fields[1]] = {"slack": float(fields[2]), "start": fields[3], "points": points}
        return name, (ends, float(worst.group(1)) if worst else None)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        return dict(pool.map(run, sessions.items()))


def hold_fanin(layout):
    """Nets with a hold buffer somewhere in their fan-in, through logic up to
    flops, SRAMs and ports."""
    memo = {}
    for net in layout.net_pins:
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            instance, _ = layout.driver(current)
            if instance is None or cell_kind(layout.master[instance]) == "sequential" \
                    or layout.type[instance] == "BLOCK":
                memo[current] = False
                continue
            if instance.startswith("hold"):
                memo[current] = True
                continue
            inputs = layout.input_nets(instance)
            if expanded:
                memo[current] = any(memo.get(item, False) for item in inputs)
                continue
            memo[current] = False
            stack.append((current, True))
            stack.extend((item, False) for item in inputs if item not in memo)
            del memo[current]
    return memo


def path_class(layout, end, start):
    if re.match(r"^hdr_in\[\d+\]$", start):
        return "bus input"
    if re.match(r"^desc_", start):
        return "pipe input"
    if end.endswith("/SI") or re.match(r"^scan_in\[\d+\]$", start):
        return "scan"
    instance = end.rsplit("/", 1)[0] if "/" in end else None
    if instance and layout.type.get(layout.by_plain.get(instance, instance)) == "BLOCK":
        return "SRAM input"
    return "other"


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def gap_tables(args, layouts, sessions):
    final = layouts["eco"]
    fanin = hold_fanin(final)
    signoff = sessions["sign-off"][0]
    lines = [section("Hold estimate and sign-off at FF")]
    lines.append("worst hold (ps): " + ", ".join(f"{name} {sessions[name][1]:.1f}" for name in sessions))
    chosen = {}
    for end, facts in signoff.items():
        instance, pin = end.rsplit("/", 1) if "/" in end else (None, end)
        instance = final.by_plain.get(instance, instance)
        net = final.pins[instance][pin][1] if instance in final.pins and pin in final.pins[instance] else None
        buffered = bool(net and fanin.get(net))
        estimates = [sessions[name][0].get(end, {}).get("slack") for name in ("clock tree step", "global route step")]
        if buffered or any(value is not None and value < 40 for value in estimates):
            chosen[end] = (facts, buffered)
    class_names = ["bus input", "pipe input", "scan", "SRAM input", "other"]
    for step in ("global route step", "clock tree step"):
        estimates = sessions[step][0]
        gaps = defaultdict(list)
        missing = 0
        for end, (facts, _) in chosen.items():
            if end not in estimates:
                missing += 1
                continue
            gaps[path_class(final, end, facts["start"])].append(facts["slack"] - estimates[end]["slack"])
        rows = []
        for name in class_names:
            values = gaps.get(name, [])
            if not values:
                rows.append([name, 0, "-", "-", "-", "-", "-"])
                continue
            rows.append([name, len(values), f"{min(values):.1f}", f"{percentile(values, 0.05):.1f}",
                         f"{statistics.median(values):.1f}", f"{max(values):.1f}",
                         f"{sum(1 for value in values if value < 0) / len(values) * 100:.0f}%"])
        lines.append(f"\nSign-off minus the {step} estimate (ps); {missing} chosen endpoints are over "
                     f"{args.slack_max} ps or untimed in that estimate:\n")
        lines.append(table(["class", "endpoints", "min", "5th pct", "median", "max", "below 0"], rows))
    counts = Counter(path_class(final, end, facts["start"]) for end, (facts, _) in chosen.items())
    buffered = Counter(path_class(final, end, facts["start"]) for end, (facts, flag) in chosen.items() if flag)
    lines.append("\nendpoints compared: " + ", ".join(f"{name} {counts[name]} ({buffered[name]} with a hold buffer)"
                                                       for name in class_names))
    return lines, chosen


# PORT CHAINS

def scan_order(layout):
    """Each scan_in port's chain, flop by flop, through buffers and inverters."""
    chains = {}
    for port, (direction, net, _, _) in layout.ports.items():
        if not port.startswith("scan_in") or direction != "INPUT":
            continue
        order = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in layout.loads(current):
                if instance is None:
                    continue
                kind = cell_kind(layout.master[instance])
                if kind in ("buffer", "inverter"):
                    pending.append(layout.output_net(instance))
                elif kind == "sequential" and pin == "SI":
                    order.append(instance)
                    out = layout.pins[instance].get("QN", (None, None))[1]
                    if out:
                        pending.append(out)
        chains[port] = order
    return chains


def read_sinks(path):
    sinks = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("sink\t"):
            fields = line.split("\t")
            if len(fields) != 4:
                raise AccountError(f"{path}:{number}: cannot parse")
            sinks[fields[2]] = (fields[1], float(fields[3]) * 1000)
    if not sinks:
        raise AccountError(f"{path}: no clock sinks")
    return sinks


def chain_tables(args, layouts, sessions):
    final = layouts["eco"]
    signoff = sessions["sign-off"][0]
    sinks = read_sinks(args.signoff_facts)
    mean = statistics.mean(time for clock, time in sinks.values() if clock == "clk")
    chains = []
    for end, facts in signoff.items():
        start = facts["start"]
        if not re.match(r"^(desc_\w+|scan_in)\[\d+\]$", start):
            continue
        holds = [pin[:-2] for pin, _ in facts["points"] if pin.startswith("hold") and pin.endswith("/Y")]
        if len(holds) < 2:
            continue
        chains.append((end, start, holds, facts))
    lines = [section("Hold chains from input ports")]
    lines.append(f"{len(chains)} endpoints whose worst hold path at FF starts at desc_* or scan_in and passes "
                 f"two or more hold buffers; mean clk arrival at the registers {mean:.1f} ps (sign-off, FF)")
    order = scan_order(final)
    rows = []
    summary = defaultdict(list)
    for end, start, holds, facts in sorted(chains, key=lambda item: item[0]):
        instance = end.rsplit("/", 1)[0]
        if f"{instance}/CLK" not in sinks:
            raise AccountError(f"no clock arrival for {instance}")
        clock = sinks[f"{instance}/CLK"][1]
        arrival = dict(facts["points"])
        stage = arrival[f"{holds[-1]}/Y"] - arrival[f"{holds[0]}/A"]
        data = facts["points"][-1][1] - facts["points"][0][1] - stage
        port = final.ports[start]
        flop = final.location[final.by_plain[instance]]
        distance = (abs(port[2] - flop[0]) + abs(port[3] - flop[1])) / final.units
        port_group = re.sub(r"\[\d+\]$", "", start)
        link = ""
        if start.startswith("scan_in"):
            chain = order.get(start, [])
            position = chain.index(final.by_plain[instance]) + 1 if final.by_plain[instance] in chain else 0
            nearest = min((abs(port[2] - final.location[item][0]) + abs(port[3] - final.location[item][1]))
                          / final.units for item in chain) if chain else 0
            link = f"flop {position} of {len(chain)}, nearest flop {nearest:.1f} um"
        summary[port_group].append((clock - mean, distance, len(holds), stage, facts["slack"], data))
        rows.append([start, instance, len(holds), f"{clock - mean:+.1f}", f"{data:.1f}", f"{stage:.1f}",
                     f"{facts['slack']:.1f}", f"{facts['slack'] - stage:.1f}", f"{distance:.1f}", link])
    lines.append(table(["port", "capture flop", "buffers", "clock - mean", "path w/o chain", "chain",
                        "slack", "without", "port to flop (um)", "stitch"], rows))
    rows = []
    for group, values in sorted(summary.items()):
        rows.append([group, len(values), f"{statistics.median(v[0] for v in values):+.1f}",
                     f"{min(v[0] for v in values):+.1f}", f"{max(v[0] for v in values):+.1f}",
                     f"{statistics.median(v[1] for v in values):.1f}", f"{statistics.median(v[5] for v in values):.1f}",
                     f"{statistics.median(v[3] for v in values):.1f}", sum(v[2] for v in values)])
    lines.append("\nBy port group (medians):\n")
    lines.append(table(["ports", "chains", "clock - mean", "lowest", "highest", "port to flop (um)",
                        "path w/o chain", "chain", "buffers"], rows))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Layout growth by step and reason, hold estimate against sign-off")
    parser.add_argument("--results", required=True, help="base flow results folder")
    parser.add_argument("--eco-results", required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="FF Liberty, cells and macros")
    parser.add_argument("--rc", required=True, help="platform wire RC script")
    parser.add_argument("--sdc", required=True, help="functional SDC")
    parser.add_argument("--spef", required=True, help="sign-off's FF SPEF of the final layout")
    parser.add_argument("--signoff-facts", required=True, help="sign-off's func FF timing facts (sta.tsv)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=3, help="router sessions at once")
    parser.add_argument("--slack-max", type=float, default=100.0, help="hold slack read per endpoint, ps")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.liberty = [lib for item in args.liberty for lib in item.split()]
    for path in args.liberty + [args.rc, args.sdc, args.spef, args.signoff_facts]:
        if not os.path.isfile(path):
            print(f"FAIL: missing input {path}", file=sys.stderr)
            return 1
    try:
        layouts = dump_stages(args)
        added, removed, _ = account_steps(args, layouts)
        lines = growth_tables(layouts, added, removed)
        lines += tie_tables(args, layouts)
        sessions = hold_sessions(args)
        gap_lines, _ = gap_tables(args, layouts, sessions)
        lines += gap_lines
        lines += chain_tables(args, layouts, sessions)
        with open(os.path.join(args.work, "added_cells.tsv"), "w") as stream:
            stream.write("cell\tmaster\tstage\tstep\treason\n")
            for step, reason, name, master, stage in sorted(added, key=lambda row: (row[4], row[2])):
                stream.write(f"{name}\t{master}\t{stage}\t{step}\t{reason}\n")
    except AccountError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
