#!/usr/bin/env python3
"""Traces each slack change between the base and revision 1 to the wires it crosses.

usage: eco/trace_changes.py BASE_BUILD BASE_SIGNOFF ECO_BUILD ECO_SIGNOFF [LIMIT_PS]

For every kind, mode and corner whose worst slack moved by more than LIMIT_PS
(default 5), both runs' worst paths are timed again on sign-off's SPEF. The
nets of both paths, clock paths included, whose load changed are listed with
the nets routed again by metal revision 1 that couple to them in the
revision's SPEF (or, for a wire that left, in the base's), or with the note
that the net itself was routed again. The exit status is a failure when a
change has no such net. The clock nets whose load changed anywhere follow,
for information.
"""
import json
import re
import subprocess
import sys

KINDS = {'setup': 'max', 'output_setup': 'max', 'recovery': 'max',
         'hold': 'min', 'output_hold': 'min', 'removal': 'min'}


def slacks(report):
    table = {}
    for item in json.load(open(report))['checks']['slack']['items']:
        match = re.match(r'([-\d.e]+) ns .*?, (.*)$', item['text'])
        if not match:
            raise SystemExit(f'unread slack item in {report}: {item}')
        table[item['name']] = (float(match.group(1)), match.group(2))
    return table


def references(signoff, mode, corner):
    found = set()
    for line in open(f'{signoff}/timing/{mode}/{corner}/effective.sdc'):
        match = re.search(r'-reference_pin \[get_pins \{([^}]*)\}\]', line)
        if match:
            found.add(match.group(1))
    return sorted(found)


def path_nets(build, signoff, mode, corner, delay, text, arrivals=()):
    start, _, end = text.partition(' to ')
    command = ['openroad', '-no_init', '-exit', 'eco/trace.tcl']
    environment = {'ODB': f'{build}/finish/crx.odb', 'SPEF': f'{signoff}/parasitics/{corner}.spef',
                   'CORNER': corner, 'MODE': mode, 'FROM': start, 'TO': end or start, 'DELAY': delay,
                   'ARRIVALS': ' '.join(arrivals)}
    import os
    result = subprocess.run(command, capture_output=True, text=True, env={**os.environ, **environment}, timeout=900)
    nets = {}
    slack = None
    # The load stands on a driver's line, and its net's name on the line after.
    load = None
    for line in result.stdout.splitlines():
        match = re.match(r'arrival (\S+) ([-\d.]+)', line)
        if match:
            nets['arrival ' + match.group(1)] = float(match.group(2))
        match = re.match(r'\s+([\d.]+)\s+[-\d.]+\s+[-\d.]+ [\^v] ', line)
        if match:
            load = float(match.group(1))
        match = re.match(r'\s+(\S+) \(net\)$', line)
        if match:
            if load is not None:
                nets[match.group(1).replace('\\', '')] = load
            load = None
        match = re.match(r'slack ([-\d.]+)', line)
        if match:
            slack = float(match.group(1))
    if slack is None:
        raise SystemExit(f'{start} to {end} was not timed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}')
    return slack, nets


def spef_names(spef):
    text = open(spef).read()
    names = {}
    for line in text.split('*NAME_MAP', 1)[1].split('*D_NET', 1)[0].splitlines():
        parts = line.split()
        if len(parts) == 2:
            names[parts[0]] = parts[1].replace('\\', '')
    return text, names


def couplings(spef, wanted, eco_nets):
    text, names = spef_names(spef)
    found = {}
    for block in text.split('*D_NET ')[1:]:
        key = block.split(None, 1)[0]
        net = names.get(key, '')
        if net not in wanted or '*CAP' not in block:
            continue
        # Either node of a coupling line may be this net's.
        for line in block.split('*CAP', 1)[1].split('*RES', 1)[0].strip().splitlines():
            parts = line.split()
            if len(parts) == 4:
                first, second = parts[1].split(':')[0], parts[2].split(':')[0]
                other = names.get(second if first == key else first, '')
                if other in eco_nets:
                    found.setdefault(net, {}).setdefault(other, 0.0)
                    found[net][other] += float(parts[3]) * 1000
    return found


def merged(revision, base):
    """couplings to ECO nets in revision 1's SPEF, and in the base's to wires that were routed again"""
    found = {net: dict(others) for net, others in revision.items()}
    for net, others in base.items():
        for other, cap in others.items():
            found.setdefault(net, {}).setdefault(f'{other} (r18 wire)', cap)
    return found


def totals(spef):
    text, names = spef_names(spef)
    found = {}
    for block in text.split('*D_NET ')[1:]:
        parts = block.split(None, 2)
        found[names.get(parts[0], parts[0])] = float(parts[1]) * 1000
    return found


