#!/usr/bin/env python3
import argparse
import json
import sys

SUM_LIMIT_PCT = 3.0
FIGURE = "ir_drop_pct"


def level_drop(path):
    """Worst drop of one level, from the ir check of its sign-off report."""
    with open(path) as report_file:
        report = json.load(report_file)
    if "ir" in report.get("not_run", []):
        raise ValueError(f"the ir check did not run in {path}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check")
    for figures in (check.get("figures", {}), report.get("figures", {})):
        if FIGURE in figures:
            value = figures[FIGURE]
            # A check's own figures carry the value in a table of their own.
            if isinstance(value, dict):
                value = value["value"]
            return float(value), check.get("status", "unknown")
    raise ValueError(f"{path} has no {FIGURE} figure (ir status {check.get('status', 'unknown')})")


def main():
    parser = argparse.ArgumentParser(
        description='Static IR drop of the tile and the top added up, against the 3% of the whole block.')
    parser.add_argument("--tile", default="build/signoff/psu_tile/report.json")
    parser.add_argument("--top", default="build/signoff/psu/report.json")
    parser.add_argument("--name", default="ir_sum")
    args = parser.parse_args()

    try:
        tile, tile_status = level_drop(args.tile)
        top, top_status = level_drop(args.top)
    except (OSError, ValueError, TypeError, AttributeError) as error:
        print(f"CHECK {args.name} FAIL {error}")
        return 1

    # The drops of the two levels add on the way from the bumps to a tile's
    # cells. Each level's figure is its worst supply net, so the sum is an
    # upper bound for either rail.
    total = tile + top
    passed = total <= SUM_LIMIT_PCT
    print(f"CHECK {args.name} {'PASS' if passed else 'FAIL'} {total:.2f}% "
          f"(tile {tile:.2f}% {tile_status}, top {top:.2f}% {top_status}, limit {SUM_LIMIT_PCT:g}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
