# ===========================================================================
# test_power_split.py : power split fails bad instance tables
# ===========================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / 'tests' / 'cases' / 'power'


def run(instances, netlist='tile.v', activity=None):
    groups = ['--groups', '5', '--activity', str(CASES / activity)] if activity else []
    result = subprocess.run([sys.executable, str(ROOT / 'checks' / 'power_split.py'),
                             '--instances', str(CASES / instances), '--netlist', str(CASES / netlist),
                             '--report', str(CASES / 'report.json'), *groups],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_small_tile_is_split_by_kind_and_unit():
    code, out = run('good.tsv')
    assert code == 0, out
    assert 'clock gates            1     0.002      0.002    0.000    0.004   20.7%' in out, out
    assert 'u_row_window             2     1      0.002   0.002' in out, out
    assert 'scan                     3     0' in out, out
    assert 'pass  power_split_unit: 0.019 mW' in out, out


def test_instance_missing_from_netlist_fails():
    code, out = run('bad_instance.tsv')
    assert code == 1
    assert 'FAIL  power_split: _099_ and 0 more are not in the netlist' in out, out


def test_parts_above_run_total_fail():
    code, out = run('bad_total.tsv')
    assert code == 1
    assert 'FAIL  power_split_kind: 0.024 mW against the run total 0.019 mW' in out, out
    assert 'FAIL  power_split_unit' in out, out


def test_short_line_fails():
    code, out = run('bad_line.tsv')
    assert code == 1
    assert 'bad_line.tsv:9: unparsed line' in out, out


def test_register_of_unknown_unit_fails():
    code, out = run('unknown_unit.tsv', 'unknown_unit.v')
    assert code == 1
    assert 'unit u_spare is not known' in out, out


def test_missing_table_fails():
    code, out = run('absent.tsv')
    assert code == 1
    assert 'FAIL  power_split' in out, out


def test_register_groups_read_the_activity():
    code, out = run('good.tsv', activity='activity.tcl')
    assert code == 0, out
    assert 'u_row_transform.vector                   1      0.002   0.002    1.000    1.000      0' in out, out
    assert 'valid                                    1      0.002   0.000    1.000    0.000      1' in out, out


def test_register_without_output_activity_fails():
    code, out = run('good.tsv', activity='bad_activity.tcl')
    assert code == 1
    assert 'FAIL  power_split: valid[1]$_SDFF_PPN_: no activity on its output' in out, out
