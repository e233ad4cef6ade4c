import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def openroad_python(*arguments):
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-python", "-exit", *map(str, arguments)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300, cwd=ROOT)
    return result.returncode, result.stdout


def failures(output):
    return [line[6:] for line in output.splitlines() if line.startswith("FAIL  ")]


def test_bad_floorplan_fails(tmp_path):
    database = tmp_path / "bad.odb"
    status, output = openroad_python(CASES / "bad_floorplan.py", database)
    assert status == 0 and database.is_file(), output

    status, output = openroad_python(ROOT / "scripts" / "check_floorplan.py", "encap_pipe", database,
                                     "--settings", CASES / "bad_routing.mk")
    found = failures(output)
    assert status == 1
    assert f"{CASES / 'bad_routing.mk'} sets MAX_ROUTING_LAYER to M6 (found M7)" in found
    assert "database routing layers end at M6 (found M7)" in found
    assert "u_profile0.u_macro on the west edge, mirrored, pins facing east (R0, x 0.00)" in found
    assert "chain 2: 1 flops on core_clk, ends at 0 chain elements after flop_2_0" in found
    assert "7 of 8 flops on a chain" in found
    assert "starting utilization needs the floorplan database" in found
    assert "chain 0: 2 flops on core_clk, ends at scan_out[0]" not in found
    assert output.splitlines()[-1] == "FLOORPLAN CHECK FAIL"


def test_missing_database_fails(tmp_path):
    status, output = openroad_python(ROOT / "scripts" / "check_floorplan.py", "encap_pipe", tmp_path / "place.odb")
    assert status == 1
    assert failures(output) == [f"{tmp_path / 'place.odb'} holds a design"]


def test_missing_settings_fail(tmp_path):
    database = tmp_path / "bad.odb"
    openroad_python(CASES / "bad_floorplan.py", database)
    status, output = openroad_python(ROOT / "scripts" / "check_floorplan.py", "encap_pipe", database,
                                     "--settings", tmp_path / "missing.mk")
    assert status == 1
    assert f"{tmp_path / 'missing.mk'} sets MAX_ROUTING_LAYER to M6 (found none)" in failures(output)


def test_bad_top_floorplan_fails(tmp_path):
    database = tmp_path / "bad_top.odb"
    status, output = openroad_python(CASES / "bad_top_floorplan.py", database)
    assert status == 0 and database.is_file(), output

    status, output = openroad_python(ROOT / "scripts" / "check_floorplan.py", "quinag_encap", database)
    found = failures(output)
    assert status == 1
    assert "every site places the partition unmirrored" in found
    assert "routing blockages over the monitor on M1 to M7 (missing M7)" in found
    assert "pass  a hard placement blockage covers the monitor and its halo (336.3 to 364.3 um)" in output
    assert "pass  chain 9 passes through u_pipe2 chain 1 (enters at u_pipe2/scan_in[1], leaves to scan_out[9])" in output
    assert "pass  chain 23: 1 flops on axi_clk, ends at scan_out[23]" in output
    assert output.splitlines()[-1] == "FLOORPLAN CHECK FAIL"


def test_bad_top_pins_fail(tmp_path):
    database = tmp_path / "bad_top_pins.odb"
    status, output = openroad_python(CASES / "bad_top_pins.py", database)
    assert status == 0 and database.is_file(), output

    status, output = openroad_python(ROOT / "scripts" / "check_floorplan.py", "quinag_encap", database, "--stage", "pins")
    found = failures(output)
    assert status == 1
    assert "every macro placed (1 unplaced)" in found
    assert "sites in one row" in found
    assert "south strip 34.00 um and north strip 48.00 um (at least 30 and 50)" in found
    assert "channel u_pipe1 to u_pipe2 13.00 um (at most 12.0)" in found
    assert "north and south pins on M5, west pins on M4 or M6 (1 wrong: axi_clk (M5))" in found
    assert "ptr2 pins east of the monitor keep-out (350.3 um)" in found
    assert "no pin in the monitor keep-out (1 found: ptr2_valid)" in found
    assert "1 hdr1 pins (593 expected)" in found
    assert "a free M5 track between neighbouring south pins (0.048 um closest)" in found
    assert "pass  routing blockages over the monitor on M1 to M7 (missing none)" in output
    assert "pass  593 hdr0 pins (593 expected)" in output
    assert not [line for line in found if line.startswith(("every instance", "chain"))]
    assert output.splitlines()[-1] == "FLOORPLAN CHECK FAIL"

    # the unplaced buffer fails only on a placed database
    status, output = openroad_python(ROOT / "scripts" / "check_floorplan.py", "quinag_encap", database)
    assert status == 1
    assert "every instance placed (2 unplaced)" in failures(output)
