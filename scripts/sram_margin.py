#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
GROUPS = ["SRAM inputs", "SRAM read data", "other paths"]

# sta.tsv keeps only the worst path of each endpoint, so a read-data path is
# seen only where no other startpoint reaches the same endpoint worse. On this
# design every SRAM output pin reaches exactly one endpoint, the D pin of its
# read register g_ram[i].u_ram.rd_data_q[n], and that pin has the SRAM as its
# only startpoint (traced back over every cell arc in the routed netlist), so
# nothing can hide them. The script still fails where the set of read-data
# endpoints is not the same in every run and check, which is what a hidden
# path would look like; the figure must then come from report_checks -from
# the SRAM output pins in a timing session.


class ReportError(Exception):
    pass


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def read_table(path, macro):
    if not path.exists():
        raise ReportError(f"no sign-off timing table {path}")
    srams = None
    paths = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "cell" and len(fields) > 1 and fields[1] == macro:
            srams = set(fields[3:])
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise ReportError(f"{path}:{number}: unparsed slack line")
        try:
            slack = float(fields[4]) * 1000
        except ValueError:
            raise ReportError(f"{path}:{number}: slack '{fields[4]}' is not a number") from None
        paths.append((fields[1], slack, fields[5], fields[6]))
    if not srams:
        raise ReportError(f"{path}: no instance of {macro}")
    if not paths:
        raise ReportError(f"{path}: no slack lines")
    return srams, paths


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Worst slack of the SRAM paths at the top.")
    parser.add_argument("--signoff", default="build/signoff/psu", help="sign-off folder of the top")
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("-o", "--output", help="also write the table here")
    args = parser.parse_args()

    rows = []
    read_endpoints = {}
    sram_count = None
    for mode, corner in RUNS:
        table = Path(args.signoff) / "timing" / mode / corner / "sta.tsv"
        try:
            srams, paths = read_table(table, args.macro)
        except ReportError as error:
            print(f"sram_margin: {error}")
            return 1
        sram_count = len(srams)

        worst = {}
        count = {}
        for delay, slack, endpoint, startpoint in paths:
            if instance_of(endpoint) in srams:
                group = GROUPS[0]
            elif instance_of(startpoint) in srams:
                group = GROUPS[1]
                read_endpoints.setdefault((mode, corner, delay), set()).add(endpoint)
            else:
                group = GROUPS[2]
            count[group, delay] = count.get((group, delay), 0) + 1
            if (group, delay) not in worst or slack < worst[group, delay][0]:
                worst[group, delay] = (slack, endpoint, startpoint)

        for group in GROUPS:
            cells = [mode, corner, group, count.get((group, "max"), 0)]
            for delay in ("max", "min"):
                if (group, delay) not in worst:
                    print(f"sram_margin: {table}: no {'setup' if delay == 'max' else 'hold'} path in {group}")
                    return 1
                slack, endpoint, startpoint = worst[group, delay]
                cells += [f"{slack:.1f}", endpoint if group != GROUPS[1] else startpoint]
            rows.append(cells)

    sets = list(read_endpoints.values())
    if len(sets) != 2 * len(RUNS) or any(endpoints != sets[0] for endpoints in sets):
        sizes = ", ".join(f"{'/'.join(key)} {len(value)}" for key, value in sorted(read_endpoints.items()))
        print(f"sram_margin: the read-data endpoints differ between runs ({sizes}); a read path is hidden "
              "behind another startpoint, so time the SRAM outputs in a session of their own")
        return 1

    text = simple_table(
        ["mode", "corner", "paths", "endpoints", "setup ps", "worst setup pin", "hold ps", "worst hold pin"],
        rows) + "\n"
    text += (f"\nSign-off's sta.tsv from {args.signoff}, {sram_count} instances of {args.macro}. "
             "The worst pin is the endpoint, or for read data the SRAM output pin. "
             f"Every run shows the same {len(sets[0])} read-data endpoints.\n")
    if args.output:
        Path(args.output).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
