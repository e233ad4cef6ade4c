"""Write a level's hand-off SDC for one mode, self-contained.

The mode's SDC is copied with every project file that it sources spliced in
where it is sourced. The line that sources the sign-off tool's SDC helpers is
dropped, and each [at_mean_arrival CLOCK] becomes the words that the helper
gave on the routed level, read from an arrivals file that
flow/handoff_arrival.tcl writes ("CLOCK PIN" a line, in call order):

    [list -clock CLOCK -reference_pin [get_pins {PIN}]]

It fails on a sourced file that is neither a project file nor the helpers, on
a call with no arrival, on an arrival that no call takes, on any other use of
the helpers, and on a missing file.
"""

import argparse
import re
import sys
from pathlib import Path

HELPERS = "/opt/signoff/sdc.tcl"
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
CALL = re.compile(r"\[at_mean_arrival\s+(\S+)\s*\]")
OTHER_HELPERS = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)")


class HandoffError(Exception):
    pass


def read_arrivals(path):
    arrivals = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 2:
            raise HandoffError(f"{path}:{number}: expected 'CLOCK PIN', got {line!r}")
        arrivals.append((words[0], words[1]))
    return arrivals


def splice(path, root, seen):
    """The lines of path with the project files that it sources spliced in."""
    path = Path(path)
    if path in seen:
        raise HandoffError(f"{path} sources itself")
    if not (root / path).is_file():
        raise HandoffError(f"{path}: no such file")
    lines = []
    for line in (root / path).read_text().splitlines():
        match = SOURCE.match(line)
        if not match:
            lines.append(line)
            continue
        target = match.group(1)
        if target == HELPERS:
            lines.append(f"# (the sign-off tool's SDC helpers are not needed here: {HELPERS})")
        elif target.startswith("constraints/"):
            lines.append(f"# --- {target}, spliced in ---")
            lines.extend(splice(target, root, seen | {path}))
            lines.append(f"# --- end of {target} ---")
        else:
            raise HandoffError(f"{path} sources {target}, which is neither a project SDC nor the helpers")
    return lines


def resolve(lines, arrivals):
    pending = list(arrivals)
    out = []
    for line in lines:
        def take(match):
            clock = match.group(1)
            if not pending:
                raise HandoffError(f"no arrival left for [at_mean_arrival {clock}]")
            name, pin = pending.pop(0)
            if name != clock:
                raise HandoffError(f"[at_mean_arrival {clock}] met the arrival of {name}")
            return f"[list -clock {clock} -reference_pin [get_pins {{{pin}}}]]"

        if line.lstrip().startswith("#"):
            out.append(line)
            continue
        line = CALL.sub(take, line)
        if OTHER_HELPERS.search(line):
            raise HandoffError(f"a use of the helpers that is not resolved: {line.strip()}")
        out.append(line)
    if pending:
        raise HandoffError(f"arrivals that no call took: {pending}")
    return out


def write(sdc, arrivals, out, header, root=Path(".")):
    lines = resolve(splice(sdc, Path(root), frozenset()), read_arrivals(arrivals))
    text = "".join(f"# {line}\n" for line in header) + "\n".join(lines) + "\n"
    Path(out).write_text(text)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, help="the mode's SDC, from the project's root")
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--header", action="append", default=[], help="a comment line at the top")
    args = parser.parse_args(argv)
    try:
        write(args.sdc, args.arrivals, args.out, args.header)
    except (HandoffError, OSError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
