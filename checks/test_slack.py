# ===========================================================================
# test_slack.py : slack and Vt checks fail bad stage logs
# ===========================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / 'tests' / 'cases' / 'checks'


def run(*args):
    result = subprocess.run([sys.executable, str(ROOT / 'checks' / 'slack_check.py'), *map(str, args)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_final_hold_miss_fails():
    code, out = run(f'bad_final={CASES / "final_bad.log"}')
    assert code == 1
    assert 'FAIL  bad_final_fast_hold: fast_hold slack -4.5 ps, not listed as pending' in out, out
    assert 'pass  bad_final_slow_setup' in out, out


def test_router_violations_fail():
    code, out = run(f'bad_route={CASES / "final_bad.log"}')
    assert code == 1
    assert 'FAIL  bad_route: 3 router violations' in out, out


def test_log_without_figures_fails():
    code, out = run(f'bad_flat={CASES / "final_bad.log"}', f'missing_wns={CASES / "missing.log"}')
    assert code == 1
    assert 'FAIL  bad_flat: no flat figures' in out, out
    assert 'FAIL  missing_wns' in out, out


def test_vt_share_of_stage_log_fails_above_cap():
    result = subprocess.run([sys.executable, str(ROOT / 'checks' / 'vt_shares.py'), str(CASES / 'vt_bad.log')],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert 'SLVT 40.0% above 32.0%' in result.stdout, result.stdout


def test_top_timing_format_is_read():
    code, out = run(f'top_final={CASES / "top_timing_bad.log"}', f'top_route={CASES / "top_timing_bad.log"}')
    assert code == 1
    assert 'FAIL  top_final_fast_hold: fast_hold slack -2.0 ps' in out, out
    assert 'FAIL  top_route: 12 router violations' in out, out


def test_flat_setup_miss_fails():
    code, out = run(f'souris_dmr_flat={CASES / "flat_bad.log"}')
    assert code == 1
    assert 'FAIL  souris_dmr_flat_func_slow_setup: func_slow_setup slack -3.0 ps' in out, out


def test_clock_balance_fails_late_tile_and_early_srams():
    result = subprocess.run([sys.executable, str(ROOT / 'checks' / 'clock_balance.py'), str(CASES / 'clock_bad.log')],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert 'FAIL  clock_balance_func_slow_u_tile_0: mean 610.0 ps, +160.0 ps' in result.stdout, result.stdout
    assert 'FAIL  clock_balance_func_slow_sram' in result.stdout, result.stdout
    assert 'FAIL  clock_insertion_func_slow: latest clock pin at 640.0 ps' in result.stdout, result.stdout
