#!/usr/bin/env python3
"""Compare the net capacitance of two SPEF files of one design.

    spef_compare.py FLOW.spef SIGNOFF.spef [--min-pf 0.1] [--worst 5]

Each file's total net capacitance (*D_NET) is read in its own *C_UNIT, so
two extractions of one corner compare directly. Over the nets present in
both whose capacitance in the second file is above --min-pf, it prints the
net count and the median, lowest and highest ratio of the second file's
figure to the first's, with the nets furthest off in each direction. It
exits non-zero on a file without a *C_UNIT line or without nets in common.
"""
import argparse
import statistics
import sys


def load(path):
    unit = None
    names = {}
    caps = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                fields = line.split()
                scale = {'PF': 1.0, 'FF': 1e-3}.get(fields[2].upper())
                if scale is None:
                    sys.exit(f'{path}: unknown capacitance unit {fields[2]}')
                unit = float(fields[1]) * scale
            elif line.startswith('*NAME_MAP'):
                in_map = True
            elif line.startswith('*D_NET'):
                in_map = False
                if unit is None:
                    sys.exit(f'{path}: no *C_UNIT line ahead of the nets')
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace('\\', '')
                caps[name] = float(fields[2]) * unit
            elif in_map and line.startswith('*'):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                elif fields and fields[0] in ('*PORTS', '*POWER_NETS', '*GROUND_NETS'):
                    in_map = False
    if not caps:
        sys.exit(f'{path}: no nets read')
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('flow')
    parser.add_argument('signoff')
    parser.add_argument('--min-pf', type=float, default=0.1)
    parser.add_argument('--worst', type=int, default=5)
    args = parser.parse_args()
    flow = load(args.flow)
    signoff = load(args.signoff)
    rows = sorted((signoff[name] / flow[name], name, flow[name], signoff[name])
                  for name in flow if name in signoff and signoff[name] > args.min_pf and flow[name] > 0)
    if not rows:
        sys.exit('no nets in common above the threshold')
    ratios = [row[0] for row in rows]
    print(f'nets over {args.min_pf} pF in both: {len(rows)}; second/first ratio: '
          f'median {statistics.median(ratios):.4f}, lowest {ratios[0]:.4f}, highest {ratios[-1]:.4f}')
    for title, part in (('lowest', rows[:args.worst]), ('highest', rows[::-1][:args.worst])):
        for ratio, name, first, second in part:
            print(f'  {title} {ratio:.4f} {name} {first * 1e3:.2f} fF / {second * 1e3:.2f} fF')


if __name__ == '__main__':
    main()
