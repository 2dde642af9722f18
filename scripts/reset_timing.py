#!/usr/bin/env python3
import argparse
import math
import sys

PATHS = (("rst_n", "tex_ready"), ("rst_n", "seed_valid"), ("presetn", "apb_pready"))
BOUNDS_PS = {"tex_ready": 186.0, "seed_valid": 326.0, "apb_pready": 5979.0}

# TABLE FORMAT
# flow/psu/reset_timing.tcl writes one table a corner. Blank lines and lines
# starting with # are skipped. Each other line holds a path from a reset pin
# to a port, the corner, and the longest and shortest delay in ps, or none
# where the timer found no path:
#
#   rst_n tex_ready ss 182.2 148.9


def figure(word):
    if word == "none":
        return None
    value = float(word)
    if not math.isfinite(value):
        raise ValueError(word)
    return value


def shown(value):
    return "none" if value is None else value


def read_table(name, problems):
    paths = {}
    corners = set()
    try:
        with open(name) as table:
            lines = list(table)
    except OSError as error:
        problems.append(f"cannot read {name}: {error.strerror}")
        return paths
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"line {number} of {name}"
        if len(words) != 5:
            problems.append(f"{where} is not in the table format")
            continue
        start, end, corner = words[:3]
        if (start, end) not in PATHS:
            problems.append(f"{where} names no checked path: {start} {end}")
            continue
        try:
            longest, shortest = figure(words[3]), figure(words[4])
        except ValueError:
            problems.append(f"{where} has a delay that is not a number")
            continue
        if (start, end, corner) in paths:
            problems.append(f"{where} repeats {start} {end} at {corner}")
            continue
        corners.add(corner)
        paths[(start, end, corner)] = (longest, shortest)
    if len(corners) > 1:
        problems.append(f"{name} holds more than one corner: {' '.join(sorted(corners))}")
    elif not corners:
        problems.append(f"{name} holds no path")
    for corner in corners:
        for start, end in PATHS:
            if (start, end, corner) not in paths:
                problems.append(f"{name} has no line for {start} {end} at {corner}")
    return paths


def main():
    parser = argparse.ArgumentParser(
        description="Delays from the reset pins to the ports that they close, against their bounds.")
    parser.add_argument("tables", nargs="+", help="tables written by flow/psu/reset_timing.tcl, one a corner")
    parser.add_argument("--bound", action="append", default=[], metavar="PORT=PS",
                        help="bound on the longest delay to PORT, in ps")
    parser.add_argument("--name", default="reset_timing")
    args = parser.parse_args()

    # BOUNDS
    bounds = dict(BOUNDS_PS)
    for item in args.bound:
        port, _, value = item.partition("=")
        try:
            if port not in bounds or float(value) <= 0:
                raise ValueError
        except ValueError:
            print(f"CHECK {args.name} FAIL bound {item!r} is not PORT=PS for one of {', '.join(bounds)}")
            return 1
        bounds[port] = float(value)

    # READ
    problems = []
    paths = {}
    for name in args.tables:
        for key, delays in read_table(name, problems).items():
            if key in paths:
                problems.append(f"{name} repeats {key[0]} {key[1]} at {key[2]} of an earlier table")
            paths[key] = delays

    # DELAYS
    least = None
    for (start, end, corner), (longest, shortest) in paths.items():
        bound = bounds[end]
        label = f"{start} to {end} at {corner}"
        print(f"{start} {end} {corner} max {shown(longest)} min {shown(shortest)} bound {bound:g} ps")
        missing = [kind for kind, value in (("longest", longest), ("shortest", shortest)) if value is None]
        if missing:
            problems.append(f"{label} has no timed {' or '.join(missing)} path")
            continue
        if min(longest, shortest) <= 0:
            problems.append(f"{label} has a delay of {min(longest, shortest)} ps")
            continue
        if shortest > longest:
            problems.append(f"{label} has a shortest delay of {shortest} ps over its longest, {longest} ps")
        if longest > bound:
            problems.append(f"{label} takes {longest} ps, over the bound of {bound:g} ps")
        margin = bound - longest
        if least is None or margin < least[0]:
            least = (margin, label, longest, bound)

    # RESULT
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        more = f" and {len(problems) - 1} more" if len(problems) > 1 else ""
        print(f"CHECK {args.name} FAIL {problems[0]}{more}")
        return 1
    margin, label, longest, bound = least
    print(f"CHECK {args.name} PASS {len(paths)} paths within their bounds, least margin {margin:.1f} ps "
          f"on {label} ({longest} of {bound:g} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
