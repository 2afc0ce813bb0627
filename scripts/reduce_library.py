#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import os
import re
import sys
import tempfile

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("RVT", "LVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
SUFFIX = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
NETLIST_FLAVOURS = ("R", "L", "SL")

PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
TIE_PREFIXES = ("TIEHI", "TIELO")
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}
LONGEST_STACK = 3

# Verdicts checked by hand against the kit's transistor netlists
HAND_CHECKED = {
    "NAND4xp75_ASAP7_75t_R": "drive,stack",
    "AND4x1_ASAP7_75t_R": "stack",
    "AOI22x1_ASAP7_75t_R": "",
    "DFFHQNx1_ASAP7_75t_R": "",
    "DFFHQNx1_ASAP7_75t_SL": "slvt_sequential",
    "SDFHx1_ASAP7_75t_L": "",
    "SDFHx1_ASAP7_75t_SL": "slvt_sequential",
    "ICGx1_ASAP7_75t_R": "",
    "ICGx1_ASAP7_75t_SL": "slvt_sequential",
    "AOI211x1_ASAP7_75t_R": "",
    "OAI33xp33_ASAP7_75t_R": "drive",
}

CELL_NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
DRIVE = re.compile(r"^(?P<function>[A-Za-z0-9]+?)x(?P<drive>p\d+|\d+(?:p\d+)?)(?P<variant>[A-Za-z]*)$")
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
GROUP_HEADER = re.compile(r'(\w+)\s*\(\s*([^()]*?)\s*\)\s*$')
GATING_ATTRIBUTE = re.compile(r"\bclock_gating_integrated_cell\s*:")


class ReductionError(Exception):
    pass


# LIBERTY

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="utf-8") as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise ReductionError(f"{path}: cannot read: {error}")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def parse_liberty(text, path):
    """Cells of one library as (name, start, end, sequential), spans in text."""
    depth = 0
    stack = []
    boundary = 0
    libraries = 0
    cells = []
    current = None
    for token in LIBERTY_TOKEN.finditer(text):
        value = token.group()
        if value == "{":
            header = GROUP_HEADER.search(text, boundary, token.start())
            if header is None:
                raise ReductionError(f"{path}:{line_of(text, token.start())}: group without a header")
            name = header.group(1)
            if depth == 0:
                if name != "library":
                    raise ReductionError(f"{path}:{line_of(text, token.start())}: top group is '{name}', not library")
                libraries += 1
            elif depth == 1 and name == "cell":
                cell_name = header.group(2).strip('"')
                start = text.rfind("\n", 0, header.start()) + 1
                current = {"name": cell_name, "start": start, "sequential": False}
            elif depth == 2 and current is not None and name in SEQUENTIAL_GROUPS:
                current["sequential"] = True
            stack.append(name)
            depth += 1
            boundary = token.end()
        elif value == "}":
            if depth == 0:
                raise ReductionError(f"{path}:{line_of(text, token.start())}: unbalanced closing brace")
            depth -= 1
            name = stack.pop()
            boundary = token.end()
            if depth == 1 and name == "cell":
                end = text.find("\n", token.end())
                end = len(text) if end < 0 else end + 1
                body = text[current["start"]:end]
                if GATING_ATTRIBUTE.search(body):
                    current["sequential"] = True
                cells.append((current["name"], current["start"], end, current["sequential"]))
                current = None
        elif value.startswith('"') or value.startswith("/*"):
            continue
    if depth != 0:
        raise ReductionError(f"{path}: {depth} group(s) left open at the end of the file")
    if libraries != 1:
        raise ReductionError(f"{path}: {libraries} library groups, expected one")
    if not cells:
        raise ReductionError(f"{path}: no cell groups found")
    names = [cell[0] for cell in cells]
    if len(set(names)) != len(names):
        raise ReductionError(f"{path}: a cell is defined twice")
    return cells


