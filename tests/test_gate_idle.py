"""The coarse clock gate check (make gate_idle) on the RTL and on two faulty copies of it.

The copies hold the faults that the bench at the ports cannot see: a clock gate whose test enable is
inverted (its gate stays open), and a hazard lookup count that runs down every cycle (the hazard unit's
gate stays open). The check must pass on the RTL and fail on each copy.
"""

import json
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

FAULTS = {
    'test_enable_inverted': ('rtl/rae_icg.sv', '.SE   (test_enable)', '.SE   (!test_enable)'),
    'lookup_count_stuck': ('rtl/rae.sv', "- 3'(dc_valid && dc_ready)", "- 3'(1'b1)"),
}

def run_check(tmp_path, rtl_list=None):
    args = ['make', '-s', '-f', 'tools/sim_checks.mk', 'gate_idle', f'GATE_DIR={tmp_path}/run']
    if rtl_list is not None:
        args.append(f'GATE_RTL={rtl_list}')
    return subprocess.run(args, cwd=ROOT, capture_output=True, text=True, timeout=600)


def test_rtl_passes(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.count('GATES PASS') == 2


@pytest.mark.parametrize('fault', sorted(FAULTS))
def test_fault_fails(tmp_path, fault):
    path, old, new = FAULTS[fault]
    source = (ROOT / path).read_text()
    assert source.count(old) == 1, f'{path} no longer holds the line of the fault'
    copy = tmp_path / Path(path).name
    copy.write_text(source.replace(old, new))
    files = json.loads((ROOT / 'design.json').read_text())['files']
    rtl_list = tmp_path / 'rtl.f'
    rtl_list.write_text('\n'.join(str(copy) if f == path else f for f in files) + '\n')
    result = run_check(tmp_path, rtl_list)
    assert result.returncode != 0, result.stdout
    assert 'clock edges from cycle 16 of the quiet window on' in result.stdout + result.stderr
