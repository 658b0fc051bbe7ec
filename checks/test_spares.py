# ===========================================================================
# test_spares.py : spare cell check on small generated layouts
# ===========================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Cell: class, width, inputs, outputs
CELLS = {
    'SDFHx1_ASAP7_75t_R':  ('CORE', 1.35, ['D', 'SI', 'SE', 'CLK'], ['QN']),
    'SDFHx2_ASAP7_75t_L':  ('CORE', 1.458, ['D', 'SI', 'SE', 'CLK'], ['QN']),
    'AO22x1_ASAP7_75t_R':  ('CORE', 0.324, ['A1', 'A2', 'B1', 'B2'], ['Y']),
    'INVx2_ASAP7_75t_R':   ('CORE', 0.216, ['A'], ['Y']),
    'INVx1_ASAP7_75t_R':   ('CORE', 0.162, ['A'], ['Y']),
    'AND4x1_ASAP7_75t_R':  ('CORE', 0.378, ['A', 'B', 'C', 'D'], ['Y']),
    'OR4x1_ASAP7_75t_R':   ('CORE', 0.378, ['A', 'B', 'C', 'D'], ['Y']),
    'NAND2x1_ASAP7_75t_R': ('CORE', 0.324, ['A', 'B'], ['Y']),
    'NOR2x1_ASAP7_75t_R':  ('CORE', 0.324, ['A', 'B'], ['Y']),
    'BUFx4f_ASAP7_75t_R':  ('CORE', 0.432, ['A'], ['Y']),
    'BUFx2_ASAP7_75t_R':   ('CORE', 0.324, ['A'], ['Y']),
    'TIELOx1_ASAP7_75t_R': ('CORE TIELOW', 0.162, [], ['L']),
    'TAPCELL_ASAP7_75t_R': ('CORE WELLTAP', 0.108, [], []),
    'FILLER_ASAP7_75t_R':  ('CORE SPACER', 0.108, [], []),
}
LOGIC_CELL = 'AO32x1_ASAP7_75t_SL'
ROW_HEIGHT = 0.27

# One cluster over two rows, as the layout flow builds it
SPARE_HALVES = [
    [('dff0', 'SDFHx1_ASAP7_75t_R'), ('mux0', 'AO22x1_ASAP7_75t_R'), ('inv0', 'INVx2_ASAP7_75t_R'),
     ('and4', 'AND4x1_ASAP7_75t_R'), ('nand2', 'NAND2x1_ASAP7_75t_R'), ('tie', 'TIELOx1_ASAP7_75t_R')],
    [('buf', 'BUFx4f_ASAP7_75t_R'), ('nor2', 'NOR2x1_ASAP7_75t_R'), ('or4', 'OR4x1_ASAP7_75t_R'),
     ('inv1', 'INVx2_ASAP7_75t_R'), ('mux1', 'AO22x1_ASAP7_75t_R'), ('dff1', 'SDFHx1_ASAP7_75t_R')],
]
CLUSTER_CENTRES = [(13.0, 10.0), (39.0, 10.0), (65.0, 10.0), (13.0, 30.0), (39.0, 30.0), (65.0, 30.0)]
DATABASE_ORIENT = {'N': 'R0', 'FS': 'MX'}


# ---------------------------------------------------------------------------
# Generated layouts
# ---------------------------------------------------------------------------

