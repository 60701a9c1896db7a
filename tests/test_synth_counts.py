import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases"

NETLIST = r"""module rce(clk, rst_n, start, done);
  input clk;
  input rst_n;
  input start;
  output done;
  wire gated_clock;
  wire _0_;
  wire _1_;
  wire _2_;
  wire \u_seq.count[0] ;
  wire \u_seq.count[1] ;
  RM_IHPSG13_1P_64x64_c2_bm_bist \u_param.u_sram  (
    .A_CLK(clk)
  );
  sg13g2_slgcp_1 \u_seq.u_gate.u_cell  (
    .GCLK(gated_clock),
    .CLK(clk),
    .GATE(start),
    .SCE(1'b0)
  );
  sg13g2_dfrbpq_1 \u_seq.count[0]$_DFF_P_  (
    .CLK(gated_clock),
    .D(_0_),
    .Q(\u_seq.count[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_seq.count[1]$_DFF_P_  (
    .CLK(gated_clock),
    .D(_1_),
    .Q(\u_seq.count[1] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_seq.done$_DFF_P_  (
    .CLK(clk),
    .D(_2_),
    .Q(done),
    .RESET_B(rst_n)
  );
  sg13g2_inv_1 _3_ (
    .Y(_0_),
    .A(\u_seq.count[0] )
  );
  sg13g2_nand2_1 _4_ (
    .Y(_1_),
    .A(\u_seq.count[0] ),
    .B(\u_seq.count[1] )
  );
  sg13g2_nand2_1 _5_ (
    .Y(_2_),
    .A(_1_),
    .B(start)
  );
endmodule
"""


@pytest.fixture
def folder(tmp_path):
    shutil.copy(CASES / "synth_counts_cells.rpt", tmp_path / "cells.rpt")
    shutil.copy(CASES / "synth_counts_registers.tsv", tmp_path / "registers.tsv")
    (tmp_path / "rce.v").write_text(NETLIST)
    return tmp_path


def count(*folders, level="base"):
    arguments = []
    for folder in folders:
        arguments += ["--level", level, str(folder)]
    return subprocess.run([sys.executable, "flow/synth_counts.py", *arguments], cwd=ROOT, capture_output=True, text=True)


def test_counts_of_a_small_netlist(folder):
    result = count(folder)
    assert result.returncode == 0, result.stdout
    row = result.stdout.splitlines()[1].split()
    assert row == ["base", "8", "1", "3", "1", "2", "197.8", "30,000", "-29,992"]


def test_mitigation_level_is_held_to_its_own_plan(folder):
    result = count(folder, level="dual-mitigation")
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[1].split()[-2:] == ["32,500", "-32,492"]


def test_damaged_cell_report_fails(folder):
    shutil.copy(CASES / "synth_counts_cells_damaged.rpt", folder / "cells.rpt")
    result = count(folder)
    assert result.returncode == 1
    assert "unparsed line '2   sg13g2_nand2_1'" in result.stdout


def test_missing_netlist_fails(folder):
    (folder / "rce.v").unlink()
    result = count(folder)
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_netlist_short_of_the_report_fails(folder):
    netlist = folder / "rce.v"
    netlist.write_text(netlist.read_text().replace("  sg13g2_inv_1 _3_ (", "  sg13g2_buf_1 _3_ ("))
    result = count(folder)
    assert result.returncode == 1
    assert "disagree on sg13g2_buf_1, sg13g2_inv_1" in result.stdout


def test_register_behind_an_unknown_gate_fails(folder):
    record = folder / "registers.tsv"
    record.write_text(record.read_text().replace("u_seq.u_gate.u_cell", "u_seq.u_other_gate.u_cell", 1))
    result = count(folder)
    assert result.returncode == 1
    assert "u_seq.u_other_gate.u_cell" in result.stdout


def test_unknown_level_fails(folder):
    result = count(folder, level="triple-base")
    assert result.returncode == 1
    assert "no planned size for level triple-base" in result.stdout
