#!/usr/bin/env python3
"""Worst setup and hold slack of the final layout by path group of the engine.

Reads the endpoint reports that the flow's final timing writes (one line for each endpoint's worst path:
slack in ps, launching and capturing clock, startpoint, endpoint), setup at SS and hold at FF, and sorts
every endpoint into the first group of GROUPS whose rule it meets. Prints a table with, for each group,
the number of endpoints and the worst slack with its path, for setup and for hold.

Fails (exit 1) on a line that it cannot parse, a report without its header or with a path count that
differs from its lines, a clock other than clk and hclk, and a group that no endpoint falls into, since
each of these means that a report or a rule no longer matches the design.
"""

import argparse
import re
import sys

CLOCKS = {'clk', 'hclk', '-'}
HEADER = 'slack_ps start_clock end_clock startpoint endpoint'
TITLE = re.compile(r'^# endpoints: (setup|hold) at (slow|fast), mode (\S+), (\d+) paths$')
LINE = re.compile(r'^(-?\d+(?:\.\d+)?) (\S+) (\S+) (\S+) (\S+)$')

INGRESS_IN = re.compile(r'^(in_valid|in_sop|in_eop|in_hdr|in_data|in_keep)(\[\d+\])?$')
READ_RESPONSE_IN = re.compile(r'^mem_rd_rsp_(valid|data)(\[\d+\])?$')
READ_REQUEST_OUT = re.compile(r'^mem_rd_req_(valid|addr)(\[\d+\])?$')
WRITE_OUT = re.compile(r'^mem_wr_req_(valid|addr|data|keep)(\[\d+\])?$')


def is_port(name):
    return '/' not in name


def unit(name):
    return name.split('/', 1)[0] if '/' in name else ''


# Each group: name, and a rule on (start clock, end clock, startpoint, endpoint). The first that holds
# takes the endpoint.
GROUPS = [
    ('scan shift and enable (test; held in function by sign-off)',
     lambda sc, ec, s, e: s in ('scan_en',) or s.startswith('scan_in[') or e.startswith('scan_out[')
     or e.endswith('/SE') or e.endswith('/SI')),
    ('reset paths',
     lambda sc, ec, s, e: s in ('rst_n', 'hresetn') or unit(s) == 'u_resets'),
    ('clock crossing bounds (clk and hclk)',
     lambda sc, ec, s, e: sc != ec and '-' not in (sc, ec)),
    ('FP64 alignment and normalization stages',
     lambda sc, ec, s, e: '/u_fp64_add/' in e),
    ('east read data through the lanes to the write data',
     lambda sc, ec, s, e: bool(READ_RESPONSE_IN.match(s)) or unit(e) in ('u_alu', 'u_writeback')
     or bool(WRITE_OUT.match(e))),
    ('hazard decision into the banks and in_ready',
     lambda sc, ec, s, e: unit(e) == 'u_hazard' or e == 'in_ready'),
    ('window counter update',
     lambda sc, ec, s, e: unit(e) in ('u_active_windows', 'u_window_pipe')),
    ('header to read request',
     lambda sc, ec, s, e: bool(INGRESS_IN.match(s)) or bool(READ_REQUEST_OUT.match(e))
     or unit(e) in ('u_ingress', 'u_matcher', 'u_line_decision', 'u_read_issue')),
    ('other port paths',
     lambda sc, ec, s, e: is_port(s) or is_port(e)),
    ('other register to register',
     lambda sc, ec, s, e: True),
]


class ReportError(Exception):
    pass


def read_report(path, kind):
    """The endpoints of one report as (slack, start clock, end clock, startpoint, endpoint)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f'{path}: {error.strerror}')
    if len(lines) < 2:
        raise ReportError(f'{path}: no header')
    title = TITLE.match(lines[0])
    if not title:
        raise ReportError(f'{path}:1: not an endpoint report title: {lines[0]!r}')
    if title.group(1) != kind:
        raise ReportError(f'{path}: a {title.group(1)} report where {kind} was expected')
    if lines[1] != HEADER:
        raise ReportError(f'{path}:2: unexpected column header: {lines[1]!r}')
    rows = []
    for number, line in enumerate(lines[2:], start=3):
        match = LINE.match(line)
        if not match:
            raise ReportError(f'{path}:{number}: cannot parse {line!r}')
        slack, start_clock, end_clock, start, end = match.groups()
        for clock in (start_clock, end_clock):
            if clock not in CLOCKS:
                raise ReportError(f'{path}:{number}: unknown clock {clock!r}')
        rows.append((float(slack), start_clock, end_clock, start, end))
    if len(rows) != int(title.group(4)):
        raise ReportError(f'{path}: the title gives {title.group(4)} paths, the report holds {len(rows)}')
    if not rows:
        raise ReportError(f'{path}: no paths')
    return title.group(3), title.group(2), rows


def classify(rows):
    """For each group, its endpoint count and its worst row."""
    found = {name: [0, None] for name, _ in GROUPS}
    for row in rows:
        slack, start_clock, end_clock, start, end = row
        for name, rule in GROUPS:
            if rule(start_clock, end_clock, start, end):
                entry = found[name]
                entry[0] += 1
                if entry[1] is None or slack < entry[1][0]:
                    entry[1] = row
                break
    return found


def table(setup, hold):
    """An RST table of both classifications."""
    header = ('path group', 'setup ends', 'worst setup (ps)', 'setup path', 'worst hold (ps)', 'hold path')
    body = []
    for name, _ in GROUPS:
        cells = [name, str(setup[name][0])]
        for found in (setup, hold):
            row = found[name][1]
            cells += [f'{row[0]:+.1f}', f'{row[3]} -> {row[4]}'] if row else ['-', '-']
        body.append(cells)
    widths = [max(len(r[i]) for r in body + [list(header)]) for i in range(len(header))]
    rule = ' '.join('=' * w for w in widths)
    out = [rule, ' '.join(h.ljust(w) for h, w in zip(header, widths)), rule]
    out += [' '.join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in body]
    out.append(rule)
    return '\n'.join(out)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--setup', required=True, help='endpoint report, setup at the slow corner')
    parser.add_argument('--hold', required=True, help='endpoint report, hold at the fast corner')
    parser.add_argument('--mode', default='func_aged', help='mode that both reports must be of')
    parser.add_argument('--out', help='also write the table to this file')
    args = parser.parse_args(argv)
    try:
        setup_mode, setup_corner, setup_rows = read_report(args.setup, 'setup')
        hold_mode, hold_corner, hold_rows = read_report(args.hold, 'hold')
        for mode, path in ((setup_mode, args.setup), (hold_mode, args.hold)):
            if mode != args.mode:
                raise ReportError(f'{path}: mode {mode}, {args.mode} expected')
        if (setup_corner, hold_corner) != ('slow', 'fast'):
            raise ReportError(f'setup at {setup_corner} and hold at {hold_corner}; slow and fast expected')
    except ReportError as error:
        print(f'timing_triage: FAIL: {error}')
        return 1
    setup = classify(setup_rows)
    hold = classify(hold_rows)
    empty = [name for name, _ in GROUPS if setup[name][0] == 0]
    text = (f'setup at SS ({len(setup_rows)} endpoints) and hold at FF ({len(hold_rows)} endpoints), '
            f'mode {args.mode}\n\n' + table(setup, hold) + '\n')
    print(text, end='')
    if args.out:
        with open(args.out, 'w') as handle:
            handle.write(text)
    if empty:
        print(f'timing_triage: FAIL: no endpoint in {", ".join(empty)}')
        return 1
    print('timing_triage: pass')
    return 0


if __name__ == '__main__':
    sys.exit(main())