def write_reduced(source, target, removed):
    text = read_text(source)
    cells = parse_liberty(text, source)
    pieces = []
    position = 0
    kept = []
    for name, start, end, _ in cells:
        if name in removed:
            pieces.append(text[position:start])
            position = end
        else:
            kept.append(name)
    pieces.append(text[position:])
    reduced = "".join(pieces)
    note = f"/* reduced by scripts/reduce_library.py from {os.path.basename(source)}: {len(cells) - len(kept)} cells removed */\n"
    reduced = note + reduced
    if kept:
        check = [cell[0] for cell in parse_liberty(reduced, target)]
        if check != kept:
            raise ReductionError(f"{target}: reduced file does not hold the kept cells")
    elif re.search(r"^\s*cell\s*\(", reduced, re.M):
        raise ReductionError(f"{target}: a removed cell is still present")
    temporary = target + ".partial"
    opener = gzip.open if target.endswith(".gz") else open
    with opener(temporary, "wt", encoding="utf-8") as stream:
        stream.write(reduced)
    os.replace(temporary, target)
    return len(kept), len(cells) - len(kept)


def scan_liberty(path):
    text = read_text(path)
    return [(name, sequential) for name, _, _, sequential in parse_liberty(text, path)]


# TRANSISTOR NETLISTS

def parse_cdl(path):
    """Subcircuits as {name: (ports, [(kind, drain, gate, source)])}."""
    circuits = {}
    try:
        with open(path, encoding="utf-8") as stream:
            raw = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ReductionError(f"{path}: cannot read: {error}")
    lines = []
    for number, line in enumerate(raw, 1):
        if line.startswith("+"):
            if not lines:
                raise ReductionError(f"{path}:{number}: continuation without a line")
            lines[-1] = (lines[-1][0], lines[-1][1] + " " + line[1:])
        else:
            lines.append((number, line))
    current = None
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            if current is not None:
                raise ReductionError(f"{path}:{number}: .SUBCKT inside {current}")
            current = words[1]
            if current in circuits:
                raise ReductionError(f"{path}:{number}: {current} defined twice")
            circuits[current] = ([port for port in words[2:] if "=" not in port], [])
        elif keyword == ".ENDS":
            if current is None:
                raise ReductionError(f"{path}:{number}: .ENDS without .SUBCKT")
            current = None
        elif keyword.startswith("M"):
            if current is None or len(words) < 6:
                raise ReductionError(f"{path}:{number}: transistor outside a subcircuit or too short")
            model = words[5].lower()
            if "nmos" in model:
                kind = "n"
            elif "pmos" in model:
                kind = "p"
            else:
                raise ReductionError(f"{path}:{number}: unknown transistor model {words[5]}")
            circuits[current][1].append((kind, words[1], words[2], words[3]))
        elif keyword.startswith("."):
            if keyword not in (".GLOBAL", ".PARAM", ".INCLUDE"):
                raise ReductionError(f"{path}:{number}: unexpected statement {words[0]}")
        else:
            raise ReductionError(f"{path}:{number}: unexpected element {words[0]} in {current}")
    if current is not None:
        raise ReductionError(f"{path}: {current} has no .ENDS")
    if not circuits:
        raise ReductionError(f"{path}: no subcircuits found")
    return circuits


def longest_stack(ports, transistors, cell):
    """Most transistors in series from a supply to a stage node, in either network."""
    gates = {gate for _, _, gate, _ in transistors}
    kinds = {}
    for kind, drain, _, source in transistors:
        kinds.setdefault(drain, set()).add(kind)
        kinds.setdefault(source, set()).add(kind)
    supplies = {"n": "VSS", "p": "VDD"}
    longest = 0
    for kind, supply in supplies.items():
        channel = [(drain, source) for each, drain, _, source in transistors if each == kind]
        if not channel:
            continue
        if supply not in ports:
            raise ReductionError(f"{cell}: no {supply} port for its {kind}-channel network")
        neighbours = {}
        for index, (drain, source) in enumerate(channel):
            neighbours.setdefault(drain, []).append((index, source))
            neighbours.setdefault(source, []).append((index, drain))

        def internal(node):
            return (node not in ports and node not in gates
                    and node not in supplies.values() and kinds.get(node) == {kind})

        def walk(node, visited, used):
            best = 0
            for index, other in neighbours.get(node, ()):
                if index in used or other in visited or other in supplies.values():
                    continue
                if internal(other):
                    depth = walk(other, visited | {other}, used | {index})
                    if depth:
                        best = max(best, depth + 1)
                else:
                    best = max(best, 1)
            return best

        longest = max(longest, walk(supply, {supply}, frozenset()))
    return longest


# VERDICTS

