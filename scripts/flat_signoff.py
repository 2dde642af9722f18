#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
LIMIT_PS = 1.0
SHOWN = 20

TILE_ENDPOINT = re.compile(r"^(g_tile\[\d+\]\.u_tile)/(.+)$")
TITLE_LINE = re.compile(r"^# flat hold of (\S+) in (\w+) at (\w+), (\d+) tiles read flat$")
FIELDS = {"parasitics": 3, "unannotated": 2, "reference": 5, "slack": 4, "pin": 4, "worst": 2, "end": 3}


class ReportError(Exception):
    pass


def to_number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None


def read_flat(path, mode, corner):
    if not path.is_file():
        raise ReportError(f"no flat report {path}")
    lines = path.read_text().splitlines()
    title = TITLE_LINE.match(lines[0]) if lines else None
    if not title or title.group(2) != mode or title.group(3) != corner:
        raise ReportError(f"{path}: first line is not '# flat hold of DESIGN in {mode} at {corner}, N tiles read flat'")

    found = {"ends": {}, "pins": {}, "references": {}, "worst": None, "counts": None}
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{path}:{line_number}"
        if found["counts"] is not None:
            raise ReportError(f"{where}: line after the end line")
        fields = line.split("\t")
        if FIELDS.get(fields[0]) != len(fields):
            raise ReportError(f"{where}: unparsed line '{line[:100]}'")
        kind = fields[0]
        if kind == "slack":
            found["ends"][fields[2]] = (to_number(fields[1], where), fields[3])
        elif kind == "pin":
            found["pins"][fields[2]] = (None if fields[1] == "none" else to_number(fields[1], where), fields[3])
        elif kind == "reference":
            early, late = to_number(fields[3], where), to_number(fields[4], where)
            found["references"][fields[1]] = (fields[2], (early + late) / 2)
        elif kind == "worst":
            found["worst"] = to_number(fields[1], where)
        elif kind == "end":
            found["counts"] = (int(fields[1]), int(fields[2]))

    if found["counts"] is None:
        raise ReportError(f"{path}: no end line, the report is cut short")
    if found["counts"] != (len(found["ends"]), len(found["pins"])):
        raise ReportError(f"{path}: end line counts {found['counts'][0]} endpoints and {found['counts'][1]} tile "
                          f"pins, the report holds {len(found['ends'])} and {len(found['pins'])}")
    if not found["ends"] or found["worst"] is None:
        raise ReportError(f"{path}: no hold endpoint or no worst line")
    lowest = min(slack for slack, _ in found["ends"].values())
    if abs(lowest - found["worst"]) > 0.001:
        raise ReportError(f"{path}: worst line {found['worst']:.3f} ps, lowest endpoint {lowest:.3f} ps")
    return found


def read_signoff(folder, figures, mode, corner):
    table = folder / "timing" / mode / corner / "sta.tsv"
    if not table.is_file():
        raise ReportError(f"no sign-off timing table {table}")

    ends = {}
    references = {}
    worst = None
    ended = False
    for line_number, line in enumerate(table.read_text().splitlines(), 1):
        where = f"{table}:{line_number}"
        fields = line.split("\t")
        if fields[0] == "reference":
            if len(fields) != 4:
                raise ReportError(f"{where}: reference line with {len(fields)} columns")
            references[fields[1]] = (fields[2], to_number(fields[3], where) * 1000)
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise ReportError(f"{where}: unparsed slack line")
            if fields[1] == "min":
                ends[fields[5]] = (to_number(fields[4], where) * 1000, fields[6])
        elif fields[0] == "worst" and fields[1:2] == ["min"]:
            worst = to_number(fields[2], where) * 1000
        elif fields[0] == "end":
            ended = True

    if not ended:
        raise ReportError(f"{table}: no end line, the table is cut short")
    if not ends or worst is None:
        raise ReportError(f"{table}: no hold slack lines or no worst min line")
    key = f"hold_slack_{mode}_{corner}_ns"
    if key not in figures:
        raise ReportError(f"report.json has no figure {key}")
    lowest = min(slack for slack, _ in ends.values())
    if abs(lowest - worst) > 0.001 or abs(worst - figures[key] * 1000) > 0.5:
        raise ReportError(f"{table}: lowest hold slack {lowest:.3f} ps, worst line {worst:.3f} ps and report.json "
                          f"{key} {figures[key] * 1000:.3f} ps disagree")
    return {"ends": ends, "references": references, "worst": worst}


