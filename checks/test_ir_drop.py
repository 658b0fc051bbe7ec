# ===========================================================================
# test_ir_drop.py : the drop check passes a good grid, fails bad ones
# ===========================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / 'tests' / 'cases' / 'ir'


def run(def_file, power=CASES / 'ir_small_power.tsv'):
    result = subprocess.run([sys.executable, str(ROOT / 'checks' / 'ir_drop.py'), str(def_file),
                             '--tech', str(CASES / 'ir_small_tech.lef'),
                             '--lef', str(CASES / 'ir_small_cells.lef'),
                             '--bumps', str(CASES / 'ir_small.bumps.toml'),
                             '--power', str(power),
                             '--block', 'LOAD_BLOCK=0.5', '--macro', 'LOAD_MACRO=0.5', '--bank', 'LOAD_MACRO',
                             '--limit', '2.25'],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_good_grid_passes():
    code, out = run(CASES / 'ir_small_good.def')
    assert code == 0, out
    assert 'pass  drop/VDD: 1.61% (at most 2.25)' in out, out
    assert 'SRAM pin' in out and 'tile pin' in out, out


def test_grid_without_middle_strap_fails():
    code, out = run(CASES / 'ir_small_bad.def')
    assert code == 1, out
    assert 'FAIL  drop/VDD: 6.60% (at most 2.25)' in out, out
    assert 'at (20.000, 10.000) M1, cell load_b' in out, out


def test_unparsed_wire_fails(tmp_path):
    broken = tmp_path / 'broken.def'
    text = (CASES / 'ir_small_good.def').read_text()
    broken.write_text(text.replace('( 4000 1000 ) ( 4000 19000 )', '( 4000 1000 ) ( four 19000 )'))
    code, out = run(broken)
    assert code == 1, out
    assert "FAIL  cannot check" in out and "cannot parse 'four'" in out, out


def test_missing_power_file_fails(tmp_path):
    code, out = run(CASES / 'ir_small_good.def', tmp_path / 'none.tsv')
    assert code == 1, out
    assert 'FAIL  cannot check: cannot read' in out, out


def test_loaded_rail_without_source_fails(tmp_path):
    island = tmp_path / 'island.def'
    text = (CASES / 'ir_small_good.def').read_text()
    text = text.replace('COMPONENTS 7 ;', 'COMPONENTS 8 ;\n    - load_f LOAD_CELL + PLACED ( 11000 16730 ) N ;')
    text = text.replace('      NEW M2 0 + SHAPE STRIPE ( 4000 2000 ) via23_4',
                        '      NEW M1 100 + SHAPE FOLLOWPIN ( 9000 17000 ) ( 15000 17000 )\n'
                        '      NEW M2 0 + SHAPE STRIPE ( 4000 2000 ) via23_4')
    island.write_text(text)
    power = tmp_path / 'power.tsv'
    power.write_text((CASES / 'ir_small_power.tsv').read_text() + 'load_f\tLOAD_CELL\t1e-4\t0.0\t0.0\t1e-4\n')
    code, out = run(island, power)
    assert code == 1, out
    assert 'of load sits on parts with no source' in out, out


def test_macro_pin_without_via_fails(tmp_path):
    cut = tmp_path / 'cut.def'
    text = (CASES / 'ir_small_good.def').read_text()
    cut.write_text(text.replace('      NEW M1 0 + SHAPE STRIPE ( 36000 12500 ) via12_2 ;', '      ;'))
    code, out = run(cut)
    assert code == 1, out
    assert 'macro supply pins with current meet no via, first of memory' in out, out
