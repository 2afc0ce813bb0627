#!/usr/bin/env python3
import argparse
import os
import re
import sys

CALLS = ('fail', 'mismatch')
CONTROL = {'if', 'else', 'for', 'foreach', 'while', 'repeat', 'forever', 'do', 'case', 'casez', 'casex',
           'fork', 'join', 'join_any', 'join_none', 'return', 'break', 'continue', 'end', 'task', 'endtask',
           'function', 'endfunction', 'initial', 'always', 'always_ff', 'always_comb', 'final', 'module'}
TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*|\S")


class Refused(Exception):
    pass


def mask(text):
    """Comments and string literals become blanks, so positions and lines are kept."""
    out = list(text)
    i = 0
    while i < len(text):
        if text.startswith('//', i):
            end = text.find('\n', i)
            end = len(text) if end < 0 else end
        elif text.startswith('/*', i):
            end = text.find('*/', i + 2)
            end = len(text) if end < 0 else end + 2
        elif text[i] == '"':
            end = i + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == '\\' else 1
            end += 1
        else:
            i += 1
            continue
        for j in range(i, min(end, len(text))):
            if out[j] != '\n':
                out[j] = ' '
        i = end
    return ''.join(out)


def matching_open(tokens, close):
    depth = 0
    for i in range(close, -1, -1):
        if tokens[i][0] == ')':
            depth += 1
        elif tokens[i][0] == '(':
            depth -= 1
            if depth == 0:
                return i
    return None


def matching_close(tokens, open_index):
    depth = 0
    for i in range(open_index, len(tokens)):
        if tokens[i][0] == '(':
            depth += 1
        elif tokens[i][0] == ')':
            depth -= 1
            if depth == 0:
                return i
    return None


def if_condition(tokens, close):
    """The open and close parenthesis of an if condition ending at close, or None."""
    if close < 0 or tokens[close][0] != ')':
        return None
    opening = matching_open(tokens, close)
    if opening is None or opening == 0 or tokens[opening - 1][0] != 'if':
        return None
    return opening, close


def block_start(tokens, index):
    """Index of the begin of a begin or 'begin : label' ending at index, or None."""
    if tokens[index][0] == 'begin':
        return index
    if index >= 2 and tokens[index - 1][0] == ':' and tokens[index - 2][0] == 'begin':
        return index - 2
    return None


def attribute(tokens, call):
    """The if condition that guards the call at token index call."""
    before = call - 1
    condition = if_condition(tokens, before)
    if condition:
        return condition
    start = block_start(tokens, before)
    if start is None and before >= 0 and tokens[before][0] == ';':
        # straight statements back to the begin of the block
        depth = 0
        i = before
        while i >= 0:
            word = tokens[i][0]
            if word == ')':
                depth += 1
            elif word == '(':
                depth -= 1
            elif depth == 0 and word in CONTROL:
                return None
            elif depth == 0 and block_start(tokens, i) is not None:
                start = block_start(tokens, i)
                break
            i -= 1
    if start is None:
        return None
    return if_condition(tokens, start - 1)


def in_always(tokens, index):
    """Whether the nearest enclosing process or routine above index is an always block."""
    for i in range(index, -1, -1):
        word = tokens[i][0]
        if word in ('always', 'always_ff', 'always_comb', 'always_latch'):
            return True
        if word in ('initial', 'final', 'task', 'function', 'endtask', 'endfunction', 'module'):
            return False
    return False


def line_of(text, position):
    return text.count('\n', 0, position) + 1