def judge(cell, sequential, flavour, circuits):
    match = CELL_NAME.match(cell)
    if match is None:
        raise ReductionError(f"{cell}: name does not follow the kit's pattern")
    if match.group("flavour") != SUFFIX[flavour]:
        raise ReductionError(f"{cell}: found in a {flavour} library")
    base = match.group("base")
    if base.startswith(PHYSICAL_PREFIXES):
        return [], None
    if cell not in circuits:
        raise ReductionError(f"{cell}: missing from the transistor netlists")
    ports, transistors = circuits[cell]
    stack = longest_stack(ports, transistors, cell)
    reasons = []
    if not base.startswith(TIE_PREFIXES):
        drive = DRIVE.match(base)
        if drive is None:
            raise ReductionError(f"{cell}: no drive strength in the name")
        value = drive.group("drive")
        strength = float("0." + value[1:]) if value.startswith("p") else float(value.replace("p", "."))
        if strength < 1:
            reasons.append("drive")
    if stack > LONGEST_STACK:
        reasons.append("stack")
    if sequential and flavour == "SLVT":
        reasons.append("slvt_sequential")
    return reasons, stack


def flavour_of(path):
    for flavour in THRESHOLDS:
        if f"_{flavour}_" in os.path.basename(path):
            return flavour
    raise ReductionError(f"{path}: no threshold flavour in the file name")


def find_inputs(liberty_dir, netlist_dir):
    liberty = []
    for group in GROUPS:
        for flavour in THRESHOLDS:
            for corner in CORNERS:
                pattern = re.compile(rf"^asap7sc7p5t_{group}_{flavour}_{corner}_nldm_\d+\.lib(\.gz)?$")
                found = sorted(name for name in os.listdir(liberty_dir) if pattern.match(name))
                targets = {os.path.realpath(os.path.join(liberty_dir, name)) for name in found}
                # The kit links one SIMPLE file to a newer release: keep the name the flow uses
                if len(targets) != 1:
                    raise ReductionError(f"{liberty_dir}: {len(targets)} files for {group} {flavour} {corner}, expected one")
                liberty.append(os.path.join(liberty_dir, found[0]))
    netlists = []
    for flavour in NETLIST_FLAVOURS:
        path = os.path.join(netlist_dir, f"asap7sc7p5t_28_{flavour}.cdl")
        if not os.path.isfile(path):
            raise ReductionError(f"{path}: missing (the extracted .sp decks are not read)")
        netlists.append(path)
    return liberty, netlists


def reduce(liberty, netlists, out, jobs):
    circuits = {}
    for path in netlists:
        for name, circuit in parse_cdl(path).items():
            if name in circuits:
                raise ReductionError(f"{path}: {name} also defined in another netlist")
            circuits[name] = circuit

    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        scanned = dict(zip(liberty, pool.map(scan_liberty, liberty)))

    verdicts = {}
    for path, cells in scanned.items():
        flavour = flavour_of(path)
        for cell, sequential in cells:
            reasons, stack = judge(cell, sequential, flavour, circuits)
            previous = verdicts.get(cell)
            if previous is not None and previous[0] != reasons:
                raise ReductionError(f"{cell}: verdict differs between library files")
            verdicts[cell] = (reasons, stack, sequential, flavour)

    removed = {cell for cell, (reasons, *_) in verdicts.items() if reasons}
    os.makedirs(out, exist_ok=True)
    targets = [os.path.join(out, os.path.basename(path)) for path in liberty]
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        counts = list(pool.map(write_reduced, liberty, targets, [removed] * len(liberty)))
    return verdicts, dict(zip(targets, counts))


def write_lists(out, verdicts, outputs):
    approved = sorted(cell for cell, (reasons, *_) in verdicts.items() if not reasons)
    with open(os.path.join(out, "approved_cells.txt"), "w") as stream:
        stream.write("".join(cell + "\n" for cell in approved))
    with open(os.path.join(out, "removed_cells.tsv"), "w") as stream:
        stream.write("cell\treason\tlongest_stack\n")
        for cell in sorted(verdicts):
            reasons, stack, _, _ = verdicts[cell]
            if reasons:
                stream.write(f"{cell}\t{','.join(reasons)}\t{stack}\n")

    lists = {corner: [] for corner in CORNERS}
    for target, (kept, _) in outputs.items():
        name = os.path.basename(target)
        corner = next(corner for corner in CORNERS if f"_{corner}_" in name)
        if kept:
            lists[corner].append(os.path.realpath(target))
    with open(os.path.join(out, "lib.mk"), "w") as stream:
        stream.write("# generated by scripts/reduce_library.py\n")
        for corner in CORNERS:
            ordered = sorted(lists[corner], key=lambda path: (THRESHOLDS.index(flavour_of(path)), path))
            stream.write(f"LIB_{corner} := {' '.join(ordered)}\n")
        stream.write(f"APPROVED_CELLS := {os.path.realpath(os.path.join(out, 'approved_cells.txt'))}\n")
    return approved