def compare(flat, signoff, mode):
    errors = []
    rows = []
    arrivals = []
    for clock, (pin, mean) in sorted(signoff["references"].items()):
        if clock not in flat["references"]:
            errors.append(f"{mode}: the flat report has no reference for {clock}")
        elif flat["references"][clock][0] != pin:
            errors.append(f"{mode}: flat reference of {clock} is {flat['references'][clock][0]}, sign-off's {pin}")
        else:
            arrivals.append(f"{clock} {flat['references'][clock][1] - mean:+.2f} ps")

    # An endpoint on a tile pin in sign-off is a check of the tile's view.
    # Flat, it is the worst path through the first cell behind that pin.
    for end, (signoff_slack, start) in signoff["ends"].items():
        if end in flat["ends"]:
            flat_slack, flat_start = flat["ends"][end]
        elif end in flat["pins"]:
            flat_slack, flat_start = flat["pins"][end]
            if flat_slack is None:
                errors.append(f"{mode}: no flat path through the tile pin {end}")
                continue
            flat_start = f"through {flat_start}"
        else:
            errors.append(f"{mode}: sign-off endpoint {end} has no flat slack")
            continue
        rows.append((flat_slack - signoff_slack, end, flat_slack, signoff_slack, start, flat_start))
    rows.sort()
    return rows, arrivals, errors


