#!/usr/bin/env python3
"""Compare the flow's endpoint slacks with sign-off's, by class of path."""

import argparse
import re
import statistics
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
CLASSES = ("port to register", "register to port", "port to port", "register to register",
           "chain hop", "SRAM")

# Sign-off writes one slack line per endpoint and path group, in ns.
SIGNOFF_CHECKS = {("max", "setup"): "setup", ("max", "output setup"): "setup",
                  ("min", "hold"): "hold", ("min", "output hold"): "hold"}

# At the top a hop starts or ends on a pin of a tile instance. At the tile
# every port but the clock crosses a channel to a neighbor or to the top: the
# forward chain, the result chain and the scan chains with their enable.
TILE_PIN = re.compile(r"^g_tile\[\d+\]\.u_tile/")
TILE_CHAIN_PORT = re.compile(r"^(fwd_in_|fwd_out_|res_in_|res_out_|scan_in|scan_out|scan_en_in$|scan_en_out$)")


def fail(message):
    sys.exit(f"correlate: {message}")


def normalise(name):
    return name.replace("\\", "")


def is_port(name):
    return "/" not in name


def path_class(level, startpoint, endpoint, sram_pins):
    if level == "psu_tile":
        if any(is_port(pin) and TILE_CHAIN_PORT.match(pin) for pin in (startpoint, endpoint)):
            return "chain hop"
    elif TILE_PIN.match(startpoint) or TILE_PIN.match(endpoint):
        return "chain hop"
    if startpoint in sram_pins or endpoint in sram_pins:
        return "SRAM"
    if is_port(startpoint) and is_port(endpoint):
        return "port to port"
    if is_port(startpoint):
        return "port to register"
    if is_port(endpoint):
        return "register to port"
    return "register to register"


def read_flow(path):
    """{(corner, check): {endpoint: (slack ps, startpoint)}} and {clock: reference pin}."""
    if not path.is_file():
        fail(f"no flow endpoint table {path}")
    slacks = {}
    references = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if line.startswith("# endpoint"):
            continue
        if fields[0] == "# reference" and len(fields) == 3:
            references[fields[1]] = normalise(fields[2])
            continue
        try:
            endpoint, corner, check, slack, startpoint = fields
            slack = float(slack)
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
        if corner not in ("ss", "ff") or check not in CHECKS:
            fail(f"{path}:{number}: unknown corner or check: {line}")
        slacks.setdefault((corner.upper(), check), {})[normalise(endpoint)] = (slack, normalise(startpoint))
    for corner in CORNERS:
        for check in CHECKS:
            if not slacks.get((corner, check)):
                fail(f"{path}: no {check} endpoints at {corner}")
    return slacks, references


