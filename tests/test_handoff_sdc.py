"""The hand-off SDC writer (scripts/handoff_sdc.py) on small cases: it splices
the shared file in, drops the helpers and resolves each at_mean_arrival, and
refuses a foreign source, a short, long or swapped arrivals file, a helper
that it cannot resolve, a loop and a missing file, writing nothing."""

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import handoff_sdc  # noqa: E402

CASES = ROOT / "tests" / "cases" / "handoff_sdc"


def write(tmp_path, sdc, arrivals):
    out = tmp_path / "out.sdc"
    handoff_sdc.write(f"constraints/{sdc}", CASES / arrivals, out, ["a header"], root=CASES)
    return out


def test_resolved(tmp_path):
    text = write(tmp_path, "small_func.sdc", "arrivals.txt").read_text()
    code = [line for line in text.splitlines() if not line.lstrip().startswith("#")]
    assert text.startswith("# a header\n")
    assert not any("source" in line for line in code)
    assert not any("at_mean_arrival" in line for line in code)
    assert "set outside [list -clock core_clk -reference_pin [get_pins {u_a/hdr\\[3\\]$_DFF_/CLK}]]" in code
    assert "set outside [list -clock axi_clk -reference_pin [get_pins {u_b/q_reg/CLK}]]" in code
    # the shared file's lines stand where it was sourced, in order
    assert code.index("create_clock -name core_clk -period 1000 [get_ports core_clk]") == 0
    assert code[-1] == "set_false_path -from [get_ports core_rst_n]"
    assert "# a comment that names at_mean_arrival stays as it is" in text


@pytest.mark.parametrize("sdc, arrivals, message", [
    ("small_other.sdc", "arrivals.txt", "neither a project SDC nor the helpers"),
    ("small_func.sdc", "arrivals_short.txt", "no arrival left"),
    ("small_func.sdc", "arrivals_long.txt", "no call took"),
    ("small_func.sdc", "arrivals_swapped.txt", "met the arrival of axi_clk"),
    ("small_func.sdc", "arrivals_bad.txt", "expected 'CLOCK PIN'"),
    ("small_mean.sdc", "arrivals.txt", "not resolved"),
    ("small_loop.sdc", "arrivals.txt", "sources itself"),
    ("small_none.sdc", "arrivals.txt", "no such file"),
])
def test_refused(tmp_path, sdc, arrivals, message):
    with pytest.raises(handoff_sdc.HandoffError, match=message):
        write(tmp_path, sdc, arrivals)
    assert not (tmp_path / "out.sdc").exists()


def test_command_line_fails(tmp_path, capsys):
    status = handoff_sdc.main(["--sdc", "constraints/small_none.sdc", "--arrivals", str(CASES / "arrivals.txt"),
                               "--out", str(tmp_path / "out.sdc")])
    assert status == 1
    assert "no such file" in capsys.readouterr().err
