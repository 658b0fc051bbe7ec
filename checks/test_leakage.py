# ===========================================================================
# test_leakage.py : Vt and leakage report fails bad layouts
# ===========================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / 'tests' / 'cases' / 'checks'


def run(*args):
    result = subprocess.run([sys.executable, str(ROOT / 'checks' / 'leakage.py'), *map(str, args)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_layout_within_mix_passes():
    code, out = run(f'good={CASES / "leakage_good.def"}', '--min-rvt', 35)
    assert code == 0, out
    assert 'count    RVT  66.7%  LVT  33.3%  SLVT   0.0%' in out, out
    assert 'area     RVT  75.0%  LVT  25.0%  SLVT   0.0%' in out, out
    assert 'leakage  0.001 uW at TT' in out, out


def test_layout_over_slvt_cap_and_under_rvt_floor_fails():
    code, out = run(f'bad={CASES / "leakage_bad.def"}', '--min-rvt', 35)
    assert code == 1
    assert 'FAIL  bad: SLVT 66.7% above 32.0%, RVT 33.3% below 35.0%' in out, out


def test_cell_without_leakage_fails():
    code, out = run(f'unknown={CASES / "leakage_unknown.def"}')
    assert code == 1
    assert 'FAIL  unknown: ' in out and 'NAND9x1_ASAP7_75t_R has no leakage at TT' in out, out


def test_missing_layout_fails():
    code, out = run(f'before={CASES / "leakage_good.def"}', f'after={CASES / "missing.def"}')
    assert code == 1
    assert 'FAIL  after: ' in out, out
    assert '1 passed, 1 failed' in out, out
