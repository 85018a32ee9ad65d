#!/usr/bin/env python3
"""Cell models and SDF that Icarus can annotate, from the kit's models and a routed block's SDF."""
import argparse
import re
import sys

# Icarus accepts no 'ifnone' on an edge-sensitive path. Every combinational
# path of the kit's models is written edge-sensitive with the input as its
# data, so it becomes a plain path, and conditions are dropped.
EDGE_PATH = re.compile(r'^(\s*)\((?:posedge|negedge)\s+(\w+)\s*=>\s*\((\w+)\s*:\s*(\w+)\s*\)\s*\)\s*=\s*(\([^)]*\))\s*;\s*$')
CONDITION = re.compile(r'^\s*(if\s*\(.*\)|ifnone)\s*$')
MAX_DELAY = re.compile(r'\((-?[0-9.]+)?:(-?[0-9.]+)?:(-?[0-9.]+)\)')


def cells(source, target):
    out = []
    seen = set()
    inside = False
    paths = 0
    for line in open(source):
        stripped = line.strip()
        if stripped == 'specify':
            inside = True
            seen = set()
        elif stripped == 'endspecify':
            inside = False
        elif inside:
            if CONDITION.match(line):
                continue
            found = EDGE_PATH.match(line)
            if found and found.group(2) == found.group(4):
                line = f'{found.group(1)}({found.group(2)} => {found.group(3)}) = {found.group(5)};\n'
                paths += 1
            if '=>' in line:
                if line.strip() in seen:
                    continue
                seen.add(line.strip())
        out.append(line)
    if paths == 0:
        sys.exit(f'reset_race_sdf: no edge-sensitive combinational path found in {source}')
    open(target, 'w').writelines(out)
    return paths


def sdf(source, target):
    """Keeps the unconditional IOPATH delays of the standard cells, at their maximum."""
    lines = open(source).read().split('\n')
    out = []
    index = 0
    kept = 0
    dropped = {'interconnect': 0, 'cond': 0, 'macro': 0}
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if stripped == '(CELL' and index + 1 < len(lines) and 'CELLTYPE "RM_' in lines[index + 1]:
            # SRAM models carry no paths to annotate
            while lines[index] != ' )':
                index += 1
            index += 1
            dropped['macro'] += 1
            continue
        if stripped.startswith('(INTERCONNECT'):
            dropped['interconnect'] += 1
            index += 1
            continue
        if stripped.startswith('(COND'):
            while not lines[index].rstrip().endswith(')))'):
                index += 1
            index += 1
            dropped['cond'] += 1
            continue
        if stripped == '(TIMINGCHECK':
            while lines[index] != '  )':
                index += 1
            index += 1
            continue
        if stripped.startswith('(IOPATH'):
            line = MAX_DELAY.sub(lambda m: f'({m.group(3)}:{m.group(3)}:{m.group(3)})',
                                 line.replace('::', ':0:'))
            kept += 1
        out.append(line)
        index += 1
    if kept == 0:
        sys.exit(f'reset_race_sdf: no IOPATH delay found in {source}')
    open(target, 'w').write('\n'.join(out))
    return kept, dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cells', nargs=2, metavar=('SOURCE', 'TARGET'), required=True)
    parser.add_argument('--sdf', nargs=2, metavar=('SOURCE', 'TARGET'), required=True)
    args = parser.parse_args()
    paths = cells(*args.cells)
    kept, dropped = sdf(*args.sdf)
    print(f'reset_race_sdf: {paths} cell paths made plain; {kept} IOPATH delays kept, '
          f'{dropped["interconnect"]} interconnect delays, {dropped["cond"]} conditional delays '
          f'and {dropped["macro"]} SRAM cells left out')


if __name__ == '__main__':
    main()
