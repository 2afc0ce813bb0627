#!/usr/bin/env python3

import argparse
import math
import os
import re
import subprocess
import sys

TOP = "saurashtra_sc"
WRAPPER = "saurashtra_sc_top"
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "check_timing_model.tcl")
MESSAGE = re.compile(r"\[(WARNING|ERROR) [A-Z]+-\d+\]|^Error")
SHOWN = 20


class InputError(Exception):
    pass


# CONSTRAINTS FOR BOTH SIDES
# Both sides read the package's constraints with three changes, so that the
# difference between them is the model's alone. Port budgets count from the
# clock ports, since the top has no register to refer to. Driving cells are
# left out, as they were when the views were written. Path delays count the
# clock latency, since a Liberty arc has no way to ignore it. The top also
# leaves out what names the block's inside (the macros' derates), which the
# model already holds, and current_design, which is the block's name.
REFERENCE = re.compile(r"\s+-reference_pin\s+\[get_pins\s+\{[^}]*\}\]")
INSIDE = re.compile(r"\[get_(lib_cells|pins|cells|nets)\b")


def logical_lines(text):
    lines = []
    pending = ""
    for line in text.splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        lines.append(pending + line)
        pending = ""
    if pending:
        lines.append(pending)
    return lines


def derive_constraints(path, block_path, top_path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    block, top = [], []
    left_out = 0
    clocks = set()
    for line in logical_lines(text):
        if line.startswith("set_driving_cell"):
            continue
        if line.startswith("current_design"):
            block.append(line)
            continue
        line = REFERENCE.sub("", line).replace(" -ignore_clock_latency", "")
        clock = re.match(r"create_clock\b.*\[get_ports \{?([^}\]]+)\}?\]", line)
        if clock:
            clocks.add(clock.group(1).strip())
        block.append(line)
        if INSIDE.search(line):
            left_out += 1
        else:
            top.append(line)
    if not clocks:
        raise InputError(f"{path}: no create_clock on a port")
    if not any(line.startswith("set_input_delay") for line in block):
        raise InputError(f"{path}: no input delays")
    for lines, target in ((block, block_path), (top, top_path)):
        with open(target, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return clocks, left_out


# EMPTY TOP
def write_wrapper(netlist, path):
    try:
        with open(netlist) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"{netlist}: {error.strerror}")
    module = re.search(rf"\bmodule\s+{TOP}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise InputError(f"{netlist}: no module {TOP}")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;", module.group(2), re.M)
    declared = {name for _, _, name in ports}
    listed = {name.strip() for name in module.group(1).split(",")}
    if not ports or declared != listed:
        raise InputError(f"{netlist}: the port list and declarations of {TOP} differ")
    lines = [f"module {WRAPPER} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {kind} {span + ' ' if span else ''}{name};" for kind, span, name in ports]
    lines.append(f"  {TOP} u_block ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    bits = set()
    for _, span, name in ports:
        if span:
            high, low = (int(number) for number in span[1:-1].split(":"))
            bits.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            bits.add(name)
    return bits


def model_pins(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    if cells != [TOP]:
        raise InputError(f"{path}: cells {', '.join(cells) or 'none'}, expected {TOP} alone")
    return set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M))


# SESSIONS
def run_session(args, name, settings):
    environment = dict(os.environ, **settings)
    command = [*args.router.split(), "-exit", "-no_splash", "-threads", str(args.threads), SESSION]
    log_path = os.path.join(args.work, f"{name}.log")
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise InputError(f"{name}: the session took over {args.timeout} s")
    except OSError as error:
        raise InputError(f"cannot run {command[0]}: {error.strerror}")
    log = result.stdout + result.stderr
    with open(log_path, "w") as stream:
        stream.write(log)
    lines = log.splitlines()
    if result.returncode or "check timing model: done" not in lines:
        tail = "\n".join(lines[-5:])
        raise InputError(f"{name}: the session did not run to its end ({log_path}):\n{tail}")
    start = lines.index(next(line for line in lines if line.startswith("check timing model: reading")))
    found = [line.strip() for line in lines[:lines.index("check timing model: read")] if line.startswith("[ERROR")]
    found += [line.strip() for line in lines[start:lines.index("check timing model: done")] if MESSAGE.search(line)]
    return found


def read_ports(path):
    ports = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 4:
                raise InputError(f"{path}:{number}: unparsed line")
            ports[words[0]] = (words[1], parse_slack(words[2], path, number), parse_slack(words[3], path, number))
    if not ports:
        raise InputError(f"{path}: no ports")
    return ports


def parse_slack(word, path, number):
    if word in ("INF", "-INF"):
        return math.inf
    try:
        return float(word)
    except ValueError:
        raise InputError(f"{path}:{number}: slack {word!r}")


# COMPARISON
def compare(corner, block, top, clocks, tolerance, table_path):
    errors = []
    rows = []
    untimed = []
    worst = {}
    for name in sorted(set(block) | set(top)):
        if name in clocks:
            continue
        if name not in top:
            errors.append(f"{corner} port {name}: not on the model")
            continue
        if name not in block:
            errors.append(f"{corner} port {name}: on the model, not on the block")
            continue
        direction = block[name][0]
        checks = ("setup", "hold") if direction == "input" else ("clock-to-output max", "clock-to-output min")
        timed = False
        for index, check in enumerate(checks, 1):
            ours, theirs = block[name][index], top[name][index]
            if math.isinf(ours) and math.isinf(theirs):
                continue
            timed = True
            if math.isinf(ours) or math.isinf(theirs):
                errors.append(f"{corner} port {name} {check}: {'untimed' if math.isinf(theirs) else 'timed'} "
                              f"on the model, {'untimed' if math.isinf(ours) else 'timed'} on the block")
                continue
            difference = theirs - ours
            rows.append(f"{name}\t{check}\t{ours:.2f}\t{theirs:.2f}\t{difference:.2f}")
            kind = checks.index(check)
            if abs(difference) > abs(worst.get(kind, (0, ""))[0]):
                worst[kind] = (difference, name)
            if abs(difference) > tolerance:
                errors.append(f"{corner} port {name} {check}: slack {ours:.2f} ps on the block, "
                              f"{theirs:.2f} ps on the model ({difference:+.2f})")
        if not timed:
            untimed.append(name)
    with open(table_path, "w") as stream:
        stream.write("port\tcheck\tblock slack\tmodel slack\tdifference\n")
        stream.write("\n".join(rows) + "\n")
    late = worst.get(0, (0.0, "-"))
    early = worst.get(1, (0.0, "-"))
    print(f"{corner}: {len(rows)} checks on {len(block) - len(clocks) - len(untimed)} ports, largest difference "
          f"{late[0]:+.2f} ps late ({late[1]}), {early[0]:+.2f} ps early ({early[1]})")
    if untimed:
        print(f"{corner}: untimed on both sides: {compress(untimed)}")
    return errors


def compress(names):
    groups = {}
    for name in names:
        base, _, bit = name.partition("[")
        groups.setdefault(base, []).append(bit.rstrip("]"))
    return ", ".join(f"{base}[{len(bits)} bits]" if bits[0] else base for base, bits in sorted(groups.items()))


def check(args):
    for path in [args.odb, args.spef, args.sdc, args.netlist, *args.lef]:
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file")
    os.makedirs(args.work, exist_ok=True)
    block_sdc = os.path.join(args.work, "block.sdc")
    top_sdc = os.path.join(args.work, "top.sdc")
    wrapper = os.path.join(args.work, f"{WRAPPER}.v")
    clocks, left_out = derive_constraints(args.sdc, block_sdc, top_sdc)
    ports = write_wrapper(args.netlist, wrapper)
    print(f"clock ports {', '.join(sorted(clocks))}; {left_out} constraints on the block's inside "
          f"left out at the top; tolerance {args.tolerance:g} ps")

    errors = []
    for corner, model, *libraries in args.view:
        for path in [model, *libraries]:
            if not os.path.isfile(path):
                raise InputError(f"{path}: no such file")
        pins = model_pins(model)
        errors += [f"{corner} port {name}: not in the timing view" for name in sorted(ports - pins)]
        errors += [f"{corner} pin {name}: in the timing view, not a port" for name in sorted(pins - ports)]
        block_ports = os.path.join(args.work, f"block_{corner}.tsv")
        top_ports = os.path.join(args.work, f"model_{corner}.tsv")
        messages = run_session(args, f"block_{corner}", {
            "CHECK_SIDE": "block", "CHECK_ODB": args.odb, "CHECK_SPEF": args.spef, "CHECK_LIBS": " ".join(libraries),
            "CHECK_SDC": block_sdc, "CHECK_PORTS": block_ports})
        messages += run_session(args, f"model_{corner}", {
            "CHECK_SIDE": "top", "CHECK_LEFS": " ".join(args.lef), "CHECK_MODEL": model, "CHECK_TOP": WRAPPER,
            "CHECK_TOP_NETLIST": wrapper, "CHECK_SDC": top_sdc, "CHECK_PORTS": top_ports})
        errors += [f"{corner} session: {message}" for message in messages]
        errors += compare(corner, read_ports(block_ports), read_ports(top_ports), clocks, args.tolerance,
                          os.path.join(args.work, f"compare_{corner}.tsv"))
    return errors


def main():
    parser = argparse.ArgumentParser(description="Compare the block's timing views with its final database.")
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--spef", required=True, help="its parasitics")
    parser.add_argument("--sdc", required=True, help="functional constraints of the package")
    parser.add_argument("--netlist", required=True, help="package netlist, for the port list")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF and the abstract")
    parser.add_argument("--view", nargs="+", action="append", required=True, metavar="CORNER MODEL LIB",
                        help="a corner's name, its timing view and the block's libraries at that corner")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--router", required=True, help="command that runs the sessions")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--work", required=True, help="folder for constraints, logs and tables")
    args = parser.parse_args()
    try:
        if any(len(view) < 3 for view in args.view):
            raise InputError("--view needs a corner, a timing view and at least one library")
        errors = check(args)
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"cannot check the timing views: {error}")
        print("handoff timing model: FAIL")
        return 2
    for error in errors[:SHOWN]:
        print(f"FAIL {error}")
    if len(errors) > SHOWN:
        print(f"FAIL and {len(errors) - SHOWN} more")
    print(f"handoff timing model: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
