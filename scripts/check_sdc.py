#!/usr/bin/env python3

import argparse
import math
import os
import re
import subprocess
import sys

CLOCKS = {"clk", "reg_clk"}
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "check_sdc.tcl")
NOT_STANDALONE = re.compile(r"^\s*source\b|\[\s*file\b|::env|\$::|at_mean_arrival|mean_clock_arrival|"
                            r"^\s*(if|proc|foreach|set\s+\w+\s)\b")
MESSAGE = re.compile(r"\[(WARNING|ERROR) [A-Z]+-\d+\]|^Error|^Warning: (?!There (is|are) \d+)")
COUNT = re.compile(r"^Warning: There (?:is|are) (\d+) (.+?)\.$")


class InputError(Exception):
    pass


def run_session(args):
    environment = dict(os.environ, CHECK_SDC=os.path.abspath(args.sdc), CHECK_NETLIST=args.netlist,
                       CHECK_SPEF=args.spef, CHECK_LEFS=" ".join(args.lef), CHECK_LIBS=" ".join(args.liberty))
    command = [*args.router.split(), "-exit", "-no_splash", "-threads", str(args.threads), SESSION]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise InputError(f"the session took over {args.timeout} s")
    except OSError as error:
        raise InputError(f"cannot run {command[0]}: {error.strerror}")
    log = result.stdout + result.stderr
    if args.log:
        with open(args.log, "w") as stream:
            stream.write(log)
    if result.returncode:
        tail = "\n".join(log.splitlines()[-5:])
        raise InputError(f"the session ended with status {result.returncode}:\n{tail}")
    return log.splitlines()


def check(args):
    for path in [args.sdc, args.netlist, args.spef, *args.lef, *args.liberty]:
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file")
    errors = []
    with open(args.sdc) as stream:
        for number, line in enumerate(stream, 1):
            if NOT_STANDALONE.search(line):
                errors.append(f"{os.path.basename(args.sdc)}:{number}: not a plain constraint: {line.strip()[:80]}")

    lines = run_session(args)
    markers = [index for index, line in enumerate(lines) if line.startswith("check sdc: ")]
    if len(markers) != 3 or lines[markers[-1]] != "check sdc: done":
        raise InputError("the session did not run to its end")
    reading, done = markers[0], markers[-1]
    for line in lines[reading + 1:markers[1]]:
        if MESSAGE.search(line):
            errors.append(f"read_sdc: {line.strip()}")

    clocks = {}
    ports = {}
    flagged = {}
    section = None
    for line in lines[markers[1] + 1:done]:
        words = line.split()
        counted = COUNT.match(line)
        if counted:
            section = counted.group(2)
            flagged[section] = []
        elif line.startswith("  ") and section and words:
            flagged[section].append(words[0])
        elif words[:1] == ["clock"] and len(words) == 3:
            clocks[words[1]] = float(words[2])
            section = None
        elif words[:1] == ["port"] and len(words) == 5:
            ports[words[1]] = (words[2], words[3], words[4])
            section = None
        elif MESSAGE.search(line):
            errors.append(f"session: {line.strip()}")
        elif words:
            raise InputError(f"unparsed line: {line.strip()[:80]}")
    if not ports:
        raise InputError("the session listed no ports")

    for clock in sorted(CLOCKS - set(clocks)):
        errors.append(f"clock {clock} is not defined")
    for clock in sorted(set(clocks) - CLOCKS):
        errors.append(f"clock {clock} is not one of {', '.join(sorted(CLOCKS))}")

    # A port that check_setup names is constrained only if a path delay
    # times it (the asynchronous resets).
    timed_by_exception = []
    for section, names in sorted(flagged.items()):
        for name in names:
            if name not in ports:
                if "endpoint" not in section:
                    errors.append(f"{section}: {name} is not a port")
                continue
            _, slack_max, slack_min = ports[name]
            if "endpoint" not in section and any(math.isfinite(float(value)) for value in (slack_max, slack_min)):
                timed_by_exception.append(name)
            else:
                errors.append(f"port {name} is unconstrained ({section})")
    for section in flagged:
        if not re.search(r"input ports|output ports|endpoints", section):
            errors.append(f"check_setup: {len(flagged[section])} {section}")

    inputs = sum(1 for direction, *_ in ports.values() if direction == "input")
    print(f"{os.path.basename(args.sdc)}: clocks {', '.join(f'{name} {period:g}' for name, period in sorted(clocks.items()))}, "
          f"{inputs} inputs and {len(ports) - inputs} outputs")
    if timed_by_exception:
        print(f"timed by a path delay only: {', '.join(sorted(timed_by_exception))}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Read a package SDC on the package's netlist alone.")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="kit LEF, given once a file")
    parser.add_argument("--liberty", action="append", required=True, help="kit Liberty, given once a file")
    parser.add_argument("--router", required=True, help="command that runs the session")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--log", help="keep the session's output here")
    args = parser.parse_args()
    try:
        errors = check(args)
    except (InputError, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"cannot check {args.sdc}: {error}")
        print("handoff sdc: FAIL")
        return 2
    for error in errors:
        print(f"FAIL {error}")
    print(f"handoff sdc: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
