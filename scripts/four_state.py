#!/usr/bin/env python3
import argparse
import glob
import json
import os
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = "tb/four_state/quinag_encap_x_tb.sv"
BENCH_TOP = "quinag_encap_x_tb"
CELL_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
TIME_LIMIT_S = 300


def fail(message):
    print("four-state: %s" % message)
    print("FOUR-STATE FAIL")
    sys.exit(1)


def design_files(level, replacements):
    design = json.loads((ROOT / "designs" / (level + ".json")).read_text())
    files = []
    for pattern in design["files"]:
        matched = sorted(glob.glob(str(ROOT / pattern)))
        if not matched:
            fail("no file matches %s" % pattern)
        files += [Path(name) for name in matched]

    # swap in a changed copy of one module, for the failure case
    for old, new in replacements:
        old_path = (ROOT / old).resolve()
        if old_path not in [name.resolve() for name in files]:
            fail("%s is not a file of %s" % (old, level))
        files = [(ROOT / new) if name.resolve() == old_path else name for name in files]

    config = tomllib.loads((ROOT / "signoff" / (level + ".toml")).read_text())
    for macro in config.get("macro", []):
        files += [ROOT / name for name in macro.get("model", [])]
    for name in files:
        if not name.is_file():
            fail("missing file %s" % name)
    return files


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of quinag_encap in Icarus")
    parser.add_argument("--out", default="build/fourstate")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY")
    arguments = parser.parse_args()

    replacements = []
    for entry in arguments.replace:
        if "=" not in entry:
            fail("--replace takes RTL=COPY, not %s" % entry)
        replacements.append(tuple(entry.split("=", 1)))

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the ICG cell model can't be found")
    cells = Path(flow_home) / CELL_MODELS
    if not cells.is_file():
        fail("missing cell models %s" % cells)

    out = ROOT / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    image = out / "four_state.vvp"
    if image.exists():
        image.unlink()

    # compile
    files = design_files("quinag_encap", replacements) + [ROOT / BENCH]
    # The RTL's assertions are judged by the Verilator runs of the bench and
    # of the gate simulation. Icarus lacks $past, which one of them uses, so
    # it compiles none of them.
    command = ["iverilog", "-g2012", "-gno-specify", "-gno-assertions", "-o", str(image), "-s", BENCH_TOP]
    command += [str(name) for name in files] + ["-l", str(cells)]
    (out / "compile.cmd").write_text(" ".join(command) + "\n")
    try:
        compiled = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIME_LIMIT_S)
    except FileNotFoundError:
        fail("iverilog is not installed")
    except subprocess.TimeoutExpired:
        fail("iverilog ran past %d s" % TIME_LIMIT_S)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.is_file():
        print(compiled.stderr)
        fail("iverilog stopped with code %d" % compiled.returncode)

    # simulate
    try:
        simulated = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, capture_output=True, text=True,
                                   timeout=TIME_LIMIT_S)
    except FileNotFoundError:
        fail("vvp is not installed")
    except subprocess.TimeoutExpired:
        fail("vvp ran past %d s" % TIME_LIMIT_S)
    (out / "simulate.log").write_text(simulated.stdout + simulated.stderr)
    lines = (simulated.stdout + simulated.stderr).splitlines()
    for line in lines:
        if line.startswith(("UNKNOWN", "ERROR", "control outputs", "FOUR-STATE")) or "answered" in line:
            print(line)
    if simulated.returncode != 0:
        fail("vvp stopped with code %d" % simulated.returncode)
    verdicts = [line.strip() for line in lines if line.startswith("FOUR-STATE")]
    if any(line.startswith("ERROR") for line in lines):
        fail("an assertion failed, see %s" % (out / "simulate.log"))
    if verdicts != ["FOUR-STATE PASS"] or any(line.startswith("UNKNOWN") for line in lines):
        fail("a control output was unknown or the bench did not finish, see %s" % (out / "simulate.log"))


if __name__ == "__main__":
    main()