def make_layout(logic_width=4.0):
    components = {}
    nets = {}
    cells = dict(CELLS)
    cells[LOGIC_CELL] = ('CORE', logic_width, ['A1', 'A2', 'A3', 'B1', 'B2'], ['Y'])

    def connect(net, instance, pin):
        nets.setdefault(net, []).append((instance, pin))

    # Logic, taps and a filler over an 80 x 40 um core
    for column in range(26):
        for line in range(20):
            components[f'logic_{column}_{line}'] = [LOGIC_CELL, 3.0 * column, 2.0 * line, 'N', 'PLACED']
    for line in range(0, 148, 8):
        components[f'tap_{line}'] = ['TAPCELL_ASAP7_75t_R', 0.0, line * ROW_HEIGHT, 'N', 'PLACED']
    components['filler_0'] = ['FILLER_ASAP7_75t_R', 40.5, 20.25, 'N', 'PLACED']
    components['ram_0'] = ['ram_block', 84.0, 0.0, 'N', 'FIXED']

    # Clock and scan enable
    for name in ('clkbuf_0', 'clkbuf_1', 'scan_en_tree_0'):
        components[name] = ['BUFx2_ASAP7_75t_R', 40.0, 19.71, 'N', 'PLACED']
    connect('clk', 'PIN', 'clk')
    connect('clk', 'clkbuf_0', 'A')
    connect('clk', 'clkbuf_1', 'A')
    connect('clknet_0', 'clkbuf_0', 'Y')
    connect('clknet_1', 'clkbuf_1', 'Y')
    connect('scan_en', 'PIN', 'scan_en')
    connect('scan_en', 'scan_en_tree_0', 'A')
    connect('scan_en_tree_0_net', 'scan_en_tree_0', 'Y')

    # The chain runs through a functional flop before each spare flop
    chain = 'scan_in'
    connect(chain, 'PIN', 'scan_in')
    functional_flops = []

    def add_flop(name, clock):
        nonlocal chain
        connect(clock, name, 'CLK')
        connect('scan_en_tree_0_net', name, 'SE')
        connect(chain, name, 'SI')
        chain = f'{name}_scan'
        connect(chain, name, 'QN')

    def add_functional_flop():
        name = f'flop_{len(functional_flops)}'
        functional_flops.append(name)
        components[name] = ['SDFHx2_ASAP7_75t_L', 20.0, 21.06, 'N', 'PLACED']
        add_flop(name, 'clknet_0')
        connect(f'{name}_data', 'logic_1_1', 'Y')
        connect(f'{name}_data', name, 'D')
        connect(chain, 'logic_2_2', 'A1')

    # Spare clusters
    for index, (centre_x, centre_y) in enumerate(CLUSTER_CENTRES):
        cluster = f'spare_{index:02d}'
        width = max(sum(cells[master][1] for _, master in half) for half in SPARE_HALVES)
        for half, (y, orient) in zip(SPARE_HALVES, [(centre_y - ROW_HEIGHT, 'FS'), (centre_y, 'N')]):
            x = centre_x - width / 2
            for kind, master in half:
                components[f'{cluster}_{kind}'] = [master, round(x, 3), round(y, 3), orient, 'FIXED']
                x += cells[master][1]
        connect(f'{cluster}_lo', f'{cluster}_tie', 'L')
        for half in SPARE_HALVES:
            for kind, master in half:
                name = f'{cluster}_{kind}'
                if kind.startswith('dff'):
                    add_functional_flop()
                    add_flop(name, 'clknet_0' if index < 3 else 'clknet_1')
                    connect(f'{cluster}_lo', name, 'D')
                    continue
                for pin in cells[master][2]:
                    connect(f'{cluster}_lo', name, pin)

    # A hold buffer inside the chain, then its end
    components['hold_0'] = ['BUFx2_ASAP7_75t_R', 60.0, 5.94, 'N', 'PLACED']
    connect(chain, 'hold_0', 'A')
    connect('hold_0_out', 'hold_0', 'Y')
    components['scan_out_0'] = ['INVx1_ASAP7_75t_R', 70.0, 5.94, 'N', 'PLACED']
    connect('hold_0_out', 'scan_out_0', 'A')
    connect('scan_out', 'scan_out_0', 'Y')
    connect('scan_out', 'PIN', 'scan_out')
    return {'cells': cells, 'components': components, 'nets': nets}


def remove_cluster(layout, cluster):
    names = {name for name in layout['components'] if name.startswith(cluster + '_')}
    for name in names:
        del layout['components'][name]
    for net in layout['nets']:
        layout['nets'][net] = [pin for pin in layout['nets'][net] if pin[0] not in names]


def write_lef(layout, path):
    lines = ['VERSION 5.8 ;', '']
    for master, (kind, width, inputs, outputs) in layout['cells'].items():
        lines += [f'MACRO {master}', f'  CLASS {kind} ;', f'  SIZE {width} BY {ROW_HEIGHT} ;']
        for pin, direction, use in ([(p, 'INPUT', 'SIGNAL') for p in inputs] + [(p, 'OUTPUT', 'SIGNAL') for p in outputs]
                                    + [('VDD', 'INOUT', 'POWER'), ('VSS', 'INOUT', 'GROUND')]):
            lines += [f'  PIN {pin}', f'    DIRECTION {direction} ;', f'    USE {use} ;', f'  END {pin}']
        lines += [f'END {master}', '']
    lines += ['MACRO ram_block', '  CLASS BLOCK ;', '  SIZE 10.0 BY 10.0 ;',
              '  PIN clk', '    DIRECTION INPUT ;', '  END clk', 'END ram_block', '', 'END LIBRARY']
    path.write_text('\n'.join(lines) + '\n')


