#!/usr/bin/env python3
"""Worst slack of each kind, mode and corner in two sign-off reports, side by side.

usage: eco/slack_table.py BASE_REPORT REVISION_REPORT [LIMIT_PS]

Rows whose slack moved by more than LIMIT_PS (default 5) are marked, with the
path of each run, so that each change can be traced to the nets it crosses.
"""
import json
import re
import sys


def slacks(path):
    report = json.load(open(path))
    items = report['checks']['slack']['items']
    table = {}
    for item in items:
        match = re.match(r'([-\d.e]+) ns .*?, (.*)$', item['text'])
        if not match:
            raise SystemExit(f'unread slack item in {path}: {item}')
        table[item['name']] = (float(match.group(1)), match.group(2))
    return table


def main():
    base, revision = slacks(sys.argv[1]), slacks(sys.argv[2])
    limit = float(sys.argv[3]) if len(sys.argv) > 3 else 5.0
    if set(base) != set(revision):
        raise SystemExit(f'the reports time different items: {sorted(set(base) ^ set(revision))}')
    moved = 0
    print(f'{"kind":<13} {"mode":<5} {"corner":<16} {"base ns":>9} {"revision ns":>12} {"change ps":>10}')
    for name in sorted(base, key=lambda n: (n.split('/')[1], n.split('/')[0], n.split('/')[2])):
        kind, mode, corner = name.split('/')
        change = (revision[name][0] - base[name][0]) * 1000
        mark = ''
        if abs(change) > limit:
            moved += 1
            mark = '  *'
        print(f'{kind:<13} {mode:<5} {corner:<16} {base[name][0]:9.4f} {revision[name][0]:12.4f} {change:10.1f}{mark}')
        if mark:
            print(f'    base:     {base[name][1]}')
            print(f'    revision: {revision[name][1]}')
    print(f'{moved} of {len(base)} items moved by more than {limit:g} ps')


if __name__ == '__main__':
    main()