def clock_nets(base_signoff, eco_signoff, eco_nets, corner='slow_1p08V_125C'):
    """clock nets whose load changed, with the ECO nets that couple to them"""
    before = totals(f'{base_signoff}/parasitics/{corner}.spef')
    after = totals(f'{eco_signoff}/parasitics/{corner}.spef')
    clocks = {net for net in after if re.match(r'(clknet_|clock_|clk$|pclk$|.*_clk$)', net)}
    changed = {net: (before.get(net, 0.0), after[net]) for net in clocks if abs(after[net] - before.get(net, 0.0)) > 0.05}
    coupled = merged(couplings(f'{eco_signoff}/parasitics/{corner}.spef', set(changed), eco_nets),
                     couplings(f'{base_signoff}/parasitics/{corner}.spef', set(changed), eco_nets))
    print(f'for information, clock nets whose load changed at {corner}: {len(changed)}')
    for net, (old, new) in sorted(changed.items()):
        cause = ', '.join(f'{other} {cap:.2f} fF' for other, cap in sorted(coupled.get(net, {}).items(), key=lambda x: -x[1]))
        print(f'  {net} {old:.2f} -> {new:.2f} fF: {cause or "no coupling to an ECO net"}')
    return sum(1 for net in changed if net not in coupled)


def main():
    base_build, base_signoff, eco_build, eco_signoff = sys.argv[1:5]
    limit = float(sys.argv[5]) if len(sys.argv) > 5 else 5.0
    eco_nets = set()
    for line in open(f'{eco_build}/finish/metal1.rpt'):
        if line.startswith('nets routed again: ') and not line.split(': ')[1][0].isdigit():
            eco_nets = {name.replace('\\', '') for name in line.split(': ', 1)[1].split()}
    if not eco_nets:
        raise SystemExit('no list of nets routed again')
    base, revision = slacks(f'{base_signoff}/report.json'), slacks(f'{eco_signoff}/report.json')
    untraced = 0
    for name in sorted(base):
        change = (revision[name][0] - base[name][0]) * 1000
        if abs(change) <= limit:
            continue
        kind, mode, corner = name.split('/')
        delay = KINDS.get(kind)
        print(f'{name}: {base[name][0]:.4f} -> {revision[name][0]:.4f} ns ({change:+.1f} ps)')
        if delay is None:
            print('  not traced: no path kind')
            untraced += 1
            continue
        pins = sorted(set(references(base_signoff, mode, corner)) | set(references(eco_signoff, mode, corner)))
        _, base_nets = path_nets(base_build, base_signoff, mode, corner, delay, base[name][1], pins)
        _, eco_nets_base_path = path_nets(eco_build, eco_signoff, mode, corner, delay, base[name][1], pins)
        if set(references(base_signoff, mode, corner)) != set(references(eco_signoff, mode, corner)):
            print(f'  port budget reference: {", ".join(references(base_signoff, mode, corner))} -> '
                  f'{", ".join(references(eco_signoff, mode, corner))}')
        for pin in pins:
            key = 'arrival ' + pin
            print(f'  clock arrival at {pin}: {base_nets[key]:.5f} -> {eco_nets_base_path[key]:.5f} ns')
        _, eco_path = path_nets(eco_build, eco_signoff, mode, corner, delay, revision[name][1])
        changed = {}
        for nets_eco, label in ((eco_nets_base_path, 'base path'), (eco_path, 'revision path')):
            for net, load in nets_eco.items():
                if net.startswith('arrival '):
                    continue
                before = base_nets.get(net)
                if before is None:
                    _, other = path_nets(base_build, base_signoff, mode, corner, delay, revision[name][1])
                    base_nets.update(other)
                    before = base_nets.get(net)
                if before is not None and abs(load - before) > 0.0001:
                    changed[net] = (before, load, label)
        coupled = merged(couplings(f'{eco_signoff}/parasitics/{corner}.spef', set(changed), eco_nets),
                         couplings(f'{base_signoff}/parasitics/{corner}.spef', set(changed), eco_nets))
        if not changed:
            print('  no net on either path changed its load')
            untraced += 1
        for net, (before, after, label) in sorted(changed.items()):
            cause = 'routed again by the ECO' if net in eco_nets else \
                ', '.join(f'{other} {cap:.2f} fF' for other, cap in sorted(coupled.get(net, {}).items(), key=lambda x: -x[1])) \
                or 'no coupling to an ECO net'
            if net not in eco_nets and not coupled.get(net):
                untraced += 1
            print(f'  {label}: {net} {before * 1000:.2f} -> {after * 1000:.2f} fF: {cause}')
    print(f'{untraced} changes over {limit:g} ps not traced to a net of the ECO')
    clock_nets(base_signoff, eco_signoff, eco_nets)
    return 1 if untraced else 0


if __name__ == '__main__':
    sys.exit(main())
