#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def run_name(plusargs):
    return plusargs.replace('+', '').replace(' ', ',')


def checks(log):
    if not os.path.exists(log):
        return None, 'no log'
    lines = open(log, errors='replace').read().splitlines()
    counts = [(int(match.group(1)), int(match.group(3))) for match in
              (re.fullmatch(r'CHECKS (\d+) \(per-cycle compares (\d+), other checks (\d+)\)', line) for line in lines)
              if match]
    verdict = 'pass' if 'BENCH PASS' in lines else 'FAIL'
    if not counts:
        return None, verdict
    return (sum(total for total, _ in counts), sum(other for _, other in counts)), verdict


def main():
    parser = argparse.ArgumentParser(description='Table of counted checks per bench run, before and after.')
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--before', required=True, help='folder of the logs before, one RUN.log per run')
    parser.add_argument('--after', required=True)
    parser.add_argument('--title', default='')
    args = parser.parse_args()

    runs = json.load(open(args.design))['bench']['plusargs']
    rows = [('run', 'checks before', 'checks after', 'difference',
             'other before', 'other after', 'difference')]
    status = 0
    totals = [0, 0, 0, 0]
    for run in runs:
        before, before_verdict = checks(os.path.join(args.before, run_name(run) + '.log'))
        after, after_verdict = checks(os.path.join(args.after, run_name(run) + '.log'))
        if before is None or after is None or 'FAIL' in (before_verdict, after_verdict):
            status = 1
        note = ' (run failed)' if 'FAIL' in (before_verdict, after_verdict) else ''
        if before is None or after is None:
            rows.append((run + note, 'missing' if before is None else str(before[0]),
                         'missing' if after is None else str(after[0]), '-', '-', '-', '-'))
            continue
        for i, value in enumerate((before[0], after[0], before[1], after[1])):
            totals[i] += value
        rows.append((run + note, str(before[0]), str(after[0]), f'{after[0] - before[0]:+d}',
                     str(before[1]), str(after[1]), f'{after[1] - before[1]:+d}'))
    rows.append(('all runs', str(totals[0]), str(totals[1]), f'{totals[1] - totals[0]:+d}',
                 str(totals[2]), str(totals[3]), f'{totals[3] - totals[2]:+d}'))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    if args.title:
        print(args.title)
    for row in rows:
        print('  '.join([row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]))
    if status:
        print('FAIL a run failed or printed no check count')
    sys.exit(status)


if __name__ == '__main__':
    main()
