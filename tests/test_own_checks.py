"""Own checks on small stand-in inputs with known answers"""

import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
TIMEOUT = 900


def run(command, env=None):
    """Run a command from the project root and echo what it printed."""
    print("$", " ".join(str(word) for word in command))
    full_env = dict(os.environ, **(env or {}))
    result = subprocess.run([str(word) for word in command], cwd=ROOT, env=full_env, text=True,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    print(result.stdout)
    return result


def verdict(result, name):
    """The check's last line naming itself."""
    lines = [line for line in result.stdout.splitlines() if line.startswith(f"{name} ")]
    assert lines, f"{name} printed no verdict"
    return lines[-1]


def expect_pass(result, name):
    line = verdict(result, name)
    assert result.returncode == 0 and line.startswith(f"{name} PASS"), line


def expect_fail(result, name):
    line = verdict(result, name)
    assert result.returncode == 1 and line.startswith(f"{name} FAIL"), line
    return line


def expect_error(result, name):
    line = verdict(result, name)
    assert result.returncode == 2 and "cannot run" in line, line


class Stubs:
    """Stand-in netlists and databases, each built once per session."""

    def __init__(self, folder):
        self.folder = folder
        self.built = {}

    def netlist(self, *flags):
        key = "stub" + "".join(flag.replace("--", "_").replace("-", "_") for flag in flags)
        if key not in self.built:
            folder = self.folder / key
            result = run(["python3", CASES / "stub_fcs.py", folder, *flags])
            assert result.returncode == 0
            self.built[key] = folder
        return self.built[key]

    def database(self, *flags):
        folder = self.netlist(*flags)
        target = folder / "fcs.odb"
        if not target.exists():
            result = run(["openroad", "-no_init", "-no_splash", "-exit", CASES / "case_db.tcl"],
                         env={"CASE_NETLIST": str(folder / "fcs.v"), "CASE_DB": str(target)})
            assert result.returncode == 0 and target.exists()
        return target

    def edited(self, variant, *flags):
        source = self.database(*flags)
        target = source.with_name(f"{variant}.odb")
        if not target.exists():
            result = run(["openroad", "-python", "-no_splash", "-exit", CASES / "case_edit.py", source, target,
                          variant])
            assert result.returncode == 0 and target.exists()
        return target

    def design(self, folder):
        text = ('{"top": "fcs", "files": ["%s"], "bench": {"top": "fcs_tb", "files": ["%s"], '
                '"timescale": "1ns/1ps"}}' % (folder / "fcs.v", CASES / "stub_bench.sv"))
        path = folder / "design.json"
        path.write_text(text)
        return path


@pytest.fixture(scope="session")
def stubs(tmp_path_factory):
    return Stubs(tmp_path_factory.mktemp("own_checks"))


@pytest.fixture
def no_models(tmp_path):
    folder = tmp_path / "models"
    folder.mkdir()
    return {"FCS_MODELS": str(folder)}


# SLVT share

def test_slvt_share_passes_on_lvt_stand_in(stubs):
    expect_pass(run(["python3", "scripts/slvt_share.py", stubs.netlist() / "fcs.v"]), "slvt_share")


def test_slvt_share_fails_when_half_the_logic_is_slvt(stubs):
    line = expect_fail(run(["python3", "scripts/slvt_share.py", stubs.netlist("--slvt-every", "2") / "fcs.v"]),
                       "slvt_share")
    assert "limit 32%" in line


def test_slvt_share_reads_the_database(stubs):
    result = run(["python3", "scripts/slvt_share.py", stubs.database()])
    expect_pass(result, "slvt_share")
    assert "excluded from the count" in result.stdout


def test_slvt_share_cannot_run_on_an_unparsed_statement(tmp_path):
    netlist = tmp_path / "odd.v"
    netlist.write_text("module odd (a);\n  input a;\n  always @(a) begin end;\nendmodule\n")
    expect_error(run(["python3", "scripts/slvt_share.py", netlist]), "slvt_share")


# Rule check

def test_rule_check_passes_on_a_clean_layout(stubs):
    expect_pass(run(["python3", "scripts/rule_check.py", stubs.edited("good")]), "rule_check")


@pytest.mark.parametrize("variant, figure", [
    ("trunk", "1 trunk segments off M6/M7"),
    ("padding", "1 unpadded pin-dense instances"),
    ("reserved", "1 shapes on reserved tracks"),
])
def test_rule_check_fails_on_each_broken_rule(stubs, variant, figure):
    line = expect_fail(run(["python3", "scripts/rule_check.py", stubs.edited(variant)]), "rule_check")
    assert figure in line


def test_rule_check_cannot_run_without_a_database(tmp_path):
    expect_error(run(["python3", "scripts/rule_check.py", tmp_path / "none.odb"]), "rule_check")


# Clock skew

def test_clock_skew_passes_on_balanced_branches(stubs):
    result = run(["scripts/clock_skew.tcl", stubs.database(), "-sdc", CASES / "stub.sdc"])
    expect_pass(result, "clock_skew")
    assert "branch u_clock_ctrl.gate_0" in result.stdout


def test_clock_skew_fails_on_a_delayed_chain(stubs):
    result = run(["scripts/clock_skew.tcl", stubs.database("--skewed", "--macro"), "-sdc", CASES / "stub.sdc",
                  "-corners", "SS"])
    expect_fail(result, "clock_skew")
    assert "1 of macros" in result.stdout


def test_clock_skew_cannot_run_without_clk(stubs, tmp_path):
    sdc = tmp_path / "other.sdc"
    sdc.write_text("create_clock -name core -period 1176 [get_ports clk]\n")
    expect_error(run(["scripts/clock_skew.tcl", stubs.database(), "-sdc", sdc, "-corners", "SS"]), "clock_skew")


# Bump feed points and IR drop

def test_power_sources_shift_both_rails(tmp_path):
    result = run(["python3", "scripts/power_sources.py", "--die", "180", "145"])
    assert result.returncode == 0
    rows = [line for line in result.stdout.splitlines() if line.startswith("sources.")]
    assert len(rows) == 4
    assert rows[0].startswith('sources.VDD = [["M9", 25.000, 25.000]')
    assert rows[2].startswith('sources.VDD = [["M9", 0.000, 0.000]')
    assert rows[1] == rows[2].replace("VDD", "VSS")
    loc = run(["python3", "scripts/power_sources.py", "--die", "180", "145", "--format", "loc", "--net", "VSS",
               "--offset", "nominal"])
    assert loc.stdout.splitlines()[0] == "0.000, 0.000, 16.0, 0.0"


def test_ir_offset_passes_with_the_estimated_macro_power(stubs, tmp_path):
    result = run(["scripts/ir_offset.tcl", stubs.database("--macro"), "-sdc", CASES / "stub.sdc",
                  "-activity", "0.2"], env={"IR_OFFSET_WORK": str(tmp_path)})
    expect_pass(result, "ir_offset")
    assert "1 x fakeram7_128x64 at 2.0 mW" in result.stdout


def test_ir_offset_fails_when_the_macro_draws_ten_times_more(stubs, tmp_path):
    limits = tmp_path / "heavy.limits.toml"
    limits.write_text("[power]\nmacro_mw.fakeram7_128x64 = 20.0\n")
    result = run(["scripts/ir_offset.tcl", stubs.database("--macro"), "-sdc", CASES / "stub.sdc",
                  "-activity", "0.2", "-limits", limits], env={"IR_OFFSET_WORK": str(tmp_path)})
    expect_fail(result, "ir_offset")


# Four-state reset

def test_reset_x_passes_when_every_control_output_is_reset(stubs, tmp_path, no_models):
    folder = stubs.netlist()
    result = run(["scripts/reset_x_check.sh", stubs.design(folder)], env={"RESET_X_WORK": str(tmp_path), **no_models})
    expect_pass(result, "reset_x_check")


def test_reset_x_fails_on_an_unreset_valid(stubs, tmp_path, no_models):
    folder = stubs.netlist("--unreset-output")
    result = run(["scripts/reset_x_check.sh", stubs.design(folder)], env={"RESET_X_WORK": str(tmp_path), **no_models})
    expect_fail(result, "reset_x_check")
    assert "iss_valid is" in result.stdout


def test_reset_x_cannot_run_without_rtl(tmp_path):
    design = tmp_path / "design.json"
    design.write_text('{"top": "fcs", "files": ["%s"]}' % (tmp_path / "missing.sv"))
    expect_error(run(["scripts/reset_x_check.sh", design], env={"RESET_X_WORK": str(tmp_path)}), "reset_x_check")


# Scan shift

def test_scan_shift_passes_through_every_chain(stubs, tmp_path, no_models):
    folder = stubs.netlist()
    result = run(["scripts/scan_shift.sh", folder / "fcs.v", folder / "scan_chains.txt"],
                 env={"SCAN_SHIFT_WORK": str(tmp_path), **no_models})
    expect_pass(result, "scan_shift")


def test_scan_shift_fails_on_a_cut_chain(stubs, tmp_path, no_models):
    folder = stubs.netlist("--broken-chain")
    result = run(["scripts/scan_shift.sh", folder / "fcs.v", folder / "scan_chains.txt"],
                 env={"SCAN_SHIFT_WORK": str(tmp_path), **no_models})
    line = expect_fail(result, "scan_shift")
    assert "1 of 16 chains" in line


def test_scan_shift_fails_on_a_wrong_length(stubs, tmp_path, no_models):
    folder = stubs.netlist()
    chains = tmp_path / "chains.txt"
    lines = (folder / "scan_chains.txt").read_text().splitlines()
    chains.write_text("\n".join(line.replace("7 clk 5 1", "7 clk 6 0") for line in lines) + "\n")
    result = run(["scripts/scan_shift.sh", folder / "fcs.v", chains],
                 env={"SCAN_SHIFT_WORK": str(tmp_path), **no_models})
    expect_fail(result, "scan_shift")


def test_scan_shift_cannot_run_on_a_short_chain_list(stubs, tmp_path, no_models):
    folder = stubs.netlist()
    chains = tmp_path / "chains.txt"
    chains.write_text("0 clk 2 0\n")
    result = run(["scripts/scan_shift.sh", folder / "fcs.v", chains],
                 env={"SCAN_SHIFT_WORK": str(tmp_path), **no_models})
    expect_error(result, "scan_shift")


# Idle power

SHIFT_BENCH = """
module shift_tb;
  reg clk = 1'b0;
  reg d = 1'b0;
  reg [15:0] history = '0;
  wire [8:0] stage;
  wire gated_clk, gated_qn;
  int errors = 0;

  assign stage[0] = d;
  for (genvar i = 0; i < 8; i++) begin : g_stage
    SDFHx1_ASAP7_75t_L u_flop (.CLK(clk), .D(stage[i]), .SE(1'b0), .SI(1'b0), .QN(stage[i + 1]));
  end
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(1'b1), .SE(1'b0), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_SL u_gated (.CLK(gated_clk), .D(stage[1]), .SE(1'b0), .SI(1'b0), .QN(gated_qn));

  always #5 clk = ~clk;

  initial begin
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge clk);
      if (cycle >= 10 && (stage[8] !== history[6] || stage[2] !== history[0] || gated_qn !== history[0])) errors++;
      history = {history[14:0], d};
      d = $urandom_range(0, 1);
    end
    $display("shift %s, %0d mismatches", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end
endmodule
"""


def test_cell_models_keep_one_stage_per_flop_in_verilator(tmp_path):
    # The kit's UDP flops let a shift register skip stages in Verilator
    assert run(["python3", "scripts/asap7_cell_models.py", "--verilator", tmp_path / "cells.v"]).returncode == 0
    bench = tmp_path / "shift_tb.sv"
    bench.write_text(SHIFT_BENCH)
    build = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique",
                 "--x-initial", "unique", "--build-jobs", "4", "--top-module", "shift_tb", "-Mdir", tmp_path / "obj",
                 "-o", "shift_sim", tmp_path / "cells.v", bench])
    assert build.returncode == 0
    result = run([tmp_path / "obj" / "shift_sim", "+verilator+rand+reset+2", "+verilator+seed+1"])
    assert "shift PASS, 0 mismatches" in result.stdout


def test_idle_power_passes_with_the_gate_closed(stubs, tmp_path, no_models):
    folder = stubs.netlist()
    result = run(["scripts/idle_power.sh", folder / "fcs.v", stubs.database(), "--sdc", CASES / "stub.sdc",
                  "--design", stubs.design(folder)], env={"IDLE_POWER_WORK": str(tmp_path), **no_models})
    expect_pass(result, "idle_power")


def test_idle_power_fails_with_the_gate_always_open(stubs, tmp_path, no_models):
    folder = stubs.netlist("--ungated")
    result = run(["scripts/idle_power.sh", folder / "fcs.v", stubs.database("--ungated"), "--sdc",
                  CASES / "stub.sdc", "--design", stubs.design(folder)],
                 env={"IDLE_POWER_WORK": str(tmp_path), **no_models})
    expect_fail(result, "idle_power")
