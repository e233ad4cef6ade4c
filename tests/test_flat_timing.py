import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests" / "cases"))
import flat_boundary  # noqa: E402
import small_designs  # noqa: E402

CASES = small_designs.write(tempfile.mkdtemp(prefix="small_designs_"))
flat_boundary.write(CASES)
SITES = "u_pipe0 u_pipe1 u_pipe2 u_pipe3"


def flat_timing(tmp_path, **changes):
    environment = dict(os.environ)
    environment.update({
        "PLATFORM_DIR": str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"),
        "MODE": "func", "CORNER": "slow", "FLAT_TOP": "flat_top", "FLAT_SITES": SITES, "FLAT_MACROS": "",
        "FLAT_SDC": str(CASES / "flat.sdc"), "FLAT_REPORT": str(tmp_path / "flat.rpt"),
        "TOP_NETLIST": str(CASES / "flat_top.v"), "PIPE_NETLIST": str(CASES / "flat_pipe.v"),
        "TOP_SPEF": str(CASES / "flat_top.spef"), "PIPE_SPEF": str(CASES / "flat_pipe.spef"),
    })
    environment.update({name: str(value) for name, value in changes.items()})
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts" / "flat_timing.tcl")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300, cwd=ROOT, env=environment)
    return result.returncode, [line for line in result.stdout.splitlines() if not line.startswith("Warning")]


def test_four_sites_met(tmp_path):
    status, lines = flat_timing(tmp_path)
    assert status == 0, lines
    for site in SITES.split():
        assert any(line.split()[:4] == [site, "setup", "func", "slow"] for line in lines)
        assert any(line.split()[:4] == [site, "hold", "func", "slow"] for line in lines)
    assert "0 drivers without parasitics, 0 on timed paths" in lines
    assert "0 drivers partially annotated, 0 on timed paths" in lines
    assert lines[-1] == "FLAT TIMING PASS"


def test_negative_slack_fails(tmp_path):
    status, lines = flat_timing(tmp_path, FLAT_SDC=CASES / "flat_tight.sdc")
    assert status == 1
    assert "FAIL  u_pipe2 setup slack -54.7 ps" in lines
    assert lines[-1] == "FLAT TIMING FAIL"


def test_unlinked_instance_fails(tmp_path):
    status, lines = flat_timing(tmp_path, TOP_NETLIST=CASES / "flat_top_unlinked.v")
    assert status == 1
    assert "FAIL  1 instances without a timing model: {header_flop2 (DFFHQNx9_ASAP7_75t_L)}" in lines


def test_missing_parasitics_fail(tmp_path):
    status, lines = flat_timing(tmp_path, PIPE_SPEF=tmp_path / "encap_pipe.spef")
    assert status == 1
    assert lines == [f"FAIL  {tmp_path / 'encap_pipe.spef'} is missing", "FLAT TIMING FAIL"]


def test_missing_site_fails(tmp_path):
    status, lines = flat_timing(tmp_path, FLAT_SITES=SITES + " u_pipe4")
    assert status == 1
    assert "FAIL  u_pipe4 is not linked to a partition netlist" in lines


def test_net_without_parasitics_fails(tmp_path):
    status, lines = flat_timing(tmp_path, PIPE_SPEF=CASES / "flat_pipe_unannotated.spef")
    assert status == 1
    assert "4 drivers without parasitics, 4 on timed paths" in lines
    assert ("FAIL  4 drivers without parasitics on timed paths: u_pipe0/invert/Y u_pipe1/invert/Y u_pipe2/invert/Y "
            "u_pipe3/invert/Y" in lines)


def test_partition_port_without_parasitics_fails(tmp_path):
    status, lines = flat_timing(tmp_path, PIPE_SPEF=CASES / "flat_pipe_port_unannotated.spef")
    assert status == 1
    assert "4 drivers partially annotated, 4 on timed paths" in lines
    assert ("FAIL  4 drivers partially annotated on timed paths: pointer_flop0/QN pointer_flop1/QN pointer_flop2/QN "
            "pointer_flop3/QN" in lines)
    assert lines[-1] == "FLAT TIMING FAIL"


def test_top_half_of_site_output_missing_fails(tmp_path):
    status, lines = flat_timing(tmp_path, TOP_SPEF=CASES / "flat_top_boundary_unannotated.spef")
    assert status == 1
    assert "FAIL  1 drivers partially annotated on timed paths: u_pipe0/output_flop/QN" in lines


def test_untimed_driver_without_parasitics_passes(tmp_path):
    status, lines = flat_timing(tmp_path, TOP_SPEF=CASES / "flat_top_output_unannotated.spef",
                                FLAT_SDC=CASES / "flat_no_output_delay.sdc")
    assert status == 0, lines
    assert "1 drivers without parasitics, 0 on timed paths" in lines
    assert lines[-1] == "FLAT TIMING PASS"


def test_register_slacks_written(tmp_path):
    slacks = tmp_path / "slacks.txt"
    status, lines = flat_timing(tmp_path, FLAT_SLACKS=slacks)
    assert status == 0, lines
    rows = [line.split() for line in slacks.read_text().splitlines()]
    assert rows, "no register pin written"
    for name, slack in rows:
        assert name.split("/")[0] not in SITES.split(), name
        assert slack == "INF" or float(slack) == float(slack)
    assert any(slack != "INF" for _, slack in rows)


def read_flat_slacks(tmp_path, text):
    slacks = tmp_path / "slacks.txt"
    slacks.write_text(text)
    script = tmp_path / "read.tcl"
    script.write_text(f"source {ROOT / 'flow' / 'quinag_encap' / 'flat_hold.tcl'}\n"
                      f"puts [dict size [read_flat_slacks {slacks}]]\n")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=60, cwd=ROOT)
    return result.stdout + result.stderr


def test_flat_slacks_read(tmp_path):
    output = read_flat_slacks(tmp_path, "hdr0_data[1]$_DFF_P_/D 3.25\nhdr0_data[2]$_DFF_P_/SE INF\n")
    assert output.strip().splitlines()[-1] == "2", output


def test_flat_slacks_bad_line_fails(tmp_path):
    output = read_flat_slacks(tmp_path, "hdr0_data[1]$_DFF_P_/D 3.25\nhdr0_data[2]$_DFF_P_/D\n")
    assert "flat hold: unparsed line" in output, output


def test_flat_slacks_empty_fails(tmp_path):
    output = read_flat_slacks(tmp_path, "")
    assert "flat hold: no slack" in output, output
