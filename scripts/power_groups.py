#!/usr/bin/env python3
"""Register groups by power, from the sign-off power table and the workload activity.

usage: power_groups.py INSTANCES.tsv ACTIVITY.tcl [--top N] [--match REGEX] [--sum NAME=REGEX ...]

INSTANCES.tsv is the per-instance table of the sign-off power run (power/instances.tsv),
ACTIVITY.tcl the pin activity of the same workload (activity/activity.tcl).
"""

import argparse
import collections
import re
import sys

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
REGISTER_NAME = re.compile(r'^(.*?)\$_(\w+?)_\w*$')
ENTRY_GROUPS = re.compile(r'^u_(output|ingest)\.g_entry\[\d+\]\.(queue|fifo)_q')


def read_activity(path):
    activity = {}
    with open(path) as source:
        for line in source:
            found = ACTIVITY_LINE.match(line.rstrip('\n'))
            if found:
                activity[found.group(1).replace('\\', '')] = float(found.group(2))
            elif line.startswith('set "::so::activity('):
                sys.exit(f'power_groups: unparsed activity line: {line.strip()}')
    return activity


def group_of(register):
    base = re.sub(r'\[\d+\]$', '', register)
    if ENTRY_GROUPS.match(base):
        return re.sub(r'(g_byte)\[\d+\]', r'\1[N]', base)
    return re.sub(r'\[\d+\]', '[N]', base)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('instances')
    parser.add_argument('activity')
    parser.add_argument('--top', type=int, default=40)
    parser.add_argument('--match', default='')
    parser.add_argument('--sum', action='append', default=[])
    arguments = parser.parse_args()

    activity = read_activity(arguments.activity)
    core_clock = activity.get('core_clk')
    if not core_clock:
        sys.exit('power_groups: no activity for core_clk')

    groups = collections.defaultdict(lambda: {'bits': 0, 'power': 0.0, 'clock': 0.0, 'toggles': 0.0,
                                              'kind': set()})
    gates = collections.defaultdict(lambda: {'cells': 0, 'power': 0.0, 'open': 0.0})
    totals = collections.Counter()
    rows = 0
    with open(arguments.instances) as source:
        header = source.readline().rstrip('\n').split('\t')
        if header[:2] != ['instance', 'cell'] or header[-1] != 'total_w':
            sys.exit(f'power_groups: unexpected header in {arguments.instances}')
        for line in source:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                sys.exit(f'power_groups: unparsed line: {line.strip()}')
            name, cell, power = fields[0], fields[1], float(fields[-1])
            rows += 1
            if 'slgcp' in cell:
                owner = re.sub(r'\.u_cell$', '', name)
                key = re.sub(r'\[\d+\]', '[N]', owner)
                entry = gates[key]
                entry['cells'] += 1
                entry['power'] += power
                entry['open'] += activity.get(name + '.GCLK', 0.0) / core_clock
                totals['gates'] += power
                continue
            if 'dfrbp' not in cell:
                continue
            found = REGISTER_NAME.match(name)
            register = found.group(1) if found else name
            kind = found.group(2) if found else 'spare'
            entry = groups[group_of(register)]
            entry['bits'] += 1
            entry['power'] += power
            entry['clock'] += activity.get(name + '.CLK', 0.0) / core_clock
            entry['toggles'] += 2.0 * activity.get(name + '.Q', 0.0) / core_clock
            entry['kind'].add('enable' if kind.startswith('DFFE') else 'plain' if found else 'spare')
            totals['registers'] += power
    if rows == 0:
        sys.exit(f'power_groups: no rows in {arguments.instances}')

    print(f'registers {totals["registers"] * 1e3:.2f} mW, clock gates {totals["gates"] * 1e3:.2f} mW')
    print()
    print('group\tbits\tload\tmW\tuW_per_bit\tclocked_per_cycle\tq_toggles_per_cycle')
    ordered = sorted(groups.items(), key=lambda item: -item[1]['power'])
    shown = 0
    for key, entry in ordered:
        if arguments.match and not re.search(arguments.match, key):
            continue
        if shown == arguments.top:
            break
        shown += 1
        bits = entry['bits']
        print(f'{key}\t{bits}\t{"/".join(sorted(entry["kind"]))}\t{entry["power"] * 1e3:.3f}\t'
              f'{entry["power"] / bits * 1e6:.2f}\t{entry["clock"] / bits:.4f}\t{entry["toggles"] / bits:.4f}')
    if arguments.sum:
        print()
        print('sum\tbits\tmW\tgates\tgate_mW')
        for item in arguments.sum:
            name, _, pattern = item.partition('=')
            if not pattern:
                sys.exit(f'power_groups: --sum wants NAME=REGEX, not {item}')
            chosen = [entry for key, entry in groups.items() if re.search(pattern, key)]
            chosen_gates = [entry for key, entry in gates.items() if re.search(pattern, key)]
            if not chosen:
                sys.exit(f'power_groups: --sum {name} matches no register group')
            print(f'{name}\t{sum(entry["bits"] for entry in chosen)}\t'
                  f'{sum(entry["power"] for entry in chosen) * 1e3:.3f}\t'
                  f'{sum(entry["cells"] for entry in chosen_gates)}\t'
                  f'{sum(entry["power"] for entry in chosen_gates) * 1e3:.3f}')
    if gates:
        print()
        print('clock_gate\tcells\tmW\topen_per_cycle')
        for key, entry in sorted(gates.items(), key=lambda item: -item[1]['power']):
            if arguments.match and not re.search(arguments.match, key):
                continue
            print(f'{key}\t{entry["cells"]}\t{entry["power"] * 1e3:.3f}\t{entry["open"] / entry["cells"]:.4f}')


if __name__ == '__main__':
    main()
