"""The coarse clock gate check (make gate_idle) on the RTL and on faulty copies of it, at both lane counts.

The copies hold the faults that the bench at the ports cannot see: a clock gate whose test enable is
inverted (its gate stays open), in the window pipe's gate alone or in every gate, and a hazard lookup
count that runs down every cycle (the hazard unit's gate stays open). The check must pass on the RTL and
fail on each copy.
"""

import json
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

DESIGN_FILES = {2: 'design.json', 4: 'design_lanes4.json'}

# file, text, faulty text, a gate that must then stay open
FAULTS = {
    'window_gate_test_enable_inverted': (
        'rtl/rae.sv',
        '.enable (rst || busy_windows), .test_enable (scan_en)',
        '.enable (rst || busy_windows), .test_enable (!scan_en)',
        'u_icg_windows'),
    'test_enable_inverted': ('rtl/rae_icg.sv', '.SE   (test_enable)', '.SE   (!test_enable)', 'u_icg_windows'),
    'lookup_count_stuck': ('rtl/rae.sv', "- 3'(dc_valid && dc_ready)", "- 3'(1'b1)", 'u_icg_hazard'),
}


def run_check(tmp_path, lanes, rtl_list=None):
    args = ['make', '-s', '-f', 'tools/sim_checks.mk', 'gate_idle', f'LANES={lanes}', f'GATE_DIR={tmp_path}/run']
    if rtl_list is not None:
        args.append(f'GATE_RTL={rtl_list}')
    return subprocess.run(args, cwd=ROOT, capture_output=True, text=True, timeout=600)


@pytest.mark.parametrize('lanes', sorted(DESIGN_FILES))
def test_rtl_passes(tmp_path, lanes):
    result = run_check(tmp_path, lanes)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.count('GATES PASS') == 2
    assert f'FIGURE lanes {lanes}' in (tmp_path / 'run' / 'workload.log').read_text()


@pytest.mark.parametrize('lanes', sorted(DESIGN_FILES))
@pytest.mark.parametrize('fault', sorted(FAULTS))
def test_fault_fails(tmp_path, fault, lanes):
    path, old, new, gate = FAULTS[fault]
    source = (ROOT / path).read_text()
    assert source.count(old) == 1, f'{path} no longer holds the line of the fault'
    copy = tmp_path / Path(path).name
    copy.write_text(source.replace(old, new))
    files = json.loads((ROOT / DESIGN_FILES[lanes]).read_text())['files']
    rtl_list = tmp_path / 'rtl.f'
    rtl_list.write_text('\n'.join(str(copy) if f == path else f for f in files) + '\n')
    result = run_check(tmp_path, lanes, rtl_list)
    assert result.returncode != 0, result.stdout
    assert f'{gate}.u_gates_probe passed' in result.stdout
    assert 'clock edges from cycle 16 of the quiet window on' in result.stdout
