#!/usr/bin/env python3
"""Where the placed cells come from: cells by the step that added them and by kind.

Reads the instance lists of the flow's stage databases in order (name, master, area in um2 a line, as
flow/dump_cells.tcl writes them) and, for each stage, takes the cells that the stage added (names that
the stage before did not hold) and removed. Each added cell gets a class from its master (taps, ties,
fill, lockup latch) or from the prefix that the step gives its name. Prints a table of count and area for
each stage and class, with the count that is still there in the last list, and the totals of the last
list by class.

Fails (exit 1) on a list without its header or with a count that differs from its lines, a line that it
cannot parse, and an added cell that no class takes, so that the table always covers every cell.
"""

import argparse
import collections
import re
import sys

TITLE = re.compile(r'^# cells of (\S+): (\d+)$')
LINE = re.compile(r'^(\S+) (\S+) (\d+(?:\.\d+)?)$')

# by master, first
MASTER_CLASSES = [
    (re.compile(r'^TAPCELL'), 'taps and row ends'),
    (re.compile(r'^TIE(HI|LO)'), 'tie cells'),
    (re.compile(r'^(FILLER|DECAP)'), 'fill and decap'),
    (re.compile(r'^DLL'), 'scan lockup latch'),
    # a stage adds registers only in a functional ECO, whose new registers keep their RTL names
    (re.compile(r'^SDFH'), 'registers added by a functional ECO'),
]

# by the last part of the name (hierarchy stripped), then
NAME_CLASSES = [
    (re.compile(r'^(input|output)\d+$'), 'port buffers'),
    (re.compile(r'^rebuffer\d+$'), 'buffers of timing repair'),
    (re.compile(r'^(remap|clone|split)\d+$'), 'logic rebuilt by timing repair'),
    (re.compile(r'^(load_slew|wire|max_cap)\d+$'), 'buffers of design repair (slew, load, fanout)'),
    (re.compile(r'^hold\d+$'), 'hold buffers'),
    (re.compile(r'^_\d+__(half|sum|majority|carry)$'), 'full adders beside the ports, rebuilt'),
    (re.compile(r'^eco_repeater_\d+$'), 'repeaters of the ECO stage'),
    (re.compile(r'^(clkbuf_|clock_trunk_split|sram_clock_)'), 'clock tree'),
    (re.compile(r'^eco\d+_cell_\d+$'), 'logic copied by a functional ECO'),
    (re.compile(r'^eco\d+_gate_\d+$'), 'clock gates added by a functional ECO'),
    (re.compile(r'^(eco\d+_gate_\d+_clkbuf|eco\d+_clk_(leaf|branch)_\d+)$'), 'clock buffers added by a functional ECO'),
]


class CensusError(Exception):
    pass


def read_list(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CensusError(f'{path}: {error.strerror}')
    if not lines or not TITLE.match(lines[0]):
        raise CensusError(f'{path}:1: not a cell list title')
    cells = {}
    for number, line in enumerate(lines[1:], start=2):
        match = LINE.match(line)
        if not match:
            raise CensusError(f'{path}:{number}: cannot parse {line!r}')
        cells[match.group(1)] = (match.group(2), float(match.group(3)))
    if len(cells) != int(TITLE.match(lines[0]).group(2)):
        raise CensusError(f'{path}: the title gives {TITLE.match(lines[0]).group(2)} cells, '
                          f'the list holds {len(cells)}')
    return cells


def classify(name, master):
    for pattern, label in MASTER_CLASSES:
        if pattern.match(master):
            return label
    leaf = name.rsplit('/', 1)[-1]
    for pattern, label in NAME_CLASSES:
        if pattern.match(leaf):
            return label
    return None


def census(stages):
    """stages: [(label, cells)]; returns the rows, the last list's classes and the unclassified cells."""
    first_label, first = stages[0]
    last = stages[-1][1]
    origin = {name: 'netlist' for name in first}
    rows = [(first_label, 'netlist', len(first), sum(a for _, a in first.values()), 0,
             sum(1 for n in first if n in last))]
    unknown = []
    previous = first
    for label, cells in stages[1:]:
        added = collections.defaultdict(list)
        for name, (master, area) in cells.items():
            if name in previous:
                continue
            kind = classify(name, master)
            if kind is None:
                unknown.append(f'{label}: {name} ({master})')
                kind = 'unclassified'
            added[kind].append((name, area))
            origin.setdefault(name, kind)
        removed = collections.Counter()
        for name in previous:
            if name not in cells:
                removed[origin.get(name, 'netlist')] += 1
        for kind in sorted(set(added) | set(removed)):
            names = added.get(kind, [])
            rows.append((label, kind, len(names), sum(a for _, a in names), removed.get(kind, 0),
                         sum(1 for n, _ in names if n in last)))
        previous = cells
    final = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, area) in last.items():
        kind = origin.get(name, 'netlist')
        if kind == 'netlist':
            kind = 'SRAM macros' if master.startswith('fakeregfile') else 'synthesized netlist'
        final[kind][0] += 1
        final[kind][1] += area
    return rows, final, unknown


def render(rows, final):
    steps = '=' * 19 + ' ' + '=' * 47 + ' ======= ========== ======= ======='
    out = ['cells added and removed by each step', '', steps,
           'stage               class                                           added   area um2   removed in last',
           steps]
    for label, kind, count, area, removed, kept in rows:
        out.append(f'{label:<19} {kind:<47} {count:>7} {area:>10.1f} {removed:>7} {kept:>7}')
    out.append(steps)
    classes = '=' * 47 + ' ======= ========== ======'
    out += ['', 'cells of the last list by class', '', classes,
            'class                                           cells   area um2   share', classes]
    total = sum(c for c, _ in final.values())
    total_area = sum(a for _, a in final.values())
    for kind, (count, area) in sorted(final.items(), key=lambda item: -item[1][0]):
        out.append(f'{kind:<47} {count:>7} {area:>10.1f} {100.0 * count / total:5.1f}%')
    out.append(f'{"total":<47} {total:>7} {total_area:>10.1f} 100.0%')
    out.append(classes)
    return '\n'.join(out) + '\n'


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--stage', action='append', required=True, metavar='LABEL=FILE',
                        help='a stage list, in flow order; the first is the netlist')
    parser.add_argument('--exclude', action='append', default=[],
                        help='class left out of the last list (fill, say); may repeat')
    parser.add_argument('--out', help='also write the tables to this file')
    args = parser.parse_args(argv)
    try:
        stages = []
        for entry in args.stage:
            if '=' not in entry:
                raise CensusError(f'--stage {entry!r}: LABEL=FILE expected')
            label, path = entry.split('=', 1)
            stages.append((label, read_list(path)))
        if len(stages) < 2:
            raise CensusError('at least two stages are needed')
    except CensusError as error:
        print(f'cell_census: FAIL: {error}')
        return 1
    rows, final, unknown = census(stages)
    for kind in args.exclude:
        final.pop(kind, None)
    text = render(rows, final)
    print(text, end='')
    if args.out:
        with open(args.out, 'w') as handle:
            handle.write(text)
    if unknown:
        print(f'cell_census: FAIL: {len(unknown)} added cells in no class, first: {unknown[0]}')
        return 1
    print('cell_census: pass')
    return 0


if __name__ == '__main__':
    sys.exit(main())