def write_def(layout, path, nets=True):
    components = layout['components']
    lines = ['VERSION 5.8 ;', 'DESIGN small ;', 'UNITS DISTANCE MICRONS 1000 ;',
             'DIEAREA ( 0 0 ) ( 100000 50000 ) ;', f'COMPONENTS {len(components)} ;']
    for name, (master, x, y, orient, status) in components.items():
        lines.append(f'    - {name} {master} + {status} ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;')
    lines += ['END COMPONENTS', 'PINS 4 ;']
    for pin, direction in [('clk', 'INPUT'), ('scan_en', 'INPUT'), ('scan_in', 'INPUT'), ('scan_out', 'OUTPUT')]:
        lines.append(f'    - {pin} + NET {pin} + DIRECTION {direction} + USE SIGNAL + PLACED ( 0 0 ) N ;')
    lines.append('END PINS')
    if nets:
        lines.append(f'NETS {len(layout["nets"])} ;')
        for net, pins in layout['nets'].items():
            lines.append(f'    - {net} ' + ' '.join(f'( {instance} {pin} )' for instance, pin in pins)
                         + ' + USE SIGNAL ;')
        lines.append('END NETS')
    lines.append('END DESIGN')
    path.write_text('\n'.join(lines) + '\n')


def write_list(layout, path, moved=None):
    lines = ['# instance\tcell\tx_um\ty_um\torient\tstatus']
    for name, (master, x, y, orient, status) in sorted(layout['components'].items()):
        if not name.startswith('spare_'):
            continue
        if name == moved:
            x += 0.216
        lines.append(f'{name}\t{master}\t{x:.3f}\t{y:.3f}\t{DATABASE_ORIENT[orient]}\t{status}')
    path.write_text('\n'.join(lines) + '\n')


def write_files(tmp_path, layout, moved=None):
    write_lef(layout, tmp_path / 'cells.lef')
    write_def(layout, tmp_path / 'final.def')
    write_def(layout, tmp_path / 'placed.def')
    write_list(layout, tmp_path / 'spares_3_place.tsv')
    write_list(layout, tmp_path / 'spares_final.tsv', moved)


