#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
CHECKS = [("setup", "max"), ("hold", "min")]
FLAG_PS = 5.0
PENDING_KEY = "flat-timing"

TITLE_LINE = re.compile(r"^(\w+) at (\w+), (\d+) tiles read flat$")
REFERENCE_LINE = re.compile(r"^reference (\S+) (\S+) mean (-?[\d.]+) ps over (\d+) top registers")
WNS_LINE = re.compile(r"^(setup|hold)\s+WNS\s+(-?[\d.]+) ps\s+TNS\s+(-?[\d.]+) ps$")
WORST_LINE = re.compile(r"^(setup|hold) worst (-?[\d.]+) ps at (\S+) from (\S+)$")


class ReportError(Exception):
    pass


def read_flat(path, mode, corner):
    if not path.exists():
        raise ReportError(f"no flat summary {path}")
    lines = path.read_text().splitlines()
    title = TITLE_LINE.match(lines[0]) if lines else None
    if not title or title.group(1) != mode or title.group(2) != corner:
        raise ReportError(f"{path}: first line is not '{mode} at {corner}, N tiles read flat'")

    found = {"references": {}, "wns": {}, "worst": {}}
    for line in lines[1:]:
        if line.startswith("Startpoint:"):
            break
        match = REFERENCE_LINE.match(line)
        if match:
            found["references"][match.group(1)] = (match.group(2), float(match.group(3)))
            continue
        match = WNS_LINE.match(line)
        if match:
            found["wns"][match.group(1)] = float(match.group(2))
            continue
        match = WORST_LINE.match(line)
        if match:
            found["worst"][match.group(1)] = (float(match.group(2)), match.group(3), match.group(4))

    for check, _ in CHECKS:
        if check not in found["wns"]:
            raise ReportError(f"{path}: no '{check} WNS' line")
        if check not in found["worst"]:
            raise ReportError(f"{path}: no '{check} worst' line")
        if abs(found["wns"][check] - found["worst"][check][0]) > 0.1:
            raise ReportError(f"{path}: {check} WNS {found['wns'][check]} ps and worst path "
                              f"{found['worst'][check][0]} ps disagree")
    if "clk" not in found["references"]:
        raise ReportError(f"{path}: no reference pin for clk")
    return found


