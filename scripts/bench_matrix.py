#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time


def parse_pair(text):
    name, _, value = text.partition('=')
    if not name or not value:
        raise argparse.ArgumentTypeError(f'expected NAME=VALUE, got {text!r}')
    return name, value


def run_name(plusargs):
    return plusargs.replace('+', '').replace(' ', ',')


def short_name(plusargs):
    words = dict(word.lstrip('+').partition('=')[::2] for word in plusargs.split())
    return words.get('test', run_name(plusargs)) + words.get('seed', '')


def bench_runs(design):
    with open(design) as handle:
        return json.load(handle)['bench']['plusargs']


def run_one(job, timeout, trailer):
    side, command, point, point_args, plusargs, log = job
    os.makedirs(os.path.dirname(log), exist_ok=True)
    start = time.monotonic()
    arguments = shlex.split(command) + plusargs.split() + point_args.split()
    with open(log, 'w') as handle:
        handle.write('# ' + ' '.join(shlex.quote(word) for word in arguments) + '\n')
        handle.flush()
        try:
            result = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = 'timeout'
    seconds = time.monotonic() - start
    with open(log, errors='replace') as handle:
        lines = handle.read().splitlines()
    while lines and trailer and re.fullmatch(trailer, lines[-1]):
        lines.pop()
    last = lines[-1] if lines else ''
    passed = status == 0 and last == 'BENCH PASS'
    if status == 'timeout':
        with open(log, 'a') as handle:
            handle.write(f'run stopped after {timeout} s\n')
    reason = ''
    if not passed:
        errors = [line for line in lines if line.startswith(('ERROR', 'Error', '%Error', 'FATAL', 'Fatal'))]
        reason = errors[0] if errors else f'exit {status}, last line {last!r}'
    return side, point, plusargs, passed, seconds, reason


def table(results, sides, points, runs):
    header = ['side', 'point'] + [short_name(run) for run in runs] + ['total s']
    rows = []
    for side in sides:
        for point in points:
            row = [side, point]
            total = 0.0
            for run in runs:
                passed, seconds, _ = results[(side, point, run)]
                total += seconds
                row.append(f'{"pass" if passed else "FAIL"} {seconds:.1f}')
            row.append(f'{total:.0f}')
            rows.append(row)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ['  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description='Runs the bench runs of design.json at each clock point, side by side.')
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--side', type=parse_pair, action='append', required=True,
                        help='NAME=COMMAND, the simulator command with its sources, before the plusargs')
    parser.add_argument('--point', type=parse_pair, action='append', required=True,
                        help='NAME=PLUSARGS of a clock point')
    parser.add_argument('--out', required=True, help='logs go to OUT/SIDE/POINT/RUN.log')
    parser.add_argument('--jobs', type=int, required=True)
    parser.add_argument('--timeout', type=int, default=900, help='seconds a run may take')
    parser.add_argument('--table', required=True)
    parser.add_argument('--trailer', help='lines after BENCH PASS that match this are skipped, such as added counts')
    args = parser.parse_args()

    runs = bench_runs(args.design)
    if not runs:
        sys.exit(f'no bench runs in {args.design}')
    sides = [name for name, _ in args.side]
    points = [name for name, _ in args.point]
    jobs = [(side, command, point, point_args, run,
             os.path.join(args.out, side, point, run_name(run) + '.log'))
            for side, command in args.side for point, point_args in args.point for run in runs]

    start = time.monotonic()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for side, point, run, passed, seconds, reason in pool.map(lambda job: run_one(job, args.timeout, args.trailer), jobs):
            results[(side, point, run)] = (passed, seconds, reason)
            if not passed:
                print(f'FAIL {side} {point} {run_name(run)}: {reason}', flush=True)
    wall = time.monotonic() - start

    failed = sum(1 for passed, _, _ in results.values() if not passed)
    summary = table(results, sides, points, runs)
    summary += (f'\n\n{len(results)} runs, {failed} failed, {wall:.0f} s on {args.jobs} jobs, '
                f'{sum(seconds for _, seconds, _ in results.values()):.0f} s of runs\n')
    with open(args.table, 'w') as handle:
        handle.write(summary)
    print(summary, end='')
    print(f'bench matrix: {"PASS" if failed == 0 else "FAIL"}')
    sys.exit(0 if failed == 0 else 1)


if __name__ == '__main__':
    main()