def run(*args):
    result = subprocess.run([sys.executable, str(ROOT / 'checks' / 'spares.py'), *map(str, args)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def check(tmp_path, def_file='final.def', *extra):
    return run('check', '--def', tmp_path / def_file, '--lef', tmp_path / 'cells.lef',
               '--stage-def', f'placed={tmp_path / "placed.def"}',
               '--stage', f'3_place={tmp_path / "spares_3_place.tsv"}',
               '--stage', f'final={tmp_path / "spares_final.tsv"}', *extra)


def failed_items(out):
    return [line.split()[1].rstrip(':') for line in out.splitlines() if line.startswith('FAIL')]


# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------

def test_good_layout_passes(tmp_path):
    write_files(tmp_path, make_layout())
    code, out = check(tmp_path)
    assert code == 0, out
    assert '7 passed, 0 failed' in out, out
    assert '6 of 6 clusters hold' in out


def test_removed_cluster_fails_coverage(tmp_path):
    layout = make_layout()
    write_files(tmp_path, layout)
    remove_cluster(layout, 'spare_00')
    write_def(layout, tmp_path / 'final.def')
    code, out = run('check', '--def', tmp_path / 'final.def', '--lef', tmp_path / 'cells.lef')
    assert code == 1
    assert failed_items(out) == ['coverage'], out


def test_cluster_removal_command_gives_a_failing_layout(tmp_path):
    write_files(tmp_path, make_layout())
    code, out = run('remove-cluster', '--def', tmp_path / 'final.def', '--lef', tmp_path / 'cells.lef',
                    '-o', tmp_path / 'bad.def')
    assert code == 0, out
    code, out = run('check', '--def', tmp_path / 'bad.def', '--lef', tmp_path / 'cells.lef')
    assert code == 1
    assert failed_items(out) == ['coverage'], out


def test_floating_spare_input_fails_ties(tmp_path):
    layout = make_layout()
    layout['nets']['spare_01_lo'].remove(('spare_01_and4', 'C'))
    write_files(tmp_path, layout)
    code, out = check(tmp_path)
    assert code == 1
    assert failed_items(out) == ['ties'], out
    assert 'spare_01_and4/C floating' in out


def test_connected_gate_output_fails_ties(tmp_path):
    layout = make_layout()
    layout['nets']['spare_use'] = [('spare_02_inv0', 'Y'), ('logic_5_5', 'A1')]
    write_files(tmp_path, layout)
    code, out = check(tmp_path)
    assert code == 1
    assert failed_items(out) == ['ties'], out
    assert 'spare_02_inv0/Y is not open, spare_use reaches logic_5_5/A1' in out


def test_spare_flop_output_into_logic_fails_ties(tmp_path):
    layout = make_layout()
    layout['nets']['spare_04_dff0_scan'].append(('logic_7_7', 'B2'))
    write_files(tmp_path, layout)
    code, out = check(tmp_path)
    assert code == 1
    assert failed_items(out) == ['ties'], out
    assert 'spare_04_dff0/QN reaches logic_7_7/B2' in out


def test_tied_spare_clock_fails_clock(tmp_path):
    layout = make_layout()
    layout['nets']['clknet_1'].remove(('spare_05_dff1', 'CLK'))
    layout['nets']['spare_05_lo'].append(('spare_05_dff1', 'CLK'))
    write_files(tmp_path, layout)
    code, out = check(tmp_path)
    assert code == 1
    assert failed_items(out) == ['clock'], out


def test_moved_spare_in_one_list_fails_stages(tmp_path):
    write_files(tmp_path, make_layout(), moved='spare_03_buf')
    code, out = check(tmp_path)
    assert code == 1
    assert failed_items(out) == ['stages'], out
    assert 'final against' in out and 'spare_03_buf at' in out


def test_missing_files_fail(tmp_path):
    write_files(tmp_path, make_layout())
    code, out = check(tmp_path, 'final.def', '--stage', f'5_route={tmp_path / "spares_5_route.tsv"}')
    assert code == 1
    assert failed_items(out) == ['stages'], out
    code, out = check(tmp_path, 'missing.def')
    assert code == 1
    assert 'FAIL  cannot read the layout' in out


def test_layout_without_nets_fails(tmp_path):
    layout = make_layout()
    write_files(tmp_path, layout)
    write_def(layout, tmp_path / 'final.def', nets=False)
    code, out = check(tmp_path)
    assert code == 1
    assert 'no NETS section' in out


def test_layout_without_spares_fails(tmp_path):
    layout = make_layout()
    for index in range(len(CLUSTER_CENTRES)):
        remove_cluster(layout, f'spare_{index:02d}')
    write_files(tmp_path, layout)
    code, out = check(tmp_path)
    assert code == 1
    assert set(failed_items(out)) == {'coverage', 'area', 'mix', 'ties', 'clock', 'scan', 'stages'}, out


def test_spare_area_above_share_fails(tmp_path):
    write_files(tmp_path, make_layout(logic_width=1.0))
    code, out = check(tmp_path)
    assert code == 1
    assert failed_items(out) == ['area'], out


def test_list_gives_every_spare_with_its_cluster(tmp_path):
    write_files(tmp_path, make_layout())
    code, out = run('list', '--def', tmp_path / 'final.def', '--lef', tmp_path / 'cells.lef',
                    '-o', tmp_path / 'small_spares.tsv')
    assert code == 0, out
    lines = (tmp_path / 'small_spares.tsv').read_text().splitlines()
    assert lines[0].startswith('# spare cells of small, generated by checks/spares.py from ')
    assert len(lines) == 2 + 12 * len(CLUSTER_CENTRES)
    flop = next(line for line in lines if line.startswith('spare_00_dff0\t'))
    assert flop.split('\t') == ['spare_00_dff0', 'SDFHx1_ASAP7_75t_R', 'RVT', '11.488', '9.730', 'FS', 'spare_00']
