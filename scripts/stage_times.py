#!/usr/bin/env python3
"""Print the stage times of a build from the dates of its logs.

Each stage's log is created when the stage starts and last written when it
ends, so its birth and modification times give the stage's span. The output
is one reStructuredText list-table per folder, in the order the stages ran.

    scripts/stage_times.py build/encap_pipe/logs build/quinag_encap/logs ...

A folder without logs, or a file system that keeps no birth time, is an
error: the script never prints a table with a stage left out.
"""
import datetime
import os
import subprocess
import sys


def birth_and_change(path):
    # os.stat has no birth time on Linux before Python 3.12; stat(1) reads statx
    out = subprocess.run(["stat", "-c", "%W %Y", path], check=True,
                         capture_output=True, text=True).stdout.split()
    born, changed = int(out[0]), int(out[1])
    if born == 0:
        raise SystemExit(f"stage_times: no birth time for {path}")
    return born, changed


def clock(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%H:%M")


def table(folder):
    logs = sorted(name for name in os.listdir(folder) if name.endswith(".log"))
    if not logs:
        raise SystemExit(f"stage_times: no logs in {folder}")
    rows = []
    for name in logs:
        born, changed = birth_and_change(os.path.join(folder, name))
        rows.append((born, changed, name[:-4]))
    rows.sort()
    lines = [f".. list-table:: {folder}", "   :header-rows: 1", "",
             "   * - Stage", "     - Start (UTC)", "     - End (UTC)", "     - Minutes"]
    for born, changed, stage in rows:
        lines += [f"   * - {stage}", f"     - {clock(born)}", f"     - {clock(changed)}",
                  f"     - {(changed - born) / 60:.1f}"]
    first, last = rows[0][0], max(row[1] for row in rows)
    lines += ["", f"{folder}: {clock(first)} to {clock(last)}, {(last - first) / 60:.1f} minutes", ""]
    return "\n".join(lines)


def main(argv):
    if not argv:
        raise SystemExit(__doc__)
    print("\n".join(table(folder) for folder in argv))


if __name__ == "__main__":
    main(sys.argv[1:])
