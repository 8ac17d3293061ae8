"""The route gate of tools/route_start.py on short copies of the global route step's log."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("route_start.py")

FULL = """global_route -congestion_report_file r/congestion.rpt -congestion_iterations 30 -verbose
[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
M3             1136120        416349           36.65%             0 /  {v} /  {v}
Total          5033103       1615892           32.11%             0 /  {v} /  {v}
"""
EXCESS = "[INFO GRT-9010] {n} gcell edges exceed the adjusted capacity by {n} tracks; all have free tracks.\n"
INCREMENTAL = """global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file r/congestion_post_{name}.rpt
"""
GUIDES = "wrote /b/results/route.guide sha256=7023 generated-by: laypnr 0.25.0\n"
REPORT = "stage 5_1_grt, mode func_aged\nsetup slow: worst {setup} ps, tns 0.0 ps, 0 failing ends\n"


def log_text(full, incremental, guides=True):
    text = FULL.format(v=full) + (EXCESS.format(n=full) if full else "")
    for name, overflow in incremental:
        text += INCREMENTAL.format(name=name) + (EXCESS.format(n=overflow) if overflow else "")
        text += "[INFO LPN-0001] global_route: wall 0.28 s\n"
    return text + "Estimate parasitics...\n" + (GUIDES if guides else "")


def gate(tmp_path, log, setup="69.7", floor=None):
    (tmp_path / "5_1_grt.log").write_text(log)
    (tmp_path / "layout.rpt").write_text(REPORT.format(setup=setup))
    command = [sys.executable, str(SCRIPT), "--log", str(tmp_path / "5_1_grt.log"),
               "--report", str(tmp_path / "layout.rpt")]
    if floor is not None:
        command += ["--setup-floor", str(floor)]
    return subprocess.run(command, capture_output=True, text=True)


def test_last_route_clean_passes(tmp_path):
    run = gate(tmp_path, log_text(1, [("repair_design", 1), ("repair_timing", 0), ("recover_power", 0)]))
    assert run.returncode == 0, run.stderr
    assert "full 1, incremental 1, incremental 0, incremental 0" in run.stdout


def test_clean_throughout_passes(tmp_path):
    assert gate(tmp_path, log_text(0, [("repair_design", 0), ("repair_timing", 0)])).returncode == 0


def test_overflow_in_last_route_fails(tmp_path):
    run = gate(tmp_path, log_text(0, [("repair_design", 0), ("repair_timing", 3)]))
    assert run.returncode != 0
    assert "last global route ends with overflow 3" in run.stderr


def test_full_route_with_overflow_and_no_repair_fails(tmp_path):
    run = gate(tmp_path, log_text(2, []))
    assert run.returncode != 0
    assert "overflow 2" in run.stderr


def test_log_cut_before_guides_fails(tmp_path):
    run = gate(tmp_path, log_text(0, [("repair_design", 0)], guides=False))
    assert run.returncode != 0
    assert "no route guides" in run.stderr


def test_missing_congestion_table_fails(tmp_path):
    text = log_text(0, [("repair_design", 0)]).replace("Final congestion report", "congestion")
    run = gate(tmp_path, text)
    assert run.returncode != 0
    assert "no final congestion report" in run.stderr


def test_setup_below_floor_fails(tmp_path):
    run = gate(tmp_path, log_text(0, [("repair_design", 0)]), setup="-31.0")
    assert run.returncode != 0
    assert "below -20 ps" in run.stderr


def test_missing_files_fail(tmp_path):
    run = subprocess.run([sys.executable, str(SCRIPT), "--log", str(tmp_path / "none.log"),
                          "--report", str(tmp_path / "none.rpt")], capture_output=True, text=True)
    assert run.returncode != 0
    assert "no full global route" in run.stderr and "no setup figure" in run.stderr
