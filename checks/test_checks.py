# ===========================================================================
# test_checks.py : the own checks pass good inputs and fail bad ones
# ===========================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / 'tests' / 'cases' / 'checks'
KIT_LEF = '/opt/orfs/flow/platforms/asap7/lef/*.lef'


def run(script, *args):
    result = subprocess.run([sys.executable, str(ROOT / 'checks' / script), *map(str, args)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_vt_share_passes_within_cap():
    code, out = run('vt_shares.py', CASES / 'vt_good.v')
    assert code == 0, out


def test_vt_share_fails_above_cap():
    code, out = run('vt_shares.py', CASES / 'vt_bad.v')
    assert code == 1
    assert 'SLVT 66.7% above 32.0%' in out


def test_vt_share_fails_on_missing_file():
    code, out = run('vt_shares.py', CASES / 'missing.v')
    assert code == 1


def test_floorplan_fails_on_bad_tile():
    code, out = run('floorplan_check.py', 'tile', CASES / 'tile_bad.def', '--scan', '--lef', KIT_LEF,
                    '--flow', CASES / 'tile_bad_flow.tcl', '--netlist', CASES / 'tile_bad.v')
    assert code == 1
    for item in ('FAIL  tile starting utilization', 'FAIL  tile signal pins',
                 'FAIL  M6 band', 'FAIL  tile routing layers', 'FAIL  tile scan chains'):
        assert item in out, out


def test_floorplan_fails_when_unreadable():
    code, out = run('floorplan_check.py', 'top', CASES / 'missing.def', '--lef', KIT_LEF,
                    '--flow', CASES / 'tile_bad_flow.tcl', '--netlist', CASES / 'tile_bad.v')
    assert code == 1
    assert 'cannot check' in out


def test_scan_shift_fails_on_incomplete_log(tmp_path):
    code, out = run('scan_shift.py', '--top', 'scan_small', '--netlist', CASES / 'scan_small.v',
                    '--chains', f'{CASES / "scan_small_chains.txt"}:0:small', '--clock', 'clk',
                    '--out', tmp_path, '--simulator', f'cat {CASES / "scan_small_partial.txt"}; true')
    assert code == 1
    assert 'PASS  scan port  0 (small chain 0, 3 flops, true)' in out, out
    assert 'FAIL  scan port  1 (small chain 1, 4 flops, true), no result in the log' in out, out
    assert 'FAIL  no total line in the log' in out, out
    testbench = (tmp_path / 'scan_shift_tb.sv').read_text()
    assert "LENGTH   [CHAINS] = '{3, 4}" in testbench
