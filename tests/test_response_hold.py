"""The control port's held-data check (make response_hold) on the RTL and on a copy whose response registers
load on every cycle but the response's, at both lane counts.

On that copy the registers take the response one cycle after the acknowledge toggle flips. The hclk side
reads them several cycles later, so every port still sees the right value, and only the probe inside
rae_ahb can tell.
"""

import json
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

DESIGN_FILES = {2: 'design.json', 4: 'design_lanes4.json'}

FAULT = ('rtl/rae_ahb.sv', '    if (busy && crsp_valid) begin\n      response_err',
         '    if (!(busy && crsp_valid)) begin\n      response_err')


def run_check(tmp_path, lanes, rtl_list=None):
    args = ['make', '-s', '-f', 'tools/sim_checks.mk', 'response_hold', f'LANES={lanes}',
            f'RESPONSE_DIR={tmp_path}/run']
    if rtl_list is not None:
        args.append(f'RESPONSE_RTL={rtl_list}')
    return subprocess.run(args, cwd=ROOT, capture_output=True, text=True, timeout=600)


@pytest.mark.parametrize('lanes', sorted(DESIGN_FILES))
def test_rtl_passes(tmp_path, lanes):
    result = run_check(tmp_path, lanes)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.count('RESPONSE PASS') == 4


@pytest.mark.parametrize('lanes', sorted(DESIGN_FILES))
def test_late_response_fails(tmp_path, lanes):
    path, old, new = FAULT
    source = (ROOT / path).read_text()
    assert source.count(old) == 1, f'{path} no longer holds the load condition of the response registers'
    copy = tmp_path / Path(path).name
    copy.write_text(source.replace(old, new))
    files = json.loads((ROOT / DESIGN_FILES[lanes]).read_text())['files']
    rtl_list = tmp_path / 'rtl.f'
    rtl_list.write_text('\n'.join(str(copy) if f == path else f for f in files) + '\n')
    result = run_check(tmp_path, lanes, rtl_list)
    assert result.returncode != 0, result.stdout
    assert 'RESPONSE PASS' not in result.stdout
    assert '1 clk cycles after acknowledge' in result.stdout
    for test in ('ahb', 'firmware', 'reset_core', 'reset_fabric'):
        assert 'BENCH PASS' in (tmp_path / 'run' / f'{test}.log').read_text(), f'the bench failed {test} too'
