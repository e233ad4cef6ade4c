"""The ECO top's abstract swap (flow/quinag_encap/eco_abstract.py) on small
abstracts: it swaps a changed abstract in, and refuses a moved pin, a wrong
master and a missing file without writing a database."""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests" / "cases"))
import eco_abstract_cases  # noqa: E402

TECH_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef" / "asap7_tech_1x_201209.lef"
SCRIPT = ROOT / "flow" / "quinag_encap" / "eco_abstract.py"


def openroad_python(*arguments, cwd):
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-python", "-exit", *map(str, arguments)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, cwd=cwd)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture()
def cases(tmp_path):
    assert TECH_LEF.is_file(), f"{TECH_LEF} is missing"
    folder = eco_abstract_cases.write(tmp_path / "cases")
    status, log = openroad_python(folder / "make_base.py", TECH_LEF, folder / "base.lef", folder / "base.odb", cwd=tmp_path)
    assert status == 0, log
    return folder


def swap(folder, lef, out, *extra):
    return openroad_python(SCRIPT, folder / "base.odb", folder / lef, TECH_LEF, out, *extra, cwd=folder)


def test_changed_abstract_swapped_in(cases):
    out = cases / "start.odb"
    status, log = swap(cases, "changed.lef", out, "blk")
    assert status == 0, log
    assert "eco_abstract: 2 instances of blk (u_blk0, u_blk1)" in log
    assert "obstructions 1 before, 3 after; outline and 2 pins unchanged" in log
    assert out.is_file()
    check = cases / "check.py"
    check.write_text(
        "import sys, odb\n"
        "db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1])\n"
        "block = db.getChip().getBlock()\n"
        "masters = {inst.getName(): inst.getMaster() for inst in block.getInsts()}\n"
        "assert masters['u_blk0'] == masters['u_blk1'] == db.findMaster('blk')\n"
        "boxes = sorted((b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in db.findMaster('blk').getObstructions())\n"
        "print('boxes', boxes)\n"
        "print('net', sorted(i.getInst().getName() + '/' + i.getMTerm().getName() for i in block.findNet('n1').getITerms()))\n"
        "print('place', block.findInst('u_blk1').getLocation())\n"
    )
    status, log = openroad_python(check, out, cwd=cases)
    assert status == 0, log
    assert "boxes [(0, 1080, 2700, 1215), (0, 2160, 4320, 2295), (3240, 1080, 5400, 1215)]" in log
    assert "net ['u_blk0/B', 'u_blk1/A']" in log
    assert "place [20000, 2000]" in log


def test_moved_pin_refused(cases):
    out = cases / "start.odb"
    status, log = swap(cases, "moved_pin.lef", out, "blk")
    assert status != 0
    assert "eco_abstract: error: 1 pins differ, first ['B']" in log
    assert not out.exists() and not Path(str(out) + ".partial").exists()


def test_other_master_refused(cases):
    status, log = swap(cases, "renamed.lef", cases / "start.odb", "blk")
    assert status != 0
    assert "holds ['blk2'], not the one master blk" in log


def test_missing_master_refused(cases):
    status, log = swap(cases, "changed.lef", cases / "start.odb", "nosuch")
    assert status != 0
    assert "has no master nosuch" in log


def test_missing_file_refused(cases):
    status, log = swap(cases, "absent.lef", cases / "start.odb", "blk")
    assert status != 0
    assert "absent.lef is missing" in log
