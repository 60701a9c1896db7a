import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "power_breakdown.py"

NETLIST = """module rce (clk, hclk, d, q);
 input clk;
 input hclk;
 input d;
 output q;
 wire clknet;
 wire gated;
 wire n1;
 sg13g2_buf_8 clkbuf_0_clk  (.A(clk),
    .X(clknet));
 sg13g2_slgcp_1 \\u_stats_gate.u_cell  (.CLK(clknet),
    .GATE(d),
    .SCE(d),
    .GCLK(gated));
 sg13g2_inv_1 _001_  (.A(d),
    .Y(n1));
 sg13g2_sdfrbpq_1 \\u_map.store[0][3]$_DFFE_PP_  (.CLK(clknet),
    .D(n1),
    .Q(q),
    .RESET_B(d),
    .SCD(d),
    .SCE(d));
 sg13g2_sdfrbpq_1 \\u_stats.sum[1]$_DFF_P_  (.CLK(gated),
    .D(n1),
    .Q(),
    .RESET_B(d),
    .SCD(d),
    .SCE(d));
 RM_IHPSG13_1P_64x64_c2_bm_bist \\u_param.u_sram  (.A_CLK(hclk),
    .A_DIN({n1, d}));
endmodule
"""

INSTANCES = [
    ("clkbuf_0_clk", "sg13g2_buf_8", 1e-4, 2e-4, 0.0),
    ("u_stats_gate.u_cell", "sg13g2_slgcp_1", 1e-5, 1e-5, 0.0),
    ("_001_", "sg13g2_inv_1", 1e-6, 2e-6, 0.0),
    ("u_map.store[0][3]$_DFFE_PP_", "sg13g2_sdfrbpq_1", 4e-6, 1e-7, 0.0),
    ("u_stats.sum[1]$_DFF_P_", "sg13g2_sdfrbpq_1", 3e-6, 1e-7, 0.0),
    ("u_param.u_sram", "RM_IHPSG13_1P_64x64_c2_bm_bist", 1e-4, 0.0, 1e-6),
    ("FILLER_0_1", "sg13g2_fill_1", 0.0, 0.0, 0.0),
]


def write_inputs(folder, instances=INSTANCES, power_mw=None):
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    total = 0.0
    for name, cell, internal, switching, leakage in instances:
        rows.append(f"{name}\t{cell}\t{internal}\t{switching}\t{leakage}\t{internal + switching + leakage}")
        total += internal + switching + leakage
    (folder / "instances.tsv").write_text("\n".join(rows) + "\n")
    figures = {"power_mw": total * 1e3 if power_mw is None else power_mw, "clock_power_mw": 0.3,
               "sequential_power_mw": 0.007, "combinational_power_mw": 0.003, "macro_power_mw": 0.1,
               "workload_ns": 1000.0}
    (folder / "report.json").write_text(json.dumps({"figures": figures}))
    (folder / "activity.tcl").write_text(
        'set "::so::activity(clk)" {2e+08 0.5}\n'
        'set "::so::activity(hclk)" {1.6e+08 0.5}\n'
        'set "::so::activity(u_stats_gate.u_cell.CLK)" {2e+08 0.5}\n'
        'set "::so::activity(u_stats_gate.u_cell.GCLK)" {1e+08 0.25}\n'
        'set "::so::activity(u_map.store\\[0\\]\\[3\\]\\$_DFFE_PP_.Q)" {1e+06 0.5}\n')
    (folder / "rce.v").write_text(NETLIST)
    (folder / "duty.tsv").write_text("register\tclock\tloads\tedges\tunknown\tstyle\n"
                                     "u_map.store[0][3]\tclk\t25\t100\t0\tenable\n")


def run(folder):
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--variant", "test", "--instances", str(folder / "instances.tsv"),
         "--report", str(folder / "report.json"), "--activity", str(folder / "activity.tcl"),
         "--netlist", str(folder / "rce.v"), "--duty", str(folder / "duty.tsv"), "--min-flops", "1"],
        capture_output=True, text=True)


def test_breakdown_of_good_inputs(tmp_path):
    write_inputs(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    text = result.stdout
    assert text.count(".. list-table::") == 5
    assert "   * - clock tree (buffers and inverters)\n     - 1\n" in text
    assert "   * - clock gate\n     - clk\n     - 1\n" in text
    assert "``u_map.store[]``" in text and "25.00 %" in text
    assert "gate passes 50.0 %" in text


def test_truncated_instances_fail(tmp_path):
    write_inputs(tmp_path)
    table = tmp_path / "instances.tsv"
    table.write_text(table.read_text()[:-40])
    result = run(tmp_path)
    assert result.returncode != 0
    assert "power_breakdown:" in result.stderr and "unparsed line" in result.stderr


def test_instance_without_power_fails(tmp_path):
    write_inputs(tmp_path, instances=[row for row in INSTANCES if row[0] != "_001_"])
    result = run(tmp_path)
    assert result.returncode != 0
    assert "are not in" in result.stderr and "_001_" in result.stderr


def test_total_off_report_fails(tmp_path):
    write_inputs(tmp_path, power_mw=0.5)
    result = run(tmp_path)
    assert result.returncode != 0
    assert "more than 0.1 %" in result.stderr


def test_unparsed_activity_fails(tmp_path):
    write_inputs(tmp_path)
    with open(tmp_path / "activity.tcl", "a") as activity:
        activity.write("set_power_activity -global 0.1\n")
    result = run(tmp_path)
    assert result.returncode != 0
    assert "activity.tcl:6: unparsed line" in result.stderr


def test_missing_input_fails(tmp_path):
    write_inputs(tmp_path)
    (tmp_path / "rce.v").unlink()
    result = run(tmp_path)
    assert result.returncode != 0
    assert "no netlist" in result.stderr