def read_signoff(folder, figures, mode, corner):
    table = folder / "timing" / mode / corner / "sta.tsv"
    if not table.exists():
        raise ReportError(f"no sign-off timing table {table}")

    worst = {}
    references = {}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "reference":
            if len(fields) != 4:
                raise ReportError(f"{table}:{number}: reference line with {len(fields)} columns")
            references[fields[1]] = (fields[2], float(fields[3]) * 1000)
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise ReportError(f"{table}:{number}: unparsed slack line")
        try:
            slack = float(fields[4]) * 1000
        except ValueError:
            raise ReportError(f"{table}:{number}: slack '{fields[4]}' is not a number") from None
        if fields[1] not in worst or slack < worst[fields[1]][0]:
            worst[fields[1]] = (slack, fields[5], fields[6])

    found = {"references": references, "wns": {}, "worst": {}}
    for check, delay in CHECKS:
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in figures:
            raise ReportError(f"report.json has no figure {key}")
        if delay not in worst:
            raise ReportError(f"{table}: no {delay} slack lines")
        found["wns"][check] = figures[key] * 1000
        found["worst"][check] = worst[delay]
        if abs(found["wns"][check] - worst[delay][0]) > 0.5:
            raise ReportError(f"{table}: worst {delay} slack {worst[delay][0]:.1f} ps does not match "
                              f"report.json {key} {found['wns'][check]:.1f} ps")
    return found


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Flat timing against sign-off's view-based timing.")
    parser.add_argument("--flat", default="build/psu/reports", help="folder of flat_MODE_CORNER.txt")
    parser.add_argument("--signoff", default="build/signoff/psu", help="sign-off folder of the top")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("-o", "--output", help="also write the tables here")
    args = parser.parse_args()

    flat_folder = Path(args.flat)
    signoff_folder = Path(args.signoff)
    errors = []
    figures = None
    try:
        figures = json.loads((signoff_folder / "report.json").read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        errors.append(f"no figures in {signoff_folder / 'report.json'} ({error})")

    slack_rows = []
    reference_rows = []
    differences = []
    negative = []
    for mode, corner in RUNS:
        try:
            flat = read_flat(flat_folder / f"flat_{mode}_{corner.lower()}.txt", mode, corner)
            if figures is None:
                continue
            signoff = read_signoff(signoff_folder, figures, mode, corner)
        except ReportError as error:
            errors.append(str(error))
            continue

        for check, _ in CHECKS:
            flat_slack, flat_end, flat_start = flat["worst"][check]
            signoff_slack, signoff_end, signoff_start = signoff["worst"][check]
            difference = flat["wns"][check] - signoff["wns"][check]
            flagged = abs(difference) > FLAG_PS
            if flagged:
                differences.append(f"{mode}/{corner} {check} {difference:+.1f} ps")
            if flat["wns"][check] < 0:
                negative.append(f"{mode}/{corner} {check} {flat['wns'][check]:.1f} ps at {flat_end}")
            slack_rows.append([
                mode, corner, check, f"{flat['wns'][check]:.1f}", f"{signoff['wns'][check]:.1f}",
                f"{difference:+.1f}", "yes" if flagged else "",
                f"{flat_end} from {flat_start}",
                "same" if (signoff_end, signoff_start) == (flat_end, flat_start) else
                f"{signoff_end} from {signoff_start}",
            ])

        for clock in sorted(flat["references"]):
            flat_pin, flat_mean = flat["references"][clock]
            if clock not in signoff["references"]:
                errors.append(f"{mode}/{corner}: sign-off's sta.tsv has no reference line for {clock}")
                continue
            signoff_pin, signoff_mean = signoff["references"][clock]
            difference = flat_mean - signoff_mean
            if abs(difference) > FLAG_PS:
                differences.append(f"{mode}/{corner} {clock} mean arrival {difference:+.1f} ps")
            reference_rows.append([
                mode, corner, clock, f"{flat_mean:.1f}", f"{signoff_mean:.1f}", f"{difference:+.1f}",
                "yes" if abs(difference) > FLAG_PS else "", flat_pin,
                "same" if signoff_pin == flat_pin else signoff_pin,
            ])

    text = []
    if slack_rows:
        text.append(simple_table(
            ["mode", "corner", "check", "flat ps", "sign-off ps", "flat - sign-off", "over 5 ps",
             "flat worst endpoint", "sign-off worst endpoint"], slack_rows))
    if reference_rows:
        text.append(simple_table(
            ["mode", "corner", "clock", "flat mean ps", "sign-off mean ps", "flat - sign-off", "over 5 ps",
             "flat reference pin", "sign-off reference pin"],
            reference_rows))
    report = "\n\n".join(text) + "\n" if text else ""
    if args.output:
        Path(args.output).write_text(report)
    print(report, end="")

    if errors:
        print(f"CHECK flat_timing FAIL {'; '.join(errors)}")
        return 1
    over = f"; over {FLAG_PS:g} ps: {', '.join(differences)}" if differences else f"; none over {FLAG_PS:g} ps"
    if negative and PENDING_KEY not in pending_keys(Path(args.pending)):
        print(f"CHECK flat_timing FAIL negative slack not in {args.pending} under {PENDING_KEY}: "
              f"{'; '.join(negative)}{over}")
        return 1
    note = f" (pending: {'; '.join(negative)})" if negative else ""
    worst_setup = min(float(row[3]) for row in slack_rows if row[2] == "setup")
    worst_hold = min(float(row[3]) for row in slack_rows if row[2] == "hold")
    print(f"CHECK flat_timing PASS flat setup {worst_setup:.1f} ps, hold {worst_hold:.1f} ps{over}{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