def instrument(path, uncounted, used, listing):
    text = open(path).read()
    masked = mask(text)
    tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(masked)]
    conditions = {}
    problems = []
    for k, (word, position) in enumerate(tokens):
        if word not in CALLS or k + 1 >= len(tokens) or tokens[k + 1][0] != '(':
            continue
        if k > 0 and tokens[k - 1][0] in ('task', 'automatic', 'static', 'function', 'void', '.'):
            continue
        close = matching_close(tokens, k + 1)
        call_text = text[position:tokens[close][1] + 1] if close is not None else text[position:position + 80]
        exempt = [words for words in uncounted if words in call_text]
        if exempt:
            used.update(exempt)
            print(f'{path}:{line_of(text, position)}: {word}( left uncounted ({exempt[0]!r})')
            continue
        condition = attribute(tokens, k)
        if condition is None:
            problems.append(f'{path}:{line_of(text, position)}: {word}( is not under a condition that can be counted')
            continue
        conditions[tokens[condition[0]][1]] = (tokens[condition[1]][1], in_always(tokens, condition[0]))
        if listing:
            print(f'{path}:{line_of(text, tokens[condition[0]][1])}: counted for {word}( '
                  f'at line {line_of(text, position)}')
    if problems:
        raise Refused('\n'.join(problems))

    # modules that hold counted conditions
    modules = []
    for match in re.finditer(r'\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)', masked):
        end = masked.find('endmodule', match.end())
        modules.append((match.start(), end if end >= 0 else len(masked), match.group(1)))
    inserts = {}
    for start, end, name in modules:
        if not any(start < opening < end for opening in conditions):
            continue
        depth = 0
        header_end = None
        for i in range(match_end(masked, start), end):
            if masked[i] == '(':
                depth += 1
            elif masked[i] == ')':
                depth -= 1
            elif masked[i] == ';' and depth == 0:
                header_end = i + 1
                break
        if header_end is None:
            raise Refused(f'{path}:{line_of(text, start)}: header of module {name} not found')
        inserts[header_end] = (
            '\n  longint unsigned checks_per_cycle = 0;\n'
            '  longint unsigned checks_other = 0;\n'
            '  function automatic bit count_check(input bit per_cycle, input logic condition);\n'
            '    if (per_cycle) checks_per_cycle++;\n'
            '    else checks_other++;\n'
            '    return condition === 1\'b1;\n'
            '  endfunction\n'
            '  final $display("CHECKS %0d (per-cycle compares %0d, other checks %0d)",\n'
            '                 checks_per_cycle + checks_other, checks_per_cycle, checks_other);\n')
    outside = [opening for opening in conditions if not any(start < opening < end for start, end, _ in modules)]
    if outside:
        raise Refused(f'{path}:{line_of(text, outside[0])}: counted condition outside a module')

    edits = []
    for opening, (close, per_cycle) in conditions.items():
        edits.append((close + 1, ' ? 1\'b1 : 1\'b0))'))
        edits.append((opening, f'(count_check(1\'b{int(per_cycle)}, '))
    edits.extend(inserts.items())
    for position, insert in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:position] + insert + text[position:]
    return text, len(conditions)


def match_end(masked, start):
    return re.compile(r'\bmodule\s+[A-Za-z_][A-Za-z0-9_$]*').match(masked, start).end()


def main():
    parser = argparse.ArgumentParser(
        description='Writes copies of bench files in which every evaluated check condition is counted.')
    parser.add_argument('files', nargs='+')
    parser.add_argument('--out', required=True, help='folder for the instrumented copies')
    parser.add_argument('--uncounted', action='append', default=[],
                        help='text of a call that is a failure without a condition, such as a watchdog')
    parser.add_argument('--list', action='store_true', help='name every counted condition')
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    used = set()
    status = 0
    for path in args.files:
        try:
            text, count = instrument(path, args.uncounted, used, args.list)
        except Refused as error:
            print(f'FAIL {error}'.replace('\n', '\nFAIL '))
            status = 1
            continue
        with open(os.path.join(args.out, os.path.basename(path)), 'w') as handle:
            handle.write(text)
        print(f'{path}: {count} check conditions counted')
    for words in args.uncounted:
        if words not in used:
            print(f'FAIL no call holds the uncounted text {words!r}')
            status = 1
    sys.exit(status)


if __name__ == '__main__':
    main()
