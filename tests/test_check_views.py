"""scripts/check_views.py on a small set of views, sound and spoiled."""

import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "check_views.py"

CORNERS = {"slow": (0.63, 100), "fast": (0.77, 0)}
MODELS = {"func_aged_slow": "slow", "func_fast": "fast", "func_aged_fast": "fast"}
MODES = ["func", "func_aged", "shift", "shift_aged"]


def pin(name, direction, use, layer, box):
    return (f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n    PORT\n      LAYER {layer} ;\n"
            f"        RECT {box} ;\n    END\n  END {name}\n")


def abstract():
    pins = (pin("clk", "INPUT", "SIGNAL", "M5", "4.9 0 4.92 0.084")
            + pin("d[0]", "INPUT", "SIGNAL", "M4", "0 5 0.084 5.024")
            + pin("d[1]", "INPUT", "SIGNAL", "M4", "0 6 0.084 6.024")
            + pin("q", "OUTPUT", "SIGNAL", "M4", "9.916 5 10 5.024")
            + pin("VDD", "INOUT", "POWER", "M9", "2 0 3.6 20")
            + pin("VSS", "INOUT", "GROUND", "M8", "0 4 10 5.6"))
    closed = "".join(f"    LAYER M{index} ;\n     RECT 0 0 10 20 ;\n" for index in range(1, 8))
    straps = "    LAYER M8 ;\n     RECT 0 3.5 10 6 ;\n    LAYER M9 ;\n     RECT 1.5 0 4 20 ;\n"
    return (f"VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\n\nMACRO rae\n  CLASS BLOCK ;\n  SIZE 10 BY 20 ;\n{pins}"
            f"  OBS\n{closed}{straps}  END\nEND rae\nEND LIBRARY\n")


def netlist(supplies):
    extra = " inout VDD;\n inout VSS;\n" if supplies else ""
    return f"module rae (clk,\n    d,\n    q);\n input clk;\n input [1:0] d;\n output q;\n{extra}\nendmodule\n"


# setup, hold and clock to output of the small block, in ps
SETUP = {"d[0]": -20.0, "d[1]": 35.5}
HOLD = {"d[0]": 150.25, "d[1]": 90.0}
OUTPUT = {"max": 430.0, "min": 400.0}


def constraint(kind, value):
    """A constraint table that is lowest at zero slew, where the check reads it."""
    rows = f'"{value:.2f},{value - 1:.2f}", "{value + 1:.2f},{value:.2f}"'
    return (f"      timing() {{\n        related_pin : \"clk\";\n        timing_type : {kind};\n"
            f"        rise_constraint(constraint_template) {{\n          values({rows});\n        }}\n"
            f"        fall_constraint(constraint_template) {{\n          values(\"{value - 3:.2f},{value - 4:.2f}\", \\\n"
            f"            \"{value - 2:.2f},{value - 3:.2f}\");\n        }}\n      }}\n")


def delay(value, early):
    """Clock to output at 5 fF: 2 ps per fF over the first two loads."""
    condition = "        sdf_cond : \"1'b1\";\n" if early else ""
    rows = f'"{value - 18:.2f},{value - 8:.2f},{value + 2:.2f}", "{value - 8:.2f},{value + 2:.2f},{value + 12:.2f}"'
    return (f"      timing() {{\n        related_pin : \"clk\";\n        timing_type : rising_edge;\n{condition}"
            f"        cell_rise(delay_template) {{\n          values({rows});\n        }}\n"
            f"        rise_transition(slew_template) {{\n          values(\"10,20,40\");\n        }}\n"
            f"        cell_fall(delay_template) {{\n          values({rows});\n        }}\n      }}\n")


