"""The timing triage script on made-up endpoint reports."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / 'scripts' / 'timing_triage.py'

# one endpoint for each group, in the order of the script's groups
ENDS = [
    ('clk', 'clk', 'scan_en', 'u_alu/x_q[0]$_DFF_P_/SE'),
    ('clk', 'clk', 'rst_n', 'mem_rd_req_valid'),
    ('hclk', 'clk', 'u_ahb/req_toggle$_DFF_P_/QN', 'u_ahb/u_req_sync/capture$_DFF_P_/D'),
    ('clk', 'clk', 'u_alu/g_lane[0].u_lane/u_fp64_add/s1_shift[0]$_DFFE_PP_/QN',
     'u_alu/g_lane[0].u_lane/u_fp64_add/s2_sum[3]$_DFFE_PP_/D'),
    ('clk', 'clk', 'mem_rd_rsp_data[17]', 'u_payload/mem_q[17]$_DFFE_PP_/D'),
    ('clk', 'clk', 'u_line_decision/dec_q[0]$_DFF_P_/QN', 'in_ready'),
    ('clk', 'clk', 'u_window_pipe/c_window[1]$_DFFE_PP_/QN', 'u_active_windows/count[3]$_DFF_P_/D'),
    ('clk', 'clk', 'in_hdr[5]', 'u_ingress/head_q[5]$_DFFE_PP_/D'),
    ('clk', 'clk', 'u_event_queue/head[2]$_DFFE_PP_/QN', 'evt_data[43]'),
    ('clk', 'clk', 'u_fence/a_q[0]$_DFF_P_/QN', 'u_regs/b_q[0]$_DFF_P_/D'),
]


def report(kind, corner, rows, mode='func_aged', count=None):
    lines = [f'# endpoints: {kind} at {corner}, mode {mode}, {len(rows) if count is None else count} paths',
             'slack_ps start_clock end_clock startpoint endpoint']
    lines += [f'{10.0 + k:.1f} {sc} {ec} {s} {e}' for k, (sc, ec, s, e) in enumerate(rows)]
    return '\n'.join(lines) + '\n'


def run(tmp_path, setup, hold):
    (tmp_path / 'setup.rpt').write_text(setup)
    (tmp_path / 'hold.rpt').write_text(hold)
    return subprocess.run([sys.executable, str(SCRIPT), '--setup', str(tmp_path / 'setup.rpt'),
                           '--hold', str(tmp_path / 'hold.rpt')], capture_output=True, text=True)


def test_every_group_found(tmp_path):
    result = run(tmp_path, report('setup', 'slow', ENDS), report('hold', 'fast', ENDS))
    assert result.returncode == 0, result.stdout
    assert 'timing_triage: pass' in result.stdout
    # each made-up endpoint lands in a group of its own, in the script's order
    sys.path.insert(0, str(SCRIPT.parent))
    import timing_triage
    found = timing_triage.classify([(1.0,) + row for row in ENDS])
    assert [found[name][0] for name, _ in timing_triage.GROUPS] == [1] * len(ENDS)
    assert [found[name][1][4] for name, _ in timing_triage.GROUPS] == [row[3] for row in ENDS]


def test_unparsed_line_fails(tmp_path):
    setup = report('setup', 'slow', ENDS).replace('12.0 hclk clk', '12.0 hclk clk extra')
    result = run(tmp_path, setup, report('hold', 'fast', ENDS))
    assert result.returncode == 1
    assert 'cannot parse' in result.stdout


def test_missing_title_fails(tmp_path):
    setup = '\n'.join(report('setup', 'slow', ENDS).splitlines()[1:]) + '\n'
    result = run(tmp_path, setup, report('hold', 'fast', ENDS))
    assert result.returncode == 1
    assert 'title' in result.stdout


def test_cut_report_fails(tmp_path):
    result = run(tmp_path, report('setup', 'slow', ENDS, count=len(ENDS) + 5), report('hold', 'fast', ENDS))
    assert result.returncode == 1
    assert 'the title gives' in result.stdout


def test_unknown_clock_fails(tmp_path):
    rows = ENDS + [('pclk', 'clk', 'u_x/a$_DFF_P_/QN', 'u_y/b$_DFF_P_/D')]
    result = run(tmp_path, report('setup', 'slow', rows), report('hold', 'fast', ENDS))
    assert result.returncode == 1
    assert 'unknown clock' in result.stdout


def test_empty_group_fails(tmp_path):
    rows = [row for row in ENDS if 'u_fp64_add' not in row[3]]
    result = run(tmp_path, report('setup', 'slow', rows), report('hold', 'fast', rows))
    assert result.returncode == 1
    assert 'no endpoint in FP64 alignment' in result.stdout


def test_wrong_mode_or_corner_fails(tmp_path):
    result = run(tmp_path, report('setup', 'slow', ENDS, mode='func'), report('hold', 'fast', ENDS, mode='func'))
    assert result.returncode == 1
    assert 'mode func' in result.stdout
    result = run(tmp_path, report('setup', 'fast', ENDS), report('hold', 'fast', ENDS))
    assert result.returncode == 1