# Inside a tile, every register endpoint is compared with the tile's own
# sign-off. A tile's output ports are endpoints only there, so they are left
# out, and every other endpoint of the tile's table must be found flat in
# each instance.
def compare_inside(flat, tile, mode):
    errors = []
    rows = []
    instances = {}
    for end, (flat_slack, start) in flat["ends"].items():
        match = TILE_ENDPOINT.match(end)
        if not match:
            continue
        instance, inner = match.groups()
        instances.setdefault(instance, set()).add(inner)
        if inner not in tile["ends"]:
            errors.append(f"{mode}: flat endpoint {end} is not in the tile's sign-off table")
            continue
        tile_slack, tile_start = tile["ends"][inner]
        rows.append((flat_slack - tile_slack, end, flat_slack, tile_slack, tile_start, start))
    if not instances:
        errors.append(f"{mode}: no flat endpoint inside a tile")
    registers = {end for end in tile["ends"] if "/" in end}
    for instance, found in sorted(instances.items()):
        missing = registers - found
        if missing:
            errors.append(f"{mode}: {len(missing)} of the tile's register endpoints have no flat slack in {instance}, "
                          f"such as {sorted(missing)[0]}")
    rows.sort()
    return rows, errors


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Flat hold at one corner on sign-off's parasitics against the "
                                                 "top's sign-off hold, endpoint by endpoint.")
    parser.add_argument("--flat", required=True, help="folder of flat_hold_MODE_CORNER.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the top")
    parser.add_argument("--tile-signoff", help="sign-off folder of the tile, to compare the endpoints inside the tiles")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--limit", type=float, default=LIMIT_PS, help="list endpoints this much worse flat, in ps")
    parser.add_argument("--fail-worse", action="store_true", help="also fail on an endpoint over the limit")
    parser.add_argument("-o", "--output", help="write the report with the full list here")
    args = parser.parse_args()

    flat_folder = Path(args.flat)
    signoff_folder = Path(args.signoff)
    errors = []
    try:
        figures = json.loads((signoff_folder / "report.json").read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        figures = None
        errors.append(f"no figures in {signoff_folder / 'report.json'} ({error})")

    tile_figures = None
    if args.tile_signoff:
        try:
            tile_figures = json.loads((Path(args.tile_signoff) / "report.json").read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            errors.append(f"no figures in {Path(args.tile_signoff) / 'report.json'} ({error})")

    summary = []
    inside = []
    notes = []
    listed = []
    negative = []
    for mode in args.modes:
        try:
            flat = read_flat(flat_folder / f"flat_hold_{mode}_{args.corner.lower()}.tsv", mode, args.corner)
            if figures is None:
                continue
            signoff = read_signoff(signoff_folder, figures, mode, args.corner)
            tile = None
            if args.tile_signoff and tile_figures is not None:
                tile = read_signoff(Path(args.tile_signoff), tile_figures, mode, args.corner)
        except (ReportError, OSError) as error:
            errors.append(str(error))
            continue
        rows, arrivals, found = compare(flat, signoff, mode)
        errors += found
        if tile is not None:
            inner_rows, found = compare_inside(flat, tile, mode)
            errors += found
            inner_over = [row for row in inner_rows if row[0] < -args.limit]
            listed += [(mode,) + row for row in inner_over]
            if inner_rows:
                inside.append([mode, f"{min(row[2] for row in inner_rows):.1f}", f"{tile['worst']:.1f}",
                               len(inner_rows), len(inner_over), f"{inner_rows[0][0]:+.2f} ps at {inner_rows[0][1]}"])
        notes.append(f"In {mode}, the reference pins are sign-off's, and their mean clock arrival reads "
                     f"{', '.join(arrivals)} flat against sign-off.")

        every_slack = [(slack, end) for end, (slack, _) in flat["ends"].items()]
        every_slack += [(slack, end) for end, (slack, _) in flat["pins"].items() if slack is not None]
        negative += [f"{mode} {end} {slack:.1f} ps" for slack, end in sorted(every_slack) if slack < 0]
        worst_slack, worst_end = min(every_slack)
        over = [row for row in rows if row[0] < -args.limit]
        listed += [(mode,) + row for row in over]
        largest = f"{rows[0][0]:+.1f} ps at {rows[0][1]}" if rows else "none"
        summary.append([mode, f"{worst_slack:.1f}", worst_end, f"{signoff['worst']:.1f}", len(rows),
                        len(flat["ends"]) + len(flat["pins"]) - len(rows), len(over), largest])

    header = [
        f"Flat hold at {args.corner} on sign-off's parasitics against the top's sign-off hold, in ps.",
        "The check fails on a missing or unreadable report, a sign-off endpoint without a flat slack, and",
        f"negative flat hold slack. Endpoints that read more than {args.limit:g} ps worse flat than in sign-off are "
        f"listed{' and fail it' if args.fail_worse else ' and do not fail it'}.",
        "",
    ]
    if summary:
        header += [simple_table(["mode", "worst flat", "at", "worst sign-off", "compared", "flat only",
                                 f"worse by over {args.limit:g}", "largest difference"], summary), ""]
        header += notes + [""]
    if inside:
        header += ["Endpoints inside the tiles against the tile's own sign-off, in ps. In the list below, the "
                   "sign-off slack of such an endpoint is the tile's.", "",
                   simple_table(["mode", "worst flat", "worst tile sign-off", "compared", f"worse by over {args.limit:g}",
                                 "largest difference"], inside), ""]
    listed.sort(key=lambda row: row[1])
    if args.output:
        full = [simple_table(["mode", "flat - sign-off", "endpoint", "flat", "sign-off", "sign-off startpoint",
                              "flat startpoint"],
                             [[mode, f"{difference:+.1f}", end, f"{flat_slack:.1f}", f"{signoff_slack:.1f}", start,
                               flat_start]
                              for mode, difference, end, flat_slack, signoff_slack, start, flat_start in listed])]
        Path(args.output).write_text("\n".join(header + (full if listed else [])) + "\n")

    print("\n".join(header))
    if listed:
        print(f"The {min(SHOWN, len(listed))} largest of {len(listed)} endpoints worse by over {args.limit:g} ps"
              + (f", all in {args.output}" if args.output else "") + ":")
        for mode, difference, end, flat_slack, signoff_slack, _, _ in listed[:SHOWN]:
            print(f"  {mode} {difference:+.1f} {end} flat {flat_slack:.1f} sign-off {signoff_slack:.1f}")
        print()

    if errors:
        print(f"CHECK flat_signoff FAIL {len(errors)} errors: {'; '.join(errors[:5])}")
        return 1
    worst = ", ".join(f"{row[0]} {row[1]} ps" for row in summary)
    over = f"{len(listed)} endpoints worse by over {args.limit:g} ps than sign-off"
    if negative:
        print(f"CHECK flat_signoff FAIL negative flat hold: {'; '.join(negative[:5])}"
              f"{f' and {len(negative) - 5} more' if len(negative) > 5 else ''}; worst {worst}; {over}")
        return 1
    if listed and args.fail_worse:
        print(f"CHECK flat_signoff FAIL worst {worst}; {over}")
        return 1
    if listed:
        over += f", largest {listed[0][1]:+.1f} ps, listed"
    if inside:
        over += "; inside the tiles " + ", ".join(f"{row[0]} {row[1]} ps against the tile's {row[2]}" for row in inside)
    print(f"CHECK flat_signoff PASS worst flat hold {worst}; {over}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