def model(name, corner, output_shift=0.0):
    voltage, temperature = CORNERS[corner]
    data = "".join(f"    pin(\"{bit}\") {{\n      direction : input;\n{constraint('setup_rising', SETUP[bit])}"
                   f"{constraint('hold_rising', HOLD[bit])}    }}\n" for bit in ("d[0]", "d[1]"))
    return (f"/* small block */\nlibrary (rae_{name}) {{\n  time_unit : \"1ps\";\n  nom_temperature : {temperature}.0;\n"
            f"  nom_voltage : {voltage};\n"
            f"  lu_table_template(constraint_template) {{\n    variable_1 : related_pin_transition;\n"
            f"    variable_2 : constrained_pin_transition;\n    index_1(\"0,10\");\n    index_2(\"0,10\");\n  }}\n"
            f"  lu_table_template(delay_template) {{\n    variable_1 : input_net_transition;\n"
            f"    variable_2 : total_output_net_capacitance;\n    index_1(\"-10,0\");\n    index_2(\"1,6,11\");\n  }}\n"
            f"  lu_table_template(slew_template) {{\n    variable_1 : total_output_net_capacitance;\n"
            f"    index_1(\"1,6,11\");\n  }}\n"
            f"  type (\"d\") {{\n    base_type : array;\n    bit_width : 2;\n"
            f"    bit_from : 1;\n    bit_to : 0;\n  }}\n  cell (\"rae\") {{\n    pin(\"clk\") {{\n"
            f"      direction : input;\n    }}\n    bus(\"d\") {{\n      bus_type : d;\n      direction : input;\n"
            f"{data}    }}\n    pin(\"q\") {{\n      direction : output;\n"
            f"{delay(OUTPUT['max'] + output_shift, False)}{delay(OUTPUT['min'] + output_shift, True)}"
            f"    }}\n  }}\n}}\n")


def probe():
    lines = ["# interface port clock check ps"]
    for interface, bit in (("ingress", "d[0]"), ("memory", "d[1]")):
        lines += [f"{interface} {bit} clk setup {SETUP[bit]:.2f}", f"{interface} {bit} clk hold {HOLD[bit]:.2f}"]
    for interface in ("events", "ahb"):
        lines += [f"{interface} q clk output_max {OUTPUT['max']:.2f}", f"{interface} q clk output_min {OUTPUT['min']:.2f}"]
    return "\n".join(lines) + "\n"


def plan():
    groups = [("clocks", "bottom", [4, 6], ["clk"]), ("data", "left", [4, 7], ["d[0]", "d[1]"]),
              ("result", "right", [4, 6], ["q"])]
    return json.dumps({"die": [0, 0, 10, 20], "pins": [{"group": group, "edge": edge, "span": span, "ports": ports}
                                                       for group, edge, span, ports in groups]})


@pytest.fixture
def views(tmp_path):
    folder = tmp_path / "views"
    folder.mkdir()
    files = {
        "rae.lef": abstract(),
        "rae.v": netlist(False),
        "rae_pg.v": netlist(True),
        "rae.gds": bytes([0, 6, 0, 2, 2, 88]),
    }
    for corner in CORNERS:
        files[f"rae_{corner}.spef"] = '*SPEF "IEEE 1481-1998"\n*DESIGN "rae"\n'
    for name, corner in MODELS.items():
        files[f"rae_{name}.lib"] = model(name, corner)
    for mode in MODES:
        files[f"rae_{mode}.sdc"] = ("create_clock -name clk -period 1250.0000 [get_ports {clk}]\n"
                                    "create_clock -name hclk -period 5000.0000 [get_ports {hclk}]\n"
                                    "set_load -pin_load 5.0000 [get_ports {q}]\n")
    files["README.txt"] = "Written from commit 0123456789ab.\n" + "\n".join(files) + "\n"
    for name, content in files.items():
        path = folder / name
        if isinstance(content, bytes):
            path.write_bytes(content)
        else:
            path.write_text(content)
    (tmp_path / "rae.def").write_text("VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                                      "DIEAREA ( 0 0 ) ( 10000 20000 ) ;\n")
    (tmp_path / "floorplan.json").write_text(plan())
    probes = tmp_path / "probes"
    probes.mkdir()
    for name in MODELS:
        (probes / f"rae_{name}.probe").write_text(probe())
    return folder


def run(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), "--views", str(folder),
                             "--def", str(folder.parent / "rae.def"), "--plan", str(folder.parent / "floorplan.json"),
                             "--probes", str(folder.parent / "probes")],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def spoil(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))


def test_sound_views_pass(views):
    status, output = run(views)
    assert status == 0, output
    assert "PASS" in output


def test_missing_pin_fails(views):
    spoil(views / "rae.lef", pin("q", "OUTPUT", "SIGNAL", "M4", "9.916 5 10 5.024"), "")
    status, output = run(views)
    assert status == 1
    assert "port q of rae.v has no pin in rae.lef" in output