def summary(verdicts, outputs):
    by_reason = {}
    removed = 0
    for reasons, *_ in verdicts.values():
        removed += bool(reasons)
        for reason in reasons:
            by_reason[reason] = by_reason.get(reason, 0) + 1
    lines = [f"cells: {len(verdicts)} judged, {len(verdicts) - removed} kept, {removed} removed"]
    lines += [f"  removed for {reason}: {count}" for reason, count in sorted(by_reason.items())]
    for flavour in THRESHOLDS:
        kept = sum(1 for reasons, _, _, each in verdicts.values() if each == flavour and not reasons)
        total = sum(1 for _, _, _, each in verdicts.values() if each == flavour)
        lines.append(f"  {flavour}: {kept} of {total} kept")
    lines.append(f"liberty files written: {len(outputs)}")
    return "\n".join(lines)


def check_hand_verdicts(verdicts, expected):
    misses = []
    for cell, reasons in expected.items():
        if cell not in verdicts:
            misses.append(f"{cell}: not in the libraries")
        elif ",".join(verdicts[cell][0]) != reasons:
            misses.append(f"{cell}: got '{','.join(verdicts[cell][0])}', expected '{reasons}'")
    return misses


# SELF-TEST

def self_test(cases):
    expected = {}
    with open(os.path.join(cases, "expected.tsv")) as stream:
        for number, line in enumerate(stream, 1):
            if number == 1 or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ReductionError(f"expected.tsv:{number}: two fields expected")
            expected[fields[0]] = fields[1]
    good = sorted(os.path.join(cases, name) for name in os.listdir(cases) if name.endswith(".lib"))
    netlist = [os.path.join(cases, "cells.cdl")]
    failures = []
    with tempfile.TemporaryDirectory() as out:
        verdicts, _ = reduce(good, netlist, out, 1)
        failures += check_hand_verdicts(verdicts, expected)
        extra = set(verdicts) - set(expected)
        failures += [f"{cell}: judged but not in expected.tsv" for cell in sorted(extra)]
    bad_dir = os.path.join(cases, "bad")
    bad_cases = sorted(os.listdir(bad_dir))
    for name in bad_cases:
        path = os.path.join(bad_dir, name)
        with tempfile.TemporaryDirectory() as out:
            try:
                if name.endswith(".cdl"):
                    parse_cdl(path)
                else:
                    reduce([path], netlist, out, 1)
            except ReductionError as error:
                print(f"bad case {name}: refused ({error})")
                continue
        failures.append(f"bad case {name}: was not refused")
    for failure in failures:
        print("FAIL " + failure)
    passed = len(expected) + len(bad_cases) - len(failures)
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Write the approved ASAP7 Liberty subset.")
    parser.add_argument("--liberty-dir", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
    parser.add_argument("--netlist-dir", default=os.path.expandvars("$PDK_ROOT/asap7/netlist"))
    parser.add_argument("--liberty", nargs="+", help="library files, in place of --liberty-dir")
    parser.add_argument("--netlist", nargs="+", help="CDL files, in place of --netlist-dir")
    parser.add_argument("--out", help="folder for the reduced files and lists")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--self-test", metavar="CASES", help="run the verdicts of CASES/expected.tsv")
    args = parser.parse_args()

    try:
        if args.self_test:
            return self_test(args.self_test)
        if not args.out:
            parser.error("--out is required")
        if args.liberty or args.netlist:
            if not (args.liberty and args.netlist):
                parser.error("--liberty and --netlist go together")
            liberty, netlists = args.liberty, args.netlist
            expected = {}
        else:
            liberty, netlists = find_inputs(args.liberty_dir, args.netlist_dir)
            expected = HAND_CHECKED
        verdicts, outputs = reduce(liberty, netlists, args.out, args.jobs)
        misses = check_hand_verdicts(verdicts, expected)
        if misses:
            raise ReductionError("hand-checked verdicts differ:\n  " + "\n  ".join(misses))
        write_lists(args.out, verdicts, outputs)
        print(summary(verdicts, outputs))
    except ReductionError as error:
        print(f"reduce_library: ERROR: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