def read_signoff(path):
    """Worst slack per endpoint by check, reference pins, macro pins and the stated worst slacks."""
    if not path.is_file():
        fail(f"no sign-off timing table {path}")
    slacks = {check: {} for check in CHECKS}
    references = {}
    macro_pins = set()
    stated = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack":
            try:
                _, delay, check_name, flag, slack, endpoint, startpoint = fields
                check = SIGNOFF_CHECKS[(delay, check_name)]
                slack = float(slack) * 1000.0
            except (ValueError, KeyError):
                fail(f"{path}:{number}: unparsed slack line: {line}")
            if flag not in ("0", "1"):
                fail(f"{path}:{number}: unparsed slack line: {line}")
            endpoint = normalise(endpoint)
            if endpoint not in slacks[check] or slack < slacks[check][endpoint][0]:
                slacks[check][endpoint] = (slack, normalise(startpoint))
        elif kind == "reference":
            if len(fields) != 4:
                fail(f"{path}:{number}: unparsed reference line: {line}")
            references[fields[1]] = normalise(fields[2])
        elif kind == "macro_pin":
            if len(fields) != 2:
                fail(f"{path}:{number}: unparsed macro pin line: {line}")
            macro_pins.add(normalise(fields[1]))
        elif kind == "worst":
            try:
                stated["setup" if fields[1] == "max" else "hold"] = float(fields[2]) * 1000.0
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed worst line: {line}")

    # The table must hold the worst slack that sign-off states for each check.
    for check in CHECKS:
        if not slacks[check]:
            fail(f"{path}: no {check} slack lines")
        worst = min(slack for slack, _ in slacks[check].values())
        if check not in stated or abs(worst - stated[check]) > 0.001:
            fail(f"{path}: worst {check} slack {worst:.3f} ps is not the stated {stated.get(check)} ps")
    return slacks, references, macro_pins


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("psu_tile", "psu"))
    parser.add_argument("--endpoints", required=True, type=Path,
                        help="folder with the flow's endpoints_MODE.tsv")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off folder of the level")
    parser.add_argument("--worst", type=int, default=50, help="sign-off endpoints taken per check")
    parser.add_argument("-o", "--output", required=True, type=Path)
    arguments = parser.parse_args()

    rows = []
    reference_rows = []
    largest = {}
    for mode in MODES:
        flow, flow_references = read_flow(arguments.endpoints / f"endpoints_{mode}.tsv")
        signoff_references = {}
        for corner in CORNERS:
            signoff, references, macro_pins = read_signoff(
                arguments.signoff / "timing" / mode / corner / "sta.tsv")
            signoff_references[corner] = references
            sram_pins = {pin for pin in macro_pins if not TILE_PIN.match(pin)}
            for check in CHECKS:
                flow_slacks = flow[(corner, check)]
                if len(flow_slacks) != len(signoff[check]):
                    print(f"note: {mode} {corner} {check}: {len(flow_slacks)} endpoints in the flow, "
                          f"{len(signoff[check])} in sign-off")
                ranked = sorted(signoff[check].items(), key=lambda item: (item[1][0], item[0]))
                by_class = {}
                for endpoint, (slack, startpoint) in ranked[:arguments.worst]:
                    if endpoint not in flow_slacks:
                        fail(f"{mode} {corner} {check}: sign-off endpoint {endpoint} is not in the flow's table")
                    flow_slack = flow_slacks[endpoint][0]
                    difference = slack - flow_slack
                    name = path_class(arguments.level, startpoint, endpoint, sram_pins)
                    by_class.setdefault(name, []).append((difference, slack))
                    if check not in largest or difference < largest[check][0]:
                        largest[check] = (difference, mode, corner, endpoint, startpoint, flow_slack, slack)
                for name in CLASSES:
                    if name not in by_class:
                        continue
                    differences = [difference for difference, _ in by_class[name]]
                    rows.append((arguments.level, mode, corner, check, name, len(differences),
                                 f"{min(differences):.1f}", f"{statistics.mean(differences):.1f}",
                                 f"{max(differences):.1f}",
                                 f"{min(slack for _, slack in by_class[name]):.1f}"))
        for clock in sorted(set(flow_references) | set(signoff_references["SS"]) | set(signoff_references["FF"])):
            reference_rows.append((arguments.level, mode, clock, flow_references.get(clock, "none"),
                                   signoff_references["SS"].get(clock, "none"),
                                   signoff_references["FF"].get(clock, "none")))

    if not rows:
        fail("empty table")

    title = f"Flow against sign-off slack, {arguments.level}"
    lines = [title, "=" * len(title), "",
             f"Sign-off's worst {arguments.worst} endpoints per mode, corner and check, with the flow's "
             "slack at the same endpoint. A difference is sign-off's slack minus the flow's, in ps, "
             "so a negative one is where sign-off is worse.", ""]
    lines += table(("level", "mode", "corner", "check", "class", "endpoints", "worst", "mean", "best",
                    "sign-off worst"), rows)
    lines += ["", "Port budget reference pins:", ""]
    lines += table(("level", "mode", "clock", "flow", "sign-off SS", "sign-off FF"), reference_rows)
    text = "\n".join(lines) + "\n"
    arguments.output.write_text(text)
    print(text, end="")

    for check in CHECKS:
        difference, mode, corner, endpoint, startpoint, flow_slack, slack = largest[check]
        if difference < 0:
            print(f"largest negative {check} difference {difference:.1f} ps: {mode} {corner} {endpoint} "
                  f"from {startpoint} (flow {flow_slack:.1f} ps, sign-off {slack:.1f} ps)")
        else:
            print(f"no negative {check} difference: the least is {difference:.1f} ps at {mode} {corner} {endpoint}")


if __name__ == "__main__":
    main()