def test_missing_bus_bit_in_model_fails(views):
    spoil(views / "rae_func_fast.lib", "bit_from : 1", "bit_from : 0")
    spoil(views / "rae_func_fast.lib", 'pin("d[1]")', 'pin("e[1]")')
    status, output = run(views)
    assert status == 1
    assert "rae_func_fast.lib has no pin d[1]" in output


def test_wrong_corner_fails(views):
    (views / "rae_func_aged_slow.lib").write_text(model("func_aged_slow", "fast"))
    status, output = run(views)
    assert status == 1
    assert "nom_voltage 0.77, where the slow corner has 0.63" in output


def test_closed_supply_layer_fails(views):
    spoil(views / "rae.lef", "RECT 0 3.5 10 6", "RECT 0 0 10 20")
    status, output = run(views)
    assert status == 1
    assert "closes M8 over the whole block" in output


def test_die_mismatch_fails(views):
    spoil(views / "rae.lef", "SIZE 10 BY 20", "SIZE 10 BY 21")
    status, output = run(views)
    assert status == 1
    assert "the DEF's die 10 x 20 um" in output


def test_empty_file_fails(views):
    (views / "rae_slow.spef").write_text("")
    status, output = run(views)
    assert status == 1
    assert "rae_slow.spef is empty" in output


def test_readme_without_commit_fails(views):
    spoil(views / "README.txt", "commit 0123456789ab", "the working tree")
    status, output = run(views)
    assert status == 1
    assert "README.txt names no commit" in output


def test_pin_on_wrong_layer_fails(views):
    spoil(views / "rae.lef", "LAYER M4 ;\n        RECT 0 5 0.084 5.024", "LAYER M5 ;\n        RECT 0 5 0.084 5.024")
    status, output = run(views)
    assert status == 1
    assert "pin d[0] of rae.lef is not on the left edge on M4" in output


def test_pin_outside_its_span_fails(views):
    spoil(views / "rae.lef", "RECT 0 6 0.084 6.024", "RECT 0 15 0.084 15.024")
    status, output = run(views)
    assert status == 1
    assert "pin d[1] of rae.lef lies at 15.01 um along the left edge, outside data" in output


def test_pin_on_wrong_edge_fails(views):
    spoil(views / "rae.lef", "RECT 9.916 5 10 5.024", "RECT 0 5.5 0.084 5.524")
    status, output = run(views)
    assert status == 1
    assert "pin q of rae.lef is not on the right edge on M4" in output


def test_setup_off_fails(views):
    spoil(views / "rae_func_aged_slow.lib", '"35.50,34.50"', '"45.50,34.50"')
    status, output = run(views)
    assert status == 1
    assert "rae_func_aged_slow.lib gives setup 45.50 ps at d[1], the block 35.50 ps" in output


def test_slow_delays_in_fast_model_fail(views):
    (views / "rae_func_fast.lib").write_text(model("func_fast", "fast", output_shift=300.0))
    status, output = run(views)
    assert status == 1
    assert "rae_func_fast.lib gives output_max 730.00 ps at q, the block 430.00 ps" in output


def test_missing_hold_arc_fails(views):
    lib = views / "rae_func_aged_fast.lib"
    text = lib.read_text()
    start = text.index("timing_type : hold_rising")
    lib.write_text(text[:start] + "timing_type : removal_rising" + text[start + len("timing_type : hold_rising"):])
    status, output = run(views)
    assert status == 1
    assert "rae_func_aged_fast.lib has no hold arc from clk at d[0]" in output


def test_missing_interface_fails(views):
    probe_file = views.parent / "probes" / "rae_func_fast.probe"
    probe_file.write_text("".join(line + "\n" for line in probe_file.read_text().splitlines() if "ahb" not in line))
    status, output = run(views)
    assert status == 1
    assert "rae_func_fast.probe probes no port of the ahb interface" in output


def test_missing_probe_fails(views):
    (views.parent / "probes" / "rae_func_aged_slow.probe").unlink()
    status, output = run(views)
    assert status == 1
    assert "the block's timing for rae_func_aged_slow.lib (rae_func_aged_slow.probe) is missing" in output


def test_unreadable_probe_fails(views):
    (views.parent / "probes" / "rae_func_fast.probe").write_text("ingress d[0] clk setup\n")
    status, output = run(views)
    assert status == 1
    assert "unreadable line" in output
