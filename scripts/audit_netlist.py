#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

EXEMPT_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64")
FLAVOURS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
SLVT_LIMIT = 35.0

TOKEN = re.compile(r"""\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\d_.]*|"(?:[^"\\]|\\.)*"|\S""")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "genvar", "timeunit", "timeprecision"}

ODB_TO_DEF = """read_db {odb}
write_def {out}
exit
"""


class AuditError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="utf-8") as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise AuditError(f"{path}: cannot read: {error}")


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


# VERILOG

def skip_group(tokens, index, opening, closing, path):
    depth = 0
    while index < len(tokens):
        if tokens[index] == opening:
            depth += 1
        elif tokens[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise AuditError(f"{path}: unclosed '{opening}'")


def parse_verilog(path):
    """Modules as {name: Counter(master: instances)}, in file order."""
    tokens = TOKEN.findall(COMMENTS.sub(" ", read_text(path)))
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            raise AuditError(f"{path}: expected 'module', found '{tokens[index]}'")
        name = plain_name(tokens[index + 1])
        if name in modules:
            raise AuditError(f"{path}: module {name} defined twice")
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        index += 1
        instances = Counter()
        while True:
            if index >= len(tokens):
                raise AuditError(f"{path}: module {name} has no endmodule")
            word = tokens[index]
            if word == "endmodule":
                index += 1
                break
            if word in DECLARATIONS:
                while index < len(tokens) and tokens[index] != ";":
                    index += 1
                index += 1
                continue
            if not re.match(r"^(\\\S+|[A-Za-z_$][A-Za-z0-9_$]*)$", word):
                raise AuditError(f"{path}: module {name}: unexpected '{word}'")
            master = plain_name(word)
            index += 1
            if tokens[index] == "#":
                index = skip_group(tokens, index + 1, "(", ")", path)
            while True:
                if not re.match(r"^(\\\S+|[A-Za-z_$][A-Za-z0-9_$]*)$", tokens[index]):
                    raise AuditError(f"{path}: module {name}: instance of {master} without a name")
                index += 1
                count = 1
                if tokens[index] == "[":
                    end = skip_group(tokens, index, "[", "]", path)
                    bounds = re.findall(r"\d+", "".join(tokens[index:end]))
                    if len(bounds) != 2:
                        raise AuditError(f"{path}: module {name}: unreadable instance array of {master}")
                    count = abs(int(bounds[0]) - int(bounds[1])) + 1
                    index = end
                if tokens[index] != "(":
                    raise AuditError(f"{path}: module {name}: instance of {master} has no connection list")
                index = skip_group(tokens, index, "(", ")", path)
                instances[master] += count
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ";":
                    raise AuditError(f"{path}: module {name}: expected ';' after an instance of {master}")
                index += 1
                break
        modules[name] = instances
    if not modules:
        raise AuditError(f"{path}: no module found")
    return modules


def flatten(modules, top, path):
    if top is None:
        used = {master for instances in modules.values() for master in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise AuditError(f"{path}: {len(tops)} top modules ({', '.join(tops)}); name one with --top")
        top = tops[0]
    if top not in modules:
        raise AuditError(f"{path}: no module {top}")
    leaves = Counter()

    def expand(name, times, trail):
        if name in trail:
            raise AuditError(f"{path}: module {name} instantiates itself")
        for master, count in modules[name].items():
            if master in modules:
                expand(master, times * count, trail | {name})
            else:
                leaves[master] += times * count

    expand(top, 1, frozenset())
    return top, leaves


# DEF

def parse_def(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if section is None:
        raise AuditError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    masters = Counter()
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise AuditError(f"{path}: unreadable component '{statement.strip()[:60]}'")
        masters[words[2]] += 1
    if sum(masters.values()) != declared:
        raise AuditError(f"{path}: COMPONENTS declares {declared}, found {sum(masters.values())}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    return (design.group(1) if design else "?"), masters


def def_from_odb(path, router, folder):
    if not router:
        raise AuditError(f"{path}: an .odb needs --router (the layout tool that wrote it)")
    script = os.path.join(folder, "odb_to_def.tcl")
    out = os.path.join(folder, "layout.def")
    with open(script, "w") as stream:
        stream.write(ODB_TO_DEF.format(odb=os.path.abspath(path), out=out))
    try:
        result = subprocess.run(router.split() + ["-no_init", "-exit", script],
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise AuditError(f"{path}: the router did not run: {error}")
    if result.returncode != 0 or not os.path.isfile(out):
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
        raise AuditError(f"{path}: the router could not write a DEF (exit {result.returncode})\n{tail}")
    return out


# AUDIT

def classify(master, approved):
    if master.startswith(EXEMPT_PREFIXES):
        return "physical"
    if master in MACROS:
        return "macro"
    for suffix, flavour in FLAVOURS:
        if master.endswith(suffix):
            return flavour if master in approved else "unapproved"
    return "unapproved"


def read_masters(path, top, router):
    if path.endswith(".odb"):
        with tempfile.TemporaryDirectory(prefix="audit_") as folder:
            return ("odb",) + parse_def(def_from_odb(path, router, folder))
    if path.endswith((".def", ".def.gz")):
        return ("def",) + parse_def(path)
    return ("verilog",) + flatten(parse_verilog(path), top, path)


def audit(path, approved, top=None, router=None, limit=SLVT_LIMIT):
    kind, design, masters = read_masters(path, top, router)
    if not masters:
        raise AuditError(f"{path}: no instances")

    groups = Counter()
    offenders = Counter()
    for master, count in masters.items():
        group = classify(master, approved)
        groups[group] += count
        if group == "unapproved":
            offenders[master] += count
    standard = groups["RVT"] + groups["LVT"] + groups["SLVT"] + groups["unapproved"]
    share = 100.0 * groups["SLVT"] / standard if standard else 0.0
    buffers = sum(count for master, count in masters.items() if master.startswith(("BUF", "HB")))
    ties = sum(count for master, count in masters.items() if master.startswith("TIE"))
    inverters = sum(count for master, count in masters.items() if master.startswith(("INV", "CKINV")))
    macros = ", ".join(f"{name} {masters[name]}" for name in MACROS if masters[name])

    lines = [
        f"audit of {path} ({kind}, design {design})",
        f"standard cells   {standard:>8}   RVT {groups['RVT']}, LVT {groups['LVT']}, SLVT {groups['SLVT']}"
        + (f", unapproved {groups['unapproved']}" if groups["unapproved"] else ""),
        f"  of which       buffers {buffers}, inverters {inverters}, ties {ties}, others {standard - buffers - ties - inverters}",
        f"SLVT share       {share:>7.1f}%   (at most {limit:g}%)",
        f"macros           {groups['macro']:>8}   {macros}",
        f"physical cells   {groups['physical']:>8}   (taps, fillers and decaps, exempt)",
    ]
    violations = []
    if offenders:
        violations.append(f"{sum(offenders.values())} instances of {len(offenders)} unapproved masters")
        for master, count in offenders.most_common(12):
            lines.append(f"  unapproved     {count:>8}   {master}")
        if len(offenders) > 12:
            lines.append(f"  ... and {len(offenders) - 12} more masters")
    if share > limit:
        violations.append(f"SLVT share {share:.1f}% over {limit:g}%")
    lines.append("verdict          " + ("FAIL: " + "; ".join(violations) if violations else "PASS"))
    return "\n".join(lines), not violations


def read_approved(path):
    try:
        with open(path) as stream:
            names = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
    except OSError as error:
        raise AuditError(f"{path}: cannot read: {error}")
    if not names:
        raise AuditError(f"{path}: empty approved list")
    return names


def self_test(cases):
    approved = read_approved(os.path.join(cases, "approved_cells.txt"))
    failures = []
    names = sorted(name for name in os.listdir(cases) if name.startswith(("good_", "bad_")))
    for name in names:
        try:
            report, passed = audit(os.path.join(cases, name), approved)
            outcome = "passed" if passed else "failed"
            detail = report.splitlines()[-1]
        except AuditError as error:
            outcome, detail = "refused", str(error)
        wanted = "passed" if name.startswith("good_") else ("failed", "refused")
        ok = outcome == wanted if isinstance(wanted, str) else outcome in wanted
        print(f"{'ok  ' if ok else 'FAIL'} {name}: {outcome} ({detail})")
        if not ok:
            failures.append(name)
    print(f"{len(names) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Audit a netlist or layout against the approved cells.")
    parser.add_argument("design", nargs="?", help="Verilog netlist, DEF or .odb")
    parser.add_argument("--approved", help="approved_cells.txt of the reduced library")
    parser.add_argument("--top", help="top module of a Verilog netlist with several")
    parser.add_argument("--router", default=os.environ.get("ROUTER"), help="command that reads an .odb")
    parser.add_argument("--report", help="also write the report here")
    parser.add_argument("--self-test", metavar="CASES", help="audit the good_* and bad_* files of CASES")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args.self_test)
        if not (args.design and args.approved):
            parser.error("a design and --approved are required")
        report, passed = audit(args.design, read_approved(args.approved), args.top, args.router)
    except AuditError as error:
        print(f"audit_netlist: ERROR: {error}", file=sys.stderr)
        return 2
    print(report)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(report + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
