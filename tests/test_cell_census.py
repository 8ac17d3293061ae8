"""The cell census script on made-up cell lists."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / 'scripts' / 'cell_census.py'

NETLIST = [('u_a/_1_', 'NAND2x1_ASAP7_75t_L', 0.1), ('u_a/_2_', 'BUFx2_ASAP7_75t_L', 0.1),
           ('u_b/q$_DFF_P_', 'SDFHx1_ASAP7_75t_L', 0.3), ('u_m/u_macro', 'fakeregfile_128x64', 500.0)]


def cell_list(name, cells, count=None):
    lines = [f'# cells of {name}.odb: {len(cells) if count is None else count}']
    lines += [f'{n} {m} {a:.4f}' for n, m, a in cells]
    return '\n'.join(lines) + '\n'


def run(tmp_path, stages):
    args = [sys.executable, str(SCRIPT), '--exclude', 'fill and decap']
    for label, text in stages:
        path = tmp_path / f'{label}.cells'
        path.write_text(text)
        args += ['--stage', f'{label}={path}']
    return subprocess.run(args, capture_output=True, text=True)


def test_steps_and_classes(tmp_path):
    placed = NETLIST[:1] + NETLIST[2:] + [('TAP_1', 'TAPCELL_ASAP7_75t_L', 0.05), ('input3', 'BUFx3_ASAP7_75t_SL', 0.1),
                                         ('rebuffer7', 'BUFx2_ASAP7_75t_L', 0.1)]
    final = placed + [('hold9', 'BUFx2_ASAP7_75t_L', 0.1), ('clkbuf_leaf_3_clk', 'BUFx4_ASAP7_75t_L', 0.2),
                      ('FILLER_1', 'FILLERxp5_ASAP7_75t_R', 0.02)]
    result = run(tmp_path, [('synthesis', cell_list('1_synth', NETLIST)), ('placement', cell_list('3', placed)),
                            ('final', cell_list('6', final))])
    assert result.returncode == 0, result.stdout
    out = result.stdout
    assert 'placement           port buffers' in out
    assert f'{"placement":<19} {"netlist":<47} {0:>7} {0.0:>10.1f} {1:>7}' in out
    assert 'hold buffers' in out and 'clock tree' in out and 'SRAM macros' in out
    assert f'{"final":<19} {"fill and decap":<47} {1:>7}' in out
    # the last table leaves fill out: 8 cells
    assert f'{"total":<47} {8:>7}' in out


def test_unknown_cell_fails(tmp_path):
    result = run(tmp_path, [('synthesis', cell_list('1', NETLIST)),
                            ('placement', cell_list('3', NETLIST + [('mystery5', 'BUFx2_ASAP7_75t_L', 0.1)]))])
    assert result.returncode == 1
    assert 'in no class, first: placement: mystery5' in result.stdout


def test_unparsed_line_fails(tmp_path):
    bad = cell_list('3', NETLIST).replace('u_a/_1_ NAND2x1_ASAP7_75t_L', 'u_a/_1_ NAND2x1 ASAP7_75t_L')
    result = run(tmp_path, [('synthesis', cell_list('1', NETLIST)), ('placement', bad)])
    assert result.returncode == 1
    assert 'cannot parse' in result.stdout


def test_cut_list_fails(tmp_path):
    result = run(tmp_path, [('synthesis', cell_list('1', NETLIST, count=9)), ('placement', cell_list('3', NETLIST))])
    assert result.returncode == 1
    assert 'the title gives 9 cells' in result.stdout


def test_missing_list_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), '--stage', f'a={tmp_path}/none', '--stage',
                             f'b={tmp_path}/none'], capture_output=True, text=True)
    assert result.returncode == 1
    assert 'FAIL' in result.stdout


def test_long_wire_repeater_is_design_repair(tmp_path):
    placed = NETLIST + [('u_a/wire17', 'BUFx2_ASAP7_75t_L', 0.1)]
    result = run(tmp_path, [('synthesis', cell_list('1', NETLIST)), ('placement', cell_list('3', placed))])
    assert result.returncode == 0, result.stdout
    assert f'{"placement":<19} {"buffers of design repair (slew, load, fanout)":<47} {1:>7}' in result.stdout


def test_load_repair_buffer_is_design_repair(tmp_path):
    placed = NETLIST + [('u_a/max_cap105757', 'BUFx6f_ASAP7_75t_L', 0.1)]
    result = run(tmp_path, [('synthesis', cell_list('1', NETLIST)), ('placement', cell_list('3', placed))])
    assert result.returncode == 0, result.stdout
    assert f'{"placement":<19} {"buffers of design repair (slew, load, fanout)":<47} {1:>7}' in result.stdout


def test_functional_eco_classes(tmp_path):
    eco = NETLIST + [('u_t/valid[16]$_DFF_P_', 'SDFHx1_ASAP7_75t_L', 0.3), ('eco1_cell_4', 'AND2x2_ASAP7_75t_L', 0.1),
                     ('eco1_gate_0', 'ICGx1_ASAP7_75t_L', 0.2), ('eco1_gate_0_clkbuf', 'BUFx12f_ASAP7_75t_L', 0.3),
                     ('eco1_clk_leaf_2', 'BUFx12f_ASAP7_75t_L', 0.3), ('eco1_clk_branch_1', 'BUFx16f_ASAP7_75t_L', 0.4)]
    result = run(tmp_path, [('released', cell_list('6', NETLIST)), ('eco', cell_list('5_4', eco))])
    assert result.returncode == 0, result.stdout
    for label, count in (('registers added by a functional ECO', 1), ('logic copied by a functional ECO', 1),
                         ('clock gates added by a functional ECO', 1), ('clock buffers added by a functional ECO', 3)):
        assert f'{"eco":<19} {label:<47} {count:>7}' in result.stdout


def test_eco_cell_of_unknown_kind_fails(tmp_path):
    eco = NETLIST + [('eco1_stray_1', 'AND2x2_ASAP7_75t_L', 0.1)]
    result = run(tmp_path, [('released', cell_list('6', NETLIST)), ('eco', cell_list('5_4', eco))])
    assert result.returncode == 1
    assert 'in no class' in result.stdout


def test_rebuilt_port_adder_class(tmp_path):
    adder = ('u_q/_5052_', 'FAx1_ASAP7_75t_L', 0.2)
    rebuilt = [(f'u_q/_5052__{role}', master, 0.1) for role, master in
               (('half', 'XOR2x2_ASAP7_75t_L'), ('sum', 'XNOR2x2_ASAP7_75t_L'), ('majority', 'MAJx2_ASAP7_75t_L'),
                ('carry', 'INVx1_ASAP7_75t_L'))]
    result = run(tmp_path, [('synthesis', cell_list('1', NETLIST + [adder])),
                            ('clock_tree', cell_list('4', NETLIST + rebuilt))])
    assert result.returncode == 0, result.stdout
    assert f'{"clock_tree":<19} {"full adders beside the ports, rebuilt":<47} {4:>7}' in result.stdout


def test_other_suffix_of_a_netlist_name_fails(tmp_path):
    stray = ('u_q/_5052__spare', 'XOR2x2_ASAP7_75t_L', 0.1)
    result = run(tmp_path, [('synthesis', cell_list('1', NETLIST)), ('clock_tree', cell_list('4', NETLIST + [stray]))])
    assert result.returncode == 1
    assert 'in no class' in result.stdout


def test_eco_stage_repeater_class(tmp_path):
    final = NETLIST + [('eco_repeater_0', 'BUFx6f_ASAP7_75t_L', 0.15)]
    result = run(tmp_path, [('synthesis', cell_list('1', NETLIST)), ('final', cell_list('6', final))])
    assert result.returncode == 0, result.stdout
    assert f'{"final":<19} {"repeaters of the ECO stage":<47} {1:>7}' in result.stdout

